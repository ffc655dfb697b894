# REVISION C
# A metal-only change on revision B's routed key builder
# (flow/key_builder/eco_revc.tcl): spare cells are connected and only their
# nets are routed, on M2 to M4, with every other wire held. The stage writes
# 6_1_fill.odb of flow variant revc and then runs the flow's final steps, but
# none of the hold passes, since those add buffers. The layer comparison with
# revision B fails if any via or metal from V4 up differs. It runs again when
# revision B's database or a script changes.
REVC_KEPT_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

.PHONY: key_builder-revc
key_builder-revc: key_builder-revc-synth
	revb=$(BUILD)/flow/key_builder/results/asap7/key_builder/revb; \
	revc=$(BUILD)/flow/key_builder/results/asap7/key_builder/revc; \
	test -f $$revb/revb.done || { echo "key_builder: revision B has not been built"; exit 1; }; \
	inputs=$$(cat $$revb/6_final.odb $(ROOT)/flow/key_builder/eco_revc.tcl $(ROOT)/flow/common/eco_edit.tcl \
	  $(ROOT)/flow/common/eco_route.tcl $(ROOT)/flow/common/eco_metal.tcl $(ROOT)/flow/common/eco_metal_scratch.tcl \
	  $(ROOT)/flow/common/eco_metal_layers.tcl $(ROOT)/flow/common/eco_metal_timing.tcl | md5sum); \
	if [ "$$(cat $$revc/revc.done 2>/dev/null)" != "$$inputs" ]; then \
	  for kind in odb sdc spef; do cp $$revb/6_final.$$kind $$revc/6_eco_base.$$kind; done && \
	  cp $$revb/6_final.sdc $$revc/5_route.sdc && \
	  $(call orfs,key_builder,revc) -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/common/run.mk \
	    RUN_TCL=$(ROOT)/flow/key_builder/eco_revc.tcl RUN_LOG=eco_revc run-tcl && \
	  $(call orfs,key_builder,revc) do-6_final.sdc do-6_report do-gds && \
	  $(MAKE) --no-print-directory key_builder-clock-report key_builder-corner-timing FLOW_VARIANT=revc REPORT_ODB=6_final.odb && \
	  RUN_CORNER=slow $(call run_tcl,key_builder,revc,eco_metal_timing,6_final.odb,,eco_metal_timing_slow) && \
	  RUN_CORNER=fast $(call run_tcl,key_builder,revc,eco_metal_timing,6_final.odb,,eco_metal_timing_fast) && \
	  ECO_METAL_START=$$revb/6_final.odb ECO_METAL_KEEP='$(REVC_KEPT_LAYERS)' \
	    $(call run_tcl,key_builder,revc,eco_metal_layers,6_final.odb,) && \
	  echo "$$inputs" > $$revc/revc.done; \
	fi

# Picture of the changed region for runs/.
.PHONY: key_builder-revc-picture
key_builder-revc-picture:
	$(call run_tcl,key_builder,revc,eco_metal_picture,6_final.odb,)
	$(PYTHON_EXE) $(ROOT)/flow/common/eco_metal_picture.py \
		$(BUILD)/flow/key_builder/reports/asap7/key_builder/revc/eco_metal_picture.boxes \
		$(ROOT)/runs/key_builder_revc_region.png 700
