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
# and runs outside CI. Independent stages run side by side, each logged in
# build/logs, and every stage and check runs even when another fails; the
# target fails if any did.
SIGNOFF_CONFIGS := lookup_slice key_builder atcam_top lookup_slice_revb key_builder_revb atcam_top_revb
SIGNOFF_CHECKS := check-layout flat-timing clock-skew scan-shift reset-x ir-partitions
SIGNOFF_JOBS ?= 4
LOG_DIR := $(BUILD)/logs

# side_by_side TARGET...: each target in a make of its own, its output in
# build/logs/TARGET.log, with the start and end of each printed
side_by_side = ( mkdir -p $(LOG_DIR); status=0; pids=""; \
	for target in $(1); do \
	  echo "$$(date -u +%FT%TZ) start $$target"; \
	  ( $(MAKE) --no-print-directory $$target > $(LOG_DIR)/$$target.log 2>&1; code=$$?; \
	    echo "$$(date -u +%FT%TZ) end $$target, exit $$code"; exit $$code ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status )

.PHONY: signoff signoff-build signoff-run signoff-checks signoff-checks-revb signoff-top-base signoff-partitions-revb
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-build || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-checks-revb || status=1; \
	exit $$status

# The partitions first, since the top reads their routed views; then the
# top beside the revision B partitions, and last the top's revision B.
signoff-build:
	@status=0; \
	$(call side_by_side,lookup_slice-eco key_builder-eco) || status=1; \
	$(call side_by_side,signoff-top-base signoff-partitions-revb) || status=1; \
	$(call side_by_side,atcam_top-revb) || status=1; \
	exit $$status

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

# Two configurations at a time, each with SIGNOFF_JOBS tools at once.
# SIGNOFF_RECORD=--record writes each run's figures into runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff-run:
	@status=0; \
	$(call side_by_side,signoff-run-lookup_slice signoff-run-key_builder) || status=1; \
	$(call side_by_side,signoff-run-atcam_top signoff-run-lookup_slice_revb) || status=1; \
	$(call side_by_side,signoff-run-key_builder_revb signoff-run-atcam_top_revb) || status=1; \
	exit $$status

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$*

signoff-checks:
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# The same checks on the revision B runs, with their pending keys suffixed.
signoff-checks-revb:
	$(MAKE) --no-print-directory signoff-checks LEVEL_SUFFIX=_revb
