source [file join [file dirname [info script]] .. common load_corner.tcl]

# Hold repair at one corner, with the level's own constraints as sign-off
# reads them at that corner. The flow's two-corner sessions hold the inputs
# against the SS edge, so this pass repairs the inputs against our own mean
# arrival at FF (RUN_CORNER=fast) and the outputs against the 500 ps edge at
# SS (RUN_CORNER=slow with SIGNOFF_ROLE=slow). It writes the stage's
# database again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# After global routing the pass works on the route's parasitics, and routes
# the nets that it changes again.
set routed [grt::have_routes]
proc parasitics {routed} {
  if {$routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
parasitics $routed

proc port_hold {corner title} {
  foreach ports {lfv_* ring_in_* res_* ring_out_*} {
    set direction [expr {[string match *_in_* $ports] || [string match lfv_* $ports] ? "from" : "to"}]
    set path [lindex [find_timing_paths -path_delay min -$direction [get_ports $ports] -sort_by_slack] 0]
    if {$path eq ""} {
      utl::error FLW 943 "no hold path $direction $ports"
    }
    puts [format "Hold at %s %s, %s: %.1f ps at %s" $corner $title $ports [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

port_hold $corner "before repair"
report_worst_slack -min
report_worst_slack -max
if {$routed} {
  global_route -start_incremental
}
# The top's own logic is small beside its 585 input ports, each of which can
# need a few hold buffers at FF, so the buffer count may pass the tool's
# default share of 20% of the instances.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60
detailed_placement -max_displacement $::env(LEGALIZER_REACH)
check_placement -verbose
if {$routed} {
  global_route -end_incremental
}
parasitics $routed
port_hold $corner "after repair"
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/$::env(RUN_ODB)
