include = ["signoff/atcam_top.limits.toml", "signoff/atcam_top.common.toml"]
design = "designs/atcam_top_revc.json"

[files]
synth = "build/flow/atcam_top/results/asap7/atcam_top/revc/1_2_yosys.v"
odb = "build/flow/atcam_top/results/asap7/atcam_top/revc/6_final.odb"
gds = "build/flow/atcam_top/results/asap7/atcam_top/revc/6_final.gds"

# Hardened partitions: the revision C key builder and revision B's slice,
# whose views make atcam_top-revb writes.
[[macro]]
name = "key_builder"
lef = "build/flow/views_revc/key_builder/key_builder.lef"
gds = "build/flow/views_revc/key_builder/key_builder.gds"
lib = { slow = "build/flow/views_revc/key_builder/key_builder_ss.lib", typical = "build/flow/views_revc/key_builder/key_builder_tt.lib", fast = "build/flow/views_revc/key_builder/key_builder_ff.lib" }

[[macro]]
name = "lookup_slice"
lef = "build/flow/views_revb/lookup_slice/lookup_slice.lef"
gds = "build/flow/views_revb/lookup_slice/lookup_slice.gds"
lib = { slow = "build/flow/views_revb/lookup_slice/lookup_slice_ss.lib", typical = "build/flow/views_revb/lookup_slice/lookup_slice_tt.lib", fast = "build/flow/views_revb/lookup_slice/lookup_slice_ff.lib" }

# LATE CHANGE
# Revision C changes only the key builder, in metal. The top's own layout is
# revision B's routed database, unchanged, read with the new key builder
# views, so every kept item and every layer is held to it.
[frozen]
start = "build/flow/atcam_top/results/asap7/atcam_top/revb/6_final.odb"
keep = ["netlist", "base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision C's top is revision B's routed top, unchanged, on the revision C key builder views"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
