# Scan flip-flops and unused SRAM outputs, after the floorplan

source $::env(PROJECT_DIR)/flow/scan_swap.tcl

# Take unused SRAM outputs off their nets. Synthesis keeps a net on every
# macro output, and the router would look for an access point on each.
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $iterm disconnect
      odb::dbNet_destroy $net
      incr freed
    }
  }
}
utl::info FLW 741 "Took $freed unused SRAM outputs off their nets."
