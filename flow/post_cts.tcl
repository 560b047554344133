# SRAM clock pins, scan chains, constraints and repair after the clock tree

set block [ord::get_db_block]

# Leaf nets of the ungated clk tree: nets driven by a tree buffer whose path
# back to the clk port passes no clock gate, and that clock flip-flops
proc ::leaf_is_free_clk {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Nets one level above the leaves: each feeds the buffers that drive the
# leaf nets of ungated flip-flops
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set upper_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set clocks_flops 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set clocks_flops 1
      break
    }
  }
  if {!$clocks_flops || ![::leaf_is_free_clk $output]} {
    continue
  }
  set feeder [::net_driver [[$inst findITerm A] getNet]]
  if {$feeder eq "" || [$feeder findITerm A] eq "NULL"} {
    continue
  }
  set upper [[$feeder findITerm A] getNet]
  set driver [::net_driver $upper]
  if {$driver ne ""} {
    dict set upper_nets [$upper getName] [concat [list $upper] [$driver getLocation]]
  }
}
if {[dict size $upper_nets] == 0} {
  utl::error FLW 731 "No net above the leaves of the clk tree found."
}

# Give each SRAM a clock buffer of its own, placed at the driver of the
# nearest net above the leaves. The SRAM then takes its clock about one
# buffer ahead of the flip-flops around it, which leaves room for its 50 ps
# input hold time, and the long wire to its pin loads no net of the tree: in
# F1, with the SRAMs hung on the tree's nets directly, one leaf reached
# 92 ps of delay and its shift paths 72 ps of hold to mend.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_pins [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name
  dict lappend sram_pins $inst_name $pin_name
}
set index 0
foreach inst_name [dict keys $sram_pins] {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex [dict get $sram_pins $inst_name] 0]] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name entry} $upper_nets {
    lassign $entry net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  lassign $best net x y
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $clock_net
  foreach pin_name [dict get $sram_pins $inst_name] {
    [$inst findITerm $pin_name] connect $clock_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 732 "$inst_name clocked by sram_clock_buffer_$index from [$net getName], [expr {$best_distance / 1000.0}] um from its pin."
  incr index
}
global_connect

# Stitch the scan chains, now that the clock leaves are known
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Port registers' clock balance
#
# Sign-off holds each register on a port path to within 5% of the period
# (45.45 ps) of the mean clk arrival, at every corner. The tree builder hangs
# each clock gate on a leaf net, so the registers behind a gate take the
# gate and its own buffers on top of a leaf's delay: after F11's tree, 57 of
# the 142 gated branches of clk arrived 40 to 57 ps after the mean at SS,
# and the sample-port registers behind u_window/u_beat_gate 46 to 62 ps
# after it (59.4 ps at sign-off, 55 of 782 port registers over). Each gate
# with a port register more than PORT_GATE_LATE_PS late at a corner is hung
# one level up the tree, on the net that feeds the buffer that drives it,
# and the arrivals are timed again, for at most eight rounds, since each
# move loads the net above and so delays the branches below it. The rest of
# the limit is left for the routed wires, which added up to 8.4 ps to a
# gated port register from F11's tree to its routed database.
# Gates without port registers stay where the builder put them. The gates
# move before the constraints are read again, so that the reference register
# of the port budgets is chosen on the final tree.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# Registers on port paths: the fanout of the data and scan inputs and the
# fanin of the outputs, as database instance names. The scan enable and
# test mode are left out, since they reach every flip-flop and are held
# constant in the function mode.
set ::port_registers [dict create]
set data_inputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"
      && [get_name $port] ni {clk cfg_clk scan_en test_mode}} {
    lappend data_inputs $port
  }
}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  dict set ::port_registers [$inst getName] 1
}
utl::info FLW 740 "[dict size $::port_registers] registers on port paths."

# The flip-flops behind a clock net, through tree buffers and nested gates
proc ::gated_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[::gated_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[::gated_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

# The largest lateness, in ps, of a gate's port registers at any corner
proc ::port_lateness {gate latencies means} {
  set worst ""
  foreach name [::gated_sinks [[$gate findITerm GCLK] getNet]] {
    if {![dict exists $::port_registers $name] || ![dict exists $latencies $name]} {
      continue
    }
    dict for {corner time} [dict get $latencies $name] {
      set late [expr {($time - [dict get $means $corner]) * 1e12}]
      if {$worst eq "" || $late > $worst} {
        set worst $late
      }
    }
  }
  return $worst
}

set moved {}
set rounds 8
set worst_port ""
for {set round 1} {$round <= $rounds + 1} {incr round} {
  estimate_parasitics -placement
  # Latency of each clk register at each corner, by database name, and the
  # mean at each corner, as sign-off's helper measures them
  set latencies [dict create]
  set sums [dict create]
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set latencies [[sta::sta_to_db_inst [$pin instance]] getName] $corners
    dict for {corner time} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
    incr count
  }
  set means [dict map {corner sum} $sums { expr {$sum / $count} }]
  set changes 0
  set worst_port ""
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set late [::port_lateness $gate $latencies $means]
    if {$late ne "" && ($worst_port eq "" || $late > $worst_port)} {
      set worst_port $late
    }
    if {$late eq "" || $late <= $::env(PORT_GATE_LATE_PS) || $round > $rounds} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set leaf [$clock_pin getNet]
    set leaf_buffer [::net_driver $leaf]
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      utl::warn FLW 741 "[$gate getName]: port registers [format %.1f $late] ps late, and its clock net has no tree buffer to climb."
      continue
    }
    set upper [[$leaf_buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    utl::info FLW 742 "Round $round: [$gate getName], port registers [format %.1f $late] ps late, moved from [$leaf getName] to [$upper getName]."
    lappend moved [$gate getName]
    incr changes
  }
  if {$changes == 0} {
    break
  }
}
if {$round > $rounds} {
  utl::warn FLW 743 "Port registers' clock balance: gates still moved in round $rounds."
}
utl::info FLW 744 "Port registers' clock balance: [llength $moved] clock gate moves; the latest gated port register [format %.1f $worst_port] ps after the mean."

# Read the constraints again, so that the port budgets count from the built
# tree. The scan enable is left free in the flow, so that repair also sees
# the shift paths into SI; sign-off holds it in each mode.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Buffer the scan enable. It reaches every scan flip-flop (19,223 pins in
# F2), and the repair at placement left it unbuffered, because the func
# constraints hold it at 0 there. With the case analysis lifted, repair
# gives it a buffer tree for the Liberty slew and capacitance limits.
repair_design_helper

# Repair setup and hold, then legalize the repair buffers
repair_timing_helper
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
