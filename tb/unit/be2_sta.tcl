# Unit timing at the slow corner

set top $::env(BE2_TOP)
set out $::env(BE2_OUT)

foreach lib [glob $::env(BE2_LIB)/*.lib] {
  read_liberty $lib
}
read_verilog $out/netlist.v
link_design $top

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock, asynchronous to the core clock
if {[llength [get_ports -quiet cfg_clk]]} {
  create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
  set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
  set_clock_groups -asynchronous -group clk -group cfg_clk
}

# On-chip variation
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Inputs from other units are taken as registered with some wire, outputs
# leave at least as much time to the next unit
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]
set data_inputs [lsearch -all -inline -not -glob [all_inputs] "*clk*"]
set_input_delay 200 -clock clk $data_inputs
set_output_delay 200 -clock clk [all_outputs]

# Interface budgets
foreach {pattern delay} {sti_* 455 flt_* 409} {
  if {[llength [get_ports -quiet $pattern]]} {
    set_input_delay $delay -clock clk [get_ports -quiet $pattern -filter "direction == input"]
    set_output_delay $delay -clock clk [get_ports -quiet $pattern -filter "direction == output"]
  }
}
if {[llength [get_ports -quiet reg_*]]} {
  set_input_delay 2500 -clock cfg_clk [get_ports reg_* -filter "direction == input"]
  set_output_delay 2500 -clock cfg_clk [get_ports reg_* -filter "direction == output"]
}

report_checks -path_delay max -group_path_count 3 -format full -digits 1 > $out/timing.txt
report_checks -path_delay min -digits 1 >> $out/timing.txt
puts "be2_sta $top: setup slack [format %.1f [sta::worst_slack -max]] ps, hold slack [format %.1f [sta::worst_slack -min]] ps"
report_tns -digits 1
