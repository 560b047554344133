# alf_est scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold the scan enable and the reset bypass on for the whole shift. The
# enable also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Fanout
# Repair splits every net of more than 32 loads. In F9 the worst setup path
# crossed a select buffer of 85 loads, and the wire to its far load and the
# OR3x1 there took 155 ps.
set_max_fanout 32 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM corner derates
# The SRAM views are typical only, so their arcs take the kit's widest
# corner spread of flip-flop and buffer arcs, SS/TT 1.538 and FF/TT 0.673
# (scripts/sram_corner_ratios.py), with 5% OCV on top. Both check windows
# grow, because the timer scales hold by the early check derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.63 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.62 [get_lib_cells */$macro]
  set_timing_derate -early -cell_check 1.62 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.62 [get_lib_cells */$macro]
}

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

# clk: scan chains 0 to 14
set core_clock [at_mean_arrival clk]
set core_scan_inputs [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[15]}]]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[15]}]]
set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# cfg_clk: scan chain 15
set config_clock [at_mean_arrival cfg_clk]
set_input_delay {*}$config_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[15]}]

# Functional interfaces
# They carry no transfer while the chains shift, and the tester holds them,
# so they have no budget in this mode. Each port gets a zero delay against
# its clock's mean arrival, as the scan ports and the function mode have it,
# and a bound of one shift period, and keeps its hold check. Against the
# clock pin's ideal edge instead, F6's sign-off missed hold on 543 inputs
# by up to 292 ps at SS, the tree's insertion delay (F6 record).
set core_inputs [get_ports {smp_valid smp_data[*] sto_tready sti_tvalid sti_tdata[*] sti_tlast flt_ready}]
set core_outputs [get_ports {smp_ready sto_tvalid sto_tdata[*] sto_tlast sti_tready flt_valid flt_data[*] flt_last}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_clock 0 $core_inputs
set_output_delay {*}$core_clock 0 $core_outputs
set_input_delay {*}$config_clock 0 $register_inputs
set_output_delay {*}$config_clock 0 $register_outputs
set_max_delay 10000 -ignore_clock_latency -from [concat $core_inputs $register_inputs]
set_max_delay 10000 -ignore_clock_latency -to [concat $core_outputs $register_outputs]

# Resets
# With test_mode high the reset pins bypass their synchronizers and the
# tester holds them steady through the shift. Each has a zero input delay on
# its own clock, so that its loads are timed endpoints. Bound each wire to
# one shift period and drop the hold check, as for any asynchronous input.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
# No chain changes clock, so the only paths between the domains are the
# functional crossings, which carry no shift data. Keep the functional bound
# and drop the hold check, since the tester's clocks have no fixed phase.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
