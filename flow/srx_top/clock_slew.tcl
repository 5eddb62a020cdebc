# Clock pins of srx_top over the clock slew limit at the typical corner
# Writes one pin a line to CLOCK_PINS, for the post-route round.
source $::env(TOP_ROOT)/flow/scripts/strict_sdc.tcl
set ::clock_tree_built 1
foreach lib $::env(TYP_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
read_spef $::env(SPEF_TYP)

set limit 0.150
set out [open $::env(CLOCK_PINS) w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $limit} continue
  puts $out [get_full_name $pin]
  puts [format "%s %.3f ns" [get_full_name $pin] $slew]
  incr count
}
close $out
puts "clock pins over $limit ns: $count"
