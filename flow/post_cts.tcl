# Constraints and repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize the repair buffers
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
