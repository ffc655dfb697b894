include = ["signoff/key_builder.limits.toml", "signoff/key_builder.common.toml"]
design = "designs/key_builder_revb.json"

[files]
synth = "build/flow/key_builder/results/asap7/key_builder/revb/1_2_yosys_spliced.v"
odb = "build/flow/key_builder/results/asap7/key_builder/revb/6_final.odb"
gds = "build/flow/key_builder/results/asap7/key_builder/revb/6_final.gds"

# PARTITION BENCH
# The top's bench holds cfg_valid only until cfg_done and never through a
# reset, so the write-arming rules of the cfg port are tested here.
[[extra_bench]]
top = "key_builder_tb"
files = ["build/eco/revb/tb/key_builder_tb.sv"]
plusargs = ["+test=cfg", "+test=revb_l4"]

# LATE CHANGE
# The change is made on the routed base database. Macros, pins, outline and
# the clock tree stay. Its two new flops join existing clock leaves, so
# they are the clock tree's only new sinks.
[frozen]
start = "build/flow/key_builder/results/asap7/key_builder/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["input_sideband*", "delay1_sideband*"]
reason = "revision B is a script on the routed base database; the two sideband flops are its new clock sinks"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 300

# 1% of the base's 34,704 cells
[[goal]]
figure = "cells_moved"
max = 347
