[[mode]]
name = "func"
sdc = ["constraints/key_builder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/key_builder.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# PORT BUDGETS
# Derived from the top's timing in the constraints note; each counts from the
# partition's mean register clock arrival.
[[timing.port]]
name = "lfv_*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "key_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.49]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
# The flow swaps every register for a scan flop after the floorplan and
# stitches the chains after global placement, so the RTL and the synthesized
# netlist read scan_in as unused and tie scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
