source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set common [file dirname [info script]]/../common
source $common/eco_route.tcl
source $common/eco_edit.tcl
source $common/eco_metal.tcl

# Revision C, in metal only: with profile bit 225 set, key byte 27 carries
# {2'b00, lfv_profile} of the same lookup. The profile ID rides through two
# spare flops on clk beside the vector (delay1_profile, shared_profile), the
# enable of byte 27 (profile bit 195) is cleared, and key bits 216 to 221
# take shared_profile through an OR2 each. Only spare cells are connected,
# no cell is added, removed, resized or moved, and the new nets are routed
# on the lowest layers with every other wire held.

# TIMING OF THE BASE
eco_read_timing $::env(RESULTS_DIR)/6_eco_base.spef

set key_flops {}
foreach bit {216 217 218 219 220 221} {
  lappend key_flops [format {key_data\[%d\]$_DFF_P_} $bit]
}
set enable_flop [format {profile\[%d\]$_DFF_P_} [expr {7 * 27 + 6}]]
puts [format "Base setup slack into key bits 216 to 221: %.1f ps" \
  [eco_worst_setup [lmap name $key_flops {get_pins $name/D}]]]
puts [format "Base setup slack into the enable of key byte 27: %.1f ps" \
  [eco_worst_setup [get_pins $enable_flop/D]]]

set block [ord::get_db_block]
set nets_before [eco_metal_snapshot]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# SPARE CELLS
# A spare is free while its output is open (a flop: while D is on its site's
# tie net). The tie net and a used combinational spare are dont_touch, and
# odb connects no pin of a dont_touch cell, so both lose the flag while the
# spare's pins move, and the tie net gets it back.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_free {inst} {
  if {[dict exists $::spares_taken [$inst getName]]} {
    return 0
  }
  if {[string match *_flop [$inst getName]]} {
    return [string match spare_*_low [[eco_pin_net $inst D] getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind (inv0, nand2, ...; a pattern) nearest to a point,
# among the sites of the given groups (input, profile, key, grid; all when
# empty).
proc spare_nearest {kind groups point} {
  lassign $point x y
  set best ""
  set best_distance 0
  if {[llength $groups] == 0} {
    set groups {{}}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set member 0
    foreach group $groups {
      if {[string match spare_${group}*_$kind $name]} {
        set member 1
      }
    }
    if {!$member || ![spare_free $inst]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set master [$inst getMaster]
    set distance [expr {abs($ix + [$master getWidth] / 2 - $x) + abs($iy + [$master getHeight] / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 970 "no free spare $kind in the sites of [join $groups {, }]"
  }
  dict set ::spares_taken [$best getName] 1
  return $best
}

# Moves the spare's pins from its tie net onto the named nets.
proc spare_use {inst role connections} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  lappend ::spares_used [format "%-32s %-22s %8.2f %8.2f" [$inst getName] $role \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set untouched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [eco_pin $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net
  }
  if {$untouched} {
    lappend ::spares_released [$inst getName]
  }
}

set ::spares_taken [dict create]
set ::spares_used {}
set ::spares_released {}

# EDGE 1: DELAY1_PROFILE
# Each flop takes input_profile through an inverter from the QN of its
# input register, so that it holds delay1_profile itself and its QN is the
# inverse. The input registers of the profile ID sit together at the north
# end of the west edge, away from most input sites, so the grid sites serve
# too. The profile sites are kept for shared_profile.
set delay1_qn {}
foreach bit {0 1 2 3 4 5} {
  set source [eco_inst [format {input_profile\[%d\]$_DFF_P_} $bit]]
  set flop [spare_nearest flop {input grid} [pin_center [eco_pin $source QN]]]
  set inverter [spare_nearest inv* {input grid} [pin_center [eco_pin $flop D]]]
  set true_net [eco_new_net eco_input_profile_$bit]
  spare_use $inverter "input_profile $bit" [list A [eco_pin_net $source QN] Y $true_net]
  spare_use $flop "delay1_profile $bit" [list D $true_net]
  lappend delay1_qn [eco_pin_net $flop QN]
}

# PROFILE BIT 225
# The memory's read pin is open in revision B.
set memory_pin [eco_pin [eco_inst u_profile_memory/u_macro] {rd_out[225]}]
set bit225_net [$memory_pin getNet]
if {$bit225_net eq "NULL"} {
  set bit225_net [eco_new_net {profile_read[225]}]
  $memory_pin connect $bit225_net
}
set share_off_net [eco_new_net eco_share_off]
set bit225_inverter [spare_nearest inv* profile [pin_center $memory_pin]]
spare_use $bit225_inverter "not profile bit 225" [list A $bit225_net Y $share_off_net]

# EDGE 2: SHARED_PROFILE
# D = NOR2(~bit 225, ~delay1_profile) = bit 225 & delay1_profile.
set shared_qn {}
set near_inverter [pin_center [eco_pin $bit225_inverter Y]]
foreach bit {0 1 2 3 4 5} qn_net $delay1_qn {
  set flop [spare_nearest flop profile $near_inverter]
  set gate [spare_nearest nor2 profile [pin_center [eco_pin $flop D]]]
  set data_net [eco_new_net eco_shared_profile_next_$bit]
  spare_use $gate "shared_profile $bit input" [list A $share_off_net B $qn_net Y $data_net]
  spare_use $flop "shared_profile $bit" [list D $data_net]
  lappend shared_qn [eco_pin_net $flop QN]
}

# EDGE 2: ENABLE OF KEY BYTE 27
set enable [eco_inst $enable_flop]
set enable_net [eco_new_net eco_byte27_enable]
set gate [spare_nearest and2 "" [pin_center [eco_pin $enable D]]]
spare_use $gate "byte 27 enable" [list A [eco_pin_net $enable D] B $share_off_net Y $enable_net]
eco_reconnect $enable D $enable_net

# EDGE 3: KEY BITS 216 TO 221
# D = OR2(crossbar bit, shared_profile), with shared_profile from an inverter
# on the flop's QN.
foreach name $key_flops bit {0 1 2 3 4 5} qn_net $shared_qn {
  set flop [eco_inst $name]
  set gate [spare_nearest or2 key [pin_center [eco_pin $flop D]]]
  set inverter [spare_nearest inv* key [pin_center [eco_pin $gate B]]]
  set shared_net [eco_new_net eco_shared_profile_$bit]
  set next_net [eco_new_net eco_key_next_[expr {216 + $bit}]]
  spare_use $inverter "shared_profile $bit" [list A $qn_net Y $shared_net]
  spare_use $gate "key bit [expr {216 + $bit}]" [list A [eco_pin_net $flop D] B $shared_net Y $next_net]
  eco_reconnect $flop D $next_net
}

puts "Spare cells used: [llength $::spares_used]"
foreach line $::spares_used {
  puts "  $line"
}
puts "dont_touch cleared on: [join $::spares_released { }]"

# METAL ONLY
# The change must leave every cell exactly where and what it was.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    utl::error FLW 971 "cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 972 "cell $name was resized or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 973 "cells were removed"
}

# ROUTING WITH HELD LAYERS
# M2 to M4 is the lowest set that reaches the memory's read pins on M4, so
# every via and metal from V4 up stays as revision B has it.
set changed [eco_metal_changed $nets_before]
puts "Nets with changed pins: [llength $changed]"
set drc [eco_metal_route $changed $nets_before M2 M4]
puts "Router DRC violations: $drc"

# Markers that the router leaves stand in signoff/pending, and the database
# still goes on, so that sign-off's drc and lvs judge the layout.
set pending $::env(ROOT)/scripts/pending_row.py
if {$drc > 0} {
  utl::warn FLW 974 "the routing of the change left $drc DRC violations"
  exec python3 $pending set key_builder_revc-route \
    "$drc router markers on the changed nets (build/flow/key_builder/reports/asap7/key_builder/revc/eco_metal_drc.rpt)"
} else {
  exec python3 $pending clear key_builder_revc-route
}

# ANTENNAS
# Antenna diodes are cells, so the rule must hold on the wiring alone.
set antenna_nets 0
foreach net $changed {
  if {[check_antennas -net [$net getName]] > 0} {
    incr antenna_nets
  }
}
puts "Changed nets over the antenna rule: $antenna_nets"
check_antennas -report_file $::env(REPORTS_DIR)/eco_revc_antennas.rpt
if {$antenna_nets > 0} {
  utl::warn FLW 975 "$antenna_nets changed nets break the antenna rule"
  exec python3 $pending set key_builder_revc-antenna \
    "$antenna_nets changed nets over the antenna rule (build/flow/key_builder/reports/asap7/key_builder/revc/eco_revc_antennas.rpt)"
} else {
  exec python3 $pending clear key_builder_revc-antenna
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
