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
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_base.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_base.spef
}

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

set ::eco_new_cells {}
set before [eco_snapshot]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# EDGE 11: RESULT REGISTER
# D = base D & ~(error D), where error's D is reset_n & search & any
# uncorrectable codeword, so a register in reset still loads 0.
set error_inst [eco_inst $error_flop]
set clean_net [eco_new_net eco_row_clean]
eco_cell eco_row_clean_inverter INVx4_ASAP7_75t_R $error_inst \
  [list A [eco_pin_net $error_inst D] Y $clean_net]

foreach name $result_flops {
  set flop [eco_inst $name]
  set label [string map {\\ {} [ _ ] {} $ {}} [lindex [split $name $] 0]]
  set gated_net [eco_new_net eco_clean_$label]
  eco_cell eco_clean_gate_$label AND2x2_ASAP7_75t_R $flop \
    [list A [eco_pin_net $flop D] B $clean_net Y $gated_net]
  eco_reconnect $flop D $gated_net
}
puts "New cells: [llength $::eco_new_cells]"

# PLACEMENT AND ROUTING
# New nets have no parasitics until they are routed, so the only repair here
# is for hold, where a missing wire errs on the safe side. Setup is read on
# the routed result.
eco_legalize $before 20
repair_timing -hold -hold_margin $::env(ECO_HOLD_PASS_MARGIN)
eco_legalize $before 20

eco_reroute $before $::env(REPORTS_DIR)/eco_revb_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
