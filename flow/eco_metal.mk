# A metal-only change on a signed-off full-layer database, one database a stage. The change is a Tcl script
# (ECO_PATCH) that reads ECO_BASE and writes ECO_PATCHED, the nets whose pins it changed (ECO_NETS) and the
# spares it used (the same name with .spares). ECO_EXTRA_NETS may name nets to route again beside them.

ECO_BUILD ?= build/sts_eco
ECO_CHECKS ?= build/checks_eco
ECO_VIEWS ?= eco/views
ECO_EXTRA_NETS ?=
ECO_SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(ECO_CONFIG)))
ECO_MODES := func shift
ECO_CORNERS := slow typical fast

.PHONY: metal-eco metal-eco-patch metal-eco-route metal-eco-final metal-eco-timing metal-eco-views metal-eco-views-commit \
  metal-eco-signoff metal-eco-own-checks metal-eco-layout-picture

metal-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/views/sts.lef $(ECO_BUILD)/timing.txt $(ECO_BUILD)/masks.txt
metal-eco-patch: $(ECO_BUILD)/patched.odb
metal-eco-route: $(ECO_BUILD)/routed.odb
metal-eco-final: $(ECO_BUILD)/final.odb
metal-eco-timing: $(ECO_BUILD)/timing.txt
metal-eco-views: $(ECO_BUILD)/views/sts.lef

# each stage's time in seconds, for the run record
define timed
@start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/stage_times.txt; exit $$status
endef

# the change on the base that the fingerprint holds
$(ECO_BUILD)/patch.hash: $(ECO_PATCH) $(BUILD)/final.odb $(ECO_BUILD)/base/check.txt FORCE
	$(if $(ECO_PATCH),,$(error ECO_PATCH must name the change's patch script))
	$(call hash)

$(ECO_BUILD)/patched.odb: $(ECO_BUILD)/patch.hash
	rm -f $@ $(ECO_BUILD)/stage_times.txt
	$(call timed,patch,ECO_BASE=$(BUILD)/final.odb ECO_PATCHED=$@ ECO_NETS=$(ECO_BUILD)/patched.nets \
	  $(OPENROAD) $(ECO_PATCH) 2>&1 | tee $(ECO_BUILD)/patch.log)
	$(call written,$@)

# the nets whose pins changed and the extra ones, every other wire held
$(ECO_BUILD)/route.hash: flow/eco_metal_route.tcl flow/eco_metal_round.tcl flow/eco_metal_check.tcl flow/settings.tcl \
  $(ECO_EXTRA_NETS) $(ECO_BUILD)/patched.odb FORCE
	$(call hash)

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/route.hash
	rm -f $@
	cat $(ECO_BUILD)/patched.nets $(ECO_EXTRA_NETS) | grep -v '^#' | sort -u > $(ECO_BUILD)/routed.nets
	$(call timed,route,ECO_DB_IN=$(ECO_BUILD)/patched.odb ECO_NETS=$(ECO_BUILD)/routed.nets ECO_DB_OUT=$@ \
	  $(OPENROAD) flow/eco_metal_route.tcl 2>&1 | tee $(ECO_BUILD)/route.log)
	$(call written,$@)

$(ECO_BUILD)/final.hash: flow/eco_metal_finish.tcl flow/settings.tcl $(ECO_BUILD)/routed.odb FORCE
	$(call hash)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash
	rm -f $@
	$(call timed,finish,ECO_BUILD=$(ECO_BUILD) $(OPENROAD) flow/eco_metal_finish.tcl 2>&1 | tee $(ECO_BUILD)/finish.log)
	$(call written,$@)

# timing at every corner in both modes, one session each, the three corners of a mode side by side
$(ECO_BUILD)/timing.txt: $(ECO_BUILD)/final.odb flow/eco_metal_timing.tcl
	rm -f $@ $@.new $(ECO_BUILD)/timing_*.txt
	for mode in $(ECO_MODES); do \
	  for corner in $(ECO_CORNERS); do \
	    ECO_BUILD=$(ECO_BUILD) MODE=$$mode CORNER=$$corner $(OPENROAD) flow/eco_metal_timing.tcl \
	      > $(ECO_BUILD)/timing_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	for mode in $(ECO_MODES); do \
	  for corner in $(ECO_CORNERS); do \
	    grep -q '^worst setup' $(ECO_BUILD)/timing_$${mode}_$$corner.txt || exit 1; \
	    cat $(ECO_BUILD)/timing_$${mode}_$$corner.txt >> $@.new; \
	  done; \
	done
	mv $@.new $@
	cat $@

# views from the unchanged view script; the abstract must equal the base's
$(ECO_BUILD)/views/sts.lef: flow/views.tcl constraints/func.sdc constraints/top.sdc scripts/boundary_timing.py \
  $(ECO_BUILD)/final.odb
	mkdir -p $(ECO_BUILD)/views
	for corner in slow typical fast; do \
	  BUILD=$(ECO_BUILD) CORNER=$$corner $(OPENROAD) flow/views.tcl > $(ECO_BUILD)/views/views_$$corner.log 2>&1 || exit 1; \
	done
	mkdir -p $(ECO_BUILD)/boundary
	python3 scripts/boundary_timing.py --views $(ECO_BUILD)/views --out $(ECO_BUILD)/boundary | tee $(ECO_BUILD)/boundary/boundary.txt

metal-eco-views-commit: $(ECO_BUILD)/views/sts.lef
	mkdir -p $(ECO_VIEWS)
	rm -f $(ECO_VIEWS)/sts_*.lib $(ECO_VIEWS)/sts_*.sdc
	cp $(ECO_BUILD)/views/sts_*.lib $(ECO_BUILD)/views/sts_*.sdc $(ECO_VIEWS)/

metal-eco-layout-picture: $(ECO_BUILD)/final.odb
	openroad -python scripts/layout_picture.py $(ECO_BUILD)/final.odb doc/layout.png $(ECO_BUILD)/patched.spares

# sign-off of the change (ECO_CONFIG), then the project's own checks on its database
metal-eco-signoff: metal-eco
	$(if $(ECO_CONFIG),,$(error ECO_CONFIG must name the change's sign-off configuration))
	signoff run $(ECO_CONFIG) -j 8
	$(MAKE) --no-print-directory metal-eco-own-checks

# The placement is the base's, which its own floorplan check holds, and sign-off's frozen check holds the
# change to it.
metal-eco-own-checks:
	$(MAKE) --no-print-directory -f flow/checks.mk scan-shift reset-x clock-report slvt-share hold-cells random-start \
	  check-spares check-spares-used-case BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) \
	  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  SPARES_REFERENCE=$(BUILD)/place.odb SPARES_USED=$(ECO_BUILD)/patched.spares

# The checker round must report a ground stub planted beside a rerouted net, and one planted past a wire's
# end under the end-of-line rule, and nothing on the routed copy.
ECO_CASE_DB ?= $(ECO_BUILD)/final.odb
ECO_CASE_NETS ?= $(ECO_BUILD)/routed.nets

.PHONY: eco-check-case eco-route-case

eco-check-case: $(ECO_CASE_DB)
	mkdir -p $(ECO_BUILD)/case
	ECO_CASE_DB_IN=$(ECO_CASE_DB) ECO_CASE_NETS=$(ECO_CASE_NETS) ECO_CASE_DIR=$(ECO_BUILD)/case \
	  $(OPENROAD) tests/cases/eco_check_violation.tcl 2>&1 | tee $(ECO_BUILD)/case/planted.log
	ECO_DB=$(ECO_BUILD)/case/routed.odb ECO_NETS=$(ECO_BUILD)/case/planted.nets \
	  ECO_MARKERS=$(ECO_BUILD)/case/routed_markers.txt $(OPENROAD) flow/eco_metal_check.tcl > $(ECO_BUILD)/case/routed_check.log 2>&1
	test ! -s $(ECO_BUILD)/case/routed_markers.txt
	ECO_DB=$(ECO_BUILD)/case/planted.odb ECO_NETS=$(ECO_BUILD)/case/planted.nets \
	  ECO_MARKERS=$(ECO_BUILD)/case/planted_markers.txt $(OPENROAD) flow/eco_metal_check.tcl > $(ECO_BUILD)/case/planted_check.log 2>&1
	grep -wF -f $(ECO_BUILD)/case/planted.nets $(ECO_BUILD)/case/planted_markers.txt
	mkdir -p $(ECO_BUILD)/case/end
	ECO_CASE_KIND=end ECO_CASE_DB_IN=$(ECO_CASE_DB) ECO_CASE_NETS=$(ECO_CASE_NETS) ECO_CASE_DIR=$(ECO_BUILD)/case/end \
	  $(OPENROAD) tests/cases/eco_check_violation.tcl 2>&1 | tee $(ECO_BUILD)/case/end/planted.log
	ECO_DB=$(ECO_BUILD)/case/routed.odb ECO_NETS=$(ECO_BUILD)/case/end/planted.nets \
	  ECO_MARKERS=$(ECO_BUILD)/case/end/routed_markers.txt $(OPENROAD) flow/eco_metal_check.tcl > $(ECO_BUILD)/case/end/routed_check.log 2>&1
	test ! -s $(ECO_BUILD)/case/end/routed_markers.txt
	ECO_DB=$(ECO_BUILD)/case/end/planted.odb ECO_NETS=$(ECO_BUILD)/case/end/planted.nets \
	  ECO_MARKERS=$(ECO_BUILD)/case/end/planted_markers.txt $(OPENROAD) flow/eco_metal_check.tcl > $(ECO_BUILD)/case/end/planted_check.log 2>&1
	grep -wF -f $(ECO_BUILD)/case/end/planted.nets $(ECO_BUILD)/case/end/planted_markers.txt | grep Eol

# the route stage must stop on a net list that names a net missing from the database
eco-route-case: $(ECO_CASE_DB)
	mkdir -p $(ECO_BUILD)/case
	$(call expect_failure,ECO_DB_IN=$(ECO_CASE_DB) ECO_NETS=tests/cases/eco_nets_unknown.txt ECO_DB_OUT=$(ECO_BUILD)/case/unknown.odb \
	  $(OPENROAD) flow/eco_metal_route.tcl,$(ECO_BUILD)/case/unknown_nets.log,FLW-0051.*sts_no_such_net is no net)
