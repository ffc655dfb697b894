# SETTINGS
PARTITIONS := lookup_slice key_builder

FLOW_THREADS ?= 8
FLOW_VARIANT ?= base

# The closing hold passes of every level's ECO stage aim at 10 ps at each
# corner: hold inside a partition reads 4 to 6 ps worse in flat timing than
# alone, and the late changes route new nets beside these paths.
export ECO_HOLD_PASS_MARGIN ?= 10

# The hold pass at SS takes setup back to this margin on wires that it has not
# extracted. In the slice it read +1.7 ps there and -7.0 ps once extracted.
export ECO_PASS_SETUP_MARGIN ?= 10

# The platform sets its own DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# FLOW_SDC runs against another constraint file than the level's own, and
# SOURCE_ROOT builds the RTL and constraints of another checkout.
FLOW_SDC ?=
SOURCE_ROOT ?= $(ROOT)

# Synthesis maps no SLVT cell, so that SLVT stays a repair choice.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# orfs LEVEL VARIANT [DONT_USE]
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/flow/$(1) FLOW_VARIANT=$(2) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(if $(3),$(3),$(FLOW_DONT_USE))' \
	SOURCE_ROOT=$(abspath $(SOURCE_ROOT)) $(if $(FLOW_SDC),SDC_FILE=$(abspath $(FLOW_SDC)))

# run_tcl LEVEL VARIANT SCRIPT ODB SDC [LOG]
# The script runs with the level's ORFS settings. ORFS runs recipes in bash
# with pipefail, so the script's exit status survives the tee.
run_tcl = $(call orfs,$(1),$(2)) -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/common/run.mk \
	RUN_TCL=$(ROOT)/flow/common/$(3).tcl RUN_ODB=$(4) RUN_SDC=$(5) RUN_LOG=$(if $(6),$(6),$(3)) run-tcl

# Stage database that the clock and corner reports read.
REPORT_ODB ?= 6_final.odb

# LEVEL TARGETS
define partition_flow

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-timing $(1)-congestion $(1)-picture $(1)-spares-picture $(1)-clean

$(1)-synth:
	$$(call orfs,$(1),$$(FLOW_VARIANT),$$(SYNTH_DONT_USE)) synth
	$$(call run_tcl,$(1),$$(FLOW_VARIANT),cell_count,1_synth.odb,1_synth.sdc)

$(1)-floorplan: $(1)-synth
	$$(call orfs,$(1),$$(FLOW_VARIANT)) floorplan

$(1)-place: $(1)-floorplan
	$$(call orfs,$(1),$$(FLOW_VARIANT)) place
	$$(call run_tcl,$(1),$$(FLOW_VARIANT),placed_timing,3_place.odb,3_place.sdc)

$(1)-timing:
	$$(call run_tcl,$(1),$$(FLOW_VARIANT),placed_timing,3_place.odb,3_place.sdc)

$(1)-congestion:
	$$(call run_tcl,$(1),$$(FLOW_VARIANT),congestion,3_place.odb,3_place.sdc)

# Placement picture for runs/, one colour for each bucket group.
$(1)-picture:
	$$(call run_tcl,$(1),$$(FLOW_VARIANT),picture,3_place.odb,3_place.sdc)
	$$(PYTHON_EXE) $$(ROOT)/flow/common/picture.py \
		$$(BUILD)/flow/$(1)/reports/asap7/$(1)/$$(FLOW_VARIANT)/picture.boxes $$(ROOT)/runs/$(1)_placement.png 700

# Final layout with the spare cells marked, for runs/.
$(1)-spares-picture:
	$$(call run_tcl,$(1),$$(FLOW_VARIANT),picture,6_final.odb,6_final.sdc,spares)
	$$(PYTHON_EXE) $$(ROOT)/flow/common/picture.py \
		$$(BUILD)/flow/$(1)/reports/asap7/$(1)/$$(FLOW_VARIANT)/spares.boxes $$(ROOT)/runs/$(1)_spares.png 700

# CLOCK TREE, ROUTING AND GDS
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-clock-report $(1)-corner-timing $(1)-layout-picture

$(1)-cts: $(1)-place
	$$(call orfs,$(1),$$(FLOW_VARIANT)) cts
	$$(MAKE) --no-print-directory $(1)-clock-report REPORT_ODB=4_cts.odb

$(1)-route: $(1)-cts
	$$(call orfs,$(1),$$(FLOW_VARIANT)) route

$(1)-final: $(1)-route
	$$(call orfs,$(1),$$(FLOW_VARIANT)) finish
	$$(MAKE) --no-print-directory $(1)-clock-report $(1)-corner-timing REPORT_ODB=6_final.odb

# Repair of the last setup and hold misses on the routed database with its
# own extraction; only the nets that change are routed again. Clock pin slew
# at TT follows, then two rounds of hold passes with one corner loaded, at FF
# and then at SS, the second for what the first round's sizing at SS took from
# hold at FF. A pass with nothing to repair ends at once. It runs once
# on each routed database, which eco.done marks.
.PHONY: $(1)-eco
$(1)-eco: $(1)-final
	results=$$(BUILD)/flow/$(1)/results/asap7/$(1)/$$(FLOW_VARIANT); \
	if [ ! -f $$$$results/eco.done ] || [ $$$$results/5_route.odb -nt $$$$results/eco.done ]; then \
	  $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_timing,6_final.odb,6_final.sdc) && \
	  $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_extract,6_1_fill.odb,,eco_extract_clock) && \
	  $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_clock_slew,6_1_fill.odb,) && \
	  $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_extract,6_1_fill.odb,,eco_extract_fast) && \
	  RUN_CORNER=fast $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_hold,6_1_fill.odb,,eco_hold_fast) && \
	  $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_extract,6_1_fill.odb,,eco_extract_slow) && \
	  RUN_CORNER=slow SIGNOFF_ROLE=slow $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_hold,6_1_fill.odb,,eco_hold_slow) && \
	  $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_extract,6_1_fill.odb,,eco_extract_fast) && \
	  RUN_CORNER=fast $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_hold,6_1_fill.odb,,eco_hold_fast_again) && \
	  $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_extract,6_1_fill.odb,,eco_extract_slow) && \
	  RUN_CORNER=slow SIGNOFF_ROLE=slow $$(call run_tcl,$(1),$$(FLOW_VARIANT),eco_hold,6_1_fill.odb,,eco_hold_slow_again) && \
	  $$(call orfs,$(1),$$(FLOW_VARIANT)) do-6_final.sdc do-6_report do-gds && \
	  $$(MAKE) --no-print-directory $(1)-clock-report $(1)-corner-timing REPORT_ODB=6_final.odb && \
	  touch $$$$results/eco.done; \
	fi

# REVISION B
# The late change of each level is a script on its routed base database
# (flow/LEVEL/eco_revb.tcl), written into flow variant revb beside the
# resynthesized netlist of the patched RTL, which equivalence reads, and
# followed by the same hold passes as the base's ECO stage. It runs again
# when the base database or a script changes.
.PHONY: $(1)-revb
$(1)-revb: $(1)-revb-synth
	base=$$(BUILD)/flow/$(1)/results/asap7/$(1)/base; \
	revb=$$(BUILD)/flow/$(1)/results/asap7/$(1)/revb; \
	test -f $$$$base/eco.done || { echo "$(1): the base database has not been through its ECO stage"; exit 1; }; \
	inputs=$$$$(cat $$$$base/6_final.odb $$(ROOT)/flow/$(1)/eco_revb.tcl $$(ROOT)/flow/common/eco_edit.tcl \
	  $$(ROOT)/flow/common/eco_route.tcl $$(ROOT)/flow/common/eco_hold.tcl $$(ROOT)/flow/common/eco_extract.tcl | md5sum); \
	if [ "$$$$(cat $$$$revb/revb.done 2>/dev/null)" != "$$$$inputs" ]; then \
	  for kind in odb sdc spef; do cp $$$$base/6_final.$$$$kind $$$$revb/6_eco_base.$$$$kind; done && \
	  cp $$$$base/6_final.sdc $$$$revb/5_route.sdc && \
	  $$(call orfs,$(1),revb) -f $$(FLOW_HOME)/Makefile -f $$(ROOT)/flow/common/run.mk \
	    RUN_TCL=$$(ROOT)/flow/$(1)/eco_revb.tcl RUN_LOG=eco_revb run-tcl && \
	  $$(call run_tcl,$(1),revb,eco_extract,6_1_fill.odb,,eco_extract_fast) && \
	  RUN_CORNER=fast $$(call run_tcl,$(1),revb,eco_hold,6_1_fill.odb,,eco_hold_fast) && \
	  $$(call run_tcl,$(1),revb,eco_extract,6_1_fill.odb,,eco_extract_slow) && \
	  RUN_CORNER=slow SIGNOFF_ROLE=slow $$(call run_tcl,$(1),revb,eco_hold,6_1_fill.odb,,eco_hold_slow) && \
	  $$(call orfs,$(1),revb) do-6_final.sdc do-6_report do-gds && \
	  $$(MAKE) --no-print-directory $(1)-clock-report $(1)-corner-timing FLOW_VARIANT=revb REPORT_ODB=6_final.odb && \
	  echo "$$$$inputs" > $$$$revb/revb.done; \
	fi

# One session for each corner, as sign-off times them.
$(1)-clock-report:
	RUN_CORNER=slow $$(call run_tcl,$(1),$$(FLOW_VARIANT),clock_tree_report,$$(REPORT_ODB),,clock_tree_slow)
	RUN_CORNER=fast $$(call run_tcl,$(1),$$(FLOW_VARIANT),clock_tree_report,$$(REPORT_ODB),,clock_tree_fast)

$(1)-corner-timing:
	RUN_CORNER=slow $$(call run_tcl,$(1),$$(FLOW_VARIANT),corner_timing,$$(REPORT_ODB),,corner_timing_slow)
	RUN_CORNER=fast $$(call run_tcl,$(1),$$(FLOW_VARIANT),corner_timing,$$(REPORT_ODB),,corner_timing_fast)

# Routed layout picture for runs/.
$(1)-layout-picture:
	$$(PYTHON_EXE) $$(ROOT)/flow/common/layout_picture.py \
		$$(BUILD)/flow/$(1)/results/asap7/$(1)/$$(FLOW_VARIANT)/6_final.gds \
		$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $$(ROOT)/runs/$(1)_route.png 700

$(1)-clean:
	rm -rf $$(BUILD)/flow/$(1)/*/asap7/$(1)/$$(FLOW_VARIANT)

# ORFS redoes a stage when the footprint, macro placement, tapcell, grid or
# pre-global-route script changes, but not for any other hook script.
# Restart from the stage that changed with its own target, for example
# lookup_slice-orfs-clean_place.
$(1)-orfs-%:
	$$(call orfs,$(1),$$(FLOW_VARIANT)) $$*

# CI
# A clean build through global placement, then the placement checks.
.PHONY: ci-$(1)-place ci-$(1)-check
ci-$(1)-place:
	rm -rf $$(BUILD)/flow/$(1)/*/asap7/$(1)/ci
	$$(call orfs,$(1),ci,$$(SYNTH_DONT_USE)) SKIP_REPORT_METRICS=1 synth
	$$(call orfs,$(1),ci) SKIP_REPORT_METRICS=1 3_3_place_gp
	$$(call run_tcl,$(1),ci,place_check,3_3_place_gp.odb,2_floorplan.sdc)

ci-$(1)-check:
	$$(call run_tcl,$(1),ci,place_check,3_3_place_gp.odb,2_floorplan.sdc)

endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_flow,$(level))))
