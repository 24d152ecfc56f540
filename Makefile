SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build/sts
DESIGN ?= design.json
QUEUE_DEPTH ?= 6
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
export BUILD QUEUE_DEPTH RTL_FILES

OPENROAD := openroad -no_init -exit

# A stage's hash file is rewritten only when the content of its inputs changes, so stages redo on content, not dates.
define hash
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo $(1); } > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# A stage that ends without its database stops the flow, even where the tool exits cleanly.
define written
@test -s $(1) || { echo "FLOW ERROR: $(1) was not written"; exit 1; }
endef

.PHONY: synth floorplan pdn scan global_place place timing check-floorplan check-floorplan-case early layout-picture clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

# synthesis
$(BUILD)/synth.hash: flow/synth.tcl $(RTL_FILES) FORCE
	$(call hash,QUEUE_DEPTH=$(QUEUE_DEPTH) $(RTL_FILES))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl > /dev/null

# floorplan, power grid, scan flops and placement, one database each
$(BUILD)/floorplan.hash: flow/floorplan.tcl flow/settings.tcl flow/spares.tcl scripts/scan.tcl constraints/func.sdc $(BUILD)/synth.v FORCE
	$(call hash)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	rm -f $@
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log
	$(call written,$@)

$(BUILD)/pdn.hash: flow/pdn.tcl flow/settings.tcl $(BUILD)/floorplan.odb FORCE
	$(call hash)

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	rm -f $@
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log
	$(call written,$@)

$(BUILD)/scan.hash: flow/scan.tcl flow/settings.tcl scripts/scan.tcl $(BUILD)/pdn.odb FORCE
	$(call hash)

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	rm -f $@
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan.log
	$(call written,$@)

$(BUILD)/global_place.hash: flow/global_place.tcl flow/settings.tcl scripts/scan.tcl constraints/func.sdc constraints/flow.sdc $(BUILD)/scan.odb FORCE
	$(call hash)

$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	rm -f $@
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place.log
	$(call written,$@)

$(BUILD)/place.hash: flow/detail_place.tcl flow/settings.tcl flow/spares.tcl constraints/func.sdc constraints/flow.sdc $(BUILD)/global_place.odb FORCE
	$(call hash)

$(BUILD)/place.odb: $(BUILD)/place.hash
	rm -f $@
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/detail_place.log
	$(call written,$@)

# clock tree, routing, ECO and finishing, one database each
.PHONY: cts global_route route eco final gds views signoff layout-picture-final

cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/sts.lef

# both stages: repairs at both corners, then hold at the fast corner alone
$(BUILD)/cts.hash: flow/cts.tcl flow/hold.tcl flow/hold_setup.tcl flow/settings.tcl flow/spares.tcl scripts/scan.tcl constraints/func.sdc constraints/flow.sdc $(BUILD)/place.odb FORCE
	$(call hash)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	rm -f $(BUILD)/cts_both.odb $(BUILD)/cts_hold.odb $@
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log
	$(call written,$(BUILD)/cts_both.odb)
	STAGE=cts $(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/cts_hold.log
	$(call written,$(BUILD)/cts_hold.odb)
	STAGE=cts $(OPENROAD) flow/hold_setup.tcl 2>&1 | tee $(BUILD)/cts_hold_setup.log
	$(call written,$@)

$(BUILD)/global_route.hash: flow/global_route.tcl flow/hold.tcl flow/hold_setup.tcl flow/settings.tcl constraints/func.sdc \
  constraints/flow.sdc $(BUILD)/cts.odb FORCE
	$(call hash)

$(BUILD)/global_route.odb: $(BUILD)/global_route.hash
	rm -f $(BUILD)/global_route_both.odb $(BUILD)/global_route_hold.odb $@
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/global_route.log
	$(call written,$(BUILD)/global_route_both.odb)
	STAGE=global_route $(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/global_route_hold.log
	$(call written,$(BUILD)/global_route_hold.odb)
	STAGE=global_route $(OPENROAD) flow/hold_setup.tcl 2>&1 | tee $(BUILD)/global_route_hold_setup.log
	$(call written,$@)

$(BUILD)/route.hash: flow/route.tcl flow/settings.tcl constraints/func.sdc constraints/flow.sdc $(BUILD)/global_route.odb FORCE
	$(call hash)

$(BUILD)/route.odb: $(BUILD)/route.hash
	rm -f $@
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route.log
	$(call written,$@)

$(BUILD)/eco_repaired.hash: flow/eco.tcl flow/settings.tcl constraints/func.sdc constraints/flow.sdc $(BUILD)/route.odb FORCE
	$(call hash)

# one repair pass a corner, slow then fast, in sessions of their own
$(BUILD)/eco_repaired.odb: $(BUILD)/eco_repaired.hash
	rm -f $@
	CORNER=slow $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco_slow.log
	CORNER=fast $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco_fast.log
	$(call written,$@)

# then one route of the nets that either pass changed, every other wire held
$(BUILD)/eco.hash: flow/eco_route.tcl flow/eco_metal_route.tcl flow/eco_metal_round.tcl flow/eco_metal_check.tcl \
  flow/settings.tcl $(BUILD)/eco_repaired.odb FORCE
	$(call hash)

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	rm -f $@
	$(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD)/eco_route.log
	$(call written,$@)

# registers on long branch nets of the trees, moved below a leaf buffer on the routed database
$(BUILD)/clock_eco.hash: flow/clock_eco.tcl flow/settings.tcl constraints/func.sdc constraints/flow.sdc $(BUILD)/eco.odb FORCE
	$(call hash)

$(BUILD)/clock_eco.odb: $(BUILD)/clock_eco.hash
	rm -f $@
	$(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(BUILD)/clock_eco.log
	$(call written,$@)

# The routed trees against the clock limits at both corners, so that a detour stops the flow ahead of
# sign-off.
$(BUILD)/clock_routed.txt: $(BUILD)/clock_eco.odb scripts/clock_report.tcl
	for corner in ss ff; do \
	  CLOCK_DB=$< MODE=func CORNER=$$corner REPORT=$(BUILD)/clock_routed_$$corner.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clock_routed_$$corner.log 2>&1; \
	  status=$$?; cat $(BUILD)/clock_routed_$$corner.txt || exit 1; [ $$status -eq 0 ] || exit 1; \
	done
	cat $(BUILD)/clock_routed_ss.txt $(BUILD)/clock_routed_ff.txt > $@

$(BUILD)/final.hash: flow/finish.tcl flow/settings.tcl $(BUILD)/clock_eco.odb FORCE | $(BUILD)/clock_routed.txt
	$(call hash)

$(BUILD)/final.odb: $(BUILD)/final.hash
	rm -f $@
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/finish.log
	$(call written,$@)

# GDS from the final DEF, with the kit's cells kept as instances. The layer map sits in the kit's KLayout
# technology, whose LEF paths are relative, so a copy with absolute paths is written beside the DEF. The
# SRAM has no layout in the kit and stays an empty cell.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

# one rule for the flow's build folder and a metal-only change's
%/final.gds: %/final.odb
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $*/asap7.lyt
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=sts -rd in_def=$*/final.def -rd out_file=$@ \
	  -rd in_files="$(CELL_GDS)" -rd tech_file=$*/asap7.lyt -rd layer_map= -rd seal_file= \
	  -rm $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $*/gds.log

# hand-off views: abstract, a timing model and top-level constraints per corner, netlist and parasitics,
# then the boundary timing of the models
$(BUILD)/views/sts.lef: flow/views.tcl constraints/func.sdc constraints/top.sdc scripts/boundary_timing.py $(BUILD)/final.odb
	mkdir -p $(BUILD)/views
	for corner in slow typical fast; do \
	  CORNER=$$corner $(OPENROAD) flow/views.tcl > $(BUILD)/views/views_$$corner.log 2>&1 || exit 1; \
	done
	mkdir -p $(BUILD)/boundary
	python3 scripts/boundary_timing.py --views $(BUILD)/views --out $(BUILD)/boundary | tee $(BUILD)/boundary/boundary.txt

.PHONY: boundary boundary-case views-commit port-slack

# worst slack of each interface's port paths in the last whole sign-off run (a report)
port-slack:
	python3 scripts/port_slack.py build/signoff/sts

boundary: $(BUILD)/views/sts.lef
	python3 scripts/boundary_timing.py --views $(BUILD)/views --out $(BUILD)/boundary

# the boundary timing must fail on a model without the qtr_clk_out arc
boundary-case: $(BUILD)/views/sts.lef
	mkdir -p $(BUILD)/boundary_case
	python3 tests/cases/views_no_qtr_arc.py $(BUILD)/views $(BUILD)/boundary_case typical
	! python3 scripts/boundary_timing.py --views $(BUILD)/boundary_case --out $(BUILD)/boundary_case --corners typical \
	  > $(BUILD)/boundary_case/boundary.txt
	grep 'qtr_clk_out is not reached by core_clk' $(BUILD)/boundary_case/boundary.txt

# the committed copies, which the sign-off command compares with the views just built
views-commit: $(BUILD)/views/sts.lef
	mkdir -p views
	rm -f views/sts.lef views/sts_*.lib views/sts_*.sdc
	cp $(BUILD)/views/sts.lef $(BUILD)/views/sts_*.lib $(BUILD)/views/sts_*.sdc views/

layout-picture-final: $(BUILD)/final.odb
	openroad -python scripts/layout_picture.py $(BUILD)/final.odb doc/layout.png

# the whole flow to GDS, then sign-off and the project's own checks
signoff: $(BUILD)/final.gds $(BUILD)/views/sts.lef
	signoff run signoff/sts.toml -j 8
	$(MAKE) own-checks

-include flow/checks.mk

# reports and checks on the placed design
timing: $(BUILD)/place.odb
	for mode in func shift; do \
	  STAGE=place MODE=$$mode $(OPENROAD) flow/timing.tcl > $(BUILD)/timing_place_$$mode.log 2>&1 || exit 1; \
	  cat $(BUILD)/timing_place_$$mode.txt; \
	done

check-floorplan: $(BUILD)/place.odb
	openroad -python scripts/check_floorplan.py $(BUILD)

# the check must fail on a placed design with a turned SRAM, a cut chain, a spare flop shifting on scan_en,
# a revision tie without dont_touch and a die that is not twice as wide as tall, naming each
check-floorplan-case: $(BUILD)/place.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(BUILD)/floorplan_bad.log
	! openroad -python scripts/check_floorplan.py $(BUILD) $(BUILD)/floorplan_bad.odb > $(BUILD)/floorplan_bad.txt 2>&1
	cat $(BUILD)/floorplan_bad.txt
	grep -q 'u_overlap2.u_macro is R0, not MY' $(BUILD)/floorplan_bad.txt
	grep -q 'chain .* breaks after' $(BUILD)/floorplan_bad.txt
	grep -q 'spare flop .* SE is not tied low' $(BUILD)/floorplan_bad.txt
	grep -q 'metal-revision tie .*\[2\].u_revision_bit.u_tie_high is not dont_touch' $(BUILD)/floorplan_bad.txt
	grep -q 'die is .* um, not twice as wide as tall' $(BUILD)/floorplan_bad.txt

early: $(BUILD)/place.odb
	signoff run signoff/sts.toml --early $(BUILD)/place.odb --out build/signoff_early

layout-picture: $(BUILD)/place.odb
	openroad -python scripts/layout_picture.py $(BUILD)/place.odb doc/layout_placed.png

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.hash $(BUILD)/synth.v

FORCE:
include flow/ci.mk
include flow/depth.mk
include flow/power.mk
include flow/revision.mk

# hold slack lost from the global routes to the routed wires, which sets the hold margins in flow/settings.tcl
hold-loss: $(BUILD)/global_route.odb $(BUILD)/route.odb
	KIND=global DB=$(BUILD)/global_route.odb OUT=$(BUILD)/hold_global.txt $(OPENROAD) scripts/hold_loss.tcl > $(BUILD)/hold_loss_global.log 2>&1
	KIND=routed DB=$(BUILD)/route.odb OUT=$(BUILD)/hold_routed.txt $(OPENROAD) scripts/hold_loss.tcl > $(BUILD)/hold_loss_routed.log 2>&1
	python3 scripts/hold_loss.py $(BUILD)/hold_global.txt $(BUILD)/hold_routed.txt | tee $(BUILD)/hold_loss.txt
