# Static drop estimate of the power grid, vectorless, at TT
#
# Not a sign-off check: the sign-off ir check takes its power from the
# workload's simulation. This estimate reads a placed or routed database,
# gives every input an activity of 0.1, sets each SRAM to its power in the
# locked limits (signoff/alf_est.limits.toml), feeds the grid over its M9
# straps (the block's supply pins) and reports the drop of VDD and VSS.
#
#   IN_ODB=build/flow/results/asap7/alf_est/base/5_1_grt.odb OUT_DIR=build/ir \
#     openroad -no_init -no_splash -threads 2 -exit scripts/ir_estimate.tcl

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $::env(OUT_DIR)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [glob $nldm/asap7sc7p5t_*_TT_nldm_2*.lib*] {
  if {[string match *SRAM* $lib]} { continue }
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $nldm/$macro.lib
}
read_db $::env(IN_ODB)
read_sdc $root/constraints/alf_est_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $root/flow/pre_final_report.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.1
report_power

# SRAM power from the locked limits, in W
set sram_power [dict create fakeram_256x128 3.0e-3 fakeram_256x64 2.0e-3 \
  fakeregfile_128x64 2.0e-3 fakeregfile_64x64 1.5e-3]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
  }
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -voltage_file $::env(OUT_DIR)/VDD.csv
analyze_power_grid -net VSS -voltage_file $::env(OUT_DIR)/VSS.csv
