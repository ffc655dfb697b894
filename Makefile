# Build and check targets for raisin-atcam. Every result is rebuilt from the
# committed files into build/, which is best kept as a link to a cache folder.

SHELL := /bin/bash
export ROOT := $(CURDIR)
export BUILD := $(ROOT)/build

.PHONY: help
help:
	@echo "make bench | make signoff | flow targets in flow/partitions.mk and flow/top.mk"

-include flow/partitions.mk
-include flow/top.mk
-include flow/revc.mk
-include scripts/*.mk

# CI
.PHONY: ci bench
ci:
	scripts/ci.sh

bench:
	signoff run signoff/atcam_top.toml --only lock,design,bench --out $(BUILD)/signoff/atcam_top.bench

# SIGN-OFF
# Every level of both revisions from a clean checkout to GDS, then the
# sign-off command on each level and the project's own checks. It takes hours
# and runs outside CI. Each stage is one make of its own, logged in
# build/logs/STAGE.log with its start and end printed, and starts as soon as
# the stages that it reads are done, so that builds, sign-off runs and checks
# overlap. A failed build stops only what is built from it. A sign-off run or
# a check that fails still lets the later checks run, since its outputs are
# written. The target fails if any stage failed or did not run.
# The checks read the top's extraction, netlist and power from a run of the
# command of its own (--only parasitics,power, about ten minutes), so that
# they need not wait for the top's whole sign-off run, whose drc takes about
# 90 minutes. Its extraction is the whole run's, dates aside.
SIGNOFF_CONFIGS := lookup_slice key_builder atcam_top lookup_slice_revb key_builder_revb atcam_top_revb \
	key_builder_revc atcam_top_revc
SIGNOFF_CHECKS := check-layout flat-timing clock-skew scan-shift reset-x ir-partitions
SIGNOFF_JOBS ?= 4
SIGNOFF_STAGES ?= 5
LOG_DIR := $(BUILD)/logs

# Flow stages: 8 threads a partition, 4 at the top (FLOW_THREADS,
# TOP_THREADS). At most SIGNOFF_STAGES stages run at once.
SIGNOFF_BUILDS := lookup_slice-eco key_builder-eco signoff-top-base signoff-partitions-revb atcam_top-revb \
	key_builder-revc atcam_top-revc
SIGNOFF_RUNS := $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) signoff-power-atcam_top signoff-power-atcam_top_revb \
	signoff-power-atcam_top_revc
SIGNOFF_STAGE_LIST := $(SIGNOFF_BUILDS) $(SIGNOFF_RUNS) signoff-checks signoff-checks-revb signoff-checks-revc

# logged TARGET: the sub-make runs its own goals one by one (-j1), since
# the flow's make lines list stages in order.
logged = mkdir -p $(LOG_DIR); echo "$$(date -u +%FT%TZ) start $(1)"; \
	$(MAKE) -j1 -S --no-print-directory $(1) > $(LOG_DIR)/$(1).log 2>&1; code=$$?; \
	echo $$code > $(LOG_DIR)/$(1).status; \
	echo "$$(date -u +%FT%TZ) end $(1), exit $$code"

.PHONY: signoff signoff-stages signoff-build-stages
signoff:
	@mkdir -p $(LOG_DIR); rm -f $(LOG_DIR)/*.status
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_STAGES) signoff-stages; \
	status=0; for stage in $(SIGNOFF_STAGE_LIST); do \
	  code=$$(cat $(LOG_DIR)/$$stage.status 2>/dev/null || echo "not run"); \
	  echo "signoff: $$stage: $$code"; [ "$$code" = 0 ] || status=1; \
	done; exit $$status

# The top's sign-off runs start once their builds are done, beside the checks.
signoff-stages: stage-signoff-checks stage-signoff-checks-revb stage-signoff-checks-revc \
	stage-signoff-run-atcam_top stage-signoff-run-atcam_top_revb stage-signoff-run-atcam_top_revc

# Builds end the make of their dependents when they fail.
.PHONY: $(addprefix stage-,$(SIGNOFF_STAGE_LIST))
$(addprefix stage-,$(SIGNOFF_BUILDS)): stage-%:
	@$(call logged,$*); exit $$code

stage-signoff-top-base stage-signoff-partitions-revb: stage-lookup_slice-eco stage-key_builder-eco
stage-atcam_top-revb: stage-signoff-top-base stage-signoff-partitions-revb
stage-key_builder-revc: stage-signoff-partitions-revb
stage-atcam_top-revc: stage-atcam_top-revb stage-key_builder-revc

# Sign-off runs and checks always succeed here, and their status is read at
# the end.
$(addprefix stage-,$(SIGNOFF_RUNS) signoff-checks signoff-checks-revb signoff-checks-revc): stage-%:
	@$(call logged,$*); exit 0

stage-signoff-run-lookup_slice: stage-lookup_slice-eco
stage-signoff-run-key_builder: stage-key_builder-eco
stage-signoff-run-atcam_top: stage-signoff-top-base
stage-signoff-run-lookup_slice_revb stage-signoff-run-key_builder_revb: stage-signoff-partitions-revb
stage-signoff-run-atcam_top_revb: stage-atcam_top-revb
stage-signoff-run-key_builder_revc: stage-key_builder-revc
stage-signoff-run-atcam_top_revc: stage-atcam_top-revc
stage-signoff-power-atcam_top: stage-signoff-top-base
stage-signoff-power-atcam_top_revb: stage-atcam_top-revb
stage-signoff-power-atcam_top_revc: stage-atcam_top-revc
stage-signoff-checks: stage-signoff-run-lookup_slice stage-signoff-run-key_builder stage-signoff-power-atcam_top

# After the base's checks, since both write signoff/pending.
stage-signoff-checks-revb: stage-signoff-checks stage-signoff-run-lookup_slice_revb \
	stage-signoff-run-key_builder_revb stage-signoff-power-atcam_top_revb
stage-signoff-checks-revc: stage-signoff-checks-revb stage-signoff-run-key_builder_revc \
	stage-signoff-power-atcam_top_revc

# The levels alone, in the same order.
signoff-build-stages: stage-atcam_top-revc

.PHONY: signoff-top-base signoff-partitions-revb signoff-run signoff-checks signoff-checks-revb signoff-checks-revc
signoff-top-base:
	$(MAKE) --no-print-directory atcam_top-place VIEW_STAGE=6_final VIEW_VARIANT=base
	$(MAKE) --no-print-directory atcam_top-cts
	$(MAKE) --no-print-directory atcam_top-route
	$(MAKE) --no-print-directory atcam_top-final
	$(MAKE) --no-print-directory atcam_top-eco

signoff-partitions-revb:
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory lookup_slice-revb
	$(MAKE) --no-print-directory key_builder-revb

# side_by_side TARGET...: each target in a make of its own, its output in
# build/logs/TARGET.log, with the start and end of each printed
side_by_side = ( mkdir -p $(LOG_DIR); status=0; pids=""; \
	for target in $(1); do \
	  echo "$$(date -u +%FT%TZ) start $$target"; \
	  ( $(MAKE) --no-print-directory $$target > $(LOG_DIR)/$$target.log 2>&1; code=$$?; \
	    echo "$$(date -u +%FT%TZ) end $$target, exit $$code"; exit $$code ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status )

# The sign-off runs alone, two configurations at a time, each with
# SIGNOFF_JOBS tools at once.
# SIGNOFF_RECORD=--record writes each run's figures into runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff-run:
	@status=0; \
	$(call side_by_side,signoff-run-lookup_slice signoff-run-key_builder) || status=1; \
	$(call side_by_side,signoff-run-atcam_top signoff-run-lookup_slice_revb) || status=1; \
	$(call side_by_side,signoff-run-key_builder_revb signoff-run-atcam_top_revb) || status=1; \
	$(call side_by_side,signoff-run-key_builder_revc signoff-run-atcam_top_revc) || status=1; \
	exit $$status

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
# The top's runs take eight tools at once: their drc runs its windows side by
# side, 90 minutes at four, and ends make signoff.
SIGNOFF_TOP_JOBS ?= 8
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	signoff run signoff/$*.toml -j $(if $(filter atcam_top%,$*),$(SIGNOFF_TOP_JOBS),$(SIGNOFF_JOBS)) \
	  $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$*

# The top's extraction and power, for the checks, in a folder of their own
# beside links to the partitions' whole runs.
CHECK_SIGNOFF_DIR := $(BUILD)/signoff-checks
.PHONY: signoff-power-atcam_top signoff-power-atcam_top_revb signoff-power-atcam_top_revc
signoff-power-atcam_top signoff-power-atcam_top_revb signoff-power-atcam_top_revc: signoff-power-%:
	mkdir -p $(CHECK_SIGNOFF_DIR)
	for level in lookup_slice key_builder lookup_slice_revb key_builder_revb key_builder_revc; do \
	  ln -sfn ../signoff/$$level $(CHECK_SIGNOFF_DIR)/$$level; done
	ln -sfn ../signoff/lookup_slice_revb $(CHECK_SIGNOFF_DIR)/lookup_slice_revc
	signoff run signoff/$*.toml --only parasitics,power -j $(SIGNOFF_JOBS) --out $(CHECK_SIGNOFF_DIR)/$*

signoff-checks:
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) || status=1; \
	done; exit $$status

# The same checks on the revision B runs, with their pending keys suffixed.
signoff-checks-revb:
	$(MAKE) --no-print-directory signoff-checks LEVEL_SUFFIX=_revb

# Revision C's slice is revision B's, so its checks read the slice's revision B
# run under the name lookup_slice_revc.
signoff-checks-revc:
	$(MAKE) --no-print-directory signoff-checks LEVEL_SUFFIX=_revc
