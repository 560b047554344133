# Cells by unit

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells, flip-flops, area and threshold voltage by top-level instance
set units {}
set total_cells 0
set total_flops 0
set total_area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macros
  } else {
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set flop [regexp {^(DFF|SDF)} [$master getName]]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0}
  }
  lassign [dict get $units $unit] cells flops unit_area
  dict set units $unit [list [incr cells] [expr {$flops + $flop}] [expr {$unit_area + $area}]]
  if {![$master isBlock]} {
    incr total_cells
    incr total_flops $flop
    set total_area [expr {$total_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr by_vt($vt)
    }
  }
}

# Print the table
puts [format "%-16s %8s %8s %12s" unit cells flops "area um2"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells flops area
  puts [format "%-16s %8d %8d %12.1f" $unit $cells $flops $area]
}
puts [format "%-16s %8d %8d %12.1f" "standard cells" $total_cells $total_flops $total_area]
foreach vt {L R SL} {
  puts [format "%-16s %8d %7.1f%%" "${vt}VT cells" $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($total_cells, 1)}]]
}
