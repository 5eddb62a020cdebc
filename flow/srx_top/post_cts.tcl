# Timing repair after the tree
# The SDC is read again now that the tree is built, so the port budgets count
# from the mean clock arrival of the registers.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
