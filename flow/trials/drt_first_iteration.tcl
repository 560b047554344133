# Trial: the first detailed-route iteration on a global-routed database
#
# Reads DRT_ODB, routes iteration 0 only on DRT_THREADS threads and writes
# its violations to DRT_DRC, so that their rules, layers and places can be
# binned (flow/trials/drt_bins.py). DRT_GCELL_SCALE, if set, widens the
# gcells that the router sizes its workers by. Run with
#   DRT_ODB=... DRT_DRC=... DRT_THREADS=12 openroad -no_init -exit drt_first_iteration.tcl
read_db $::env(DRT_ODB)
set_thread_count $::env(DRT_THREADS)

# Widen the gcells
if {[info exists ::env(DRT_GCELL_SCALE)]} {
  source $::env(PROJECT_DIR)/flow/pre_detail_route.tcl
}

detailed_route -output_drc $::env(DRT_DRC) -droute_end_iter 0 -verbose 1
