# TOP IR DROP WITH SPREAD PARTITION POWER
# Stands in for the sign-off's ir item at the top, which draws each
# partition's power at its centre (see signoff/pending).
LEVEL_SUFFIX ?=
IR_DIR ?= $(BUILD)/checks/atcam_top$(LEVEL_SUFFIX)/ir
IR_LIMIT_PCT ?= 2.0
SIGNOFF_DIR ?= $(BUILD)/signoff
IR_KEY = atcam_top$(LEVEL_SUFFIX)-ir-partitions

.PHONY: ir-partitions
ir-partitions:
	@mkdir -p $(IR_DIR)
	@python3 $(ROOT)/scripts/ir_inputs.py $(SIGNOFF_DIR) $(IR_DIR)/inputs.tcl $(LEVEL_SUFFIX) \
	  || { $(ROOT)/scripts/pending_row.py set $(IR_KEY) "not run, the inputs are missing"; exit 1; }
	@IR_ODB=$(SIGNOFF_DIR)/atcam_top$(LEVEL_SUFFIX)/layout/final.odb IR_INPUTS=$(IR_DIR)/inputs.tcl IR_DIR=$(IR_DIR) \
	  IR_VOLTS=0.7 IR_LIMIT_PCT=$(IR_LIMIT_PCT) openroad -no_splash -no_init -threads 4 -exit $(ROOT)/scripts/ir_partitions.tcl \
	  > $(IR_DIR)/ir.log 2>&1; status=$$?; grep "^IR \|pieces\|without a power" $(IR_DIR)/ir.log; \
	if [ $$status -eq 0 ]; then $(ROOT)/scripts/pending_row.py clear $(IR_KEY); \
	else text="$$(grep '^IR FAIL' $(IR_DIR)/ir.log | head -2 | tr '\n' ' ')"; \
	  $(ROOT)/scripts/pending_row.py set $(IR_KEY) "$${text:-not run, see $(IR_DIR)/ir.log}"; exit 1; fi
