# continuous integration: function checks, model tests and the flow through placement

.PHONY: ci ci-function ci-eco-function ci-model ci-flow

ci: ci-function ci-eco-function ci-model ci-flow

ci-function:
	signoff run signoff/sts.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function
	scripts/random_start.sh build/signoff/ci_function/bench/obj/bench build/checks/random_start_ci

# release 1.3's patched copies: lock, design and bench, and the copy must stop on a stale patch
ci-eco-function: eco-sources
	signoff run signoff/sts_eco.toml --only lock,design,bench -j 4 --out build/signoff/ci_eco_function
	$(MAKE) --no-print-directory eco-sources-case

ci-model:
	python3 -m pytest -q tests

ci-flow: $(BUILD)/place.odb
	signoff run signoff/sts.toml --early $(BUILD)/place.odb -j 4 --out build/signoff/ci_early
	$(MAKE) check-floorplan check-floorplan-case check-revision check-revision-case
