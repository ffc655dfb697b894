source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/eco_edit.tcl
source [file dirname [info script]]/wide_nets.tcl

# Hold repair on the routed database with one corner loaded, as sign-off
# times it. A session that holds both corners takes the neighbors' edge from
# the fast corner at the slow one too, which leaves output hold at SS
# unchecked, so the ECO stage ends with one pass at FF and one at SS
# (SIGNOFF_ROLE=slow, the edge at 500 ps). Each pass reads the extraction of
# the database as it stands, repairs hold to ECO_HOLD_PASS_MARGIN at its
# corner while keeping that corner's setup, and routes only the nets that
# change.
set corner $::env(RUN_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(RUN_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Extracted in a session of its own by eco_extract.tcl.
# SPEF first for the budgets' wired clock arrivals, and again so that the SDC's port loads are timed.
set spef $::env(RESULTS_DIR)/eco_extract.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
read_spef $spef

puts "Hold at $corner before the repair:"
report_worst_slack -min
report_tns -min
report_worst_slack -max
set endpoints [sta::endpoint_violation_count min]
puts "Hold endpoints under 0 ps at $corner: $endpoints"

# REPAIR
# A pass with nothing under its margin leaves the database as it is.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Slew and capacitance violations at $corner: $electrical"
set slow_nets [extracted_slew_nets]
set setup_margin [expr {[info exists ::env(ECO_PASS_SETUP_MARGIN)] ? $::env(ECO_PASS_SETUP_MARGIN) : 0}]
if {$hold_slack >= $::env(ECO_HOLD_PASS_MARGIN) && [llength $slow_nets] == 0 && ($corner eq "fast" || ($setup_slack >= $setup_margin && $electrical == 0))} {
  puts "Hold at $corner is at or above $::env(ECO_HOLD_PASS_MARGIN) ps: nothing to repair"
  exit
}
set before [eco_snapshot]
remove_fillers
global_route -start_incremental
split_slow_nets $slow_nets eco_slew_$corner
# The pass at FF cannot see setup at SS, so the pass at SS, which runs after
# it, first takes back any setup that the fast pass spent, to
# ECO_PASS_SETUP_MARGIN. It also repairs
# slew on the extraction of the routes as they now stand: at the top a net
# that the ECO stage routed again crossed a slice on thin metal (7 kOhm,
# 32 fF) and reached 475 ps at SS against 320.
if {$corner eq "slow"} {
  split_long_wires $setup_margin eco_wire_$corner
  if {$electrical > 0} {
    report_check_types -max_slew -max_capacitance -violators
    repair_design -slew_margin $::env(SLEW_MARGIN)
  }
  if {[catch {repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"} message]} {
    puts "Setup repair with buffering stopped: $message"
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap"
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_PASS_MARGIN) -max_buffer_percent 20
# Only the new buffers move. A free legalization shifted 3,217 cells in the
# key builder, and routing again the 3,313 nets on them had not ended after
# 40 minutes. A late change is held to 1% of cells moved as well.
eco_legalize $before 20
eco_reroute $before $::env(REPORTS_DIR)/eco_hold_${corner}_drc.rpt

# New wires are not extracted here, so these figures are a first reading.
puts "Hold at $corner after the repair:"
report_worst_slack -min
report_tns -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/$::env(RUN_ODB)
