# Routed-database ECO, run as the flow's PRE_FILLCELL_TCL on 5_2_route.odb
#
# Detailed routing stops after DETAILED_ROUTE_END_ITERATION iterations, and
# there is no antenna repair after it (flow/config.mk). This stage mends
# what is left on the routed database:
# - slew misses on the extracted wires. The design is extracted with the
#   kit's rules and the SPEF is read for each corner on its own (read once
#   with both corners loaded, the fast corner showed none of the 20 misses
#   that sign-off found there in F6). The driver of each failing net is
#   swapped to the next faster threshold voltage of the same cell, whose
#   layout and pins are the same, so that no wire changes. A swap stays
#   only where it lowers the net's worst slew and leaves the driver's hold
#   slack at both corners above route_eco_hold_floor (or no worse than
#   before). A slew made on the wire (F6: u_out/net8302, a BUFx10 whose
#   output is at 15.9 ps and whose far load is at 344 ps at FF) does not
#   yield to this and is listed as left. Rebuffering here would need a
#   detailed route of the whole die: in a trial on F6's routed database,
#   detailed_route after an incremental global route took 44 GB and stood
#   at 1,142,400 violations 30% into its first pass, and was stopped;
# - the signal nets of the router's last violations, routed again from
#   their global routes, and the antennas that check_antennas finds, in one
#   more detailed route; only with ROUTE_ECO_REROUTE=1, since that detailed
#   route takes the whole die again. Without it they are listed and left.
# Its result goes on into the fill-cell stage.

# A swap aims below this share of the limit, so that the typical corner,
# which the flow does not time, stays under the limit too
set ::route_eco_slew_target 0.95
# Hold slack in ps that a swap may not take the driver's paths under,
# unless they were already under it
set ::route_eco_hold_floor 10.0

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

# Extract the routed wires with the kit's rules and give each corner the
# SPEF on its own
proc route_eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Pins over the slew limit at any corner, from the checker's own list
proc route_eco_slew_pins {tag} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set report [open $::env(REPORTS_DIR)/route_eco_slew_$tag.rpt w]
  puts $report $text
  close $report
  set pins [dict create]
  set count 0
  set limit ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name pin_limit]} {
      dict set pins $name 1
      incr count
      if {$limit eq "" || $pin_limit < $limit} {
        set limit $pin_limit
      }
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 746 "route_eco: slew report line not understood: $line"
    }
  }
  if {$count != [sta::max_slew_violation_count]} {
    utl::error FLW 744 "route_eco: $count slew lines read in the report, but\
      [sta::max_slew_violation_count] slew misses counted."
  }
  puts "route_eco: [dict size $pins] pins over the slew limit ($tag)"
  return [list [dict keys $pins] $limit]
}

# The next faster threshold voltage of an ASAP7 cell, or "" if none
proc route_eco_faster {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq ""} {
    return ""
  }
  set name $base$next
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Worst slew on the pins of a net (an STA net)
proc route_eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc route_eco_swap_vt {} {
  lassign [route_eco_slew_pins before] pins limit
  # The driver of each failing net, once
  set drivers [dict create]
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 745 "route_eco: pin $name of the slew report is not in the design."
    }
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach other [get_pins -of_objects $net] {
      if {[sta::pin_direction $other] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts "route_eco: the net of $name has no cell driver; left"
      continue
    }
    dict set drivers [get_full_name $driver] [list $driver $net]
  }
  set log [open $::env(REPORTS_DIR)/route_eco_vt_swaps.txt w]
  puts $log "# Threshold-voltage swaps of the drivers of slew misses (flow/route_eco.tcl)"
  puts $log "# driver from to worst_slew_before_ps worst_slew_after_ps hold_slack_before_ps hold_slack_after_ps result"
  set swapped 0
  dict for {name entry} $drivers {
    lassign $entry driver net
    set inst [sta::sta_to_db_inst [$driver instance]]
    set original [[$inst getMaster] getName]
    set slew0 [route_eco_net_slew $net]
    set hold0 [get_property $driver slack_min]
    set best $original
    set best_slew $slew0
    set best_hold $hold0
    set master $original
    while {[set faster [route_eco_faster $master]] ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      set master $faster
      set slew [route_eco_net_slew $net]
      set hold [get_property $driver slack_min]
      if {$hold < $::route_eco_hold_floor && $hold < $hold0} {
        break
      }
      if {$slew < $best_slew - 1.0} {
        set best $faster
        set best_slew $slew
        set best_hold $hold
      }
      if {$slew <= $limit * $::route_eco_slew_target} {
        break
      }
    }
    if {$master ne $best} {
      $inst swapMaster [[ord::get_db] findMaster $best]
    }
    if {$best eq $original} {
      set result left
    } else {
      set result swapped
      incr swapped
    }
    puts $log [format "%s %s %s %.1f %.1f %.1f %.1f %s" $name $original $best \
      $slew0 $best_slew $hold0 $best_hold $result]
  }
  close $log
  puts "route_eco: $swapped of [dict size $drivers] drivers of slew misses swapped to a faster\
    threshold voltage (route_eco_vt_swaps.txt)"
  route_eco_slew_pins after
}

proc route_eco {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $report]} {
    utl::error FLW 741 "route_eco: no router violation report $report."
  }
  set nets [route_eco_nets $block $report]
  route_eco_extract
  route_eco_swap_vt
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_before_eco.log]
  puts "route_eco: [dict size $nets] signal nets in the router's last violations,\
    $antennas nets over the antenna limit"
  if {[dict size $nets] == 0 && $antennas == 0} {
    return
  }
  # A detailed route on the routed database routes the whole die again on
  # this design (the F6 ECO trial in the F7 record: 44 GB and 1.1 million
  # violations 30% into its first pass), which takes longer than the
  # flow's own detailed route. So what is left goes to sign-off, unless
  # ROUTE_ECO_REROUTE is 1.
  if {![info exists ::env(ROUTE_ECO_REROUTE)] || $::env(ROUTE_ECO_REROUTE) != 1} {
    utl::warn FLW 747 "route_eco: [dict size $nets] nets of the router's last violations and\
      $antennas antenna nets are left for sign-off to judge (ROUTE_ECO_REROUTE is not 1)."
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
