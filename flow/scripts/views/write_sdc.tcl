# One mode's constraints at one corner, as the sign-off command reads them,
# written back by OpenSTA with the helper's clock references resolved
# Environment: VIEW_ROOT, VIEW_ODB, VIEW_LIBS, VIEW_SPEF, VIEW_MODE,
# VIEW_CORNER, VIEW_SDC and VIEW_OUT.

foreach name {VIEW_ROOT VIEW_ODB VIEW_LIBS VIEW_SPEF VIEW_MODE VIEW_CORNER VIEW_SDC VIEW_OUT} {
  if {![info exists ::env($name)]} {
    error "missing: environment variable $name"
  }
}

# One corner a session
# at_mean_arrival picks the register nearest the mean clock arrival of the
# loaded corners. The sign-off command loads one corner at a time, and with
# several loaded the pick differs, which moved port slacks by up to 5.7 ps.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set spef $::env(VIEW_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Mode constraints
# The SDC is sourced from the project's root with the mode and corner in
# global and environment variables, after the helper and with the clock tree
# marked as built, and every clock is propagated after it. That is how the
# sign-off command reads it.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(VIEW_MODE) SIGNOFF_CORNER $::env(VIEW_CORNER)] {
  set ::$name $value
  set ::env($name) $value
}
set out [file normalize $::env(VIEW_OUT)]
cd $::env(VIEW_ROOT)
foreach sdc $::env(VIEW_SDC) {
  uplevel #0 [list source $sdc]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body
set stream [open $out w]
puts $stream "# [current_design] $::env(VIEW_MODE) mode at $::env(VIEW_CORNER), from [join $::env(VIEW_SDC)] by flow/scripts/views/write_sdc.tcl"
puts -nonewline $stream $text
close $stream
