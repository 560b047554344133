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

set leaves {}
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
  if {$clocks_flops && [::leaf_is_free_clk $output]} {
    lassign [$inst getLocation] x y
    lappend leaves [list [[$inst findITerm A] getNet] $x $y]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 731 "No leaf net of the clk tree found."
}

# Hang each SRAM clock pin on the net that feeds the nearest leaf buffer.
# The SRAM inputs need 50 ps of hold, so the SRAM takes its clock one buffer
# ahead of the flip-flops that drive it.
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 732 "$inst_name/$pin_name on [$best getName], whose leaf buffer is [expr {$best_distance / 1000.0}] um away."
}

# Stitch the scan chains, now that the clock leaves are known
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Read the constraints again, so that the port budgets count from the built
# tree. The scan enable is left free in the flow, so that repair also sees
# the shift paths into SI; sign-off holds it in each mode.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair setup and hold, then legalize the repair buffers
repair_timing_helper
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
