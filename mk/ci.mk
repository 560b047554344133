# Continuous integration checks

SIGNOFF_JOBS ?= 12

.PHONY: ci ci-function ci-early

# Run the checks of every landing, the flow through global placement last
ci: model-test cases xcheck ci-function check-place ci-early
	@echo "ci: every check passed"

ci-function:
	signoff run signoff/alf_est.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-early: check-place
	signoff run signoff/alf_est.toml -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff-early
