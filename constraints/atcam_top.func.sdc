# CLOCKS
create_clock -name clk -period 888.89 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set ideal_latency 0
} else {
    # Until the tree is built, every register and partition clock pin is taken at the common leaf target,
    # 500 ps after the clock pin. The budgets written against the pin edge take it off again, since the
    # tool adds a clock's ideal latency to every port delay on it.
    set ideal_latency 500
    set_clock_latency $ideal_latency [all_clocks]
}

# MODE
# Functional mode holds scan_en low, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# NEIGHBOR CLOCK EDGE
# The neighbors launch and capture 500 ps after our clock pin at the slow corner. Their trees scale like
# ours, so at the other corners their edge is our own mean register arrival. A session that holds several
# corners takes the earliest, which is exact at the fast corner and leaves the slow corner's output hold
# to the sign-off, which loads one corner at a time. Before the tree is built our registers sit at the
# 500 ps leaf target, and so does the neighbors' edge.
source /opt/signoff/sdc.tcl
proc neighbor_edge {clock} {
    if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
        return 500
    }
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return 500
    }
    set edge 500
    foreach scene [sta::scenes] {
        set edge [expr {min($edge, [mean_clock_arrival $clock $scene])}]
    }
    return $edge
}
set clk_edge [neighbor_edge clk]
set ring_edge [neighbor_edge ring_clk]

# PARSER INPUTS
set vector_inputs [get_ports {lfv_valid lfv_data[*] lfv_profile[*] lfv_sideband}]
set_input_delay -clock clk -max [expr {855 - $ideal_latency}] $vector_inputs
set_input_delay -clock clk -min [expr {$clk_edge - $ideal_latency}] $vector_inputs

# ACTION STAGE OUTPUTS
set result_outputs [get_ports {res_valid[*] res_hit[*] res_error[*] res_index[*] res_pointer[*]}]
set_output_delay -clock clk -max [expr {-100 + $ideal_latency}] $result_outputs
set_output_delay -clock clk -min [expr {-$clk_edge + $ideal_latency}] $result_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock ring_clk -max [expr {2500 - $ideal_latency}] $ring_inputs
set_input_delay -clock ring_clk -min [expr {$ring_edge - $ideal_latency}] $ring_inputs
set_output_delay -clock ring_clk -max [expr {1500 + $ideal_latency}] $ring_outputs
set_output_delay -clock ring_clk -min [expr {-$ring_edge + $ideal_latency}] $ring_outputs

# SCAN PORTS
# Chain 23 holds the top's ring_clk registers, and every other chain is on clk.
set clk_mean [at_mean_arrival clk]
set ring_mean [at_mean_arrival ring_clk]
set clk_scan_inputs [get_ports {scan_en scan_in[0:22]}]
set clk_scan_outputs [get_ports {scan_out[0:22]}]
set_input_delay {*}$clk_mean -max 266.67 $clk_scan_inputs
set_input_delay {*}$clk_mean -min 0 $clk_scan_inputs
set_output_delay {*}$clk_mean -max 266.67 $clk_scan_outputs
set_output_delay {*}$clk_mean -min 0 $clk_scan_outputs
set_input_delay {*}$ring_mean -max 1500 [get_ports {scan_in[23]}]
set_input_delay {*}$ring_mean -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_mean -max 1500 [get_ports {scan_out[23]}]
set_output_delay {*}$ring_mean -min 0 [get_ports {scan_out[23]}]

# With scan_en at 0 every scan flop takes D, so no register captures a scan input in this mode, and its
# setup is not timed. The path runs from the SW ports to the far slices' chain heads, where the top's
# budget and the partition's lie in series. Hold stays timed. The sign-off equivalence of every level
# holds scan_en at 0 against RTL that never reads scan_in, which proves it.
set_false_path -setup -from [get_ports {scan_in[*]}]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n enter only the two-flop reset synchronizers. Each is bounded to one clk period
# so that the release reaches its synchronizer within a known time, and hold is not checked because the
# synchronizer resolves an edge in any phase. The zero input delay only gives the path a clock, so
# that check_setup counts the synchronizer input as constrained.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 888.89 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# The request, the acknowledge and the clk reset state cross only into the first stage of a two-flop
# synchronizer. The bound of one clk period keeps each crossing within one synchronizer cycle, so the
# handshake latency is as designed, and hold has no meaning between asynchronous clocks.
set first_stages [get_pins {*.stage1$_DFF_P_/D}]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks clk] -to $first_stages
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks ring_clk] -to $first_stages
set_false_path -hold -from [get_clocks {clk ring_clk}] -to $first_stages

# The request word is loaded only while no request is up and is read by clk after the synchronized
# request, and the response flag is held while the acknowledge is high and read by ring_clk after the
# synchronized acknowledge. Each settles two destination cycles before it is sampled, so it takes the
# same bound in place of a clocked check. The paths are named by the registers' output nets, which
# stay in place when the flow swaps the registers for scan flops.
set request_word [get_nets -of_objects [get_pins {u_ring_node.request_*/QN}]]
set response_flag [get_nets -of_objects [get_pins {u_write_staging.response_error*/QN}]]
set_max_delay 888.89 -ignore_clock_latency -through $request_word -to [get_clocks clk]
set_max_delay 888.89 -ignore_clock_latency -through $response_flag -to [get_clocks ring_clk]
set_false_path -hold -through $request_word -to [get_clocks clk]
set_false_path -hold -through $response_flag -to [get_clocks ring_clk]
