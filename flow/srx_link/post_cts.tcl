# Timing repair of srx_link, once the clock tree is built
source $::env(SRX_SCRIPTS)/strict_sdc.tcl
source $::env(SRX_SCRIPTS)/clock_fanout.tcl

srx_split_clock_fanout 8 sg13g2_buf_8

# Port budgets follow the built tree, so the SDC is read again now that
# at_mean_arrival can name a reference register.
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
