# Ties and scan chains of srx_link, after global placement
source $::env(SRX_SCRIPTS)/scan.tcl
source $::env(SRX_SCRIPTS)/ties.tcl
source $::env(SRX_SCRIPTS)/flow_checks.tcl

srx_share_ties 20.0 8

# Chains 0 and 1 split the lclk domain at its median x, chain 2 holds the
# pclk domain. First stages of the synchronizers lead their chains.
srx_scan_stitch {
  {scan_in[0] scan_out[0] lclk 0 2 4}
  {scan_in[1] scan_out[1] lclk 1 2 4}
  {scan_in[2] scan_out[2] pclk 0 1 6}
} {*stage1*}

estimate_parasitics -placement

# Cells added since the grid was built need their supply pins joined.
global_connect

srx_check_macros placement
srx_check_supplies placement 1
srx_check_constrained placement
