# Routed-database ECO, run as the flow's PRE_FILLCELL_TCL on 5_2_route.odb
#
# Detailed routing stops after DETAILED_ROUTE_END_ITERATION iterations, and
# there is no antenna repair after it (flow/config.mk). This stage routes
# again the signal nets of the router's last violations, from their global
# routes, and repairs the antennas that check_antennas finds, in one more
# detailed route. Its result goes on into the fill-cell stage.

proc route_eco_nets {block report} {
  set nets [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 742 "route_eco: net $name of $report is not in the design."
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  close $channel
  return $nets
}

proc route_eco {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $report]} {
    utl::error FLW 741 "route_eco: no router violation report $report."
  }
  set nets [route_eco_nets $block $report]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_before_eco.log]
  puts "route_eco: [dict size $nets] signal nets in the router's last violations,\
    $antennas nets over the antenna limit"
  if {[dict size $nets] == 0 && $antennas == 0} {
    return
  }

  source $::env(PROJECT_DIR)/flow/pre_global_route.tcl
  # The flow's routing layers (flow/config.mk); the fill-cell stage may not
  # carry the global-route stage's variables
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {$antennas > 0} {
    repair_antennas
  }
  set iterations 7
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    set iterations $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter $iterations -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_after_eco.log
  if {![design_is_routed]} {
    utl::error FLW 743 "route_eco: the design has unrouted nets."
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
}

route_eco
