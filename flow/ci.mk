# continuous integration: function checks, model tests and the flow through placement

.PHONY: ci ci-function ci-model ci-flow

ci: ci-function ci-model ci-flow

ci-function:
	signoff run signoff/sts.toml --only lock,design,bench,coverage,mutants,faults -j 6 --out build/signoff/ci_function
	scripts/random_start.sh build/signoff/ci_function/bench/obj/bench build/checks/random_start_ci
	$(MAKE) q10-function

ci-model:
	python3 -m pytest -q tests

ci-flow: $(BUILD)/place.odb
	signoff run signoff/sts.toml --early $(BUILD)/place.odb -j 4 --out build/signoff/ci_early
	$(MAKE) check-floorplan check-floorplan-case check-revision check-revision-case
