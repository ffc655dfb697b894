source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)

# NETLIST
# Fill, tap and decap cells are physical only and stay out, as in the flow's
# own final netlist. The Liberty of the session's corner is read so that
# every other master is known to have a timing view.
if {$view eq "netlist"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  write_verilog -remove_cells [find_physical_only_masters] $out

# PARASITICS
# The kit's extraction rules hold one model, index 0, which the flow's final
# report also uses. Each corner's file is extracted in its own session.
} elseif {$view eq "spef"} {
  define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out

} else {
  utl::error FLW 970 "unknown hand-off view '$view', expected netlist or spef"
}

if {![file exists $out] || [file size $out] == 0} {
  utl::error FLW 971 "$out was not written"
}
puts "Hand-off $view of [[ord::get_db_block] getName]: $out"
