# Frame latency at the largest picture

LATENCY_DIR     := $(BUILD)/latency
LATENCY_BIN     := $(LATENCY_DIR)/obj/Valf_est_tb
LATENCY_LOG     := $(LATENCY_DIR)/frame_latency.log
LATENCY_JOBS    ?= 3
LATENCY_TIMEOUT ?= 7200
LATENCY_ARGS    ?=

.PHONY: frame-latency

# Build the testbench on its own, so that a long run never holds the bench's binary
$(LATENCY_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_INC) $(BENCH_MODELS) design.json
	@mkdir -p $(LATENCY_DIR)
	@echo "frame-latency: building the testbench in $(LATENCY_DIR)"
	verilator --binary --timing -j $(LATENCY_JOBS) --build-jobs $(LATENCY_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 --output-split-cfuncs 500 \
	  --top-module alf_est_tb -Itb -Mdir $(LATENCY_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(LATENCY_DIR)/build.log 2>&1 \
	  || (tail -30 $(LATENCY_DIR)/build.log; exit 1)

# Run one 64 x 34 CTU frame with the DMA at its slowest. LATENCY_ARGS passes
# plusargs, for example +width=8 +height=4 for a short frame.
frame-latency: $(LATENCY_BIN)
	@echo "frame-latency: running $(LATENCY_BIN) +test=frame_latency $(LATENCY_ARGS), log in $(LATENCY_LOG)"
	@start=$$(date +%s); \
	timeout $(LATENCY_TIMEOUT) stdbuf -oL $(LATENCY_BIN) +test=frame_latency $(LATENCY_ARGS) +period_ns=$(BENCH_PERIOD) \
	  2>&1 | tee $(LATENCY_LOG); \
	status=$${PIPESTATUS[0]}; \
	echo "frame-latency: $$(( $$(date +%s) - start )) s wall time"; \
	if [ $$status -ne 0 ]; then \
	  echo "frame-latency: FAIL, the simulation exited with status $$status"; exit 1; \
	fi; \
	if ! grep -q '^FIGURE frame_latency_cycles=[0-9]* solves=[0-9]* longest_solve=[0-9]*$$' $(LATENCY_LOG); then \
	  echo "frame-latency: FAIL, the frame did not finish (no FIGURE line)"; exit 1; \
	fi; \
	if grep -q 'BENCH FAIL' $(LATENCY_LOG) || [ "$$(grep -v '^- ' $(LATENCY_LOG) | tail -1)" != "BENCH PASS" ]; then \
	  echo "frame-latency: FAIL, see $(LATENCY_LOG)"; exit 1; \
	fi; \
	echo "frame-latency: PASS, $$(grep '^FIGURE frame_latency' $(LATENCY_LOG) | sed 's/^FIGURE //')"
