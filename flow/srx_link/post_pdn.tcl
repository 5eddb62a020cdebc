# Floorplan checks of srx_link, once the grid is built
source $::env(SRX_SCRIPTS)/flow_checks.tcl

srx_check_macros floorplan
srx_check_supplies floorplan 1
srx_check_constrained floorplan
