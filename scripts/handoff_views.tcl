# Hand-off views

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set constraints $::env(HANDOFF_CONSTRAINTS)
set start [clock seconds]
set_thread_count $::env(HANDOFF_THREADS)
puts "handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Write the abstract
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/alf_est.lef
  puts "handoff: wrote $out/alf_est.lef"
  exit
}

# Load one corner with the routed parasitics. The kit's ICG cells carry the
# condition (ENA) + (!ENA * SE) on one clock arc, which the timer disables
# once scan_en holds SE at 1 (report_disabled_edges lists CLK to GCLK as
# constant), so every gated clock would stop in the shift mode. Read those
# libraries without the condition, as sign-off's timing does.
set condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $out/check/liberty
foreach lib $::env(HANDOFF_LIBS) {
  if {[string match *.gz $lib]} {
    read_liberty $lib
    continue
  }
  set source [open $lib]
  set text [read $source]
  close $source
  if {[string first $condition $text] < 0} {
    read_liberty $lib
    continue
  }
  set copy $out/check/liberty/[file tail $lib]
  set file [open $copy.[pid] w]
  puts -nonewline $file [string map [list $condition ""] $text]
  close $file
  file rename -force $copy.[pid] $copy
  read_liberty $copy
}
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)

# Write the constraints of one mode, with the port budgets as measured here
if {$step eq "sdc"} {
  source $constraints/alf_est_$mode.sdc
  write_sdc -no_timestamp $out/alf_est_$mode.sdc
  puts "handoff: wrote $out/alf_est_$mode.sdc"
  exit
}

# Read the mode's constraints without drivers and port delays. The view
# takes no driver, because write_timing_model folds a driving cell into
# every input arc and the top's own drivers would then count twice. The
# port delays are set again below for the flat figures, and an input delay
# with a reference pin can be neither replaced nor removed.
set corner $::env(HANDOFF_CORNER)
set view ${mode}_$corner
set source [open $constraints/alf_est_$mode.sdc]
set text [read $source]
close $source
set copy [open $out/check/alf_est_$view.sdc w]
foreach line [split $text \n] {
  if {![regexp {^(set_driving_cell|set_input_delay|set_output_delay) } $line]} {
    puts $copy $line
  }
}
close $copy
source $out/check/alf_est_$view.sdc
file delete $out/check/alf_est_$view.sdc

# Leave the clock's source latency to the top
set_clock_latency -source 0 [all_clocks]

# Write the raw timing model. It leaves out the derates and holds the late
# clock-to-output delay only, so handoff_liberty.py moves its values onto the
# flat figures below.
write_timing_model -library_name alf_est_$view -cell_name alf_est $out/check/alf_est_$view.raw.lib
puts "handoff: wrote $out/check/alf_est_$view.raw.lib ([expr {[clock seconds] - $start}] s)"

# Measure the flat boundary timing, OCV included
source [file dirname [info script]]/handoff_figures.tcl
set rows [handoff_write_figures $out/check/alf_est_$view.flat.tsv]
puts "handoff: wrote $rows figures to $out/check/alf_est_$view.flat.tsv ([expr {[clock seconds] - $start}] s)"
