# Power of srx_top with its four partitions from one run's SAIF, typical corner

proc own_file {path} {
  if {![file readable $path]} {
    puts "OWN error missing: $path"
    exit 1
  }
  return $path
}

# Libraries and netlists
foreach lib $::env(OWN_LIBS) {
  read_liberty [own_file $lib]
}
read_verilog [own_file $::env(OWN_LINK_NETLIST)]
read_verilog [own_file $::env(OWN_TOP_NETLIST)]
link_design srx_top

# Parasitics, the partition's SPEF in each copy
if {[info exists ::env(OWN_PARASITICS)] && $::env(OWN_PARASITICS) eq "none"} {
  puts "note: no parasitics loaded, so wires count as ideal"
} else {
  read_spef [own_file $::env(OWN_TOP_SPEF)]
  foreach link {u_link0 u_link1 u_link2 u_link3} {
    read_spef -path $link [own_file $::env(OWN_LINK_SPEF)]
  }
}

# Functional constraints give the port loads and drivers
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [own_file $::env(OWN_ROOT)/constraints/srx_top_func.sdc]
set_propagated_clock [all_clocks]

# Activity of every pin from the run
read_saif -scope $::env(OWN_SCOPE) [own_file $::env(OWN_SAIF)]

# Every pin must carry its own activity. OpenSTA would otherwise give an
# unannotated pin the default rate, or a clock pin the clock's own, which
# hides the gating.
report_activity_annotation -report_unannotated > $::env(OWN_REPORT).unannotated

# Power of each leaf cell
set scene [sta::cmd_scene]
set cells {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend cells $cell
  }
}
set report [open $::env(OWN_REPORT) w]
foreach cell $cells {
  lassign [sta::instance_power $cell $scene] internal switching leakage
  puts $report "cell [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage"
}
close $report
puts "OWN instances [llength $cells]"
report_power
puts "OWN done"
