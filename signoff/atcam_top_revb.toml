include = ["signoff/atcam_top.limits.toml", "signoff/atcam_top.common.toml"]
design = "designs/atcam_top_revb.json"

[files]
synth = "build/flow/atcam_top/results/asap7/atcam_top/revb/1_2_yosys.v"
odb = "build/flow/atcam_top/results/asap7/atcam_top/revb/6_final.odb"
gds = "build/flow/atcam_top/results/asap7/atcam_top/revb/6_final.gds"

# Hardened partitions, as the revision B views that make atcam_top-revb
# writes from the partitions' revision B databases, with their GDS.
[[macro]]
name = "key_builder"
lef = "build/flow/views_revb/key_builder/key_builder.lef"
gds = "build/flow/views_revb/key_builder/key_builder.gds"
lib = { slow = "build/flow/views_revb/key_builder/key_builder_ss.lib", typical = "build/flow/views_revb/key_builder/key_builder_tt.lib", fast = "build/flow/views_revb/key_builder/key_builder_ff.lib" }

[[macro]]
name = "lookup_slice"
lef = "build/flow/views_revb/lookup_slice/lookup_slice.lef"
gds = "build/flow/views_revb/lookup_slice/lookup_slice.gds"
lib = { slow = "build/flow/views_revb/lookup_slice/lookup_slice_ss.lib", typical = "build/flow/views_revb/lookup_slice/lookup_slice_tt.lib", fast = "build/flow/views_revb/lookup_slice/lookup_slice_ff.lib" }

# LATE CHANGES
# The top's own logic does not change: its revision B is the routed base
# database read with the revision B partitions, where the key builder's
# lfv_sideband pin gains a hold check and may take hold buffers.
[frozen]
start = "build/flow/atcam_top/results/asap7/atcam_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the top's revision B is its routed base database with the revision B partitions and the ECO stage's hold passes"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 300

# 1% of release 1.2's base top, 9,624 cells. The base with spare cells holds
# more, so the goal is at most 1% of it.
[[goal]]
figure = "cells_moved"
max = 96
