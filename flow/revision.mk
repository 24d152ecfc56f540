.PHONY: check-revision check-revision-case

$(BUILD)/place.def: $(BUILD)/place.odb
	rm -f $@
	echo 'read_db $<; write_def $@' | $(OPENROAD) > $(BUILD)/place_def.log 2>&1
	$(call written,$@)

# metal-revision ties of the synthesized netlist and the placed design, or the final one with
# REVISION_DEF=$(BUILD)/final.def
REVISION_DEF ?= $(BUILD)/place.def
REVISION_CHECK := python3 scripts/check_revision.py

check-revision: $(BUILD)/synth.v $(REVISION_DEF)
	@mkdir -p $(CHECKS)
	$(REVISION_CHECK) $(BUILD)/synth.v $(REVISION_DEF) --lef $(LAYOUT_LEFS) > $(CHECKS)/check_revision.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/check_revision.txt; exit $$status

# the check must fail on a folded bit, a repaired tie, the wrong tie and a tie placed far from its load
check-revision-case: $(BUILD)/synth.v $(BUILD)/place.def
	@mkdir -p $(CHECKS)/cases
	python3 tests/cases/revision_faults.py folded $(BUILD)/synth.v $(CHECKS)/cases/revision_folded.v
	python3 tests/cases/revision_faults.py repaired $(BUILD)/synth.v $(CHECKS)/cases/revision_repaired.v
	python3 tests/cases/revision_faults.py wrong-tie $(BUILD)/synth.v $(CHECKS)/cases/revision_wrong_tie.v
	python3 tests/cases/revision_faults.py repaired-placed $(BUILD)/place.def $(CHECKS)/cases/revision_repaired.def
	python3 tests/cases/revision_faults.py far $(BUILD)/place.def $(CHECKS)/cases/revision_far.def
	$(call expect_failure,$(REVISION_CHECK) $(CHECKS)/cases/revision_folded.v $(BUILD)/place.def --lef $(LAYOUT_LEFS),$(CHECKS)/cases/revision_folded.txt,bit 1: u_regs.g_metal_revision\[1\].u_revision_bit.u_tie_low is missing)
	$(call expect_failure,$(REVISION_CHECK) $(CHECKS)/cases/revision_repaired.v $(BUILD)/place.def --lef $(LAYOUT_LEFS),$(CHECKS)/cases/revision_repaired.txt,bit 0 (value [01]): u_tie_[a-z]* drives nothing)
	$(call expect_failure,$(REVISION_CHECK) $(CHECKS)/cases/revision_wrong_tie.v $(BUILD)/place.def --lef $(LAYOUT_LEFS),$(CHECKS)/cases/revision_wrong_tie.txt,bit 2 (value [01]): .* is taken from u_tie_)
	$(call expect_failure,$(REVISION_CHECK) $(BUILD)/synth.v $(CHECKS)/cases/revision_repaired.def --lef $(LAYOUT_LEFS),$(CHECKS)/cases/revision_repaired_placed.txt,bit 0: load .* is driven by .*(TIE[A-Z]*x1_[A-Za-z0-9_]*))
	$(call expect_failure,$(REVISION_CHECK) $(BUILD)/synth.v $(CHECKS)/cases/revision_far.def --lef $(LAYOUT_LEFS),$(CHECKS)/cases/revision_far.txt,bit 3: u_tie_high lies [0-9.]* um from load)
