source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set common [file dirname [info script]]/../common
source $common/eco_route.tcl
source $common/eco_edit.tcl

# Revision B: a row with an uncorrectable codeword reads as a miss with error
# set. The result register's error input already carries that condition, so
# one inverter of it and 26 AND gates clear hit, index and pointer ahead of
# their registers at edge 11.

# TIMING OF THE BASE
eco_read_timing $::env(RESULTS_DIR)/6_eco_base.spef

set result_flops [list {res_hit$_SDFF_PN0_}]
for {set bit 0} {$bit < 9} {incr bit} {
  lappend result_flops [format {res_index\[%d\]$_SDFF_PN0_} $bit]
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend result_flops [format {res_pointer\[%d\]$_SDFF_PN0_} $bit]
}
set result_pins [lmap name $result_flops {get_pins $name/D}]
set error_flop {res_error$_SDFF_PN0_}
puts [format "Base setup slack into the gated result registers: %.1f ps" [eco_worst_setup $result_pins]]
puts [format "Base setup slack into the error register: %.1f ps" [eco_worst_setup [get_pins $error_flop/D]]]

set before [eco_start_change]

# EDGE 11: RESULT REGISTER
# D = base D & ~(error D), where error's D is reset_n & search & any
# uncorrectable codeword, so a register in reset still loads 0.
set error_inst [eco_inst $error_flop]
set clean_net [eco_new_net eco_row_clean]
eco_cell eco_row_clean_inverter INVx4_ASAP7_75t_R $error_inst \
  [list A [eco_pin_net $error_inst D] Y $clean_net]

eco_gate_inputs $result_flops clean $clean_net

# PLACEMENT AND ROUTING
eco_finish_change $before
