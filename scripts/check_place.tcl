# Placement checks

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the libraries and the placed design
puts "check_place: reading $::env(FLOW_ODB)"
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count object queries that find nothing while the constraints are read
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::original_COMMAND {*}$args]]
    if {![llength $found]} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
puts "check_place: reading $::env(FLOW_SDC)"
read_sdc $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::original_$command $command
}
foreach query $empty_queries {
  fail "constraint matches nothing: $query"
}

# Check for unconstrained endpoints and unclocked registers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [utl::redirectStringEnd]
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} {
    puts "  $line"
  }
}
if {[regexp -nocase {unconstrained|no clock} $report]} {
  fail "check_setup reports unconstrained endpoints or unclocked registers"
}
puts "check_place: timing setup checked"

# Check that every macro is fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  set orientation [$inst getOrient]
  if {$orientation in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
    fail "$name is turned by $orientation, which its LEF does not allow"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "check_place: [llength $macros] macros checked"

# Check that every supply pin is on a supply net and that each net is whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

# Check each grid whole, with the cells' rails once they are legalized
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set legalized 1
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {![[$inst getMaster] isBlock] &&
      (($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height)} {
    set legalized 0
    break
  }
}
set grid_options [expr {$legalized ? {} : {-floorplanning}}]
if {!$legalized} {
  puts "check_place: cells are not legalized yet, so only the grid itself is traced"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "check_power_grid -net $net: $message"
  }
}
puts "check_place: supplies checked"

# Report the result
if {[llength $failures]} {
  puts "check_place: FAILED with [llength $failures] findings"
  exit 1
}
puts "check_place: PASSED"
exit 0
