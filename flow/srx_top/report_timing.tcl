# Timing of a srx_top database by clock, at the slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)

# The SDC is read as sign-off reads it, with the scan controls held
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(TOP_ROOT)/flow/srx_top/wire_rc.tcl
estimate_parasitics -placement

# Worst slack of each clock
puts "clock corner setup_ns hold_ns"
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach corner {slow fast} {
    set line "$clock $corner"
    foreach side {max min} {
      set path [find_timing_paths -path_group $clock -corner $corner -path_delay $side -group_path_count 1]
      if {[llength $path]} {
        append line " [format %.3f [get_property [lindex $path 0] slack]]"
      } else {
        append line " none"
      }
    }
    puts $line
  }
}

# Worst paths of each clock
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  puts "\nWorst setup path of $clock, slow corner"
  report_checks -path_group $clock -corner slow -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  puts "\nWorst hold path of $clock, fast corner"
  report_checks -path_group $clock -corner fast -path_delay min -digits 3
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
