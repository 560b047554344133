# Rebuild the power grid of a global-route database from flow/pdn.tcl and
# route it globally again as the flow's global-route stage does, keeping its
# placement, tree and repairs. F6 took F5's global-route database this way
# to the grid of two-cut stacks (F6 record).
#
#   IN_ODB=.../5_1_grt.odb OUT_ODB=.../5_1_grt.odb REPORTS=... \
#     openroad -no_init -no_splash -threads 10 -exit scripts/regrid.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
foreach var {IN_ODB OUT_ODB REPORTS} {
  if {![info exists ::env($var)]} { error "regrid: $var is not set" }
}
file mkdir $::env(REPORTS)
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Take off the old grid and its pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
source $root/flow/pdn.tcl
pdngen
foreach name {VDD VSS} {
  set n 0
  foreach bterm [[$block findNet $name] getBTerms] { incr n [llength [$bterm getBPins]] }
  if {$n == 0} { error "regrid: $name has no pins after pdngen" }
  puts "regrid: $name pins $n"
}

# Global routing with the flow's settings and arguments; overflow stops it
source $root/flow/pre_global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access
global_route -congestion_report_file $::env(REPORTS)/congestion_regrid.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
write_guides [file join [file dirname $::env(OUT_ODB)] route.guide]
write_db $::env(OUT_ODB)
