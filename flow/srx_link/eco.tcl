# ECO of srx_link on the routed database: the last slew and hold misses
# Reads SRX_ECO_IN (5_route.odb of the base build) with sign-off's own
# extraction of the base layout (SRX_ECO_SPEF_SLOW and _FAST), and writes
# SRX_ECO_OUT.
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

# Parasitics of the routed layout, as sign-off extracts them
read_spef -corner slow $::env(SRX_ECO_SPEF_SLOW)
read_spef -corner fast $::env(SRX_ECO_SPEF_FAST)

# Pins of every net before the repair
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [eco_net_pins]

# Clock leaves near the clock pin slew limit, found at typical by
# eco_clock_slew.tcl, get a driver one size up (a leaf of 790 um read 151.4 ps
# with sg13g2_buf_8 and 117.4 ps with sg13g2_buf_16, its registers' clock
# 21 ps earlier; the hold repair below follows the change)
set next_size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsize [open $::env(SRX_ECO_UPSIZE)]
foreach name [split [string trim [read $upsize]] "\n"] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to size up"
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $next_size $master]} {
    error "eco: no larger clock buffer than $master for $name"
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
  puts "eco: $name sized up from $master to [dict get $next_size $master]"
}
close $upsize

# Slew and hold
# The flow repairs both on its own estimates. What sign-off's extraction
# still shows, such as the SRAM write data hold of 14 ps at the fast corner
# in the run of 15:30, is repaired here with the same margins as the flow.
report_worst_slack -min -digits 3
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
report_worst_slack -min -digits 3

# Legalize only the new and resized cells
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
}
set after [eco_net_pins]
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net isSpecial]} continue
  lappend changed $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins were added, removed or moved are routed again
set after [eco_net_pins]
set routed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts "eco: $routed nets to route again"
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
write_db $::env(SRX_ECO_OUT)
