# SIMULATION TARGETS
# Scan shift through every chain, and the four-state reset run, on the final
# netlists of a whole sign-off run. A level's run folder can be pointed
# elsewhere, e.g. lookup_slice_SIGNOFF=build/signoff/lookup_slice.route.
# LEVEL_SUFFIX (_revb) runs on the revision B runs and RTL and suffixes the
# pending keys.
SIGNOFF_DIR ?= $(BUILD)/signoff
LEVEL_SUFFIX ?=
SIM_DIR ?= $(BUILD)/simulation$(LEVEL_SUFFIX)
SIM_LEVELS := lookup_slice key_builder atcam_top
RTL_ROOT ?= $(if $(LEVEL_SUFFIX),$(BUILD)/eco/$(LEVEL_SUFFIX:_%=%),$(ROOT))
export PENDING_SUFFIX = $(LEVEL_SUFFIX)

lookup_slice_SIGNOFF ?= $(SIGNOFF_DIR)/lookup_slice$(LEVEL_SUFFIX)
key_builder_SIGNOFF ?= $(SIGNOFF_DIR)/key_builder$(LEVEL_SUFFIX)
atcam_top_SIGNOFF ?= $(SIGNOFF_DIR)/atcam_top$(LEVEL_SUFFIX)

# The top links its partitions' own final netlists.
lookup_slice_NETLISTS = $(lookup_slice_SIGNOFF)/layout/final.v
key_builder_NETLISTS = $(key_builder_SIGNOFF)/layout/final.v
atcam_top_NETLISTS = $(atcam_top_SIGNOFF)/layout/final.v $(key_builder_NETLISTS) $(lookup_slice_NETLISTS)

SIM_MODELS := $(SIM_DIR)/models/cells.v $(SIM_DIR)/models/fakeram_256x128.v

.PHONY: scan-shift $(addprefix scan-shift-,$(SIM_LEVELS))
.PHONY: reset-x reset-x-rtl $(addprefix reset-x-,$(SIM_LEVELS))

# MODELS
$(SIM_DIR)/models/cells.v: $(ROOT)/scripts/cell_models.sh
	@mkdir -p $(@D)
	$(ROOT)/scripts/cell_models.sh $@

# The kit's model has a specify block that Icarus cannot parse, and the
# simulation is zero-delay, so a copy without it is used.
$(SIM_DIR)/models/fakeram_256x128.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	sed '/^ *specify/,/^ *endspecify/d' $< > $@

# SCAN SHIFT
# Every level is run even when one fails.
scan-shift:
	@status=0; for level in $(SIM_LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift-$$level || status=1; \
	done; exit $$status

$(addprefix scan-shift-,$(SIM_LEVELS)): scan-shift-%: $(SIM_MODELS)
	$(ROOT)/scripts/scan_shift.sh $* $(SIM_DIR)/scan_shift/$* $(SIM_DIR)/models $($*_NETLISTS)

# FOUR-STATE RESET
# The RTL run takes the RTL as elaborated by Yosys (processes and hierarchy
# flattened, no optimization), with the clock gate cells modelled.
reset-x:
	@status=0; for target in reset-x-rtl $(addprefix reset-x-,$(SIM_LEVELS)); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

$(SIM_DIR)/reset_x/rtl/atcam_top.v: $(wildcard $(RTL_ROOT)/rtl/*/*.sv) $(ROOT)/scripts/elaborate_rtl.tcl
	@mkdir -p $(@D)
	ROOT=$(ROOT) RTL_ROOT=$(RTL_ROOT) OUT=$@ yosys -q -l $(@D)/elaborate.log -c $(ROOT)/scripts/elaborate_rtl.tcl > /dev/null \
	  || { $(ROOT)/scripts/pending_row.py set atcam_top$(LEVEL_SUFFIX)-rtl-reset-x "not run, Yosys stopped on the RTL"; exit 1; }

reset-x-rtl: $(SIM_DIR)/reset_x/rtl/atcam_top.v $(SIM_MODELS)
	$(ROOT)/scripts/reset_x.sh atcam_top$(LEVEL_SUFFIX)-rtl-reset-x atcam_top $(SIM_DIR)/reset_x/rtl $(SIM_DIR)/models $<

$(addprefix reset-x-,$(SIM_LEVELS)): reset-x-%: $(SIM_MODELS)
	$(ROOT)/scripts/reset_x.sh $*$(LEVEL_SUFFIX)-reset-x $* $(SIM_DIR)/reset_x/$* $(SIM_DIR)/models $($*_NETLISTS)
