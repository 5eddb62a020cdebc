# ECO of srx_link on the routed database: the last slew and hold misses
# Reads SRX_ECO_IN (5_route.odb of the base build) and writes SRX_ECO_OUT.
# Two fixes that the repairs of the flow did not make, seen at sign-off on
# the extracted layout, are applied here as cells on the routed database.
source $::env(SRX_SCRIPTS)/strict_sdc.tcl
set ::clock_tree_built 1

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SRX_ECO_IN)
read_sdc $::env(SRX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

remove_fillers
source $::env(SRX_FLOW)/fastroute.tcl
global_route -start_incremental

# Deskew gate enables
# The nor3_1 cells that decode the entry enables of the deskew FIFO drive a
# long wire each to their clock gate, and read up to 2.66 ns of slew at the
# slow corner with sign-off's capacitance (2.507 ns allowed), after two
# repairs at 20% margin had passed them. Each gets an sg13g2_buf_4 beside it.
set edited {}
foreach load {u_deskew.g_entry[10].u_gate.u_cell/GATE u_deskew.g_entry[11].u_gate.u_cell/GATE} {
  set pin [get_pins $load]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  lassign [$inst getLocation] x y
  set name [string map {. _ [ _ ] _ / _} [get_full_name [get_nets -of_objects $pin]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_slew_$name -net_name eco_slew_net_$name
  lappend edited [get_full_name [get_nets -of_objects $pin]]
  puts "eco: buffer ahead of $load, once driven by [get_full_name $driver]"
}

# SRAM write data hold
# u_writer.mem_din[2] to u_sram0's A_DIN[2] stayed 34 ps short of hold at
# the fast corner after two flow runs, each with the repair's hold margin
# met on the flow's own estimate. A delay cell at the pin adds about
# 0.3 ns, and the lclk setup slack on these paths is over 10 ns.
set pin [get_pins {u_store.u_sram0.u_macro/A_DIN[2]}]
set sram [$block findInst u_store.u_sram0.u_macro]
set iterm [$sram findITerm {A_DIN[2]}]
lassign [$iterm getAvgXY] found x y
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name eco_hold_sram0_a_din_2 -net_name eco_hold_net_sram0_a_din_2
puts "eco: delay cell ahead of u_store.u_sram0.u_macro/A_DIN\[2\]"

# Legalize only the new cells
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match "eco_*" [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $new_cells] cells placed"

# Nets whose pins changed are routed again
foreach inst $new_cells {
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_connect
global_route -end_incremental
set route_args [list -output_drc $::env(SRX_ECO_REPORTS)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The rerouted nets can break the antenna rule again, as the first ECO run
# showed on one net: repair and route until check_antennas is clean.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas]} {
  error "eco: antenna violations left after $rounds repairs"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -to [get_pins {u_store.u_sram0.u_macro/A_DIN[2]}] -corner fast
write_db $::env(SRX_ECO_OUT)
