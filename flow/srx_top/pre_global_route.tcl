# Before global routing
# The flow reads FASTROUTE_TCL at the floorplan only and keeps what it set in
# the database, so the capacities are set again here.
source $::env(TOP_ROOT)/flow/srx_top/fastroute.tcl

# The router gets a fifth of Metal3 held back instead of the quarter that the
# placement was judged with. With a quarter, one gcell at the foot of the
# south band (x 2,506 um, y 7 um) kept an overflow of 1 after 30 rounds.
set_global_routing_layer_adjustment Metal3 0.2
source $::env(TOP_ROOT)/flow/srx_top/antenna_cells.tcl

# The repairs at global route run through the flow's two helpers; each is
# followed here by moving any cell that it left in a wire-only channel out
# to the rows beside it, before the flow legalizes the placement.
source $::env(TOP_ROOT)/flow/srx_top/channels.tcl
if {[info procs ::repair_design_helper] ne "" && [info procs ::srx_flow_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::srx_flow_repair_design_helper
  proc ::repair_design_helper {} {
    srx_repair_outside_channels ::srx_flow_repair_design_helper
  }
  rename ::repair_timing_helper ::srx_flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    srx_repair_outside_channels ::srx_flow_repair_timing_helper {*}$args
  }
}
