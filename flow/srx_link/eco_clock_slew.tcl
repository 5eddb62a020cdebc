# Clock leaves whose sinks come near the clock pin slew limit, at typical
# Reads SRX_ECO_IN (5_route.odb of the base build) with sign-off's typical
# extraction of it (SRX_ECO_SPEF_TYP), and writes to SRX_ECO_UPSIZE the
# driver of every clock net with a clock pin (registers, clock gates, SRAMs) over
# SRX_ECO_CLOCK_SLEW ns, one instance name a line, for eco.tcl to size up.
# The sign-off limit is 150 ps at the typical corner, which is judged here
# alone, one corner in the session. The tree builder put some leaf buffers of
# u_deskew's input clock about 400 um across and 330 um up from their five
# registers, and one such leaf read 151.4 ps at sign-off.
source $::env(SRX_SCRIPTS)/strict_sdc.tcl
set ::clock_tree_built 1

foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SRX_ECO_IN)
read_sdc $::env(SRX_SDC)
read_spef $::env(SRX_ECO_SPEF_TYP)
set limit $::env(SRX_ECO_CLOCK_SLEW)

set drivers [dict create]
set pins 0
foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco_clock_slew: [get_full_name $pin] has no single driver on [get_full_name $net]"
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
    dict set drivers $name $slew
  }
}
if {$pins == 0} {
  error "eco_clock_slew: no clock pin found"
}
set out [open $::env(SRX_ECO_UPSIZE) w]
dict for {name slew} $drivers {
  puts $out $name
  puts "eco_clock_slew: $name drives a clock pin at [format %.1f [expr {$slew * 1000}]] ps"
}
close $out
puts "eco_clock_slew: [dict size $drivers] drivers over [format %.0f [expr {$limit * 1000}]] ps\
  at $pins clock pins"
