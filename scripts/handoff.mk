# HAND-OFF VIEWS
# Every level of every revision is written from its finished routed database
# into build/handoff/REVISION/LEVEL/. A revision is the flow variant of the
# same name: base is revision A, revb revision B and revc revision C.
# Revision C changes only the key builder, so its slice is revision B's
# database, handed off again under revc.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_REVISIONS := base revb revc
HANDOFF_PARTITIONS := lookup_slice key_builder
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) atcam_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS := 2

HANDOFF_ORFS_CORNER.ss := WC
HANDOFF_ORFS_CORNER.tt := TC
HANDOFF_ORFS_CORNER.ff := BC

# The last stage of each revision writes its mark after the database, its
# GDS and its reports: eco.done from the base's ECO stage and revb.done from
# revision B's script. A database without the mark, or with a stage file newer
# than it, is unfinished or being rebuilt, and is not handed off. A level can
# name its own with HANDOFF_MARK.REVISION.LEVEL.
HANDOFF_MARK.base := eco.done
HANDOFF_MARK.revb := revb.done
HANDOFF_MARK.revc := revc.done
HANDOFF_MARK.revc.lookup_slice := revb.done
HANDOFF_VARIANT.revc.lookup_slice := revb
HANDOFF_STAGES := 5_route.odb 6_1_fill.odb 6_final.odb 6_final.gds

handoff_mark = $(or $(HANDOFF_MARK.$(1).$(2)),$(HANDOFF_MARK.$(1)))
handoff_variant = $(or $(HANDOFF_VARIANT.$(1).$(2)),$(1))

handoff_database = $(BUILD)/flow/$(2)/results/asap7/$(2)/$(call handoff_variant,$(1),$(2))
handoff_out = $(HANDOFF_DIR)/$(1)/$(2)
handoff_work = $(HANDOFF_DIR)/$(1)/work/$(2)

# The top is timed through the partitions' views of its own revision and
# corner. handoff_partition_views REVISION LEVEL CORNER
handoff_partition_views = $(if $(filter atcam_top,$(2)),$(foreach partition,$(HANDOFF_PARTITIONS), \
	$(HANDOFF_DIR)/$(1)/$(partition)/$(partition)_$(3).lib $(HANDOFF_DIR)/$(1)/$(partition)/$(partition).lef))

# One openroad session with one corner's Liberty, in the level's ORFS
# settings. CORNERS is cleared, since a session that holds several corners
# gives every view the slow corner's clock-to-output.
# handoff_session REVISION LEVEL CORNER SCRIPT LOG [VARIABLES]
handoff_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(2)/config.mk WORK_HOME=$(BUILD)/flow/$(2) FLOW_VARIANT=$(call handoff_variant,$(1),$(2)) \
	NUM_CORES=$(HANDOFF_THREADS) CORNER=$(HANDOFF_ORFS_CORNER.$(3)) CORNERS= \
	LOG_DIR=$(HANDOFF_DIR)/$(1)/logs/$(2) REPORTS_DIR=$(HANDOFF_DIR)/$(1)/logs/$(2) \
	$(if $(filter atcam_top,$(2)),ADDITIONAL_LIBS='$(filter %.lib,$(call handoff_partition_views,$(1),$(2),$(3)))' \
	  ADDITIONAL_LEFS='$(filter %.lef,$(call handoff_partition_views,$(1),$(2),$(3)))') \
	$(6) -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/common/run.mk RUN_TCL=$(4) RUN_LOG=$(5) run-tcl

# LEVEL VIEWS
# handoff_level REVISION LEVEL
define handoff_level

# A database that another revision hands off too has its rule there.
ifeq ($(HANDOFF_VARIANT.$(1).$(2)),)
$(call handoff_database,$(1),$(2))/$(call handoff_mark,$(1),$(2)):
	@echo "handoff: $$(@D) holds no finished database of $(2) ($$(@F) is missing)" >&2; exit 1
endif

$(call handoff_out,$(1),$(2))/source: $(call handoff_database,$(1),$(2))/$(call handoff_mark,$(1),$(2))
	@for stage in $(HANDOFF_STAGES); do \
	  if [ -f $$(<D)/$$$$stage ] && [ $$(<D)/$$$$stage -nt $$< ]; then \
	    echo "handoff: $$(<D)/$$$$stage is newer than $$(<F), so the database is being rebuilt" >&2; exit 1; \
	  fi; \
	done
	@for stage in 6_final.odb 6_final.gds; do \
	  if [ ! -f $$(<D)/$$$$stage ]; then echo "handoff: $$(<D)/$$$$stage is missing" >&2; exit 1; fi; \
	done
	mkdir -p $$(@D) $(call handoff_work,$(1),$(2))
	echo "$(2) revision $(1): $$(<D)/6_final.odb, checkout $$$$(git -C $(ROOT) describe --always --dirty)" > $$@

$(call handoff_out,$(1),$(2))/$(2).gds: $(call handoff_out,$(1),$(2))/source
	cp $(call handoff_database,$(1),$(2))/6_final.gds $$@

$(foreach mode,$(HANDOFF_MODES),$(call handoff_out,$(1),$(2))/$(2).$(mode).sdc): \
		$(call handoff_out,$(1),$(2))/$(2).%.sdc: $(ROOT)/constraints/$(2).%.sdc $(call handoff_out,$(1),$(2))/source
	cp $$< $$@

$(call handoff_out,$(1),$(2))/$(2).v: $(call handoff_out,$(1),$(2))/source $(ROOT)/scripts/handoff.tcl \
		$(call handoff_partition_views,$(1),$(2),ss)
	HANDOFF_VIEW=netlist HANDOFF_OUT=$$@ \
	  $(call handoff_session,$(1),$(2),ss,$(ROOT)/scripts/handoff.tcl,netlist)

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(addprefix $(call handoff_out,$(1),$(2))/$(2),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
endef

# CORNER VIEWS
# The Liberty is written by the top's own view script, from the database and
# the SPEF of its corner, which a folder of links presents to it as one
# stage. The abstract LEF comes with the SS view.
# handoff_corner REVISION LEVEL CORNER
define handoff_corner

$(call handoff_out,$(1),$(2))/$(2)_$(3).spef: $(call handoff_out,$(1),$(2))/source $(ROOT)/scripts/handoff.tcl \
		$(call handoff_partition_views,$(1),$(2),$(3))
	HANDOFF_VIEW=spef HANDOFF_CORNER=$(3) HANDOFF_OUT=$$@ \
	  $(call handoff_session,$(1),$(2),$(3),$(ROOT)/scripts/handoff.tcl,spef_$(3))

$(call handoff_out,$(1),$(2))/$(2)_$(3).lib $(if $(filter ss,$(3)),$(call handoff_out,$(1),$(2))/$(2).lef) &: \
		$(call handoff_out,$(1),$(2))/$(2)_$(3).spef $(ROOT)/constraints/$(2).func.sdc \
		$(ROOT)/flow/atcam_top/partition_view.tcl $(call handoff_partition_views,$(1),$(2),$(3))
	mkdir -p $(call handoff_work,$(1),$(2))/$(3)
	ln -sfn $(call handoff_database,$(1),$(2))/6_final.odb $(call handoff_work,$(1),$(2))/$(3)/6_final.odb
	ln -sfn $(call handoff_out,$(1),$(2))/$(2)_$(3).spef $(call handoff_work,$(1),$(2))/$(3)/6_final.spef
	grep -v set_driving_cell $(ROOT)/constraints/$(2).func.sdc > $(call handoff_work,$(1),$(2))/$(3)/$(2).views.sdc
	$(call handoff_session,$(1),$(2),$(3),$(ROOT)/flow/atcam_top/partition_view.tcl,view_$(3), \
	  RESULTS_DIR=$(call handoff_work,$(1),$(2))/$(3) VIEW_DIR=$(call handoff_out,$(1),$(2)) \
	  VIEW_SDC=$(call handoff_work,$(1),$(2))/$(3)/$(2).views.sdc VIEW_STAGE=6_final VIEW_CORNER=$(3))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
	$(eval $(call handoff_level,$(revision),$(level))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(revision),$(level),$(corner))))))

# REVISIONS
# Every level is attempted even when one fails, and the checksums are written
# only when all of them are complete.
define handoff_revision
.PHONY: handoff-$(1)
handoff-$(1):
	$$(MAKE) --no-print-directory -k $(foreach level,$(HANDOFF_LEVELS),handoff-$(1)-$(level))
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(level)/*) > manifest.sha256
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff
handoff:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-$$revision || status=1; \
	done; exit $$status
