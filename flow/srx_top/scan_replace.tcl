# Scan flops for the top's own registers, before the power grid
source $::env(TOP_ROOT)/flow/scripts/scan.tcl
srx_scan_replace scan_en $::env(TOP_SDC)
