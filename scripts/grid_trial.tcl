# Rebuild the power grid of a clock-tree database from a trial grid and
# route it globally, to compare the routing resources with the flow's grid.
# A trial only: the result is not a flow stage.
#
#   IN_ODB=build/flow/results/asap7/alf_est/base/4_cts.odb \
#   PDN=flow/trials/pdn_m5_m6.tcl OUT_DIR=build/grid_trial \
#     openroad -no_init -no_splash -threads 4 -exit scripts/grid_trial.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $::env(OUT_DIR)
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Take off the flow's grid and its pins, and build the trial grid
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
source $::env(PDN)
pdngen

# Global routing as the flow sets it up
source $root/flow/pre_global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(OUT_DIR)/congestion.rpt
write_db $::env(OUT_DIR)/grid_trial.odb
