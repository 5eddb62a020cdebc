# Timing repair of srx_link, once the clock tree is built
source $::env(SRX_SCRIPTS)/strict_sdc.tcl
source $::env(SRX_SCRIPTS)/clock_fanout.tcl
source $::env(SRX_SCRIPTS)/delay_lines.tcl

# Delay cells in place of the tree builder's buffer lines, whose nominal
# delays at the slow corner are given for the first pick
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC)
srx_rebuild_delay_lines {
  sg13g2_dlygate4sd3_1 0.65
  sg13g2_dlygate4sd2_1 0.38
  sg13g2_dlygate4sd1_1 0.28
  sg13g2_buf_1 0.14
} sg13g2_buf_4

srx_split_clock_fanout 8 sg13g2_buf_8

# Port budgets follow the built tree, so the SDC is read again now that
# at_mean_arrival can name a reference register.
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
