# Scan chains of the top's own flops, after global placement
source $::env(TOP_ROOT)/flow/scripts/scan.tcl
source $::env(TOP_ROOT)/flow/scripts/flow_checks.tcl

# Chain 12 holds the pclk domain, gated read datapath included, in strips
# along the band. Chain 13 holds the aclk registers at the west end. The
# first stages of the reset synchronizers lead their chains, because a chain
# must not end on one.
srx_scan_stitch {
  {scan_in[12] scan_out[12] pclk 0 1 40}
  {scan_in[13] scan_out[13] aclk 0 1 4}
} {*_sync.stage1*}

estimate_parasitics -placement

# Cells added since the grid was built need their supply pins joined.
global_connect

srx_check_macros placement
srx_check_supplies placement 1
srx_check_constrained placement
