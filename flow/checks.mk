BUILD ?= build/sts
CHECKS ?= build/checks
CHECK_STAGE ?= final
SCAN_STAGE ?= $(CHECK_STAGE)
CLOCK_STAGE ?= $(CHECK_STAGE)
SLVT_STAGE ?= final
SIGNOFF_OUT ?= build/signoff/sts
SPARES_REFERENCE ?= $(BUILD)/place.odb
SPARES_USED ?=
CHECK_OPENROAD := openroad -no_init -exit

# runs a check on a known bad input, and fails unless the check fails with the expected fault
define expect_failure
! $(1) > $(2) 2>&1 && grep -q '$(3)' $(2) && echo "$(2): failed as expected"
endef

.PHONY: own-checks scan-shift reset-x clock-report slvt-share random-start hold-cells
.PHONY: own-check-cases scan-shift-cases reset-x-case clock-report-case slvt-share-case hold-cells-case

own-checks: scan-shift reset-x clock-report slvt-share check-floorplan random-start hold-cells check-spares

# scan shift through every chain of the placed or final database
scan-shift: $(BUILD)/$(SCAN_STAGE).odb
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py --odb $< --out $(CHECKS)/scan_shift_$(SCAN_STAGE) > $(CHECKS)/scan_shift_$(SCAN_STAGE).txt 2>&1; \
	  status=$$?; cat $(CHECKS)/scan_shift_$(SCAN_STAGE).txt; exit $$status

# four-state reset on the synthesized netlist, and on the final one once it exists
reset-x: $(BUILD)/synth.v
	@mkdir -p $(CHECKS)
	python3 scripts/reset_x.py $< $(wildcard $(BUILD)/final.odb) --out $(CHECKS)/reset_x > $(CHECKS)/reset_x.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/reset_x.txt; exit $$status

# The ECO stage's wire check must name a bus-bit net, whose database name carries escapes that the
# router's report drops, in the marker of a ground stub planted beside it on the stage's routed database.
.PHONY: eco-check-bus-case
eco-check-bus-case: $(BUILD)/eco.odb
	mkdir -p $(CHECKS)/eco_check_bus
	ECO_CASE_DB_IN=$< ECO_CASE_NETS=tests/cases/eco_nets_bus_bits.txt ECO_CASE_DIR=$(CHECKS)/eco_check_bus \
	  $(CHECK_OPENROAD) tests/cases/eco_check_violation.tcl > $(CHECKS)/eco_check_bus/planted.log 2>&1
	ECO_DB=$(CHECKS)/eco_check_bus/planted.odb ECO_NETS=$(CHECKS)/eco_check_bus/planted.nets \
	  ECO_MARKERS=$(CHECKS)/eco_check_bus/markers.txt $(CHECK_OPENROAD) flow/eco_metal_check.tcl \
	  > $(CHECKS)/eco_check_bus/check.log 2>&1
	sed 's/\\//g' $(CHECKS)/eco_check_bus/planted.nets > $(CHECKS)/eco_check_bus/planted_plain.nets
	grep -F -f $(CHECKS)/eco_check_bus/planted_plain.nets $(CHECKS)/eco_check_bus/markers.txt

# Trial, outside the flow and CI: flow/synth.tcl with each synchronous reset mapped to a kept gate ahead
# of the flop mapping (scripts/reset_gates.py), then the four-state reset check on that netlist.
RESET_TRIAL ?= build/reset_gate_trial
.PHONY: reset-gate-trial
reset-gate-trial: flow/synth.tcl scripts/reset_gates.py
	mkdir -p $(RESET_TRIAL)
	python3 scripts/reset_gates.py > $(RESET_TRIAL)/reset_gates.v
	sed 's|^# rvt flops that have a scan twin|yosys techmap -map $(RESET_TRIAL)/reset_gates.v t:\\$$_SDFF*\nyosys techmap\nyosys select -assert-none t:\\$$_SDFF*\n&|' \
	  flow/synth.tcl > $(RESET_TRIAL)/synth.tcl
	grep -q 'reset_gates.v' $(RESET_TRIAL)/synth.tcl
	BUILD=$(RESET_TRIAL) yosys -q -l $(RESET_TRIAL)/synth.log -c $(RESET_TRIAL)/synth.tcl > /dev/null
	grep -E 'cells$$|Chip area' $(RESET_TRIAL)/synth_stat.txt
	python3 scripts/reset_x.py $(RESET_TRIAL)/synth.v --out $(RESET_TRIAL)/reset_x > $(RESET_TRIAL)/reset_x.txt 2>&1; \
	  status=$$?; cat $(RESET_TRIAL)/reset_x.txt; exit $$status

# skew, crossing skew, insertion delay and port registers, one session for each mode and corner
clock-report: $(BUILD)/$(CLOCK_STAGE).odb
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_report_*.txt
	status=0; \
	for session in func_ss func_tt func_ff shift_ss shift_tt shift_ff; do \
	  CLOCK_DB=$< MODE=$${session%_*} CORNER=$${session#*_} REPORT=$(CHECKS)/clock_report_$$session.txt \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_report_$$session.log 2>&1 || status=1; \
	  cat $(CHECKS)/clock_report_$$session.txt || status=1; \
	done; \
	exit $$status

slvt-share: $(BUILD)/$(SLVT_STAGE).odb
	@mkdir -p $(CHECKS)
	SLVT_DB=$< $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(CHECKS)/slvt_share.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/slvt_share.txt; exit $$status

# cells from hold repair in the final database
hold-cells: $(BUILD)/final.odb
	@mkdir -p $(CHECKS)
	openroad -python -no_init scripts/hold_cells.py $< > $(CHECKS)/hold_cells.txt 2>&1; \
	  status=$$?; grep -v '^OpenROAD\|^Features\|license' $(CHECKS)/hold_cells.txt; exit $$status

# every bench test from random register values, 24 seeds, with the bench that the sign-off run built
random-start:
	@mkdir -p $(CHECKS)
	scripts/random_start.sh $(SIGNOFF_OUT)/bench/obj/bench $(CHECKS)/random_start > $(CHECKS)/random_start.txt 2>&1; \
	  status=$$?; tail -5 $(CHECKS)/random_start.txt; exit $$status

# each check must fail on a bad input
own-check-cases: scan-shift-cases reset-x-case clock-report-case slvt-share-case hold-cells-case check-spares-case

scan-shift-cases: $(BUILD)/$(SCAN_STAGE).odb
	@mkdir -p $(CHECKS)/cases
	python3 tests/cases/netlist_faults.py scan-swap $< $(CHECKS)/cases/scan_swap.v
	python3 tests/cases/netlist_faults.py scan-cut $< $(CHECKS)/cases/scan_cut.v
	python3 tests/cases/netlist_faults.py scan-enable $< $(CHECKS)/cases/scan_enable.v
	python3 tests/cases/netlist_faults.py scan-first-stage $< $(CHECKS)/cases/scan_first_stage.v
	$(call expect_failure,python3 scripts/scan_shift.py --netlist $(CHECKS)/cases/scan_swap.v --out $(CHECKS)/cases/scan_swap,$(CHECKS)/cases/scan_swap.txt,scan flops are on no chain)
	$(call expect_failure,python3 scripts/scan_shift.py --netlist $(CHECKS)/cases/scan_cut.v --out $(CHECKS)/cases/scan_cut,$(CHECKS)/cases/scan_cut.txt,broken at constant)
	$(call expect_failure,python3 scripts/scan_shift.py --netlist $(CHECKS)/cases/scan_enable.v --out $(CHECKS)/cases/scan_enable,$(CHECKS)/cases/scan_enable.txt,wrong scan_out bits)
	$(call expect_failure,python3 scripts/scan_shift.py --netlist $(CHECKS)/cases/scan_first_stage.v --out $(CHECKS)/cases/scan_first_stage,$(CHECKS)/cases/scan_first_stage.txt,ends on the synchronizer first stage)

reset-x-case: $(BUILD)/synth.v
	@mkdir -p $(CHECKS)/cases
	python3 tests/cases/netlist_faults.py reset-hold $< $(CHECKS)/cases/reset_hold.v --port desc_out_valid
	$(call expect_failure,python3 scripts/reset_x.py $(CHECKS)/cases/reset_hold.v --out $(CHECKS)/cases/reset_x,$(CHECKS)/cases/reset_hold.txt,reset_hold.v pulse FAIL)

# the report must fail on a tight skew limit, and in shift mode alone on a copy with a leaf of the half_clk tree
# detoured through a delay chain while scan_mode is high
clock-report-case: $(BUILD)/$(CLOCK_STAGE).odb
	@mkdir -p $(CHECKS)/cases
	$(call expect_failure,CLOCK_DB=$< SKEW_LIMIT_PS=5 REPORT=$(CHECKS)/cases/clock_skew_tight.txt $(CHECK_OPENROAD) scripts/clock_report.tcl,$(CHECKS)/cases/clock_skew_tight.log,skew [0-9.]* ps over 5)
	DETOUR_DB=$< DETOUR_OUT=$(CHECKS)/cases/shift_detour.odb $(CHECK_OPENROAD) tests/cases/shift_clock_detour.tcl \
	  > $(CHECKS)/cases/shift_detour.log 2>&1
	$(call expect_failure,CLOCK_DB=$(CHECKS)/cases/shift_detour.odb MODE=shift CORNER=tt REPORT=$(CHECKS)/cases/shift_detour_shift.txt $(CHECK_OPENROAD) scripts/clock_report.tcl,$(CHECKS)/cases/shift_detour_shift.log,FAIL half_clk skew [0-9.]* ps over 80)
	CLOCK_DB=$(CHECKS)/cases/shift_detour.odb MODE=func CORNER=tt REPORT=$(CHECKS)/cases/shift_detour_func.txt \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS)/cases/shift_detour_func.log 2>&1; \
	  grep -q '^clock report func' $(CHECKS)/cases/shift_detour_func.txt && ! grep -q 'FAIL half_clk' $(CHECKS)/cases/shift_detour_func.txt && echo "$(CHECKS)/cases/shift_detour_func.txt: detour not seen, as expected"

slvt-share-case: $(BUILD)/$(SLVT_STAGE).odb
	@mkdir -p $(CHECKS)/cases
	$(call expect_failure,SLVT_DB=$< SLVT_LIMIT_PCT=0.1 $(CHECK_OPENROAD) scripts/slvt_share.tcl,$(CHECKS)/cases/slvt_share_tight.txt,FAIL slvt is)

hold-cells-case: $(BUILD)/final.odb
	@mkdir -p $(CHECKS)/cases
	$(call expect_failure,HOLD_CELL_LIMIT=0 openroad -python -no_init scripts/hold_cells.py $<,$(CHECKS)/cases/hold_cells_tight.txt,FAIL hold-repair cells)

# spare cells of the final database against those placed, and those that a metal-only change uses
check-spares: $(BUILD)/final.odb $(SPARES_REFERENCE)
	@mkdir -p $(CHECKS)
	openroad -python scripts/check_spares.py $< $(SPARES_REFERENCE) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  > $(CHECKS)/check_spares.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/check_spares.txt; exit $$status

# the check must fail on a spare set with a lost inverter, an unclocked flop and a used output
check-spares-case: $(BUILD)/final.odb $(BUILD)/place.odb
	@mkdir -p $(CHECKS)/cases
	SPARES_DB=$< SPARES_BAD=$(CHECKS)/cases/spares_bad.odb $(CHECK_OPENROAD) tests/cases/spares_bad.tcl \
	  > $(CHECKS)/cases/spares_bad.log 2>&1
	$(call expect_failure,openroad -python scripts/check_spares.py $(CHECKS)/cases/spares_bad.odb $(BUILD)/place.odb,$(CHECKS)/cases/spares_bad.txt,is not on the core_clk tree)
	grep -q 'spare cells lost since' $(CHECKS)/cases/spares_bad.txt
	grep -q 'is not open' $(CHECKS)/cases/spares_bad.txt

# on a metal-only change, the check must fail on a used spare that the change's list leaves out
check-spares-used-case: $(BUILD)/final.odb $(SPARES_REFERENCE) $(SPARES_USED)
	@mkdir -p $(CHECKS)/cases
	tail -n +2 $(SPARES_USED) > $(CHECKS)/cases/spares_short.txt
	$(call expect_failure,openroad -python scripts/check_spares.py $< $(SPARES_REFERENCE) --used $(CHECKS)/cases/spares_short.txt,$(CHECKS)/cases/spares_short_check.txt,and the change does not list it)
