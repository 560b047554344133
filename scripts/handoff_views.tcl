# Hand-off views

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
puts "handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Write the abstract
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/alf_est.lef
  puts "handoff: wrote $out/alf_est.lef"
  exit
}

# Load one corner with the routed parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set constraints [file normalize [file dirname [info script]]/../constraints]

# Write the constraints of one mode, with the port budgets as measured here
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  source $constraints/alf_est_$mode.sdc
  write_sdc -no_timestamp $out/alf_est_$mode.sdc
  puts "handoff: wrote $out/alf_est_$mode.sdc"
  exit
}

# Write the function mode's timing view of this corner. The drivers of the
# inputs are left out, because write_timing_model folds a driving cell into
# every input arc and the top's own drivers would then count twice.
set corner $::env(HANDOFF_CORNER)
set source [open $constraints/alf_est_func.sdc]
set text [read $source]
close $source
set copy [open $out/timing_view_func.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $copy
source $out/timing_view_func.sdc
file delete $out/timing_view_func.sdc

# Leave the clock's source latency to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name alf_est_$corner -cell_name alf_est $out/alf_est_$corner.lib
puts "handoff: wrote $out/alf_est_$corner.lib"
