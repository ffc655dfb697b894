# LAYOUT CHECKS
# The final items read the database of a whole sign-off run, and starting
# utilization the flow's floorplan database of FLOW_VARIANT.
# LEVEL_SUFFIX (_revb) checks the revision B runs, whose starting
# utilization is revision A's, and suffixes the pending keys.
SIGNOFF_DIR ?= $(BUILD)/signoff
LEVEL_SUFFIX ?=
FLOW_VARIANT ?= base
OPENROAD_EXE ?= openroad
LAYOUT_LEVELS := lookup_slice key_builder atcam_top

.PHONY: check-layout $(addprefix check-layout-,$(LAYOUT_LEVELS))

# Every level is checked even when one fails.
check-layout:
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  $(MAKE) --no-print-directory check-layout-$$level || status=1; \
	done; exit $$status

$(addprefix check-layout-,$(LAYOUT_LEVELS)): check-layout-%:
	@mkdir -p $(BUILD)/layout
	set -o pipefail; LAYOUT_LEVEL=$* LAYOUT_ODB=$(SIGNOFF_DIR)/$*$(LEVEL_SUFFIX)/layout/final.odb \
	  FLOORPLAN_ODB=$(BUILD)/flow/$*/results/asap7/$*/$(FLOW_VARIANT)/2_floorplan.odb PENDING_SUFFIX=$(LEVEL_SUFFIX) \
	  $(OPENROAD_EXE) -threads 1 -no_splash -exit $(ROOT)/scripts/check_layout.tcl 2>&1 | tee $(BUILD)/layout/$*$(LEVEL_SUFFIX).log
