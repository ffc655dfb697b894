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

# FROZEN: layout stage
