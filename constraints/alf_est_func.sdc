# alf_est functional mode

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan shift and the reset bypass off, because both act only in test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# clk: loop-filter stage
set core_clock [at_mean_arrival clk]
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set sample_outputs [get_ports smp_ready]
set_input_delay {*}$core_clock -max 364 $sample_inputs
set_input_delay {*}$core_clock -min 0 $sample_inputs
set_output_delay {*}$core_clock -max 364 $sample_outputs
set_output_delay {*}$core_clock -min 0 $sample_outputs

# clk: statistics out to the DMA
set stats_out_inputs [get_ports sto_tready]
set stats_out_outputs [get_ports {sto_tvalid sto_tdata[*] sto_tlast}]
set_input_delay {*}$core_clock -max 455 $stats_out_inputs
set_input_delay {*}$core_clock -min 0 $stats_out_inputs
set_output_delay {*}$core_clock -max 455 $stats_out_outputs
set_output_delay {*}$core_clock -min 0 $stats_out_outputs

# clk: statistics back from the DMA
set stats_in_inputs [get_ports {sti_tvalid sti_tdata[*] sti_tlast}]
set stats_in_outputs [get_ports sti_tready]
set_input_delay {*}$core_clock -max 455 $stats_in_inputs
set_input_delay {*}$core_clock -min 0 $stats_in_inputs
set_output_delay {*}$core_clock -max 455 $stats_in_outputs
set_output_delay {*}$core_clock -min 0 $stats_in_outputs

# clk: ALF filter stage
set filter_inputs [get_ports flt_ready]
set filter_outputs [get_ports {flt_valid flt_data[*] flt_last}]
set_input_delay {*}$core_clock -max 409 $filter_inputs
set_input_delay {*}$core_clock -min 0 $filter_inputs
set_output_delay {*}$core_clock -max 409 $filter_outputs
set_output_delay {*}$core_clock -min 0 $filter_outputs

# clk: scan chains 0 to 14
set core_scan_inputs [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[15]}]]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[15]}]]
set_input_delay {*}$core_clock -max 455 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 455 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# cfg_clk: register port
set config_clock [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config_clock -max 2500 $register_inputs
set_input_delay {*}$config_clock -min 0 $register_inputs
set_output_delay {*}$config_clock -max 2500 $register_outputs
set_output_delay {*}$config_clock -min 0 $register_outputs

# cfg_clk: scan chain 15
set_input_delay {*}$config_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and cfg_rst_n are asynchronous and reach only the first stage of
# their own synchronizers. Each has a zero input delay on its own clock, so
# that the first stage is a timed endpoint. Bound each wire to one period of
# that clock, and drop the hold check, which means nothing for an
# asynchronous edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between clk and cfg_clk
# Every crossing is a synchronized request, acknowledge or reset, or data
# held by a four-phase handshake until the far side has taken it. Bound each
# path to one clk period, well inside the two synchronizer stages that the
# request passes first, and drop the hold check, since the clocks have no
# fixed phase.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
