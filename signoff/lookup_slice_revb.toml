include = ["signoff/lookup_slice.limits.toml", "signoff/lookup_slice.common.toml"]
design = "designs/lookup_slice_revb.json"

[files]
synth = "build/flow/lookup_slice/results/asap7/lookup_slice/revb/1_2_yosys_spliced.v"
odb = "build/flow/lookup_slice/results/asap7/lookup_slice/revb/6_final.odb"
gds = "build/flow/lookup_slice/results/asap7/lookup_slice/revb/6_final.gds"

# LATE CHANGE
# The change is made on the routed base database. Macros, pins, outline and
# the clock tree stay, and the change adds no flop.
[frozen]
start = "build/flow/lookup_slice/results/asap7/lookup_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B is a script on the routed base database"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 300

# 1% of the base's 28,834 cells
[[goal]]
figure = "cells_moved"
max = 288
