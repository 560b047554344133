# Flush and merge timing at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(BE1_LIB_DIR)
set out_dir $::env(BE1_OUT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $lib_dir/*.lib] {
  read_liberty $lib
}
read_verilog $out_dir/be1_timing_top_logic.v
link_design be1_timing_top

# Core clock with the setup uncertainty and 5% OCV
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Neighbouring units launch and capture on flip-flops
set_input_delay 60 -clock clk [all_inputs -no_clocks]
set_output_delay 60 -clock clk [all_outputs]

# Statistics DMA budget on sto_
set_input_delay 455 -clock clk [get_ports sto_tready]
set_output_delay 455 -clock clk [get_ports {sto_tvalid sto_tdata* sto_tlast}]

# Report the synthesized netlist before any buffering
puts "be1_timing: synthesized netlist, no wires"
report_worst_slack -max -digits 1

# Place the logic alone to estimate wires, then buffer and resize
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6 -skip_io
source $platform/setRC.tcl
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup
estimate_parasitics -placement

puts "be1_timing: after global placement and repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1
foreach unit {u_flush u_merge} {
  puts "be1_timing: worst path ending in $unit"
  report_checks -path_delay max -to [get_pins $unit/*/D] -format end -digits 1
}
