source [file join [file dirname [info script]] eco_metal.tcl]
read_db $::env(RESULTS_DIR)/$::env(RUN_ODB)

set block [ord::get_db_block]
set output [open $::env(REPORTS_DIR)/$::env(RUN_LOG).boxes w]

proc box {output category x1 y1 x2 y2} {
  puts $output [format "%s %.3f %.3f %.3f %.3f" $category \
    [expr {$x1 / 1e3}] [expr {$y1 / 1e3}] [expr {$x2 / 1e3}] [expr {$y2 / 1e3}]]
}

proc rect_box {output category rect} {
  box $output $category [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# CHANGED NETS
# The nets that the change routed, as eco_metal_route listed them, and the
# spares on them.
set changed {}
set channel [open $::env(RESULTS_DIR)/eco_metal_nets.txt]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 996 "routed net $name is not in [$::env(RUN_ODB)]"
  }
  lappend changed $net
}
close $channel

set used [dict create]
set region ""
foreach net $changed {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && ![string match spare_*_low [$net getName]]} {
      dict set used [$inst getName] 1
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M2 M3 M4}} {
        box $output wire_$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      if {$region eq ""} {
        set region [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $region x1 y1 x2 y2
        set region [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
          [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
      }
    }
  }
}
if {$region eq ""} {
  utl::error FLW 997 "the changed nets have no wires"
}
box $output region {*}$region

# CELLS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    rect_box $output macro [$inst getBBox]
  } elseif {[dict exists $used $name]} {
    rect_box $output used [$inst getBBox]
  } elseif {[string match spare_* $name]} {
    rect_box $output spare [$inst getBBox]
  } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[$master isSequential]} {
    rect_box $output flop [$inst getBBox]
  } else {
    rect_box $output logic [$inst getBBox]
  }
}
close $output
puts "Spares in use: [dict size $used]"
