# Front end unit benches and trial synthesis

FE_BUILD := $(BUILD)/fe
FE_RTL   := rtl/alf_clock_gate.sv rtl/alf_sram_tp_128x64.sv rtl/alf_row_stream.sv \
            rtl/alf_original_queue.sv rtl/alf_tap_queue.sv rtl/alf_window.sv \
            rtl/alf_corr_lane.sv rtl/alf_corr_array.sv
FE_MODEL := tb/models/fakeregfile_128x64.v tb/unit/fe_icg_model.sv
FE_TESTS := blocks throughput stall reset bank
FE_LANES := 27 18
FE_VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fe_front_tb

.PHONY: unit-fe synth-fe
.PRECIOUS: $(FE_BUILD)/synth/%.v

# Build one bench per lane count
$(FE_BUILD)/lanes%/Vfe_front_tb: $(FE_RTL) $(FE_MODEL) tb/unit/fe_front_tb.sv
	@mkdir -p $(FE_BUILD)/lanes$*
	verilator $(FE_VFLAGS) -GLANES=$* -Mdir $(FE_BUILD)/lanes$* $(FE_MODEL) $(FE_RTL) tb/unit/fe_front_tb.sv > $(FE_BUILD)/lanes$*/build.log 2>&1 || (tail -20 $(FE_BUILD)/lanes$*/build.log; false)

unit-fe: $(foreach n,$(FE_LANES),$(FE_BUILD)/lanes$(n)/Vfe_front_tb)
	@set -e; for n in $(FE_LANES); do for t in $(FE_TESTS); do \
	  echo "unit-fe: $$t at $$n lanes"; \
	  $(FE_BUILD)/lanes$$n/Vfe_front_tb +test=$$t > $(FE_BUILD)/lanes$$n/$$t.log 2>&1 || true; \
	  grep -E "^(PASS|FAIL|ERROR)|luma captures|idle cycles" $(FE_BUILD)/lanes$$n/$$t.log | head -12; \
	  grep -q "^PASS" $(FE_BUILD)/lanes$$n/$$t.log; \
	done; done
	@echo "unit-fe: all tests passed"

# Trial synthesis of each front end unit at the slow corner
FE_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FE_LIB     := $(FE_BUILD)/lib
FE_COMB    := SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122
FE_SEQ     := $(FE_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
FE_MACRO   := $(FE_LIB)/fakeregfile_128x64.lib
FE_ABC_LIB := $(foreach c,$(FE_COMB),-liberty $(FE_LIB)/asap7sc7p5t_$(c).lib)
FE_UNITS   := alf_corr_lane alf_corr_array alf_window

FE_SRC_alf_corr_lane  := rtl/alf_corr_lane.sv rtl/alf_clock_gate.sv
FE_SRC_alf_corr_array := rtl/alf_corr_array.sv rtl/alf_corr_lane.sv rtl/alf_clock_gate.sv
FE_SRC_alf_window     := rtl/alf_clock_gate.sv rtl/alf_window.sv rtl/alf_row_stream.sv rtl/alf_original_queue.sv rtl/alf_tap_queue.sv rtl/alf_sram_tp_128x64.sv

$(FE_LIB)/stamp:
	@mkdir -p $(FE_LIB)
	for c in $(FE_COMB); do zcat $(FE_NLDM)/asap7sc7p5t_$$c.lib.gz > $(FE_LIB)/asap7sc7p5t_$$c.lib; done
	cp $(FE_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(FE_NLDM)/fakeregfile_128x64.lib $(FE_LIB)/
	printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $(FE_LIB)/abc.constr
	touch $@

# Map adders and multipliers as the flow does, then map with the flow's speed script
$(FE_BUILD)/synth/%.v: $(FE_LIB)/stamp $(FE_RTL)
	@mkdir -p $(FE_BUILD)/synth
	@echo "synth-fe: synthesizing $*"
	yosys -q -l $(FE_BUILD)/synth/$*.log -p "read_liberty -lib $(FE_SEQ); read_liberty -lib $(FE_MACRO); \
	  read_slang $(FE_SRC_$*) --top $*; \
	  synth -top $* -flatten -booth -run :fine; techmap -map +/techmap.v -map +/choices/han-carlson.v; synth -top $* -run fine:; \
	  dfflegalize -cell \$$_DFF_P_ 01 -cell \$$_DLATCH_N_ x; opt -fast; dfflibmap -liberty $(FE_SEQ); \
	  abc -script $(FLOW_HOME)/scripts/abc_speed.script -constr $(FE_LIB)/abc.constr -D 909 $(FE_ABC_LIB); opt_clean; \
	  tee -o $(FE_BUILD)/synth/$*.stat stat -liberty $(FE_SEQ); write_verilog -noattr $@" > /dev/null

# Check setup at 909 ps with 5% derate and 27 ps uncertainty
$(FE_BUILD)/synth/%.sta: $(FE_BUILD)/synth/%.v
	@echo "synth-fe: timing $*"
	printf '%s\n' 'foreach lib [glob $(FE_LIB)/*.lib] { read_liberty $$lib }' \
	  'read_verilog $<' 'link_design $*' \
	  'create_clock -name clk -period 909 [get_ports clk]' \
	  'set_clock_uncertainty -setup 27 [get_clocks clk]' \
	  'set_timing_derate -early 0.95' 'set_timing_derate -late 1.05' \
	  'set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]' \
	  'set_output_delay 0 -clock clk [all_outputs]' 'set_load 2 [all_outputs]' \
	  'report_checks -path_delay max -fields {fanout cap slew} -digits 1' 'report_wns' 'report_tns' > $(FE_BUILD)/synth/$*.tcl
	sta -exit $(FE_BUILD)/synth/$*.tcl 2>&1 | grep -v "^Warning" > $@

synth-fe: $(foreach u,$(FE_UNITS),$(FE_BUILD)/synth/$(u).sta)
	@for u in $(FE_UNITS); do \
	  echo "synth-fe: $$u $$(grep -E '^ +[0-9]+ .* cells$$' $(FE_BUILD)/synth/$$u.stat | awk '{print $$1}') cells, worst slack $$(grep -m1 'slack' $(FE_BUILD)/synth/$$u.sta | awk '{print $$1, $$3}') ps"; \
	done
