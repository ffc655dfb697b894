include = ["signoff/key_builder.limits.toml", "signoff/key_builder.common.toml"]
design = "designs/key_builder.json"

# The routed database of a flow variant, base unless -D variant=NAME.
[vars]
variant = "base"

[files]
synth = "build/flow/key_builder/results/asap7/key_builder/$variant/1_2_yosys.v"
odb = "build/flow/key_builder/results/asap7/key_builder/$variant/6_final.odb"
gds = "build/flow/key_builder/results/asap7/key_builder/$variant/6_final.gds"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["lfv_sideband"]
reason = "the sideband bit is read only by the late change that zeroes the L4 ports of a non-first fragment"

# PARTITION BENCH
# The top's bench holds cfg_valid only until cfg_done and never through a
# reset, so the write-arming rules of the cfg port are tested here.
[[extra_bench]]
top = "key_builder_tb"
files = ["tb/key_builder_tb.sv"]
plusargs = ["+test=cfg"]
