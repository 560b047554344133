# Testbench and four-state check

BENCH_DIR    := $(BUILD)/bench
BENCH_BIN    := $(BENCH_DIR)/obj/Valf_est_tb
BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_INC    := $(wildcard tb/*.svh)
BENCH_MODELS := $(wildcard tb/models/*.v) tb/ICGx2_ASAP7_75t_L.v
BENCH_PERIOD := 0.909
BENCH_ONLY   ?=

.PHONY: bench bench-build xcheck

# The clock-gate cell has no model in design.json, so the bench build adds
# the bench's own one
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_INC) $(BENCH_MODELS) design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 --output-split-cfuncs 500 \
	  --top-module alf_est_tb -Itb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BIN)

# Run every plusargs entry of design.json; BENCH_ONLY picks runs by a
# pattern of their plusargs
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; total_start=$$(date +%s.%N); \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd ' ' -); \
	  printf '%-4s %6.1f s  %-44s %s\n' $$verdict $$seconds "$$name" "$$figures"; \
	done < <(python3 -c "import json; [print(a) for a in json.load(open('design.json'))['bench']['plusargs']]" \
	         | grep -e '$(BENCH_ONLY)'); \
	seconds=$$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	echo "$$passed passed, $$failed failed, $$seconds s"; \
	[ $$failed -eq 0 ]

xcheck:
	scripts/xcheck.sh
