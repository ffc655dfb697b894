include = ["signoff/key_builder.limits.toml", "signoff/key_builder.common.toml"]
design = "designs/key_builder_revc.json"

[files]
synth = "build/flow/key_builder/results/asap7/key_builder/revc/1_2_yosys_spliced.v"
odb = "build/flow/key_builder/results/asap7/key_builder/revc/6_final.odb"
gds = "build/flow/key_builder/results/asap7/key_builder/revc/6_final.gds"

# PARTITION BENCH
# The top's bench holds cfg_valid only until cfg_done and never through a
# reset, so the write-arming rules of the cfg port are tested here.
[[extra_bench]]
top = "key_builder_tb"
files = ["build/eco/revc/tb/key_builder_tb.sv"]
plusargs = ["+test=cfg", "+test=revb_l4", "+test=revc_share"]

# FROZEN: layout stage
