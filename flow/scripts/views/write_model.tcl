# Timing model of a routed level at one corner, and its LEF abstract
# Environment: VIEW_ROOT, VIEW_ODB, VIEW_LIBS, VIEW_SPEF, VIEW_MODE, VIEW_SDC,
# VIEW_DESIGN, VIEW_LIB_OUT, and VIEW_LEF_OUT where the abstract is wanted.

foreach name {VIEW_ROOT VIEW_ODB VIEW_LIBS VIEW_SPEF VIEW_MODE VIEW_SDC VIEW_DESIGN VIEW_LIB_OUT} {
  if {![info exists ::env($name)]} {
    error "missing: environment variable $name"
  }
}

# One corner a session, since with several loaded the fast model gets the
# slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set spef $::env(VIEW_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef

# Mode constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc of the
# model, and the level above adds its own driver again, so the SDC is read
# with set_driving_cell ignored.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {}
cd $::env(VIEW_ROOT)
foreach sdc $::env(VIEW_SDC) {
  uplevel #0 [list source $sdc]
}
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The port loads reach nets that already hold a reduced model only once the
# SPEF is read again.
read_spef $spef
sta::set_path_divider /

# The model carries the level's own insertion from its clock pins, not the
# source latency of the clocks.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_DESIGN) -cell_name $::env(VIEW_DESIGN) $::env(VIEW_LIB_OUT)

if {[info exists ::env(VIEW_LEF_OUT)] && $::env(VIEW_LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}
