BUILD ?= build/sts
ECO_BUILD ?= build/sts_eco
PYTHON_EXE ?= python3
BASE_WORK := $(ECO_BUILD)/base
BASE_FINGERPRINT ?= eco/base_fingerprint.txt

.PHONY: base-fingerprint base-check base-check-case compare-masks compare-masks-case

# Written once, from the delivered run's own database and GDS (BASE_RUN=its folder, BASE_SOURCE=the run's
# name), never from a rebuild.
base-fingerprint:
	$(if $(BASE_RUN),,$(error BASE_RUN must name the folder of the delivered run's final.odb and final.gds))
	$(if $(BASE_SOURCE),,$(error BASE_SOURCE must name the delivered run))
	PYTHON_EXE=$(PYTHON_EXE) python3 scripts/base_fingerprint.py write --odb $(BASE_RUN)/final.odb \
	  --gds $(BASE_RUN)/final.gds --fingerprint $(BASE_FINGERPRINT) --source "$(BASE_SOURCE)" --work $(BASE_WORK)/write

# the rebuilt base against the fingerprint, ahead of the change
$(BASE_WORK)/check.txt: $(BUILD)/final.odb $(BUILD)/final.gds $(BASE_FINGERPRINT) scripts/base_fingerprint.py \
  scripts/compare_masks.py
	@mkdir -p $(@D)
	PYTHON_EXE=$(PYTHON_EXE) python3 scripts/base_fingerprint.py check --odb $(BUILD)/final.odb \
	  --gds $(BUILD)/final.gds --fingerprint $(BASE_FINGERPRINT) --work $(@D) > $@.new 2>&1; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

base-check: $(BASE_WORK)/check.txt

# The check must stop on a copy of the base with one filler cell moved by one site, and name it. The case
# fingerprints the build's own base first, so that it runs on any routed build.
base-check-case: $(BUILD)/final.odb $(BUILD)/final.gds
	@mkdir -p $(BASE_WORK)/case
	PYTHON_EXE=$(PYTHON_EXE) python3 scripts/base_fingerprint.py write --odb $(BUILD)/final.odb \
	  --gds $(BUILD)/final.gds --fingerprint $(BASE_WORK)/case/fingerprint.txt --source "$(BUILD)" \
	  --work $(BASE_WORK)/case/write > $(BASE_WORK)/case/write.log 2>&1
	openroad -python -no_init tests/cases/base_moved_filler.py odb $(BUILD)/final.odb $(BASE_WORK)/case/moved.odb \
	  $(BASE_WORK)/case/moved.txt > $(BASE_WORK)/case/moved_odb.log 2>&1
	$(PYTHON_EXE) tests/cases/base_moved_filler.py gds $(BUILD)/final.gds $(BASE_WORK)/case/moved.gds \
	  $(BASE_WORK)/case/moved.txt
	! PYTHON_EXE=$(PYTHON_EXE) python3 scripts/base_fingerprint.py check --odb $(BASE_WORK)/case/moved.odb \
	  --gds $(BASE_WORK)/case/moved.gds --fingerprint $(BASE_WORK)/case/fingerprint.txt --work $(BASE_WORK)/case \
	  > $(BASE_WORK)/case/check.txt 2>&1
	cat $(BASE_WORK)/case/check.txt
	grep -q "^  $$(cut -d' ' -f1 $(BASE_WORK)/case/moved.txt) " $(BASE_WORK)/case/check.txt
	@echo "$(BASE_WORK)/case/check.txt: failed as expected, naming the moved filler"

# masks of the base and the change layer by layer, with the metal and via layers that stay on the last line
$(ECO_BUILD)/masks.txt: $(BUILD)/final.gds $(ECO_BUILD)/final.gds scripts/compare_masks.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/compare_masks.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds > $@.new 2>&1; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

compare-masks: $(ECO_BUILD)/masks.txt

# the comparison must fail on a box added on Active, and pass on one added on M3 while naming M3
compare-masks-case: $(BUILD)/final.gds
	@mkdir -p $(BASE_WORK)/case
	$(PYTHON_EXE) tests/cases/mask_changes.py base $(BUILD)/final.gds $(BASE_WORK)/case/base_changed.gds
	! $(PYTHON_EXE) scripts/compare_masks.py $(BUILD)/final.gds $(BASE_WORK)/case/base_changed.gds \
	  > $(BASE_WORK)/case/masks_base.txt 2>&1
	grep "^FAIL: base layer 11/0" $(BASE_WORK)/case/masks_base.txt
	$(PYTHON_EXE) tests/cases/mask_changes.py metal $(BUILD)/final.gds $(BASE_WORK)/case/metal_changed.gds
	$(PYTHON_EXE) scripts/compare_masks.py $(BUILD)/final.gds $(BASE_WORK)/case/metal_changed.gds \
	  > $(BASE_WORK)/case/masks_metal.txt 2>&1
	grep "^metal and via masks that change: M3$$" $(BASE_WORK)/case/masks_metal.txt
	@echo "$(BASE_WORK)/case: the comparison failed on the base-layer change and passed on the metal one"
