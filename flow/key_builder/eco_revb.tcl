source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set common [file dirname [info script]]/../common
source $common/eco_route.tcl
source $common/eco_edit.tcl

# Revision B: with lfv_sideband marking a non-first fragment and profile bit
# 224 set, key bytes 28 to 31 read as zero. The sideband rides with its vector
# through edges 0 and 1, and at edge 2 it clears the enables of those four key
# bytes (profile bits 202, 209, 216 and 223) as the profile is registered.

# TIMING OF THE BASE
eco_read_timing $::env(RESULTS_DIR)/6_eco_base.spef

set enable_flops {}
foreach key_byte {28 29 30 31} {
  lappend enable_flops [format {profile\[%d\]$_DFF_P_} [expr {7 * $key_byte + 6}]]
}
set enable_pins [lmap name $enable_flops {get_pins $name/D}]
puts [format "Base setup slack into the enables of key bytes 28 to 31: %.1f ps" [eco_worst_setup $enable_pins]]

set block [ord::get_db_block]
set before [eco_start_change]

# SIDEBAND AT THE PORT
# Every other input has a port buffer of the flow's choice, so the sideband
# gets the same one beside its pin.
set profile_port_net [[$block findBTerm {lfv_profile[0]}] getNet]
set port_master ""
foreach iterm [$profile_port_net getITerms] {
  set port_master [[$iterm getInst] getMaster]
}
set sideband_port [$block findBTerm lfv_sideband]
set sideband_port_net [$sideband_port getNet]
if {$sideband_port_net eq "NULL"} {
  set sideband_port_net [eco_new_net lfv_sideband]
  $sideband_port connect $sideband_port_net
}
set pin_box [$sideband_port getBBox]
set sideband_net [eco_new_net eco_sideband]
set buffer [eco_cell eco_sideband_buffer [$port_master getName] [list [$pin_box xMax] [$pin_box yMin]] \
  [list A $sideband_port_net Y $sideband_net]]

# EDGES 0 AND 1: SIDEBAND STAGES
# Each stage is a scan flop on the clock leaf of the data register beside
# it, of the same master. SDFH has only QN, so an inverter gives the next
# stage the true value, and each register holds the value that its RTL names.
proc sideband_stage {name neighbor data_net} {
  set flop [eco_cell $name [[$neighbor getMaster] getName] $neighbor \
    [list D $data_net CLK [eco_pin_net $neighbor CLK] SE [eco_pin_net $neighbor SE]]]
  [eco_pin $flop QN] connect [eco_new_net eco_${name}_qn]
  eco_chain_before $flop $neighbor
  return $flop
}

proc true_output {flop name} {
  set net [eco_new_net $name]
  eco_cell ${name}_inverter INVx2_ASAP7_75t_R $flop [list A [eco_pin_net $flop QN] Y $net]
  return $net
}

# Four delay buffers on the way in. The other vector inputs took their hold
# buffers at the tree stage's 20 ps margin, and the sideband only the late
# change's passes at 10 ps in func mode, which across the top, in shift mode
# at FF, read 14 ps less. With three hold buffers from the passes it missed
# by 3.9 ps there, and with one delay buffer, which took the place of one of
# them, by 0.7 ps.
set delayed_net $sideband_net
foreach stage {1 2 3 4} {
  set input_net $delayed_net
  set delayed_net [eco_new_net eco_sideband_delayed$stage]
  eco_cell eco_sideband_delay$stage BUFx2_ASAP7_75t_R $buffer [list A $input_net Y $delayed_net]
}

lassign [$buffer getLocation] x y
set input_sideband [sideband_stage {input_sideband$_DFF_P_} \
  [eco_nearest {input_profile*} $x $y] $delayed_net]

# The second stage sits among the profile register's enable bits, which lie
# beside the memory's read pins.
set enable_first [eco_inst [lindex $enable_flops 0]]
lassign [$enable_first getLocation] x y
set delay1_sideband [sideband_stage {delay1_sideband$_DFF_P_} \
  [eco_nearest {delay1_data*} $x $y] [true_output $input_sideband eco_input_sideband]]

# EDGE 2: ENABLES OF KEY BYTES 28 TO 31
# keep = ~(sideband & bit 224) from the memory's read pin.
set memory_pin [eco_pin [eco_inst u_profile_memory/u_macro] {rd_out[224]}]
set bit224_net [$memory_pin getNet]
if {$bit224_net eq "NULL"} {
  set bit224_net [eco_new_net {profile_read[224]}]
  $memory_pin connect $bit224_net
}
set keep_net [eco_new_net eco_l4_keep]
eco_cell eco_l4_keep_gate NAND2x2_ASAP7_75t_R $enable_first \
  [list A [true_output $delay1_sideband eco_delay1_sideband] B $bit224_net Y $keep_net]

eco_gate_inputs $enable_flops l4 $keep_net

# PLACEMENT AND ROUTING
eco_finish_change $before
