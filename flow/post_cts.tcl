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
