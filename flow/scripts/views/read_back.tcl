# Hand-off views of one level in a fresh timer, one mode and corner
# Environment: VIEW_LIBS, VIEW_NETLIST, VIEW_DESIGN, VIEW_SPEF, VIEW_SDC.

foreach name {VIEW_LIBS VIEW_NETLIST VIEW_DESIGN VIEW_SPEF VIEW_SDC} {
  if {![info exists ::env($name)]} {
    error "missing: environment variable $name"
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)

puts "VIEW spef"
read_spef $::env(VIEW_SPEF)
puts "VIEW sdc"
read_sdc $::env(VIEW_SDC)
puts "VIEW sdc read"

# The SPEF is read again after the constraints, as the sign-off command
# does: the port loads that the SDC sets reach nets whose reduced model was
# built earlier only through a fresh read.
read_spef $::env(VIEW_SPEF)

# Analysis settings of the sign-off command, which no SDC carries
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

report_parasitic_annotation
foreach side {max min} {
  puts [format "VIEW worst %s %.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
puts "VIEW done"
