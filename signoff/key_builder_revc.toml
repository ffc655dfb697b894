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

# LATE CHANGE
# Revision C is made in metal only on revision B's routed database. Spare
# cells are connected and no cell is added, removed, resized or moved, fill
# included. The new nets are routed on M2 to M4 with every other wire held,
# so vias and metal from V4 up are revision B's.
[frozen]
start = "build/flow/key_builder/results/asap7/key_builder/revb/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6"]
reason = "revision C is a metal-only change on revision B's routed database: it reconnects spare cells and routes their nets on M2 to M4 only"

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
