# Hold, slew and clock slew repair of the routed top on extracted parasitics
# The flow repairs hold on estimated parasitics. Extracted, the gated aclk
# banks came in 0.5 ns ahead of the ungated AXI registers, and sign-off found
# 48 hold misses (worst -0.19 ns), 8 slew misses and 22 clock pins over
# 150 ps at the typical corner that the flow had not seen. This round
# repairs them on the sign-off run's own extraction, then routes the changed
# nets again.
source $::env(TOP_ROOT)/flow/scripts/strict_sdc.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# Pins of every net before the repair
proc net_pins {} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

report_worst_slack -min -digits 3
remove_fillers
set block [ord::get_db_block]
set before [net_pins]
global_route -start_incremental

repair_design -verbose

# Clock pins over 150 ps at the typical corner
# These are the far sinks of a few leaf nets, whose slew comes from the wire.
# clock_slew.tcl lists them, and each leaf net's group gets a buffer of its
# own at its centre.
set groups [dict create]
set list [open $::env(CLOCK_PINS)]
foreach name [split [string trim [read $list]] "\n"] {
  if {$name eq ""} continue
  set pin [get_pins $name]
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
close $list
# A group spread wider than 60 um gets one buffer beside each pin instead.
proc clock_leaf_buffer {pins x y} {
  global index
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_leaf_$index -net_name clock_leaf_$index
  incr index
}
set index 0
set spread_limit [expr {60 * [$block getDbUnitsPerMicron]}]
dict for {net pins} $groups {
  set places {}
  foreach pin $pins {
    lappend places [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  }
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$spread > $spread_limit} {
    foreach pin $pins place $places {
      clock_leaf_buffer [list $pin] {*}$place
    }
  } else {
    clock_leaf_buffer $pins [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  puts "eco: [llength $pins] clock pins of $net, spread [ord::dbu_to_microns $spread] um"
}

repair_timing -hold -hold_margin 0.08 -verbose
detailed_placement
check_placement -verbose

# Nets whose pins were added, removed or moved are routed again.
set block [ord::get_db_block]
set after [net_pins]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

global_route -end_incremental
set_routing_layers -signal Metal2-TopMetal1
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again, so diodes are repaired
# and routed until the check is clean, at most three times.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
  incr rounds
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $::env(OUT_ODB)
