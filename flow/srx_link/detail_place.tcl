# Placement checks of srx_link, once the cells are legal
source $::env(SRX_SCRIPTS)/flow_checks.tcl

# Cells added since the grid was built need their supply pins joined.
global_connect

srx_check_macros placement
srx_check_supplies placement
srx_check_constrained placement
