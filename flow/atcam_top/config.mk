export PLATFORM        = asap7
export DESIGN_NAME     = atcam_top
export DESIGN_NICKNAME = atcam_top

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(LEVEL_DIR)/../..)

# SOURCES
# The partitions enter as their abstracts' Liberty and LEF, so synthesis
# keeps them as black boxes.
export VERILOG_FILES = $(PROJECT)/rtl/common/clock_gate.sv \
                       $(PROJECT)/rtl/common/sync_2ff.sv \
                       $(PROJECT)/rtl/common/reset_sync.sv \
                       $(PROJECT)/rtl/atcam_top/secded_encode.sv \
                       $(PROJECT)/rtl/atcam_top/write_staging.sv \
                       $(PROJECT)/rtl/atcam_top/ring_node.sv \
                       $(PROJECT)/rtl/atcam_top/atcam_top.sv
export SDC_FILE ?= $(PROJECT)/constraints/atcam_top.func.sdc

# PARTITION VIEWS
# Abstracts, Liberty for each corner and GDS written from the partitions'
# databases by make atcam_top-views. Synthesis maps at SS.
VIEW_DIR ?= $(PROJECT)/build/flow/views
export PARTITION_VIEW_DIR = $(VIEW_DIR)
export ADDITIONAL_LEFS = $(VIEW_DIR)/key_builder/key_builder.lef $(VIEW_DIR)/lookup_slice/lookup_slice.lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/key_builder/key_builder_ss.lib $(VIEW_DIR)/lookup_slice/lookup_slice_ss.lib
export ADDITIONAL_GDS  = $(VIEW_DIR)/key_builder/key_builder.gds $(VIEW_DIR)/lookup_slice/lookup_slice.gds

# SYNTHESIS
# Flat, so that the constraints find the synchronizers by their flat names.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
# SLVT is loaded for the clock tree and for repair. Synthesis maps no SLVT
# cell (flow/top.mk).
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC

# CORNERS
# From the floorplan on, setup is repaired at SS and hold at FF, each with
# the partitions' own view of that corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEW_DIR)/key_builder/key_builder_ss.lib \
                        $(VIEW_DIR)/lookup_slice/lookup_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEW_DIR)/key_builder/key_builder_ff.lib \
                        $(VIEW_DIR)/lookup_slice/lookup_slice_ff.lib
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/common/parasitics.tcl
# The clock nets route on M5 and M6 only, so their wire estimate takes M6's
# RC, between the trunk's and the leaves'.
export CLOCK_WIRE_LAYER      = M6
# Sign-off holds clock pin slew to 60 ps at TT, which the ECO stage checks.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(VIEW_DIR)/key_builder/key_builder_tt.lib \
                           $(VIEW_DIR)/lookup_slice/lookup_slice_tt.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export TAPCELL_TCL         = $(LEVEL_DIR)/rows.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/pdn_release.tcl
# M5 strap pairs (VSS, VDD) of the top's grid, which the south pins keep
# clear of. The first pair stands 0.75 um inside the west edge, so that the
# vector pins' M4 wires can step off their track before its via stack.
export M5_STRAP_OFFSET     = 1.0
export M5_STRAP_PITCH      = 2.7
export M5_STRAP_WIDTH      = 0.12
export M5_STRAP_SPACING    = 0.072

# PLACEMENT
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_RESIZE_TCL       = $(PROJECT)/flow/common/resize.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/detail_place.tcl
# Repair puts some buffers on a net's path across a partition, up to 46 um
# from the nearest row, beyond the legalizer's default reach of 27 um.
# The hooks of later stages read the same reach.
export LEGALIZER_REACH       = 1000 200
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGALIZER_REACH)}

# CLOCK TREE
# The trunk, its taps and the delay pads are built by the level's own hook.
# The post-CTS hook then reads the level's SDC again, so that the port
# budgets count from the built tree, and repairs setup and hold.
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 20
export SLEW_MARGIN            = 20

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_pre.tcl

# DECAPS AND FILL
# Decaps are sized from the supply need of the top's own logic and placed
# before detailed routing. The fill cells that follow have no devices
# (flow/top.mk). The power is the top's own share of release 1.0's workload
# figure, and the droop is what the supply keeps for switching beside the
# static drop (specification, Power grid and IR drop). The ECO stage removes
# decaps with the fill and places them again.
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/decaps.tcl
export DECAP_TCL            = $(LEVEL_DIR)/decaps.tcl
export DECAP_POWER_MW       = 2.16
export DECAP_DROOP_PCT      = 4

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report_pre.tcl

# ECO
# Repair on the routed database (make atcam_top-eco) of the broadcast
# repeaters' slew across the rowless spine and the last setup misses. Hold is
# left to the one-corner passes after the tree, because a session with both
# corners takes the fast corner's neighbor edge at the slow one too.
# Clock leaves whose worst sink is over 55 ps at TT get a twin driver.
export ECO_CLOCK_SLEW   = 55
export ECO_REPAIR_SLEW  = 1
# Nets over 288 ps of slew on the extraction get a buffer at their loads, or
# halfway along when the loads lie together far from the driver. A BUFx2
# repeater drove another 173 um along the south edge and read 338 ps there.
export ECO_SPLIT_SLEW   = 1
export ECO_REPAIR_HOLD  = 0
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 0
