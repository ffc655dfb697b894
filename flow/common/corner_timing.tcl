source [file join [file dirname [info script]] load_corner.tcl]

source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $::env(RESULTS_DIR)/$::env(RUN_ODB)].spef
set parasitics [load_parasitics $spef]
puts "Timing at $corner, $parasitics parasitics"

# The constraints follow the parasitics, because the port budgets count from
# the mean clock arrival with the wires. The SPEF is read once more, since a
# load set after it is not timed until it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$parasitics eq "extracted"} {
  read_spef $spef
}

# SUMMARY
report_tns
report_wns
report_worst_slack -max
report_tns -min
report_worst_slack -min

# WORST PATHS
foreach delay {max min} {
  puts "Ten worst $delay paths, one an endpoint:"
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%9.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
