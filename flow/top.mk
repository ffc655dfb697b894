# TOP FLOW
# atcam_top builds through ORFS into build/flow/atcam_top/ and places the
# abstracts that the partitions' flows write from their placed databases.

TOP_THREADS ?= 4
TOP_VARIANT ?= base
TOP_RESULTS = $(BUILD)/flow/atcam_top/results/asap7/atcam_top/$(TOP_VARIANT)

# The platform sets its own DONT_USE_CELLS and FILL_CELLS, so both lists are
# given on the command line. DFFHQx4 has no scan twin. The top's fill has no
# decaps, since flow/atcam_top/decaps.tcl places those, and takes fill cells
# of every threshold voltage, since each gap is filled to match its row.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_FILL := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Synthesis maps no SLVT cell, so that SLVT stays for the clock tree and
# for repair.
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

top_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/atcam_top/config.mk \
	WORK_HOME=$(BUILD)/flow/atcam_top FLOW_VARIANT=$(TOP_VARIANT) VIEW_DIR=$(VIEW_DIR) \
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' FILL_CELLS='$(TOP_FILL)'

# top_tcl SCRIPT ODB SDC: one of the top's scripts in the flow's environment
top_tcl = $(top_orfs) -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/common/run.mk \
	RUN_TCL=$(ROOT)/$(1) RUN_ODB=$(2) RUN_SDC=$(3) RUN_LOG=$(basename $(notdir $(1))) run-tcl

# PARTITION VIEWS
# Abstract LEF and Liberty of each partition, one openroad session for each
# corner, since a session that holds several gives every view the slow
# corner's clock-to-output. CORNERS is cleared for the same reason. Clocks
# inside views written before a partition's clock tree are ideal. A routed
# partition's GDS is copied beside its views, so that the top merges the
# layout that its views were written from.
VIEW_DIR = $(BUILD)/flow/views
VIEW_STAGE ?= 3_place
VIEW_VARIANT ?= base

# partition_view LEVEL CORNER ORFS_CORNER
partition_view = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/flow/$(1) \
	FLOW_VARIANT=$(VIEW_VARIANT) NUM_CORES=2 CORNER=$(3) CORNERS= LOG_DIR=$(VIEW_DIR)/$(1) REPORTS_DIR=$(VIEW_DIR)/$(1) \
	-f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/common/run.mk \
	VIEW_DIR=$(VIEW_DIR)/$(1) VIEW_SDC=$(VIEW_DIR)/$(1)/$(1).views.sdc \
	VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$(2) \
	RUN_TCL=$(ROOT)/flow/atcam_top/partition_view.tcl RUN_LOG=view_$(2) run-tcl

define partition_views
$(VIEW_DIR)/$(1)/views.done: $(BUILD)/flow/$(1)/results/asap7/$(1)/$(VIEW_VARIANT)/$(VIEW_STAGE).odb \
		$(ROOT)/constraints/$(1).func.sdc $(ROOT)/flow/atcam_top/partition_view.tcl
	mkdir -p $$(@D)
	grep -v set_driving_cell $(ROOT)/constraints/$(1).func.sdc > $$(@D)/$(1).views.sdc
	$$(call partition_view,$(1),ss,WC)
	$$(call partition_view,$(1),ff,BC)
	$$(call partition_view,$(1),tt,TC)
	rm -f $$(@D)/$(1).gds
	if [ -f $(BUILD)/flow/$(1)/results/asap7/$(1)/$(VIEW_VARIANT)/$(VIEW_STAGE).gds ]; then \
	  cp $(BUILD)/flow/$(1)/results/asap7/$(1)/$(VIEW_VARIANT)/$(VIEW_STAGE).gds $$(@D)/$(1).gds; fi
	echo "$(VIEW_VARIANT) $(VIEW_STAGE)" > $$(@D)/source
	touch $$@
endef

$(foreach level,key_builder lookup_slice,$(eval $(call partition_views,$(level))))

.PHONY: atcam_top-views
atcam_top-views: $(VIEW_DIR)/key_builder/views.done $(VIEW_DIR)/lookup_slice/views.done

.PHONY: atcam_top-synth atcam_top-floorplan atcam_top-place atcam_top-congestion \
	atcam_top-timing atcam_top-picture atcam_top-check atcam_top-clean

atcam_top-synth: atcam_top-views
	$(top_orfs) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' synth

atcam_top-floorplan: atcam_top-synth
	$(top_orfs) floorplan

atcam_top-place: atcam_top-floorplan
	$(top_orfs) place
	$(call top_tcl,scripts/check_floorplan.tcl,3_place.odb,3_place.sdc)

atcam_top-timing:
	$(call top_tcl,flow/common/placed_timing.tcl,3_place.odb,3_place.sdc)

# Global route of the placed top, with the spine's congestion map for runs/.
atcam_top-congestion:
	$(call top_tcl,flow/atcam_top/congestion.tcl,3_place.odb,3_place.sdc)
	cp $(BUILD)/flow/atcam_top/reports/asap7/atcam_top/$(TOP_VARIANT)/congestion_spine.png \
		$(ROOT)/runs/atcam_top_spine_congestion.png

# Placement picture for runs/.
atcam_top-picture:
	$(call top_tcl,flow/common/picture.tcl,3_place.odb,3_place.sdc)
	$(PYTHON_EXE) $(ROOT)/flow/common/picture.py \
		$(BUILD)/flow/atcam_top/reports/asap7/atcam_top/$(TOP_VARIANT)/picture.boxes $(ROOT)/runs/atcam_top_placement.png 700

atcam_top-check:
	$(call top_tcl,scripts/check_floorplan.tcl,3_place.odb,3_place.sdc)

# CLOCK TREE, ROUTING AND GDS
# Run in this order after atcam_top-place. They take the views as they
# stand, and none rebuilds an earlier stage, because the hold passes write
# the tree stage's database after the flow has.
.PHONY: atcam_top-cts atcam_top-hold-passes atcam_top-grt atcam_top-route atcam_top-final atcam_top-clock-report \
	atcam_top-corner-timing atcam_top-congestion-route atcam_top-layout-picture

# Hold passes of one corner each follow the tree, FF for the inputs, then SS
# for the outputs, and write the tree stage's database again. They run once
# on each tree that the flow builds, which hold_passes.done marks, so that a
# second make leaves the tree stage's database and the stages after it as
# they are.
atcam_top-cts:
	$(top_orfs) cts
	if [ ! -f $(TOP_RESULTS)/hold_passes.done ] || [ $(TOP_RESULTS)/4_1_cts.odb -nt $(TOP_RESULTS)/hold_passes.done ]; then \
	  $(MAKE) --no-print-directory atcam_top-hold-passes && touch $(TOP_RESULTS)/hold_passes.done; \
	else \
	  echo "atcam_top-cts: the hold passes have run on this tree ($(TOP_RESULTS)/hold_passes.done)"; \
	fi
	$(MAKE) --no-print-directory atcam_top-clock-report TOP_REPORT_ODB=4_cts.odb

atcam_top-hold-passes:
	RUN_CORNER=fast $(call top_tcl,flow/atcam_top/hold_pass.tcl,4_cts.odb,4_cts.sdc) RUN_LOG=hold_pass_fast
	RUN_CORNER=slow SIGNOFF_ROLE=slow $(call top_tcl,flow/atcam_top/hold_pass.tcl,4_cts.odb,4_cts.sdc) RUN_LOG=hold_pass_slow

# Global route alone, to judge the spine before detailed routing.
atcam_top-grt:
	$(top_orfs) do-5_1_grt
	$(MAKE) --no-print-directory atcam_top-congestion-route

atcam_top-route:
	$(top_orfs) route

atcam_top-final:
	$(top_orfs) finish
	$(MAKE) --no-print-directory atcam_top-clock-report atcam_top-corner-timing TOP_REPORT_ODB=6_final.odb

# Repair of slew and setup on the routed database with its own extraction,
# then clock pin slew at TT, then hold at FF and at SS, each with one corner
# loaded, once on each routed database, which eco.done marks.
# The top's hold passes aim at 18 ps. Timed flat, the key builder's outputs
# into the top's registers read 11 ps less at FF than on the partition's
# view, and at 10 ps they came to +2.3 ps across (release 1.2 second run).
atcam_top-eco atcam_top-eco-hold: export ECO_HOLD_PASS_MARGIN = 18
.PHONY: atcam_top-eco
atcam_top-eco:
	if [ ! -f $(TOP_RESULTS)/eco.done ] || [ $(TOP_RESULTS)/5_route.odb -nt $(TOP_RESULTS)/eco.done ]; then \
	  $(call top_tcl,flow/common/eco_timing.tcl,6_final.odb,6_final.sdc) && \
	  $(call top_tcl,flow/common/eco_extract.tcl,6_1_fill.odb,) RUN_LOG=eco_extract_clock && \
	  $(call top_tcl,flow/common/eco_clock_slew.tcl,6_1_fill.odb,) && \
	  $(call top_tcl,flow/common/eco_extract.tcl,6_1_fill.odb,) RUN_LOG=eco_extract_fast && \
	  RUN_CORNER=fast $(call top_tcl,flow/common/eco_hold.tcl,6_1_fill.odb,) RUN_LOG=eco_hold_fast && \
	  $(call top_tcl,flow/common/eco_extract.tcl,6_1_fill.odb,) RUN_LOG=eco_extract_slow && \
	  RUN_CORNER=slow SIGNOFF_ROLE=slow $(call top_tcl,flow/common/eco_hold.tcl,6_1_fill.odb,) RUN_LOG=eco_hold_slow && \
	  $(top_orfs) do-6_final.sdc do-6_report do-gds && \
	  $(MAKE) --no-print-directory atcam_top-clock-report atcam_top-corner-timing TOP_REPORT_ODB=6_final.odb && \
	  touch $(TOP_RESULTS)/eco.done; \
	fi

# REVISION B
# The top's own logic does not change. Its revision B is the routed base
# database in flow variant revb, read with the revision B partitions' views
# and merged with their GDS. The key builder's lfv_sideband pin gains a hold
# check in revision B, so the ECO stage's hold passes run again, and the final
# report, extraction, timing and GDS are made again.
REVB_VIEW_DIR = $(BUILD)/flow/views_revb
.PHONY: atcam_top-revb
atcam_top-revb:
	for level in lookup_slice key_builder; do \
	  test -f $(BUILD)/flow/$$level/results/asap7/$$level/revb/revb.done \
	    || { echo "atcam_top-revb: $$level has no revision B database (make $$level-revb)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(REVB_VIEW_DIR)/key_builder/views.done $(REVB_VIEW_DIR)/lookup_slice/views.done \
	  VIEW_DIR=$(REVB_VIEW_DIR) VIEW_VARIANT=revb VIEW_STAGE=6_final
	base=$(BUILD)/flow/atcam_top/results/asap7/atcam_top/base; \
	revb=$(BUILD)/flow/atcam_top/results/asap7/atcam_top/revb; \
	test -f $$base/eco.done || { echo "atcam_top: the base database has not been through its ECO stage"; exit 1; }; \
	mkdir -p $$revb && \
	cp $$base/1_2_yosys.v $$revb/1_2_yosys.v && \
	cp $$base/6_final.odb $$revb/6_1_fill.odb && \
	cp $$base/6_final.sdc $$revb/6_1_fill.sdc && \
	cp $$base/6_final.sdc $$revb/5_route.sdc && \
	cp $$base/3_place.sdc $$revb/3_place.sdc
	RUN_CORNER=fast $(MAKE) --no-print-directory atcam_top-eco-hold TOP_VARIANT=revb VIEW_DIR=$(REVB_VIEW_DIR)
	RUN_CORNER=slow SIGNOFF_ROLE=slow $(MAKE) --no-print-directory atcam_top-eco-hold TOP_VARIANT=revb VIEW_DIR=$(REVB_VIEW_DIR)
	$(MAKE) --no-print-directory atcam_top-orfs-do-6_final.sdc atcam_top-orfs-do-6_report atcam_top-orfs-do-gds \
	  TOP_VARIANT=revb VIEW_DIR=$(REVB_VIEW_DIR)
	$(MAKE) --no-print-directory atcam_top-clock-report atcam_top-corner-timing TOP_REPORT_ODB=6_final.odb \
	  TOP_VARIANT=revb VIEW_DIR=$(REVB_VIEW_DIR)
	touch $(BUILD)/flow/atcam_top/results/asap7/atcam_top/revb/revb.done

# REVISION C
# Revision C changes the key builder alone, in metal. The top is revision B's
# routed database, unchanged, read with the revision C key builder's views
# and revision B's slice views, and merged with their GDS. No hold pass runs,
# since the top's layout stays as it is. The final report, extraction,
# timing and GDS are made again.
REVC_VIEW_DIR = $(BUILD)/flow/views_revc
.PHONY: atcam_top-revc
atcam_top-revc:
	test -f $(BUILD)/flow/key_builder/results/asap7/key_builder/revc/revc.done \
	  || { echo "atcam_top-revc: the key builder has no revision C database (make key_builder-revc)"; exit 1; }
	test -f $(BUILD)/flow/atcam_top/results/asap7/atcam_top/revb/revb.done \
	  || { echo "atcam_top-revc: the top has no revision B database (make atcam_top-revb)"; exit 1; }
	$(MAKE) --no-print-directory $(REVC_VIEW_DIR)/key_builder/views.done \
	  VIEW_DIR=$(REVC_VIEW_DIR) VIEW_VARIANT=revc VIEW_STAGE=6_final
	test -f $(REVB_VIEW_DIR)/lookup_slice/views.done
	ln -sfn ../views_revb/lookup_slice $(REVC_VIEW_DIR)/lookup_slice
	revb=$(BUILD)/flow/atcam_top/results/asap7/atcam_top/revb; \
	revc=$(BUILD)/flow/atcam_top/results/asap7/atcam_top/revc; \
	mkdir -p $$revc && \
	cp $$revb/1_2_yosys.v $$revc/1_2_yosys.v && \
	cp $$revb/6_final.odb $$revc/6_1_fill.odb && \
	cp $$revb/6_final.sdc $$revc/6_1_fill.sdc && \
	cp $$revb/6_final.sdc $$revc/5_route.sdc && \
	cp $$revb/3_place.sdc $$revc/3_place.sdc
	$(MAKE) --no-print-directory atcam_top-orfs-do-6_final.sdc atcam_top-orfs-do-6_report atcam_top-orfs-do-gds \
	  TOP_VARIANT=revc VIEW_DIR=$(REVC_VIEW_DIR)
	$(MAKE) --no-print-directory atcam_top-clock-report atcam_top-corner-timing TOP_REPORT_ODB=6_final.odb \
	  TOP_VARIANT=revc VIEW_DIR=$(REVC_VIEW_DIR)
	$(MAKE) --no-print-directory atcam_top-revc-same
	touch $(BUILD)/flow/atcam_top/results/asap7/atcam_top/revc/revc.done

# Sign-off's frozen check stops on a start database equal to the final one
# ("frozen.start is the final layout itself"), which revision C's top is by
# design, so this stands in for it: the final database must equal revision
# B's byte for byte.
.PHONY: atcam_top-revc-same
atcam_top-revc-same:
	cmp $(BUILD)/flow/atcam_top/results/asap7/atcam_top/revb/6_final.odb \
	  $(BUILD)/flow/atcam_top/results/asap7/atcam_top/revc/6_final.odb \
	  || { echo "atcam_top-revc: the top's database differs from revision B's"; exit 1; }
	echo "atcam_top-revc: the top's database equals revision B's"

# One hold pass of the ECO stage at RUN_CORNER.
.PHONY: atcam_top-eco-hold
atcam_top-eco-hold:
	$(call top_tcl,flow/common/eco_extract.tcl,6_1_fill.odb,) RUN_LOG=eco_extract_$(RUN_CORNER)
	$(call top_tcl,flow/common/eco_hold.tcl,6_1_fill.odb,) RUN_LOG=eco_hold_$(RUN_CORNER)

# Stage database that the clock and corner reports read.
TOP_REPORT_ODB ?= 6_final.odb

# One session for each corner, as sign-off times them. SIGNOFF_ROLE=slow puts
# the neighbors' edge at 500 ps in the slow session, as sign-off does.
atcam_top-clock-report:
	RUN_CORNER=slow SIGNOFF_ROLE=slow $(call top_tcl,flow/atcam_top/clock_tree_report.tcl,$(TOP_REPORT_ODB),3_place.sdc) RUN_LOG=clock_tree_slow
	RUN_CORNER=fast $(call top_tcl,flow/atcam_top/clock_tree_report.tcl,$(TOP_REPORT_ODB),3_place.sdc) RUN_LOG=clock_tree_fast

atcam_top-corner-timing:
	RUN_CORNER=slow SIGNOFF_ROLE=slow $(call top_tcl,flow/common/corner_timing.tcl,$(TOP_REPORT_ODB),3_place.sdc) RUN_LOG=corner_timing_slow
	RUN_CORNER=fast $(call top_tcl,flow/common/corner_timing.tcl,$(TOP_REPORT_ODB),3_place.sdc) RUN_LOG=corner_timing_fast

# Spine congestion on the flow's own global route, with its guides.
atcam_top-congestion-route:
	$(call top_tcl,flow/atcam_top/congestion.tcl,5_1_grt.odb,5_1_grt.sdc) RUN_LOG=congestion_route
	cp $(BUILD)/flow/atcam_top/reports/asap7/atcam_top/$(TOP_VARIANT)/congestion_spine.png \
		$(ROOT)/runs/atcam_top_spine_congestion.png

# Routed layout picture for runs/.
atcam_top-layout-picture:
	$(PYTHON_EXE) $(ROOT)/flow/common/layout_picture.py $(TOP_RESULTS)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(ROOT)/runs/atcam_top_route.png 700

# ORFS redoes a stage when the footprint, macro placement, tapcell, grid or
# pre-global-route script changes, but not for any other hook script.
# Restart from the stage that changed with its own target, for example
# atcam_top-orfs-clean_cts.
atcam_top-orfs-%:
	$(top_orfs) $*

atcam_top-clean:
	rm -rf $(BUILD)/flow/atcam_top/*/asap7/atcam_top/$(TOP_VARIANT)

# FLOORPLAN CHECK OF A PARTITION
# check-floorplan-LEVEL holds LEVEL's globally placed database (variant ci, as
# CI builds it) to the floorplan and scan targets.
PARTITION_CHECK_VARIANT ?= ci

check-floorplan-%:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ROOT)/flow/$*/config.mk WORK_HOME=$(BUILD)/flow/$* \
	  FLOW_VARIANT=$(PARTITION_CHECK_VARIANT) NUM_CORES=$(TOP_THREADS) \
	  -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/common/run.mk \
	  RUN_TCL=$(ROOT)/scripts/check_floorplan.tcl RUN_ODB=3_3_place_gp.odb \
	  RUN_SDC=2_floorplan.sdc RUN_LOG=check_floorplan run-tcl

# CI NETLIST
# The top mapped to the SS cells, LVT then RVT as in the flow, with both
# partitions as black boxes, for CI's early sign-off run. It needs no placed
# partition.
CI_TOP_DIR = $(BUILD)/ci/atcam_top
CI_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CI_LIBS = $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz, \
	$(CI_LIB_DIR)/asap7sc7p5t_$(group)))
CI_MACRO_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeram_256x128,$(CI_LIB_DIR)/$(macro).lib)

.PHONY: atcam_top-ci-synth
atcam_top-ci-synth:
	mkdir -p $(CI_TOP_DIR)
	rm -f $(CI_TOP_DIR)/atcam_top.v
	CI_DIR=$(CI_TOP_DIR) CI_LIBS='$(CI_LIBS)' CI_MACRO_LIBS='$(CI_MACRO_LIBS)' \
	  CI_DONT_USE='$(TOP_DONT_USE)' \
	  yosys -q -l $(CI_TOP_DIR)/synth.log -c $(ROOT)/flow/atcam_top/ci_synth.tcl
	@tail -n 3 $(CI_TOP_DIR)/atcam_top.stat
