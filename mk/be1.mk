# Flush and merge unit tests and trial timing

BUILD ?= build
BE1_BUILD := $(BUILD)/be1
BE1_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-PINCONNECTEMPTY

BE1_FLUSH_RTL := rtl/alf_flush.sv rtl/alf_ctu_region.sv rtl/alf_sram_sp_256x128.sv tb/models/fakeram_256x128.v
BE1_MERGE_RTL := rtl/alf_merge.sv rtl/alf_group_sum.sv rtl/alf_sram_sp_256x64.sv tb/models/fakeram_256x64.v
BE1_VECTORS := $(BE1_BUILD)/be1_expect_0.hex

.PHONY: unit-be1 be1-flush be1-merge be1-pass timing-be1

unit-be1: be1-flush be1-merge be1-pass

# Flush unit against the bench's own record sums and stream
$(BE1_BUILD)/flush/be1_flush_tb: tb/unit/be1_flush_tb.sv $(BE1_FLUSH_RTL)
	mkdir -p $(BE1_BUILD)/flush
	$(BE1_VERILATOR) --top-module be1_flush_tb --Mdir $(BE1_BUILD)/flush/obj -o be1_flush_tb \
	  tb/unit/be1_flush_tb.sv $(BE1_FLUSH_RTL) > $(BE1_BUILD)/flush/verilate.log 2>&1 \
	  || (tail -40 $(BE1_BUILD)/flush/verilate.log; exit 1)
	cp $(BE1_BUILD)/flush/obj/be1_flush_tb $@

be1-flush: $(BE1_BUILD)/flush/be1_flush_tb
	$< > $(BE1_BUILD)/flush/run.log 2>&1; status=$$?; cat $(BE1_BUILD)/flush/run.log; exit $$status

# Merge unit against the reference model's solves and merge search
$(BE1_VECTORS): tb/unit/be1_merge_vectors.py model/alf_model.py
	mkdir -p $(BE1_BUILD)
	python3 tb/unit/be1_merge_vectors.py --out $(BE1_BUILD)

$(BE1_BUILD)/merge/be1_merge_tb: tb/unit/be1_merge_tb.sv $(BE1_MERGE_RTL)
	mkdir -p $(BE1_BUILD)/merge
	$(BE1_VERILATOR) --top-module be1_merge_tb --Mdir $(BE1_BUILD)/merge/obj -o be1_merge_tb \
	  tb/unit/be1_merge_tb.sv $(BE1_MERGE_RTL) > $(BE1_BUILD)/merge/verilate.log 2>&1 \
	  || (tail -40 $(BE1_BUILD)/merge/verilate.log; exit 1)
	cp $(BE1_BUILD)/merge/obj/be1_merge_tb $@

be1-merge: $(BE1_BUILD)/merge/be1_merge_tb $(BE1_VECTORS)
	$< +vectors=$(BE1_BUILD) > $(BE1_BUILD)/merge/run.log 2>&1; status=$$?; cat $(BE1_BUILD)/merge/run.log; exit $$status

# Both units on one frame, records formed by the flush and read by the merge
$(BE1_BUILD)/pass/be1_pass_tb: tb/unit/be1_pass_tb.sv tb/unit/be1_timing_top.sv $(BE1_FLUSH_RTL) $(BE1_MERGE_RTL)
	mkdir -p $(BE1_BUILD)/pass
	$(BE1_VERILATOR) --top-module be1_pass_tb --Mdir $(BE1_BUILD)/pass/obj -o be1_pass_tb \
	  tb/unit/be1_pass_tb.sv tb/unit/be1_timing_top.sv $(BE1_FLUSH_RTL) $(BE1_MERGE_RTL) \
	  > $(BE1_BUILD)/pass/verilate.log 2>&1 || (tail -40 $(BE1_BUILD)/pass/verilate.log; exit 1)
	cp $(BE1_BUILD)/pass/obj/be1_pass_tb $@

be1-pass: $(BE1_BUILD)/pass/be1_pass_tb $(BE1_VECTORS)
	$< +vectors=$(BE1_BUILD) > $(BE1_BUILD)/pass/run.log 2>&1; status=$$?; cat $(BE1_BUILD)/pass/run.log; exit $$status

# Trial synthesis on the SS LVT cells with the SRAMs as black boxes, then
# setup timing at 909 ps with the 27 ps uncertainty and 5% OCV
BE1_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
BE1_LIB := $(BE1_BUILD)/lib
BE1_CELLS := AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120
BE1_LIBERTY := $(foreach cell,$(BE1_CELLS),$(BE1_LIB)/asap7sc7p5t_$(cell).lib) \
  $(BE1_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(BE1_LIB)/%.lib: $(BE1_NLDM)/%.lib.gz
	mkdir -p $(BE1_LIB)
	gunzip -c $< > $@

$(BE1_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib:
	mkdir -p $(BE1_LIB)
	cp $(BE1_NLDM)/$(notdir $@) $@

$(BE1_BUILD)/timing/be1_timing_top.v: tb/unit/be1_synth.tcl tb/unit/be1_timing_top.sv $(BE1_FLUSH_RTL) $(BE1_MERGE_RTL) $(BE1_LIBERTY)
	mkdir -p $(BE1_BUILD)/timing
	BE1_LIB_DIR=$(abspath $(BE1_LIB)) BE1_OUT_DIR=$(BE1_BUILD)/timing \
	  yosys -q -l $(BE1_BUILD)/timing/yosys.log -c tb/unit/be1_synth.tcl

timing-be1: $(BE1_BUILD)/timing/be1_timing_top.v
	BE1_LIB_DIR=$(abspath $(BE1_LIB)) BE1_OUT_DIR=$(BE1_BUILD)/timing \
	  openroad -no_splash -threads 3 -exit tb/unit/be1_timing.tcl > $(BE1_BUILD)/timing/timing.log 2>&1; \
	  status=$$?; grep -v STA-1212 $(BE1_BUILD)/timing/timing.log | grep -E "^be1_timing|slack|wns|tns|MET|VIOLATED"; exit $$status
