export PLATFORM        = asap7
export DESIGN_NAME     = key_builder
export DESIGN_NICKNAME = key_builder

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(LEVEL_DIR)/../..)
COMMON    := $(PROJECT)/flow/common

# Another checkout's sources can be named, for example a snapshot of a commit.
SOURCE_ROOT ?= $(PROJECT)

# SOURCES
export VERILOG_FILES = $(SOURCE_ROOT)/rtl/common/clock_gate.sv \
                       $(SOURCE_ROOT)/rtl/common/sram_64x256.sv \
                       $(SOURCE_ROOT)/rtl/key_builder/key_builder.sv
export SDC_FILE ?= $(SOURCE_ROOT)/constraints/key_builder.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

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
# From the floorplan on, setup is repaired at SS and hold at FF. The profile
# memory view is typical only, so both corners read the same one.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON)/parasitics.tcl
# The tree is routed on M4 to M6, mostly M5, so its wire estimate takes M5's RC.
export CLOCK_WIRE_LAYER      = M5

# FLOORPLAN
export UTILIZATION_TARGET  = 50
export OUTLINE_ASPECT      = 0.46
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
# The macro placer finds every macro fixed and only checks that each one with
# its halo fits in the core, which a flush macro does not with a halo.
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(COMMON)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(COMMON)/global_place.tcl
export POST_RESIZE_TCL       = $(COMMON)/resize.tcl
# Repair aims 20% under the slew limit, because extraction read up to 7% more
# slew than the repair's estimate on the slice.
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
# Tree cells fixed in place after the balance. Without, the hold buffers of
# the vector inputs pushed one spreading buffer's pads 4 to 9 um off their
# leaves and the port registers spread 56.7 ps (run signoff_release_1_2_first).
export CLOCK_TREE_FIRM        = 1
export HOLD_SLACK_MARGIN      = 20

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export PRE_GLOBAL_ROUTE_TCL = $(COMMON)/global_route_pre.tcl

# ECO
# Extraction put 98 crossbar select pins up to 12% over the slew limit, so
# the repair on the routed database (make key_builder-eco) mends slew. Setup
# and hold were met there.
export ECO_REPAIR_SLEW  = 1
# Nets over 288 ps of slew on the extraction get a buffer at their loads
# (flow/common/wide_nets.tcl), since repair_design does not see routing detours.
export ECO_SPLIT_SLEW   = 1
# Nets with over 40 ps of extracted wire on a path under the margin get a
# buffer at each group of their loads (flow/common/wide_nets.tcl).
export ECO_SPLIT_WIRES  = 1
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 0
export ECO_REPAIR_HOLD  = 1
