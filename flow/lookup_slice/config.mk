export PLATFORM        = asap7
export DESIGN_NAME     = lookup_slice
export DESIGN_NICKNAME = lookup_slice

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(LEVEL_DIR)/../..)
COMMON    := $(PROJECT)/flow/common

# Another checkout's sources can be named, for example a snapshot of a commit.
SOURCE_ROOT ?= $(PROJECT)

# SOURCES
export VERILOG_FILES = $(SOURCE_ROOT)/rtl/common/clock_gate.sv \
                       $(SOURCE_ROOT)/rtl/common/sram_128x64.sv \
                       $(SOURCE_ROOT)/rtl/common/sram_256x128.sv \
                       $(SOURCE_ROOT)/rtl/lookup_slice/secded_decode.sv \
                       $(SOURCE_ROOT)/rtl/lookup_slice/bucket_codeword.sv \
                       $(SOURCE_ROOT)/rtl/lookup_slice/lookup_slice.sv
export SDC_FILE ?= $(SOURCE_ROOT)/constraints/lookup_slice.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# The stock adder map and RVT-first mapping miss the clock at this size. LVT
# comes first so that flops and clock buffers are LVT. Synthesis leaves SLVT
# out, where it would take half the cells, and timing repair may swap
# critical cells to it.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC

# CORNERS
# From the floorplan on, setup is repaired at SS and hold at FF. The SRAM
# views are typical only, so both corners read the same ones.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Sign-off holds clock pin slew to 60 ps at TT, which the ECO stage checks.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON)/parasitics.tcl
# The tree is routed on M4 to M6, mostly M5, so its wire estimate takes M5's RC.
export CLOCK_WIRE_LAYER      = M5

# FLOORPLAN
export UTILIZATION_TARGET  = 46
export SLICE_OUTLINE       = 170.208 103.680
# Bucket pairs west of the key zone, and the region that keeps the address
# and read data gathers beside the descriptors (specification, Inside a slice).
export SLICE_WEST_PAIRS    ?= 0
export SLICE_GATHER_REGION ?= 1
export SLICE_BYTE_SELECT_REGION ?= 1
# Density at which the gather and byte select regions are sized. Global
# placement counts their cells 7 to 22% larger than synthesis, for pin
# density, so the regions are sized at 0.55 to be filled near 0.6.
export SLICE_REGION_DENSITY ?= 0.55
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
# The macro placer finds every macro fixed and only checks that each one with
# its halo fits in the core, which a flush macro does not with a halo.
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export DESCRIPTOR_GAP      = 0.54
export PDN_TCL             = $(COMMON)/pdn.tcl
# Second M5 straps in the bucket channels only (IR drop there).
export PDN_EXTRA_TCL       = $(LEVEL_DIR)/pdn_channels.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
# Timing-driven placement keeps no buffers of its own. Global placement pushes
# cells that are not members out of the channel regions, so a kept buffer on a
# decoder net ends up beside the key logic, up to 100 um away.
export GPL_KEEP_OVERFLOW     = 0
export POST_RESIZE_TCL       = $(COMMON)/resize.tcl
# Extraction gave the decoders' syndrome nets up to 7% more slew than the
# repair saw, so repair aims 20% under the limit.
export SLEW_MARGIN           = 20

# CLOCK TREE
# The post-CTS hook reads the level's constraints again, so that the port
# budgets count from the built tree, and then repairs setup and hold.
export PRE_CTS_TCL            = $(COMMON)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(COMMON)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(SDC_FILE)
# No leaf more than 30 um from its spreading buffer (specification, Clock
# tree).
export CLOCK_SPREAD_REACH     = 30
# Tree cells left free after the balance. With them fixed, one rebuild from
# the same placement read -26.4/+36.0 ps about the mean at SS against
# -13.3/+16.4 ps without (run signoff_release_1_2_first).
export CLOCK_TREE_FIRM        = 0
# Hold repair at the tree and at global route aims at the 10 ps of the ECO
# stage's hold passes. At 20 ps it added 2,898 buffers, 300 um2 of them in
# the rows above the buckets, and at 10 ps 1,219.
export HOLD_SLACK_MARGIN      = 10

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export PRE_GLOBAL_ROUTE_TCL = $(COMMON)/global_route_pre.tcl
# Cell pins are reached on M2 and M3, which keep the platform's reserve of a
# quarter of their tracks. M4 to M6 carry only the macros' pins. With 0.25
# there too, global routing after the clock tree overflowed by 184, on M5 and
# M3 at the key zone's north-east corner, and with 0.15 on M4 to M6 by none
# (run lookup_slice_compact).
export ROUTING_ADJUSTMENT   = M2-M3 0.25 M4-M6 0.15

# ECO
# Margins of the repair on the routed database (make lookup_slice-eco).
export ECO_REPAIR_SLEW   = 0
# Setup is repaired to 30 ps: at 10 ps the repair read +10.4 ps, the
# extraction after its routing -13.0 ps and the final one -19.6 ps, on the
# descriptor read data into the row offset register, whose last 60 um of
# wire are routed again.
# Nets with over 40 ps of extracted wire on a path under the margin get a
# buffer at each group of their loads (flow/common/wide_nets.tcl).
export ECO_SPLIT_WIRES  = 1
export ECO_SETUP_MARGIN  = 30
export ECO_HOLD_MARGIN   = 5
export ECO_REPAIR_HOLD   = 1
export ECO_SPLIT_DRIVERS = u_descriptor_*/u_macro/rd_out*
export ECO_SPLIT_BUFFER  = BUFx4_ASAP7_75t_L
# Clock leaves whose worst sink is over 55 ps at TT get a twin driver, since
# sign-off holds clock pins to 60 ps there and one 32-sink leaf over 19 x 29 um
# of the gather region read 75.1 ps once routed.
export ECO_CLOCK_SLEW    = 55
