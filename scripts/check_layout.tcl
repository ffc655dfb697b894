set level $::env(LAYOUT_LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]

# TARGETS
# From the specification: starting utilization at floorplan, outline (the
# slice's from the top's 2:1 die, the key builder's as measured at first
# synthesis, the top's 2:1), top signal and
# supply layers, pin edges in the level's own R0 frame, and the SLVT share.
set targets {
  lookup_slice {
    utilization 46 outline {170.208 103.680} layer M6 supply M6
    edges {* north} spare_sites 44 spare_reach 30
  }
  key_builder {
    utilization 50 outline {65.232 138.240} layer M6 supply M6
    edges {lfv_* west * south} spare_sites 40 spare_reach 30
  }
  atcam_top {
    utilization {} outline 2:1 layer M7 supply M9
    edges {lfv_* west res_* east * south} spare_sites 30 spare_reach 40
  }
}

# Spare cells of one site (specification, Spare cells), by the name's last
# part: kind, master and count.
set spare_kinds {
  inv   INVx2_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  1
  nor2  NOR2x1_ASAP7_75t_L   1
  and2  AND2x2_ASAP7_75t_L   1
  or2   OR2x2_ASAP7_75t_L    1
  ao21  AO21x1_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L   1
  buf   BUFx4_ASAP7_75t_L    1
  delay HB2xp67_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L   1
  tie   TIELOx1_ASAP7_75t_L  1
}
set slvt_limit 32.0
set channel_limit 12.0
set halo 2.0                              ;# rows are cut this far around a macro

# The outline script sizes the core from the starting utilization and then
# snaps the die to 2.16 um in height and 0.432 um in width. On the key
# builder's outline half a height step and one width step come to 0.93
# points, so the figure is held within 1 point of the target.
set utilization_tolerance 1.0

if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for '$level'"
  exit 1
}
set target [dict get $targets $level]

# RESULTS
# Each item keeps one row in signoff/pending while it fails.
set items [dict create]

proc finish {} {
  global items level root
  set failed 0
  dict for {item faults} $items {
    set key $level[expr {[info exists ::env(PENDING_SUFFIX)] ? $::env(PENDING_SUFFIX) : ""}]-layout-$item
    if {[llength $faults]} {
      incr failed
      exec python3 [file join $root scripts pending_row.py] set $key [join $faults "; "]
    } else {
      exec python3 [file join $root scripts pending_row.py] clear $key
    }
  }
  puts "Layout check of $level: [expr {[dict size $items] - $failed}] items passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc result {item ok text} {
  global items
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
  if {!$ok} {
    dict lappend items $item $text
  } elseif {![dict exists $items $item]} {
    dict set items $item {}
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# Standard-cell area over the core less every macro and its halo, and over
# the rows, in um2. Taps, fill and decaps are physical cells, not logic.
proc utilization {block halo} {
  set core [$block getCoreArea]
  set placeable [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set margin [expr {round($halo * $::dbu)}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set keepout [odb::newSetFromRect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                     [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      set placeable [odb::subtractSet $placeable $keepout]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set free 0.0
  foreach box [odb::getRectangles $placeable] {
    set free [expr {$free + [area $box]}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [area [$row getBBox]]}]
  }
  return [list $cells $free $rows]
}

# STARTING UTILIZATION
# Read on the level's floorplan database, written after scan replacement, so
# flops count at the size of their scan flop.
set wanted [dict get $target utilization]
if {$wanted eq ""} {
  puts "INFO utilization: the specification gives no starting utilization for $level"
} else {
  set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : ""}]
  set floorplan_db [odb::dbDatabase_create]
  if {![file isfile $floorplan_odb]} {
    result utilization 0 "no floorplan database at '$floorplan_odb'"
  } elseif {[catch {odb::read_db $floorplan_db $floorplan_odb} message]} {
    result utilization 0 "cannot read $floorplan_odb: $message"
  } else {
    set floorplan [[$floorplan_db getChip] getBlock]
    set dbu [$floorplan getDbUnitsPerMicron]
    set scan_flops 0
    foreach inst [$floorplan getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    if {[$floorplan getName] ne $level} {
      result utilization 0 "$floorplan_odb holds [$floorplan getName], not $level"
    } elseif {$scan_flops == 0} {
      result utilization 0 "$floorplan_odb has no scan flop, so it predates scan replacement"
    } else {
      lassign [utilization $floorplan $halo] cells free rows
      set figure [expr {100.0 * $cells / $free}]
      result utilization [expr {abs($figure - $wanted) <= $utilization_tolerance}] \
        [format "%.2f%% at floorplan (%.1f um2 of cells on %.1f um2 of core less macros and %.0f um halos; %.2f%% of the rows), target %s%% within %.1f point" \
          $figure $cells $free $halo [expr {100.0 * $cells / $rows}] $wanted $utilization_tolerance]
    }
  }
}

# FINAL DATABASE
set layout_odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : ""}]
set final_items {outline pins layers slvt spares}
if {$level eq "atcam_top"} {
  lappend final_items channels
}
set fault ""
if {![file isfile $layout_odb]} {
  set fault "no final database at '$layout_odb'"
} elseif {[catch {read_db $layout_odb} message]} {
  set fault "cannot read $layout_odb: $message"
}
if {$fault ne ""} {
  foreach item $final_items {
    result $item 0 $fault
  }
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  foreach item $final_items {
    result $item 0 "$layout_odb holds [$block getName], not $level"
  }
  finish
}

lassign [utilization $block $halo] cells free rows
puts [format "INFO final utilization: %.2f%% of the core less macros and halos, %.2f%% of the rows (%.1f um2 of cells)" \
  [expr {100.0 * $cells / $free}] [expr {100.0 * $cells / $rows}] $cells]

# PARTITIONS
set partitions [dict create]
if {$level eq "atcam_top"} {
  foreach {name master} {u_key_builder key_builder u_slice0 lookup_slice u_slice1 lookup_slice
                         u_slice2 lookup_slice u_slice3 lookup_slice} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      result channels 0 "no partition $name of $master in $layout_odb"
      result outline 0 "no partition $name of $master in $layout_odb"
    } else {
      dict set partitions $name $inst
    }
  }
}

# OUTLINE
# A partition keeps the outline that the top was floorplanned with. The top
# is snapped to 0.54 um in width and 0.27 um in height, so 2:1 allows one
# width step.
set die_text [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
if {$level eq "atcam_top"} {
  set excess [expr {[um [$die dx]] - 2.0 * [um [$die dy]]}]
  result outline [expr {abs($excess) <= 0.54}] \
    [format "%s, %.4f:1, width %+.3f um from 2:1 (at most 0.54)" $die_text [expr {double([$die dx]) / [$die dy]}] $excess]
  dict for {name inst} $partitions {
    set master [$inst getMaster]
    lassign [dict get $targets [$master getName] outline] width height
    result outline [expr {abs([um [$master getWidth]] - $width) < 0.001 && abs([um [$master getHeight]] - $height) < 0.001}] \
      [format "%s abstract %.3f x %.3f um, the specification's %s is %.3f x %.3f um" $name \
        [um [$master getWidth]] [um [$master getHeight]] [$master getName] $width $height]
  }
} else {
  lassign [dict get $target outline] width height
  result outline [expr {abs([um [$die dx]] - $width) < 0.001 && abs([um [$die dy]] - $height) < 0.001}] \
    [format "%s, the specification's is %.3f x %.3f um" $die_text $width $height]
}

# CHANNELS
# Two partitions are neighbors where they face each other with no partition
# between, and every such gap is a channel. The west strip (vector buffers)
# and the east strip (output registers) are the plan's channels at the die
# edge. Each of the plan's eight channels must be found, and other gaps to
# the die edge are reported.
proc facing {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} {
    return [list east [expr {$bx0 - $ax1}] [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]]
  }
  if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
    return [list north [expr {$by0 - $ay1}] [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]]
  }
  return ""
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

if {$level eq "atcam_top"} {
  set boxes [dict create]
  dict for {name inst} $partitions {
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set boxes west_edge [list [expr {[$die xMin] - 1}] [$die yMin] [$die xMin] [$die yMax]]
  dict set boxes east_edge [list [$die xMax] [$die yMin] [expr {[$die xMax] + 1}] [$die yMax]]
  dict set boxes south_edge [list [$die xMin] [expr {[$die yMin] - 1}] [$die xMax] [$die yMin]]
  dict set boxes north_edge [list [$die xMin] [$die yMax] [$die xMax] [expr {[$die yMax] + 1}]]

  set planned {
    {u_key_builder u_slice0} {u_slice0 u_slice2} {u_slice1 u_slice3} {u_slice1 u_slice0} {u_slice3 u_slice2}
    {west_edge u_key_builder} {u_slice2 east_edge} {u_slice3 east_edge}
  }
  set found {}
  dict for {first a} $boxes {
    dict for {second b} $boxes {
      set face [facing $a $b]
      if {$first eq $second || $face eq ""} {
        continue
      }
      lassign $face side gap band
      set blocked 0
      dict for {other box} $boxes {
        if {$other ni [list $first $second] && [overlaps $band $box]} {
          set blocked 1
        }
      }
      if {$blocked || ([string match *_edge $first] && [string match *_edge $second])} {
        continue
      }
      lappend found [list $first $second]
      set text [format "%s to %s (%s) %.3f um" $first $second $side [um $gap]]
      if {[list $first $second] in $planned || ![string match *_edge* "$first $second"]} {
        result channels [expr {[um $gap] <= $channel_limit}] "$text, at most $channel_limit um"
      } else {
        puts "INFO channels: $text, an edge gap with no limit in the plan"
      }
    }
  }
  foreach pair $planned {
    if {$pair ni $found} {
      result channels 0 "no channel [lindex $pair 0] to [lindex $pair 1]: the two do not face each other with nothing between"
    }
  }
}

# PIN EDGES
# Signal pins in the level's own frame. At the top, clk is within 10 um of
# the SW corner and every south pin lies along the SW region.
proc die_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set misplaced {}
set signal_pins 0
set region_east [expr {[dict exists $partitions u_slice1] ? [[[dict get $partitions u_slice1] getBBox] xMin] : [$die xMax]}]
set beyond {}
set clock_offset ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach {pattern edge} [dict get $target edges] {
    if {[string match $pattern $name]} {
      break
    }
  }
  set box [$bterm getBBox]
  set side [die_edge $box]
  if {$side ne $edge} {
    lappend misplaced "$name $side, not $edge"
  }
  if {$level eq "atcam_top" && $side eq "south" && [$box xMax] > $region_east} {
    lappend beyond $name
  }
  if {$name eq "clk"} {
    set clock_offset [um [expr {[$box xMin] - [$die xMin]}]]
  }
}
result pins [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
  "[llength $misplaced] of $signal_pins signal pins off their edge ([dict get $target edges]) [lrange $misplaced 0 4]"
if {$level eq "atcam_top"} {
  result pins [expr {$clock_offset ne "" && $clock_offset <= 10.0}] \
    "clk [expr {$clock_offset eq "" ? "missing" : [format "%.2f um from the SW corner" $clock_offset]}], at most 10 um"
  result pins [expr {[llength $beyond] == 0}] \
    [format "%d south pins east of the SW region (x over %.3f um) %s" [llength $beyond] [um $region_east] [lrange $beyond 0 4]]
}

# LAYERS
# Routed wires, special wires and pins, by the top layer that each shape or
# via reaches. Supply nets may go up to the supply layer.
set signal_level [[$tech findLayer [dict get $target layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply]] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
set high_wires {}
set high_special {}
set supply_layers [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_level : $signal_level}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high_wires "[$net getName] [$layer getName]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend high_special "[$net getName] [$layer getName]"
      }
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high_special "pin [$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
set high_wires [lsort -unique $high_wires]
set high_special [lsort -unique $high_special]
set limits "signal and clock up to [dict get $target layer], supply up to [dict get $target supply]"
if {$routed == 0} {
  result layers 0 "no routed net in $layout_odb, so it is not a routed layout"
} else {
  result layers [expr {[llength $high_wires] == 0}] \
    "[llength $high_wires] routed shapes above their layer in $routed routed nets ($limits) [lrange $high_wires 0 4]"
}
result layers [expr {[llength $high_special] == 0}] \
  "[llength $high_special] special wires and pins above their layer ($limits) [lrange $high_special 0 4]"
set mesh [expr {$level eq "atcam_top" ? {M8 M9} : {M6}}]
set missing {}
foreach layer $mesh {
  if {![dict exists $supply_layers $layer]} {
    lappend missing $layer
  }
}
result layers [expr {[llength $missing] == 0}] \
  "supply straps on [join [lsort [dict keys $supply_layers]] {, }], expected on [join $mesh {, }][expr {[llength $missing] ? ", none on $missing" : ""}]"

# SLVT SHARE
# Every cell of the level itself with transistors counts, decaps included,
# since they leak like logic. A partition is counted in its own run. Fill and
# tap cells are left out: FILLER*, FILLERxp5* and TAPCELL* have no devices in
# the kit's netlists, and their number only follows the free row area.
# The share of the logic alone is held to the same limit, so that decaps
# never carry the logic's SLVT under it.
set counted 0
set counted_slvt 0
set decaps 0
set decaps_slvt 0
set empty 0
set empty_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set slvt [string match *_ASAP7_75t_SL $name]
  if {[regexp {^(FILLER|TAPCELL)} $name]} {
    incr empty
    incr empty_slvt $slvt
    continue
  }
  incr counted
  incr counted_slvt $slvt
  if {[string match DECAP* $name]} {
    incr decaps
    incr decaps_slvt $slvt
  }
}
set share [expr {$counted ? 100.0 * $counted_slvt / $counted : 100.0}]
result slvt [expr {$counted > 0 && $share <= $slvt_limit}] \
  [format "%.2f%% SLVT (%d of %d cells, %d of them decaps), at most %.0f%%" $share $counted_slvt $counted $decaps \
    $slvt_limit]
set logic [expr {$counted - $decaps}]
set logic_slvt [expr {$counted_slvt - $decaps_slvt}]
set logic_share [expr {$logic ? 100.0 * $logic_slvt / $logic : 100.0}]
result slvt [expr {$logic > 0 && $logic_share <= $slvt_limit}] \
  [format "%.2f%% SLVT without decaps (%d of %d cells), at most %.0f%%" $logic_share $logic_slvt $logic $slvt_limit]
puts [format "INFO slvt: %d fill and tap cells left out, %d of them SLVT" $empty $empty_slvt]

# SPARE CELLS
# Every site keeps all of its cells in every revision, since a metal-only
# change reconnects spares and removes none. A spare is in use once an input
# leaves its site's tie net. Spacing is the farthest, in Manhattan distance,
# that any logic cell of the level lies from a spare of each kind.
set sites [dict get $target spare_sites]
set reach [dict get $target spare_reach]
set spare_masters [dict create]
foreach {kind master per_site} $spare_kinds {
  dict set spare_masters $kind $master
}
set spare_points [dict create]
set spare_counts [dict create]
set spare_used [dict create]
set wrong_masters {}
set flop_faults {}
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set point [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([a-z]+[0-9]*)$} $name -> site kind]} {
    lappend logic_points $point
    continue
  }
  regsub {^inv[01]$} $kind inv kind
  if {![dict exists $spare_masters $kind]} {
    lappend wrong_masters "$name (unknown kind)"
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
    lappend wrong_masters "$name is [[$inst getMaster] getName]"
  }
  dict incr spare_counts $kind
  dict lappend spare_points $kind $point
  set tie_net "spare_${site}_low"
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $kind eq "tie"} {
      continue
    }
    if {$kind eq "flop" && $pin ne "D"} {
      if {$net eq "NULL" || [$net getName] eq $tie_net} {
        lappend flop_faults "$name/$pin"
      }
      continue
    }
    if {$net eq "NULL" || [$net getName] ne $tie_net} {
      set used 1
    }
  }
  if {$kind eq "flop" && [[$inst findITerm QN] getNet] eq "NULL"} {
    lappend flop_faults "$name/QN"
  }
  dict incr spare_used $kind $used
}
set count_faults {}
set summary {}
foreach {kind master per_site} $spare_kinds {
  set wanted [expr {$sites * $per_site}]
  set found [expr {[dict exists $spare_counts $kind] ? [dict get $spare_counts $kind] : 0}]
  set used [expr {[dict exists $spare_used $kind] ? [dict get $spare_used $kind] : 0}]
  lappend summary "$kind $found ($used in use)"
  if {$found != $wanted} {
    lappend count_faults "$kind $found of $wanted"
  }
}
result spares [expr {[llength $count_faults] == 0 && [llength $wrong_masters] == 0}] \
  "[join $summary {, }] for $sites sites[expr {[llength $count_faults] ? "; wrong counts: [join $count_faults {, }]" : ""}][expr {[llength $wrong_masters] ? "; wrong cells: [join [lrange $wrong_masters 0 4] {, }]" : ""}]"
result spares [expr {[llength $flop_faults] == 0}] \
  "[llength $flop_faults] spare flop pins tied or open among CLK, SE, SI and QN[expr {[llength $flop_faults] ? ": [join [lrange $flop_faults 0 4] {, }]" : ""}]"
if {[llength $logic_points] == 0} {
  result spares 0 "no logic cells in $layout_odb"
}
foreach {kind master per_site} $spare_kinds {
  if {$kind eq "tie" || ![dict exists $spare_points $kind]} {
    continue
  }
  set points [dict get $spare_points $kind]
  set farthest 0
  foreach cell $logic_points {
    lassign $cell cell_x cell_y
    set nearest 1e18
    foreach spare $points {
      set distance [expr {abs($cell_x - [lindex $spare 0]) + abs($cell_y - [lindex $spare 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
    }
  }
  result spares [expr {[um $farthest] <= $reach}] \
    [format "%s: every logic cell within %.1f um of a spare, at most %s um" $kind [um $farthest] $reach]
}

finish
