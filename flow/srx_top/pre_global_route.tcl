# Before global routing
# The flow reads FASTROUTE_TCL at the floorplan only and keeps what it set in
# the database, so the capacities are set again here.
source $::env(TOP_ROOT)/flow/srx_top/fastroute.tcl
source $::env(TOP_ROOT)/flow/srx_top/antenna_cells.tcl
