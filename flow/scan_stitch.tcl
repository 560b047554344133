# Scan chain stitching
#
# Sixteen chains are stitched by location once the clock tree is built:
# chains 0 to 14 hold the clk flip-flops, chain 15 the cfg_clk flip-flops.
# Each clk chain takes one horizontal band of the core with an equal share
# of the flip-flops, and runs east along the band's lower half and back west
# along its upper half, so that both of its ends lie near the scan ports on
# the west edge. Within a band the flip-flops of one clock leaf follow each
# other, so that most shift paths see no clock skew and need no hold buffer.
# Each synchronizer's first stage is stitched right ahead of its own second
# stage, so that its output reaches no other flip-flop and no chain ends on
# it. The chain order is written to scan_chains.txt in the reports folder,
# for the scan shift simulation.

set block [ord::get_db_block]
set chain_count 16
set core_chains 15

# Clock port behind a clock net, through the tree's buffers and clock gates
proc ::scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [$inst findITerm A]
    }
    if {$clock_in eq "NULL" || [$clock_in getNet] eq "NULL"} {
      return ""
    }
    set net [$clock_in getNet]
  }
  return ""
}

# Order a band: east along its lower half, then west along its upper half,
# one clock leaf after another. Entries are {inst x y leaf}.
proc ::scan_band_order {flops} {
  set leaves [dict create]
  foreach entry $flops {
    dict lappend leaves [lindex $entry 3] $entry
  }
  set groups {}
  foreach leaf [dict keys $leaves] {
    set members [dict get $leaves $leaf]
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set count [llength $members]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }

  set by_y [lsort -integer -index 1 $groups]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $by_y $half end]]
  set order {}
  foreach group $lower {
    foreach entry [lsort -integer -index 1 [lindex $group 2]] {
      lappend order [lindex $entry 0]
    }
  }
  foreach group $upper {
    foreach entry [lsort -integer -decreasing -index 1 [lindex $group 2]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Collect the scan flip-flops by clock
set core_flops {}
set config_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [::scan_clock_root $clock_net]
  if {$root ni {clk cfg_clk}} {
    utl::error FLW 711 "[$inst getName] is clocked by no clock port (root '$root')."
  }
  if {[regexp {/first_stage\$} [$inst getName]]} {
    lappend first_stages [list $inst $root]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$root eq "clk"} {
    lappend core_flops [list $inst $x $y [$clock_net getName]]
  } else {
    lappend config_flops [list $inst $x $y [$clock_net getName]]
  }
}
utl::info FLW 712 "Scan flip-flops: [llength $core_flops] on clk, [llength $config_flops] on cfg_clk, [llength $first_stages] synchronizer first stages."

# Bands of equal flip-flop counts for the clk chains
set core_by_y [lsort -integer -index 2 $core_flops]
set total [llength $core_by_y]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [::scan_band_order [lrange $core_by_y $first $last]]
}
lappend chains [::scan_band_order $config_flops]

# Put each first stage right ahead of its own second stage
foreach entry $first_stages {
  lassign $entry first_stage root
  set name [$first_stage getName]
  regexp {^(.*)/first_stage\$} $name -> prefix
  set found 0
  for {set chain 0} {$chain < $chain_count && !$found} {incr chain} {
    set order [lindex $chains $chain]
    set index 0
    foreach inst $order {
      set other [$inst getName]
      if {[string first "$prefix/second_stage\$" $other] == 0 || [string first "$prefix/sync_out\$" $other] == 0} {
        if {[::scan_clock_root [[$inst findITerm CLK] getNet]] ne $root} {
          utl::error FLW 713 "$name and its second stage $other have different clocks."
        }
        lset chains $chain [linsert $order $index $first_stage]
        set found 1
        break
      }
      incr index
    }
  }
  if {!$found} {
    utl::error FLW 714 "No second stage found for $name."
  }
}

# Stitch scan_in, each SI from the QN before it, and scan_out by a buffer
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of alf_est, written by flow/scan_stitch.tcl: chain, position, flip-flop"
set leaf_changes 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  if {[llength $order] == 0} {
    utl::error FLW 715 "Scan chain $chain is empty."
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_leaf ""
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    puts $report "$chain $position [$inst getName]"
    incr position
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $qn connect $previous
    }
  }
  if {[regexp {/first_stage\$} [[lindex $order end] getName]]} {
    utl::error FLW 716 "Scan chain $chain ends on a synchronizer's first stage."
  }

  # Free scan_out from its tie cell
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 717 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell."
    }
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 718 "Scan chain $chain: [llength $order] flip-flops."
}
close $report
utl::info FLW 722 "Consecutive scan flip-flops change clock leaf $leaf_changes times."

# Refuse a scan flip-flop left with SI on the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    utl::error FLW 719 "[[$iterm getInst] getName] is left out of every chain."
  }
}
global_connect
