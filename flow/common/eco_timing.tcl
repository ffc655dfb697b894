source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file dirname [info script]]/eco_route.tcl

# TIMING WITH EXTRACTED PARASITICS
# Global-route parasitics read up to 90 ps short of the extracted wire on the
# widest data nets, and up to 12% short of the extracted slew, so the last
# misses are repaired here, on the routed database with its own extraction,
# and only the nets that change are routed again.
eco_read_timing $::env(RESULTS_DIR)/6_final.spef
puts "Before the repair:"
report_check_types -max_slew -max_capacitance
report_worst_slack -max
report_worst_slack -min
report_tns

set before [eco_snapshot]

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# WIDE NETS
# A descriptor read data bit fans out to 160 gather inputs over up to 150 um,
# and once extracted its far end switches 300 ps after the macro pin, which
# resizing cannot mend. Each such net on a path with less than the margin
# gets a buffer at every group of up to 32 loads within 30 um.
source [file dirname [info script]]/wide_nets.tcl

set ::split_buffers 0
if {[info exists ::env(ECO_SPLIT_DRIVERS)]} {
  foreach driver [get_pins $::env(ECO_SPLIT_DRIVERS)] {
    set net [get_nets -of_objects $driver]
    set path [find_timing_paths -through $net -path_delay max]
    if {$path eq "" || [get_property $path slack] >= $::env(ECO_SETUP_MARGIN)} {
      continue
    }
    split_net $net $::env(ECO_SPLIT_BUFFER) eco_split
  }
}
puts "Buffers on wide nets: $::split_buffers"

split_slow_nets [extracted_slew_nets] eco_slew
split_long_wires $::env(ECO_SETUP_MARGIN) eco_wire

if {$::env(ECO_REPAIR_SLEW)} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
# The buffer move builds its trees from the global routes, and one slice
# build stopped in it with RSZ-0074 on a net that the incremental route held
# in part. Sizing alone then carries on from where it stopped.
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer"} message]} {
  puts "Setup repair with buffering stopped: $message"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap"
}
if {$::env(ECO_REPAIR_HOLD)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement

eco_reroute $before $::env(REPORTS_DIR)/eco_route_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
