source [file join [file dirname [info script]] .. common modules.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set channel [[odb::dbDoubleProperty_find $block bucket_channel] getValue]

proc pair_macro_width {groups group} {
  return [expr {[[[dict get $groups $group 0] getMaster] getWidth] / 1e3}]
}

# BUCKET PAIRS
# Entry 0 and entry 1 of a group share their key bits and write data, so they
# face each other across one channel: entry 0 mirrored with its pins on its
# east edge, entry 1 unmirrored with its pins on its west edge. Group 2, which
# returns pointer and index, ends flush with the east core edge.
proc place_pair {entries left channel bottom} {
  set west [dict get $entries 0]
  set east [dict get $entries 1]
  set width [expr {[[$west getMaster] getWidth] / 1e3}]
  place_macro -macro_name [$west getName] -orientation MY -location [list $left $bottom]
  place_macro -macro_name [$east getName] -orientation R0 -location [list [expr {$left + $width + $channel}] $bottom]
}

set groups [dict create]
foreach modinst [module_instances bucket_codeword] {
  regexp {g_entry\\?\[(\d+)\\?\]\.u_group(\d+)} [$modinst getHierarchicalName] -> entry group
  foreach inst [leaf_cells $modinst] {
    if {[[$inst getMaster] isBlock]} {
      dict set groups $group $entry $inst
    }
  }
}

# SLICE_WEST_PAIRS of the pairs stand against the west core edge and the
# rest against the east edge, with the descriptors and the key logic in the
# zone between them. With none, the zone is the slice's west end.
set halo $::env(MACRO_ROWS_HALO_X)
set west_pairs $::env(SLICE_WEST_PAIRS)
set order [lsort -integer [dict keys $groups]]
set pair_left $core_left
foreach group [lrange $order 0 [expr {$west_pairs - 1}]] {
  place_pair [dict get $groups $group] $pair_left $channel $core_bottom
  set pair_left [expr {$pair_left + 2 * [pair_macro_width $groups $group] + $channel}]
}

set pair_right $core_right
foreach group [lreverse [lrange $order $west_pairs end]] {
  set pair_right [expr {$pair_right - 2 * [pair_macro_width $groups $group] - $channel}]
  place_pair [dict get $groups $group] $pair_right $channel $core_bottom
}

# DESCRIPTORS
# Stacked flush south at the west side of the key zone, low half at the
# bottom, pins facing east into the key logic. Any west pairs abut the stack
# with their pinless edge, so no rows are lost between them. The lowest read
# data pin sits 48 nm above a macro's edge, so flush macros left its M4 wire
# too close to the macro below, and the router could not clear that spacing
# marker. The stack has a two-row gap.
set bucket_macros [concat {*}[lmap group [dict keys $groups] {dict values [dict get $groups $group]}]]
set descriptors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $bucket_macros} {
    lappend descriptors $inst
  }
}

set x $pair_left
set y $core_bottom
set stack_bottom $y
set descriptor_height [expr {[[[lindex $descriptors 0] getMaster] getHeight] / 1e3}]
set stack [expr {[llength $descriptors] * $descriptor_height + ([llength $descriptors] - 1) * $::env(DESCRIPTOR_GAP)}]
foreach name [lsort -decreasing [lmap inst $descriptors {$inst getName}]] {
  place_macro -macro_name $name -orientation MY -location [list $x $y]
  set y [expr {[[[$block findInst $name] getBBox] yMax] / 1e3 + $::env(DESCRIPTOR_GAP)}]
}

# CHANNEL REGIONS
# Without a region, global placement pushes some codewords out behind their
# macro toward the key logic, and the 128 read data wires then wrap around
# it. Global placement keeps every other cell out of a region, and the
# regions are removed again before legalization.
set halo $::env(MACRO_ROWS_HALO_X)
set dbu [$block getDbUnitsPerMicron]
dict for {group entries} $groups {
  set west [[dict get $entries 0] getBBox]
  set east [[dict get $entries 1] getBBox]
  set region [odb::dbRegion_create $block "channel$group"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$west xMax] + round($halo * $dbu)}] [$west yMin] \
    [expr {[$east xMin] - round($halo * $dbu)}] [$west yMax]
  set members [odb::dbGroup_create $region "channel$group"]
  foreach modinst [module_instances bucket_codeword] {
    if {![string match "*u_group$group" [$modinst getName]]} {
      continue
    }
    foreach inst [leaf_cells $modinst] {
      if {![[$inst getMaster] isBlock]} {
        $members addInst $inst
      }
    }
  }
}

# GATHER REGION
# The descriptor address is gathered from the whole key word through seven
# one-of-256 selects, and the descriptor read data steer the row offset
# gather. Left free, global placement put the address cone where the key
# logic left room, up to 100 um from the descriptors, and the address missed
# by 168 ps. Both cones, and the position registers that select only in the
# first, are held in a region of the key zone that starts at the
# descriptors, at SLICE_REGION_DENSITY.
proc cone {todo forward} {
  set cells [dict create]
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $cells $inst]} {
        continue
      }
      if {$forward ? ![$iterm isInputSignal] || [$master isSequential] : ![$iterm isOutputSignal]} {
        continue
      }
      dict set cells $inst 1
      if {!$forward && [$master isSequential]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend todo [$next getNet]
        }
      }
    }
  }
  return $cells
}

# Region members and their area: the cells given, less any flop that also
# drives a cell outside the cone it is kept for.
proc region_members {cells cone} {
  set members {}
  set area 0.0
  foreach inst $cells {
    if {$inst in $members || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink isInputSignal] && ![dict exists $cone [$sink getInst]] && ![[[$sink getInst] getMaster] isBlock]} {
            set inside 0
          }
        }
      }
      if {!$inside} {
        continue
      }
    }
    lappend members $inst
    set area [expr {$area + [placed_area [list $inst]]}]
  }
  return [list $members $area]
}

if {$::env(SLICE_GATHER_REGION)} {
  set address_nets {}
  set read_nets {}
  foreach inst $descriptors {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[string match addr_in* $pin]} {
        lappend address_nets [$iterm getNet]
      } elseif {[string match rd_out* $pin]} {
        lappend read_nets [$iterm getNet]
      }
    }
  }
  set address_cone [cone $address_nets 0]
  set read_cone [cone $read_nets 1]

  # Flops stay in only where the address cone is all that they drive.
  lassign [region_members [concat [dict keys $address_cone] [dict keys $read_cone]] $address_cone] members area

  # Rows beside the stack first, then the zone's full width above it.
  set zone_left [[odb::dbDoubleProperty_find $block key_zone_left] getValue]
  set zone_right [[odb::dbDoubleProperty_find $block key_zone_right] getValue]
  set stack_box [[lindex $descriptors 0] getBBox]
  set beside [expr {$zone_right - [$stack_box xMax] / 1e3 - $halo}]
  set rows [expr {$area / $::env(SLICE_REGION_DENSITY)}]
  set above [expr {max(0.0, ($rows - $beside * $stack) / ($zone_right - $zone_left))}]
  set top [expr {min($stack_bottom + $stack + $halo + $above, [$core yMax] / 1e3)}]
  set region [odb::dbRegion_create $block gather]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($zone_left * $dbu)}] [expr {round($stack_bottom * $dbu)}] \
    [expr {round($zone_right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region gather]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Gather region: %d cells, %.1f um2, %.2f to %.2f um by %.2f to %.2f um" \
    [llength $members] $area $zone_left $zone_right $stack_bottom $top]
}

# BYTE SELECT REGION
# The byte select takes every key word bit to about twenty one-of-32 selects
# of its bit plane. Left free, those selects spread along the rows above the
# buckets, and the repeaters of the key word's broadcast took 80 mm of wire,
# so the first global route overflowed there. The select cone, and the select
# registers that drive only it, are held in the key zone above the gather
# region and in the west end of the rows above the buckets.
if {$::env(SLICE_BYTE_SELECT_REGION)} {
  set key_nets {}
  foreach inst [$block getInsts] {
    if {[string match key6* [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
          lappend key_nets [$iterm getNet]
        }
      }
    }
  }
  set select_cone [cone $key_nets 0]
  lassign [region_members [dict keys $select_cone] $select_cone] members area

  set core_top [expr {[$core yMax] / 1e3}]
  set strip_bottom [expr {$core_bottom + [[[lindex $bucket_macros 0] getMaster] getHeight] / 1e3 + $halo}]
  set above [expr {($zone_right - $zone_left) * ($core_top - $top)}]
  set strip [expr {max(0.0, ($area / $::env(SLICE_REGION_DENSITY) - $above) / ($core_top - $strip_bottom))}]
  set region [odb::dbRegion_create $block byte_select]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($zone_left * $dbu)}] [expr {round($top * $dbu)}] \
    [expr {round($zone_right * $dbu)}] [expr {round($core_top * $dbu)}]
  odb::dbBox_create $region [expr {round($zone_right * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round(($zone_right + $strip) * $dbu)}] [expr {round($core_top * $dbu)}]
  set group [odb::dbGroup_create $region byte_select]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Byte select region: %d cells, %.1f um2, the key zone above %.2f um and the rows above the buckets to %.2f um" \
    [llength $members] $area $top [expr {$zone_right + $strip}]]
}

# ROUTING RELIEF
# The last global route overflows were on the M4 tracks east of the
# descriptors' pins and around the north-west corner of the westmost bucket
# macro, where the key zone's wires turn into the rows above the buckets.
# Both spots take cells at half the density.
set relief {}
set stack_box [[lindex $descriptors 0] getBBox]
set pins_x [expr {[$stack_box xMax] / 1e3 + $halo}]
lappend relief [list $pins_x $stack_bottom [expr {$pins_x + 5.0}] [expr {$stack_bottom + $stack}]]
set corner [[lindex [lsort -real -index 1 [lmap inst $bucket_macros {list $inst [[$inst getBBox] xMin]}]] 0 0] getBBox]
set corner_x [expr {[$corner xMin] / 1e3}]
set corner_y [expr {[$corner yMax] / 1e3}]
lappend relief [list [expr {$corner_x - $halo - 5.0}] [expr {$corner_y - 6.0}] [expr {$corner_x + 8.0}] [expr {$corner_y + $halo + 6.0}]]
foreach box $relief {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity 50
}
