# Constraints after the clock tree

# Read the SDC again so the port budgets count from the tree's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
