# FLAT TIMING
# FLAT_LEVELS lists LEVEL=DIR pairs, the top first, where DIR holds a level's
# whole sign-off run. Setting it times another top or other sign-off outputs.
# LEVEL_SUFFIX (_revb) times the revision B runs and suffixes the pending keys.
SIGNOFF_DIR ?= $(BUILD)/signoff
LEVEL_SUFFIX ?=
FLAT_LEVELS ?= atcam_top=$(SIGNOFF_DIR)/atcam_top$(LEVEL_SUFFIX) key_builder=$(SIGNOFF_DIR)/key_builder$(LEVEL_SUFFIX) \
	lookup_slice=$(SIGNOFF_DIR)/lookup_slice$(LEVEL_SUFFIX)
FLAT_TOP = $(firstword $(subst =, ,$(firstword $(FLAT_LEVELS))))
FLAT_DIR ?= $(BUILD)/checks/$(FLAT_TOP)$(LEVEL_SUFFIX)
FLAT_SDC_DIR ?= $(ROOT)/constraints
STA_EXE ?= sta

# Insertion and skew through the hierarchy at SS and FF, and the window about
# a partition's mean leaf arrival, which is reported (specification, Clock
# tree)
INSERTION_LIMIT_PS := 595
SKEW_LIMIT_PS := 100
WINDOW_PS := 20

TIMING_SESSIONS := func-SS func-FF shift-SS shift-FF
SKEW_SESSIONS := func-SS func-FF

.PHONY: flat-timing clock-skew

# Every session runs even when one misses.
flat-timing:
	$(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(TIMING_SESSIONS))

clock-skew:
	$(MAKE) --no-print-directory -k $(addprefix clock-skew-,$(SKEW_SESSIONS))

# flat_session SCRIPT MODE CORNER
flat_session = mkdir -p $(FLAT_DIR)/$(1)/$(2)_$(3) && \
	FLAT_CORNER=$(3) FLAT_MODE=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)/$(2)_$(3) FLAT_LEVELS='$(FLAT_LEVELS)' PENDING_SUFFIX=$(LEVEL_SUFFIX) \
	FLAT_SDC=$(FLAT_SDC_DIR)/$(FLAT_TOP).$(2).sdc \
	INSERTION_LIMIT=$(INSERTION_LIMIT_PS) SKEW_LIMIT=$(SKEW_LIMIT_PS) WINDOW=$(WINDOW_PS) \
	$(STA_EXE) -no_init -no_splash -exit $(ROOT)/scripts/$(1).tcl > $(FLAT_DIR)/$(1)/$(2)_$(3)/sta.log 2>&1; \
	status=$$?; grep -v '^Warning' $(FLAT_DIR)/$(1)/$(2)_$(3)/sta.log; exit $$status

.PHONY: $(addprefix flat-timing-,$(TIMING_SESSIONS)) $(addprefix clock-skew-,$(SKEW_SESSIONS))

$(addprefix flat-timing-,$(TIMING_SESSIONS)): flat-timing-%:
	@$(call flat_session,flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

$(addprefix clock-skew-,$(SKEW_SESSIONS)): clock-skew-%:
	@$(call flat_session,clock_skew,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))
