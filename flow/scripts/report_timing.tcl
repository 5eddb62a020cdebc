# Timing of a placed or routed database, per clock group and corner
# Reads SRX_ODB and SRX_SDC, writes to stdout. With SRX_TREE_BUILT set, the
# clocks are propagated and the port budgets follow the tree.
source $::env(SRX_SCRIPTS)/strict_sdc.tcl
if {[info exists ::env(SRX_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SRX_ODB)
read_sdc $::env(SRX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Cells on a path, its launching flop left out
proc srx_path_depth {path} {
  set outputs 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr outputs }
  }
  set start [get_full_name [get_property $path startpoint]]
  if {[llength [get_ports -quiet $start]]} { return $outputs }
  return [expr {$outputs - 1}]
}

foreach corner {slow fast} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach group {lclk pclk asynchronous {path delay}} {
      set paths [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $paths]} {
        puts [format "%-5s %-5s %-12s no paths" $corner $check $group]
        continue
      }
      set worst ""
      set tns 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
        if {$slack < 0} { set tns [expr {$tns + $slack}] }
      }
      puts [format "%-5s %-5s %-12s WNS %7.3f  TNS %8.3f  endpoints %5d  worst %s -> %s, %d cells" \
        $corner $check $group [get_property $worst slack] $tns [llength $paths] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
        [srx_path_depth $worst]]
    }
  }
}

# The three worst setup paths at the slow corner, in full
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_design_area
