# Utilization and SLVT share against the targets
#
# TARGET=utilization reads the placed database, TARGET=slvt the routed one
# (CHECK_ODB). The script prints the figure and exits 1 when it is over its
# limit. LIMIT overrides the limit, to see the check fail.

set target $::env(TARGET)
puts "check_targets: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure utilization as cell and macro area over core area, against the
# floorplan's 54% (the requirements, floorplan targets)
if {$target eq "utilization"} {
  set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 54.0}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set figure [expr {100.0 * $cell_area / $core_area}]
  puts [format "check_targets: utilization %.2f%% (%.0f of %.0f um2), limit %.1f%%" $figure $cell_area $core_area $limit]

# Count SLVT cells among the standard cells, fill, taps and decaps left out
} elseif {$target eq "slvt"} {
  set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 28.0}]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    puts "check_targets: FAIL no standard cells found"
    exit 1
  }
  set figure [expr {100.0 * $slvt / $cells}]
  puts [format "check_targets: SLVT %.2f%% (%d of %d cells), limit %.1f%%" $figure $slvt $cells $limit]
} else {
  puts "check_targets: FAIL unknown target '$target'"
  exit 1
}

if {$figure > $limit} {
  puts "check_targets: FAIL $target"
  exit 1
}
puts "check_targets: PASS $target"
