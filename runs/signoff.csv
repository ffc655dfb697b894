name,figure,value
atcam_top,bench_cycles,27183
atcam_top,bench_keys_per_cycle,1
atcam_top,bench_latency_cycles,12
atcam_top,cell_area_um2,1189.25
atcam_top,core_area_um2,96369.1
atcam_top,die_area_um2,96606.5
atcam_top,excepted_endpoints,1752
atcam_top,exceptions,21
atcam_top,hold_slack_ns,0.018133
atcam_top,max_delays_ns,0.88889
atcam_top,period_ns,0.88889
atcam_top,power_mw,180.213
atcam_top,setup_slack_ns,0.069534
atcam_top,synth_cells,4385
atcam_top,timed_endpoints,8113
atcam_top,wire_length_um,144013
atcam_top_revb,bench_cycles,27183
atcam_top_revb,bench_keys_per_cycle,1
atcam_top_revb,bench_latency_cycles,12
atcam_top_revb,cell_area_um2,1189.25
atcam_top_revb,core_area_um2,96369.1
atcam_top_revb,die_area_um2,96606.5
atcam_top_revb,eco_cells,0
atcam_top_revb,excepted_endpoints,1752
atcam_top_revb,exceptions,21
atcam_top_revb,hold_slack_ns,0.018133
atcam_top_revb,max_delays_ns,0.88889
atcam_top_revb,period_ns,0.88889
atcam_top_revb,power_mw,180.066
atcam_top_revb,setup_slack_ns,0.069534
atcam_top_revb,synth_cells,4385
atcam_top_revb,timed_endpoints,8115
atcam_top_revb,wire_length_um,144013
key_builder,bench_cycles,27183
key_builder,bench_keys_per_cycle,1
key_builder,bench_latency_cycles,12
key_builder,cell_area_um2,3785.52
key_builder,core_area_um2,8582.84
key_builder,die_area_um2,9017.67
key_builder,excepted_endpoints,0
key_builder,exceptions,2
key_builder,hold_slack_ns,0.01747
key_builder,period_ns,0.88889
key_builder,power_mw,7.192
key_builder,setup_slack_ns,0.011963
key_builder,synth_cells,31003
key_builder,timed_endpoints,9199
key_builder,wire_length_um,266741
key_builder_revb,bench_cycles,27183
key_builder_revb,bench_keys_per_cycle,1
key_builder_revb,bench_latency_cycles,12
key_builder_revb,cell_area_um2,3787.23
key_builder_revb,core_area_um2,8582.84
key_builder_revb,die_area_um2,9017.67
key_builder_revb,eco_cells,14
key_builder_revb,excepted_endpoints,0
key_builder_revb,exceptions,2
key_builder_revb,hold_slack_ns,0.01747
key_builder_revb,period_ns,0.88889
key_builder_revb,power_mw,7.19166
key_builder_revb,setup_slack_ns,0.011926
key_builder_revb,synth_cells,31018
key_builder_revb,timed_endpoints,9207
key_builder_revb,wire_length_um,266891
lookup_slice,bench_cycles,27183
lookup_slice,bench_keys_per_cycle,1
lookup_slice,bench_latency_cycles,12
lookup_slice,cell_area_um2,3625.91
lookup_slice,core_area_um2,17060.2
lookup_slice,die_area_um2,17647.2
lookup_slice,excepted_endpoints,0
lookup_slice,exceptions,2
lookup_slice,hold_slack_ns,0.01002
lookup_slice,period_ns,0.88889
lookup_slice,power_mw,42.2454
lookup_slice,setup_slack_ns,0.0144
lookup_slice,synth_cells,23890
lookup_slice,timed_endpoints,10970
lookup_slice,wire_length_um,283287
lookup_slice_revb,bench_cycles,27183
lookup_slice_revb,bench_keys_per_cycle,1
lookup_slice_revb,bench_latency_cycles,12
lookup_slice_revb,cell_area_um2,3628.28
lookup_slice_revb,core_area_um2,17060.2
lookup_slice_revb,die_area_um2,17647.2
lookup_slice_revb,eco_cells,27
lookup_slice_revb,excepted_endpoints,0
lookup_slice_revb,exceptions,2
lookup_slice_revb,hold_slack_ns,0.01002
lookup_slice_revb,period_ns,0.88889
lookup_slice_revb,power_mw,42.213
lookup_slice_revb,setup_slack_ns,0.014275
lookup_slice_revb,synth_cells,23900
lookup_slice_revb,timed_endpoints,10970
lookup_slice_revb,wire_length_um,283338
