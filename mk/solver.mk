# Solver unit test and trial synthesis

BUILD ?= build
SOLVER_BUILD := $(BUILD)/solver
SOLVER_CASES ?= 5000
SOLVER_SEED ?= 1

SOLVER_RTL := rtl/alf_solver_pkg.sv rtl/alf_solver.sv rtl/alf_solver_seq.sv \
  rtl/alf_solver_mult.sv rtl/alf_recip.sv rtl/alf_sram_tp_64x64.sv
SOLVER_TB := tb/unit/sv_solver_tb.sv tb/models/fakeregfile_64x64.v

.PHONY: unit-solver

unit-solver: $(SOLVER_BUILD)/sv_recip_tb $(SOLVER_BUILD)/sv_solver_tb
	$(SOLVER_BUILD)/sv_recip_tb | tee $(SOLVER_BUILD)/recip.log
	grep -q "recip: PASS" $(SOLVER_BUILD)/recip.log
	python3 tb/unit/sv_solver_vectors.py --out $(SOLVER_BUILD)/vectors.hex \
	  --count $(SOLVER_CASES) --seed $(SOLVER_SEED)
	$(SOLVER_BUILD)/sv_solver_tb +vectors=$(SOLVER_BUILD)/vectors.hex | tee $(SOLVER_BUILD)/unit.log
	grep -q "solver: PASS" $(SOLVER_BUILD)/unit.log

$(SOLVER_BUILD)/sv_recip_tb: rtl/alf_recip.sv tb/unit/sv_recip_tb.sv
	mkdir -p $(SOLVER_BUILD)
	verilator --binary --timing -j 3 -Wall -Wno-fatal --top-module sv_recip_tb \
	  --Mdir $(SOLVER_BUILD)/recip_obj -o sv_recip_tb rtl/alf_recip.sv tb/unit/sv_recip_tb.sv > $(SOLVER_BUILD)/verilate_recip.log 2>&1 \
	  || (tail -40 $(SOLVER_BUILD)/verilate_recip.log; exit 1)
	cp $(SOLVER_BUILD)/recip_obj/sv_recip_tb $@

$(SOLVER_BUILD)/sv_solver_tb: $(SOLVER_RTL) $(SOLVER_TB)
	mkdir -p $(SOLVER_BUILD)
	verilator --binary --timing -j 3 -Wall -Wno-fatal --top-module sv_solver_tb \
	  --Mdir $(SOLVER_BUILD)/obj -o sv_solver_tb $(SOLVER_RTL) $(SOLVER_TB) > $(SOLVER_BUILD)/verilate.log 2>&1 \
	  || (tail -40 $(SOLVER_BUILD)/verilate.log; exit 1)
	cp $(SOLVER_BUILD)/obj/sv_solver_tb $@

# Trial synthesis on the ASAP7 SS LVT cells, without the cells that the flow
# excludes and with the working memory as a black box, then setup timing at
# 909 ps with the 27 ps uncertainty and 5% OCV
SOLVER_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SOLVER_LIB := $(SOLVER_BUILD)/lib
SOLVER_CELLS := AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120
SOLVER_LIBERTY := $(foreach cell,$(SOLVER_CELLS),$(SOLVER_LIB)/asap7sc7p5t_$(cell).lib) \
  $(SOLVER_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SOLVER_MACRO := $(SOLVER_LIB)/fakeregfile_64x64.lib
SOLVER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SOLVER_MAP_ARGS := $(foreach lib,$(SOLVER_LIBERTY),-liberty $(lib)) $(foreach cell,$(SOLVER_DONT_USE),-dont_use $(cell))

.PHONY: synth-solver

$(SOLVER_LIB)/%.lib: $(SOLVER_NLDM)/%.lib.gz
	mkdir -p $(SOLVER_LIB)
	gunzip -c $< > $@

$(SOLVER_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(SOLVER_MACRO):
	mkdir -p $(SOLVER_LIB)
	cp $(SOLVER_NLDM)/$(notdir $@) $@

$(SOLVER_BUILD)/alf_solver_synth.v: $(SOLVER_RTL) $(SOLVER_LIBERTY) $(SOLVER_MACRO)
	yosys -q -l $(SOLVER_BUILD)/synth.log -p "read_liberty -lib $(SOLVER_MACRO); \
	  read_slang $(SOLVER_RTL); \
	  synth -top alf_solver -flatten -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v; \
	  dfflibmap $(SOLVER_MAP_ARGS); \
	  abc -D 909 -script $(FLOW_HOME)/scripts/abc_speed.script $(SOLVER_MAP_ARGS); \
	  opt_clean; \
	  tee -o $(SOLVER_BUILD)/synth_stat.txt stat $(foreach lib,$(SOLVER_LIBERTY),-liberty $(lib)); \
	  write_verilog $@"

# Time the netlist as mapped, then after buffering and sizing without
# placement, since ABC leaves the flip-flop outputs unbuffered
SOLVER_PLATFORM := $(FLOW_HOME)/platforms/asap7
SOLVER_LEF := $(SOLVER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(SOLVER_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SOLVER_PLATFORM)/lef/fakeregfile_64x64.lef

synth-solver: $(SOLVER_BUILD)/alf_solver_synth.v
	printf '%s\n' \
	  "foreach lef {$(SOLVER_LEF)} { read_lef \$$lef }" \
	  "foreach lib {$(SOLVER_LIBERTY) $(SOLVER_MACRO)} { read_liberty \$$lib }" \
	  "read_verilog $<" \
	  "link_design alf_solver" \
	  "create_clock -name clk -period 909 [get_ports clk]" \
	  "set_clock_uncertainty -setup 27 [get_clocks clk]" \
	  "set_timing_derate -late 1.05" \
	  "set_timing_derate -early 0.95" \
	  "set_input_delay 300 -clock clk [delete_from_list [all_inputs] [get_ports clk]]" \
	  "set_output_delay 300 -clock clk [all_outputs]" \
	  "set_load 2 [all_outputs]" \
	  "source $(SOLVER_PLATFORM)/setRC.tcl" \
	  "set_dont_use {$(SOLVER_DONT_USE)}" \
	  "puts {mapped netlist}" \
	  "report_worst_slack -max -digits 1" \
	  "repair_design" \
	  "repair_timing -setup" \
	  "puts {after repair}" \
	  "report_worst_slack -max -digits 1" \
	  "report_tns -digits 1" \
	  "report_design_area" \
	  "report_cell_usage" \
	  "report_checks -path_delay max -group_path_count 3 -digits 1 -fields {net fanout}" \
	  "exit" > $(SOLVER_BUILD)/timing.tcl
	openroad -no_splash -exit $(SOLVER_BUILD)/timing.tcl | tee $(SOLVER_BUILD)/timing.log
	grep -E "Chip area|cells$$" $(SOLVER_BUILD)/synth_stat.txt | tail -4
