include = ["signoff/atcam_top.limits.toml", "signoff/atcam_top.common.toml"]
design = "design.json"

# The routed database of a flow variant, base unless -D variant=NAME.
[vars]
variant = "base"

[files]
synth = "build/flow/atcam_top/results/asap7/atcam_top/$variant/1_2_yosys.v"
odb = "build/flow/atcam_top/results/asap7/atcam_top/$variant/6_final.odb"
gds = "build/flow/atcam_top/results/asap7/atcam_top/$variant/6_final.gds"

# Hardened partitions, as the views that the top was built with. make
# atcam_top-views writes them from the partitions' routed databases, with
# the GDS that they were written from.
[[macro]]
name = "key_builder"
lef = "build/flow/views/key_builder/key_builder.lef"
gds = "build/flow/views/key_builder/key_builder.gds"
lib = { slow = "build/flow/views/key_builder/key_builder_ss.lib", typical = "build/flow/views/key_builder/key_builder_tt.lib", fast = "build/flow/views/key_builder/key_builder_ff.lib" }

[[macro]]
name = "lookup_slice"
lef = "build/flow/views/lookup_slice/lookup_slice.lef"
gds = "build/flow/views/lookup_slice/lookup_slice.gds"
lib = { slow = "build/flow/views/lookup_slice/lookup_slice_ss.lib", typical = "build/flow/views/lookup_slice/lookup_slice_tt.lib", fast = "build/flow/views/lookup_slice/lookup_slice_ff.lib" }
