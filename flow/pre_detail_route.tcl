# Router gcells of twice the global router's size

# Each detailed-route worker covers 7 gcells plus a 2 um margin and keeps
# its grid graph until the whole batch ends, and a batch covers the die.
# With the global router's 0.57 um gcells every point lies in about four
# workers' graphs, and F9's route peaked at 46.4 GB. On F9's global route
# gcells of 1.14 um gave 31,357 violations after the first iteration
# against 29,909, with a peak of 18.9 GB against 33.4 GB.
set scale [expr {[info exists ::env(DRT_GCELL_SCALE)] ? $::env(DRT_GCELL_SCALE) : 2}]
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
foreach axis {X Y} {
  lassign [$grid getGridPattern$axis 0] origin count step
  set wide [expr {$step * $scale}]
  set extent [expr {$axis eq "X" ? [$die xMax] : [$die yMax]}]
  set wide_count [expr {($extent - $origin) / $wide}]
  lappend patterns [list $axis $origin $wide_count $wide]
  puts "pre_detail_route: gcells along $axis, $count of $step dbu -> $wide_count of $wide dbu"
}

# Replace the grid
$grid resetGrid
foreach pattern $patterns {
  lassign $pattern axis origin count step
  $grid addGridPattern$axis $origin $count $step
}
