# release 1.3: copies of the frozen sources with the change request's patches, and their synthesis

ECO_BUILD ?= build/sts_eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/model.patch
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py)

.PHONY: eco-sources eco-synth eco-sources-case

eco-sources: $(ECO_SRC)/.applied
eco-synth: $(ECO_BUILD)/synth.v

# The copy is made in a new folder and moved into place only once every patch has applied exactly,
# so that a failed patch never leaves a half-patched copy behind for the next run.
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_SOURCES) eco/sources.mk
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp --parents $(ECO_SOURCES) $(ECO_SRC).new/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $$patch || exit 1; \
	done
	@if [ -n "$$(find $(ECO_SRC).new -name '*.rej' -o -name '*.orig')" ]; then \
	  echo "ECO ERROR: rejected hunks in $(ECO_SRC).new"; exit 1; fi
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

# flow/synth.tcl on the files that eco/design.json names, redone when a patch or a source changes
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

$(ECO_BUILD)/synth.hash: flow/synth.tcl $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	$(call hash,QUEUE_DEPTH=$(QUEUE_DEPTH) $(ECO_RTL_FILES))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash $(ECO_SRC)/.applied
	BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" yosys -q -l $(ECO_BUILD)/synth.log -c flow/synth.tcl > /dev/null

# the copy must stop on a hunk that does not apply
eco-sources-case:
	@mkdir -p $(ECO_BUILD)/case
	! $(MAKE) --no-print-directory -f eco/sources.mk ECO_SRC=$(ECO_BUILD)/case/src ECO_PATCHES="$(ECO_PATCHES) tests/cases/eco_stale.patch" \
	  $(ECO_BUILD)/case/src/.applied > $(ECO_BUILD)/case/apply.log 2>&1
	grep -q 'FAILED' $(ECO_BUILD)/case/apply.log
	test ! -e $(ECO_BUILD)/case/src/.applied
	@echo "$(ECO_BUILD)/case/apply.log: failed as expected"
