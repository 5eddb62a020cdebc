# Macro and supply checks once the grid is built
source $::env(TOP_ROOT)/flow/scripts/flow_checks.tcl
srx_check_macros "srx_top pdn"
srx_check_supplies "srx_top pdn"
