SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN ?= design.json
QUEUE_DEPTH ?= 6
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
WORKLOAD_ARGS := $(shell python3 -c 'import json; print(next(a for a in json.load(open("$(DESIGN)"))["bench"]["plusargs"] if a.startswith("+test=workload")))')
POWER ?= build/power
POWER_SIGNOFF ?= build/signoff/sts
ENABLE_SHARE := $(POWER)/enable_share
export QUEUE_DEPTH RTL_FILES

.PHONY: power-groups power-groups-case enable-share enable-share-case

# sign-off power at the workload by group
power-groups:
	@mkdir -p $(POWER)
	python3 scripts/power_groups.py $(POWER_SIGNOFF) | tee $(POWER)/power_groups.txt

# the table must fail when the instances no longer add up to the report
power-groups-case:
	@mkdir -p $(POWER)/cases
	python3 tests/cases/power_faults.py drop-sram $(POWER_SIGNOFF) $(POWER)/cases/signoff_drop_sram
	! python3 scripts/power_groups.py $(POWER)/cases/signoff_drop_sram > $(POWER)/cases/power_groups.txt 2>&1
	grep 'FAIL macro_power_mw' $(POWER)/cases/power_groups.txt

# registers as coarse cells, before synthesis folds their enables into multiplexers
$(ENABLE_SHARE)/registers.json: scripts/enable_share/registers.tcl $(RTL_FILES)
	@mkdir -p $(ENABLE_SHARE)
	ENABLE_SHARE=$(ENABLE_SHARE) yosys -q -l $(ENABLE_SHARE)/registers.log -c scripts/enable_share/registers.tcl > /dev/null

# Arithmetic cells that write_verilog cannot express are mapped to gates. The registers stay coarse.
PROBED_MAPPING := techmap t:$$macc_v2; techmap t:$$bwmux t:$$alu t:$$fa; opt_clean

$(ENABLE_SHARE)/probed.v: scripts/enable_share/enable_share.py $(ENABLE_SHARE)/registers.json
	python3 scripts/enable_share/enable_share.py probe $(ENABLE_SHARE)/registers.json --out $(ENABLE_SHARE)
	yosys -q -l $(ENABLE_SHARE)/probed.log -p 'read_json $(ENABLE_SHARE)/probed.json; $(PROBED_MAPPING); write_verilog -noattr $@' \
	  > /dev/null

$(ENABLE_SHARE)/obj/bench: scripts/enable_share/models.sv $(ENABLE_SHARE)/probed.v $(BENCH_FILES) $(wildcard tb/*.svh)
	verilator --binary -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir $(ENABLE_SHARE)/obj \
	  --top-module sts_tb -o bench -Itb scripts/enable_share/models.sv $(ENABLE_SHARE)/probed.v \
	  $(ENABLE_SHARE)/bind.sv $(BENCH_FILES) > $(ENABLE_SHARE)/build.log 2>&1

$(ENABLE_SHARE)/workload.log: $(ENABLE_SHARE)/obj/bench
	$< +verilator+seed+1 $(WORKLOAD_ARGS) +period_ns=1 > $@.new 2>&1
	mv $@.new $@

# share of workload cycles in which each enable group loads, with the saving of a gate where the
# sign-off folder is there
enable-share: $(ENABLE_SHARE)/workload.log
	python3 scripts/enable_share/enable_share.py report $(ENABLE_SHARE)/groups.json $< \
	  $(if $(wildcard $(POWER_SIGNOFF)/power/instances.tsv),--instances $(POWER_SIGNOFF)/power/instances.tsv) \
	  | tee $(ENABLE_SHARE)/enable_share.txt

# the report must fail on a run that lost the qtr_clk counts
enable-share-case: $(ENABLE_SHARE)/workload.log
	@mkdir -p $(POWER)/cases
	python3 tests/cases/power_faults.py drop-domain $< $(POWER)/cases/workload_no_qtr.log --domain qtr_clk
	! python3 scripts/enable_share/enable_share.py report $(ENABLE_SHARE)/groups.json $(POWER)/cases/workload_no_qtr.log \
	  > $(POWER)/cases/enable_share.txt 2>&1
	grep 'no count for group 0 of qtr_clk' $(POWER)/cases/enable_share.txt
