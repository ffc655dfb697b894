# Spare cells for metal-only changes, placed after global placement and
# before scan stitching. The level's own spare_cells.tcl sets spare_groups
# (name, instance regexp, site count) and spare_grid_sites, then sources
# this.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# SITE CONTENTS
# One tie cell drives every spare input of its site. The flop is clocked
# from the free-running clk and keeps its scan enable and chain, so only D is
# tied. The tree gives it a leaf of its own (clock_tree.tcl, spare leaves).
set spare_kinds {
  inv0  INVx2_ASAP7_75t_L    {A}
  inv1  INVx2_ASAP7_75t_L    {A}
  nand2 NAND2x1_ASAP7_75t_L  {A B}
  nor2  NOR2x1_ASAP7_75t_L   {A B}
  and2  AND2x2_ASAP7_75t_L   {A B}
  or2   OR2x2_ASAP7_75t_L    {A B}
  ao21  AO21x1_ASAP7_75t_L   {A1 A2 B}
  xor2  XOR2x1_ASAP7_75t_L   {A B}
  buf   BUFx4_ASAP7_75t_L    {A}
  delay HB2xp67_ASAP7_75t_L  {A}
  flop  SDFHx1_ASAP7_75t_L   {D}
}

# LOGIC CELLS
# Spacing is judged against every standard cell that carries logic, so
# taps, row ends and the partitions of the top are left out.
set logic_points {}
set logic_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic_points [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  lappend logic_names [$inst getName]
}
if {[llength $logic_points] == 0} {
  utl::error FLW 940 "spare cells: no logic cells to place spares among"
}

# FARTHEST-FIRST CHOICE
# Each new site goes to the candidate cell farthest (Manhattan) from every
# site chosen so far, which keeps the largest gap near its least.
proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc choose_sites {candidates sites count} {
  set nearest {}
  foreach point $candidates {
    set best 1e18
    foreach site $sites {
      set distance [spare_distance $point $site]
      if {$distance < $best} {
        set best $distance
      }
    }
    lappend nearest $best
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    set far -1
    set far_point ""
    foreach point $candidates best $nearest {
      if {$best > $far} {
        set far $best
        set far_point $point
      }
    }
    if {$far_point eq ""} {
      break
    }
    lappend chosen $far_point
    set updated {}
    foreach point $candidates best $nearest {
      set distance [spare_distance $point $far_point]
      lappend updated [expr {$distance < $best ? $distance : $best}]
    }
    set nearest $updated
  }
  return $chosen
}

# The first site of a group goes to the member nearest the group's centre.
proc group_sites {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set first ""
  set first_distance 1e18
  foreach point $points {
    set distance [spare_distance $point $centre]
    if {$distance < $first_distance} {
      set first $point
      set first_distance $distance
    }
  }
  return [concat [list $first] [choose_sites $points [list $first] [expr {$count - 1}]]]
}

# SITES NEAR THE LIKELY CHANGES
set sites {}
foreach {group pattern count} $spare_groups {
  set members {}
  foreach point $logic_points name $logic_names {
    if {[regexp -- $pattern $name]} {
      lappend members $point
    }
  }
  if {[llength $members] < $count} {
    utl::error FLW 941 "spare group $group: [llength $members] cells match $pattern for $count sites"
  }
  set index 0
  foreach point [group_sites $members $count] {
    lappend sites [list $group$index $point]
    incr index
  }
}

# WIRE POINTS
# A level whose logic lies in channels between blocks (the top) gets many of
# its cells after this point: repair_design buffers the long wires there, and
# the tree and hold repair add more (in run signoff_main_revc the top had
# 5,982 logic cells after global placement and 9,978 at the end). Such a
# level sets spare_wire_step
# (um), and its grid sites are then spread over points at that step on the
# straight line from each net's one driver to each of its loads as well,
# keeping the points that lie on a row (none over a block).
set wire_points {}
if {[info exists spare_wire_step]} {
  set step [expr {$spare_wire_step * $micron}]
  # Row spans by the row's lower edge; every row is one site high.
  set row_spans [dict create]
  set row_base ""
  set row_height ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    if {$row_base eq "" || [$box yMin] < $row_base} {
      set row_base [$box yMin]
    }
    set row_height [$box dy]
  }
  if {$row_base eq ""} {
    utl::error FLW 948 "spare cells: no rows for the wire points"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {[$iterm isOutputSignal]} {
        lappend drivers [list $x $y]
      } else {
        lappend loads [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers $point
      } else {
        lappend loads $point
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    lassign [lindex $drivers 0] driver_x driver_y
    foreach load $loads {
      lassign $load load_x load_y
      set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      for {set along $step} {$along < $length} {set along [expr {$along + $step}]} {
        set x [expr {$driver_x + ($load_x - $driver_x) * double($along) / $length}]
        set y [expr {$driver_y + ($load_y - $driver_y) * double($along) / $length}]
        set row_y [expr {$row_base + int(floor(($y - $row_base) / $row_height)) * $row_height}]
        if {![dict exists $row_spans $row_y]} {
          continue
        }
        foreach span [dict get $row_spans $row_y] {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            lappend wire_points [list $x $y]
            break
          }
        }
      }
    }
  }
  puts "Spare cells: [llength $wire_points] wire points at $spare_wire_step um"
}

# SITES ON THE GRID
# The rest spread over all logic (and the wire points), each where the
# largest gap remains.
set placed [lmap site $sites {lindex $site 1}]
set index 0
foreach point [choose_sites [concat $logic_points $wire_points] $placed $spare_grid_sites] {
  lappend sites [list grid$index $point]
  incr index
}

# INSERTION
# A spare flop on a gated leaf would hold its state whenever the gate is
# closed, which equivalence cannot match to anything in the synthesized
# netlist (30 of the slice's 44 such flops were left undecided in the run
# spare_cells). On clk it loads 0 at every edge in functional mode.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  utl::error FLW 943 "spare cells: clk or scan_en has no net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set untouched {}
set tie_nets {}

foreach site $sites {
  lassign $site name point
  lassign $point x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]

  set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie"]
  set low [odb::dbNet_create $block "spare_${name}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend untouched $tie
  set x [expr {$x + [$tie_master getWidth]}]

  foreach {kind master_name inputs} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 944 "spare cells: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "spare_${name}_$kind"]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $low
    }
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable_net
    } else {
      lappend untouched $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
  }
  lappend tie_nets $low
}

# DONT TOUCH
# Supplies first, since odb connects no pin of a dont_touch cell.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

puts "Spare cells: [llength $sites] sites, [expr {[llength $sites] * ([llength $spare_kinds] / 3 + 1)}] cells"
