# Region walk, register, CTU pass and output unit tests and trial timing

BUILD ?= build
BE2_BUILD := $(BUILD)/be2
BE2_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-ZERODLY

BE2_REGION_RTL := rtl/alf_ctu_region.sv
BE2_REGS_RTL := rtl/alf_regs.sv rtl/alf_sync.sv rtl/alf_reset_sync.sv
BE2_PASS_RTL := rtl/alf_ctu_pass.sv rtl/alf_out.sv rtl/alf_ctu_region.sv

# Phases of cfg_clk against clk in ps, one run each from a random state
BE2_PHASES := 0 1 2 227 454 455 456 613 909 1226 1839 2045 2452 2500 2727 3065 3333 3678 4090 4291 4545 4703 4908 4999

.PHONY: unit-be2 be2-lint be2-region be2-regs be2-pass-out timing-be2

unit-be2: be2-lint be2-region be2-regs be2-pass-out

# Lint the units with every warning on
be2-lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module alf_ctu_region $(BE2_REGION_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module alf_regs rtl/alf_regs.sv rtl/alf_sync.sv
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module alf_ctu_pass rtl/alf_ctu_pass.sv rtl/alf_ctu_region.sv
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module alf_out rtl/alf_out.sv

# Region walk over every picture size
$(BE2_BUILD)/region/Vbe2_ctu_region_tb: tb/unit/be2_ctu_region_tb.sv $(BE2_REGION_RTL)
	mkdir -p $(BE2_BUILD)/region
	$(BE2_VERILATOR) --top-module be2_ctu_region_tb -Mdir $(BE2_BUILD)/region $^ > $(BE2_BUILD)/region/verilate.log 2>&1 \
	  || (tail -40 $(BE2_BUILD)/region/verilate.log; exit 1)

be2-region: $(BE2_BUILD)/region/Vbe2_ctu_region_tb
	$< | tee $(BE2_BUILD)/region/run.log
	grep -q "^PASS" $(BE2_BUILD)/region/run.log

# Register port and crossings at every phase in the list
$(BE2_BUILD)/regs/Vbe2_regs_tb: tb/unit/be2_regs_tb.sv $(BE2_REGS_RTL)
	mkdir -p $(BE2_BUILD)/regs
	$(BE2_VERILATOR) --top-module be2_regs_tb -Mdir $(BE2_BUILD)/regs $^ > $(BE2_BUILD)/regs/verilate.log 2>&1 \
	  || (tail -40 $(BE2_BUILD)/regs/verilate.log; exit 1)

be2-regs: $(BE2_BUILD)/regs/Vbe2_regs_tb
	rm -f $(BE2_BUILD)/regs/run.log
	seed=1; for phase in $(BE2_PHASES); do \
	  $< +verilator+rand+reset+2 +verilator+seed+$$seed +phase=$$phase > $(BE2_BUILD)/regs/phase_$$phase.log; \
	  grep -E "ERROR|^PASS|^FAIL" $(BE2_BUILD)/regs/phase_$$phase.log | tee -a $(BE2_BUILD)/regs/run.log; \
	  seed=$$((seed + 1)); \
	done
	! grep -qE "ERROR|^FAIL" $(BE2_BUILD)/regs/run.log
	test $$(grep -c "^PASS" $(BE2_BUILD)/regs/run.log) -eq $(words $(BE2_PHASES))

# CTU pass and filter stream against the bench's own Q
$(BE2_BUILD)/pass_out/Vbe2_pass_out_tb: tb/unit/be2_pass_out_tb.sv $(BE2_PASS_RTL)
	mkdir -p $(BE2_BUILD)/pass_out
	$(BE2_VERILATOR) --top-module be2_pass_out_tb -Mdir $(BE2_BUILD)/pass_out $^ > $(BE2_BUILD)/pass_out/verilate.log 2>&1 \
	  || (tail -40 $(BE2_BUILD)/pass_out/verilate.log; exit 1)

be2-pass-out: $(BE2_BUILD)/pass_out/Vbe2_pass_out_tb
	$< | tee $(BE2_BUILD)/pass_out/run.log
	grep -q "^PASS" $(BE2_BUILD)/pass_out/run.log

# Trial synthesis on the SS LVT cells, then timing at 909 ps and 5 ns
BE2_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
BE2_LIB := $(BE2_BUILD)/lib
BE2_CELLS := AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120
BE2_LIBERTY := $(foreach cell,$(BE2_CELLS),$(BE2_LIB)/asap7sc7p5t_$(cell).lib) \
  $(BE2_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(BE2_LIB)/%.lib: $(BE2_NLDM)/%.lib.gz
	mkdir -p $(BE2_LIB)
	gunzip -c $< > $@

$(BE2_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib:
	mkdir -p $(BE2_LIB)
	cp $(BE2_NLDM)/$(notdir $@) $@

BE2_SYNTH_region := alf_ctu_region $(BE2_REGION_RTL)
BE2_SYNTH_regs := alf_regs rtl/alf_regs.sv rtl/alf_sync.sv
BE2_SYNTH_pass_out := be2_pass_out_syn $(BE2_PASS_RTL) tb/unit/be2_pass_out_syn.sv

$(BE2_BUILD)/syn/%/netlist.v: tb/unit/be2_synth.tcl $(BE2_LIBERTY) $(BE2_PASS_RTL) $(BE2_REGS_RTL) tb/unit/be2_pass_out_syn.sv
	mkdir -p $(dir $@)
	BE2_TOP=$(firstword $(BE2_SYNTH_$*)) BE2_FILES="$(wordlist 2,99,$(BE2_SYNTH_$*))" \
	  BE2_OUT=$(dir $@) BE2_LIB=$(BE2_LIB) BE2_PERIOD=909 \
	  yosys -c tb/unit/be2_synth.tcl > $(dir $@)yosys.log 2>&1 || (tail -20 $(dir $@)yosys.log; exit 1)

$(BE2_BUILD)/syn/%/summary.txt: $(BE2_BUILD)/syn/%/netlist.v tb/unit/be2_sta.tcl
	BE2_TOP=$(firstword $(BE2_SYNTH_$*)) BE2_OUT=$(dir $@) BE2_LIB=$(BE2_LIB) \
	  sta -no_init -exit tb/unit/be2_sta.tcl 2>&1 | grep -E "be2_sta|tns|Error" > $@
	grep -E "cells$$|Chip area for" $(dir $@)cells.txt >> $@

.SECONDARY: $(foreach unit,region regs pass_out,$(BE2_BUILD)/syn/$(unit)/netlist.v)

timing-be2: $(foreach unit,region regs pass_out,$(BE2_BUILD)/syn/$(unit)/summary.txt)
	cat $^
	! grep -q "setup slack -" $^
	! grep -q "hold slack -" $^
