include = ["signoff/lookup_slice.limits.toml", "signoff/lookup_slice.common.toml"]
design = "designs/lookup_slice.json"

# The routed database of a flow variant, base unless -D variant=NAME.
[vars]
variant = "base"

[files]
synth = "build/flow/lookup_slice/results/asap7/lookup_slice/$variant/1_2_yosys.v"
odb = "build/flow/lookup_slice/results/asap7/lookup_slice/$variant/6_final.odb"
gds = "build/flow/lookup_slice/results/asap7/lookup_slice/$variant/6_final.gds"
