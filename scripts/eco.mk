# LATE CHANGE SOURCES
# The RTL and bench changes of revisions B and C are patches applied to a
# copy, so that the committed sources keep building revision A. Revision C is
# revision B with one more change, so its copy takes revision B's patches
# first and then its own. A copy is made again whenever a patch or a copied
# file changes in content, which a checksum list of both decides. File dates
# are not compared, because a checkout or a rebase touches files without
# changing them. A patch must apply exactly, without fuzz, so that a hunk is
# never placed against the wrong lines.
ECO_COPIED := rtl tb sim constraints
ECO_PATCH_DIRS.revb := eco/revb
ECO_PATCH_DIRS.revc := eco/revb eco/revc

# eco_copy REVISION TARGET
define eco_copy
.PHONY: $(2)
$(2):
	@set -e; export LC_ALL=C; cd $$(ROOT); \
	patches=""; \
	for patch_dir in $$(ECO_PATCH_DIRS.$(1)); do \
	  found=$$$$(ls $$$$patch_dir/*.patch 2>/dev/null || true); \
	  if [ -z "$$$$found" ]; then echo "$(2): no patch in $$$$patch_dir" >&2; exit 1; fi; \
	  patches="$$$$patches $$$$found"; \
	done; \
	sums=$$$$(find $$(ECO_COPIED) $$(ECO_PATCH_DIRS.$(1)) -type f | sort | xargs sha256sum); \
	if [ -f $$(BUILD)/eco/$(1)/sources.sha256 ] && [ "$$$$sums" = "$$$$(cat $$(BUILD)/eco/$(1)/sources.sha256)" ]; then \
	  echo "$(2): $$(BUILD)/eco/$(1) is up to date"; exit 0; \
	fi; \
	rm -rf $$(BUILD)/eco/$(1) $$(BUILD)/eco/$(1).new; \
	mkdir -p $$(BUILD)/eco/$(1).new; \
	cp -r $$(ECO_COPIED) $$(BUILD)/eco/$(1).new/; \
	for patch_file in $$$$patches; do \
	  echo "$(2): $$$$patch_file"; \
	  if ! patch -d $$(BUILD)/eco/$(1).new -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 < $$$$patch_file; then \
	    echo "$(2): $$$$patch_file failed, see $$(BUILD)/eco/$(1).new" >&2; exit 1; \
	  fi; \
	done; \
	echo "$$$$sums" > $$(BUILD)/eco/$(1).new/sources.sha256; \
	mv $$(BUILD)/eco/$(1).new $$(BUILD)/eco/$(1)
endef

$(eval $(call eco_copy,revb,eco-rtl))
$(eval $(call eco_copy,revc,eco-rtl-revc))

# LATE CHANGE SYNTHESIS
# The patched copy is synthesized into the flow variant of its revision.
# Yosys mapped the copy's unchanged SEC-DED decoders to other XOR trees than
# revision A's synthesis of the same RTL had, and equivalence then left the
# six 128-input parity bits undecided against the layout. The reference
# netlist therefore takes the level's own module, the only one that a patch
# changes, from this synthesis and every other module from revision A's.
# Revision C changes the key builder alone.

# eco_synth REVISION COPY_TARGET LEVEL...
define eco_synth
.PHONY: $(addsuffix -$(1)-synth,$(3))
$(addsuffix -$(1)-synth,$(3)): %-$(1)-synth: $(2)
	$$(MAKE) --no-print-directory $$*-synth FLOW_VARIANT=$(1) SOURCE_ROOT=$$(BUILD)/eco/$(1)
	python3 $$(ROOT)/scripts/splice_netlist.py $$(BUILD)/flow/$$*/results/asap7/$$*/base/1_2_yosys.v \
	  $$(BUILD)/flow/$$*/results/asap7/$$*/$(1)/1_2_yosys.v \
	  $$(BUILD)/flow/$$*/results/asap7/$$*/$(1)/1_2_yosys_spliced.v $$*
endef

$(eval $(call eco_synth,revb,eco-rtl,lookup_slice key_builder))
$(eval $(call eco_synth,revc,eco-rtl-revc,key_builder))
