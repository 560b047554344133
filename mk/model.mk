# Reference model and generated cases

MODEL_BUILD := $(BUILD)/model
CASES_CHECK := $(MODEL_BUILD)/cases-check
CASES_OUT ?= $(CASES_CHECK)

.PHONY: model-test cases

model-test:
	mkdir -p $(MODEL_BUILD)
	python3 -m pytest -v -o cache_dir=$(MODEL_BUILD)/pytest-cache model/

# Regenerate the cases and compare them with the committed ones, unless they
# are written over tests/cases itself
cases:
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_OUT)
	python3 model/gen_cases.py --out $(CASES_OUT)
	if [ "$(abspath $(CASES_OUT))" != "$(abspath tests/cases)" ]; then \
	  diff -rq tests/cases $(CASES_OUT) && echo "cases: tests/cases matches the generator"; \
	fi
