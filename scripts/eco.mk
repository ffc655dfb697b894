# REVISION B SOURCES
# The RTL and bench changes of revision B are patches applied to a copy, so
# that the committed sources keep building revision A. The copy is made again
# whenever a patch or a copied file changes in content, which a checksum list
# of both decides. File dates are not compared, because a checkout or a
# rebase touches files without changing them. A patch must apply exactly,
# without fuzz, so that a hunk is never placed against the wrong lines.
ECO_REVISION := revb
ECO_DIR := $(BUILD)/eco/$(ECO_REVISION)
ECO_COPIED := rtl tb sim constraints

.PHONY: eco-rtl
eco-rtl:
	@set -e; export LC_ALL=C; cd $(ROOT); \
	patches=$$(ls eco/$(ECO_REVISION)/*.patch 2>/dev/null || true); \
	if [ -z "$$patches" ]; then echo "eco-rtl: no patch in eco/$(ECO_REVISION)" >&2; exit 1; fi; \
	sums=$$(find $(ECO_COPIED) eco/$(ECO_REVISION) -type f | sort | xargs sha256sum); \
	if [ -f $(ECO_DIR)/sources.sha256 ] && [ "$$sums" = "$$(cat $(ECO_DIR)/sources.sha256)" ]; then \
	  echo "eco-rtl: $(ECO_DIR) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_DIR) $(ECO_DIR).new; \
	mkdir -p $(ECO_DIR).new; \
	cp -r $(ECO_COPIED) $(ECO_DIR).new/; \
	for patch_file in $$patches; do \
	  echo "eco-rtl: $$patch_file"; \
	  if ! patch -d $(ECO_DIR).new -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 < $$patch_file; then \
	    echo "eco-rtl: $$patch_file failed, see $(ECO_DIR).new" >&2; exit 1; \
	  fi; \
	done; \
	echo "$$sums" > $(ECO_DIR).new/sources.sha256; \
	mv $(ECO_DIR).new $(ECO_DIR)

# REVISION B SYNTHESIS
# The patched copy is synthesized into flow variant revb. Yosys mapped the
# copy's unchanged SEC-DED decoders to other XOR trees than revision A's
# synthesis of the same RTL had, and equivalence then left the six 128-input
# parity bits undecided against the layout. The reference netlist therefore
# takes the level's own module, the only one that a patch changes, from this
# synthesis and every other module from revision A's.
.PHONY: lookup_slice-revb-synth key_builder-revb-synth

lookup_slice-revb-synth key_builder-revb-synth: %-revb-synth: eco-rtl
	$(MAKE) --no-print-directory $*-synth FLOW_VARIANT=$(ECO_REVISION) SOURCE_ROOT=$(ECO_DIR)
	python3 $(ROOT)/scripts/splice_netlist.py $(BUILD)/flow/$*/results/asap7/$*/base/1_2_yosys.v \
	  $(BUILD)/flow/$*/results/asap7/$*/$(ECO_REVISION)/1_2_yosys.v \
	  $(BUILD)/flow/$*/results/asap7/$*/$(ECO_REVISION)/1_2_yosys_spliced.v $*
