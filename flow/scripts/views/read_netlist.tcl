# A netlist linked against its libraries, with its cells counted
# Environment: VIEW_LIBS, VIEW_NETLIST, VIEW_DESIGN.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
set scan 0
set total 0
foreach instance [get_cells *] {
  incr total
  if {[string match sg13g2_sdf* [get_property $instance ref_name]]} {
    incr scan
  }
}
puts "VIEW netlist $total $scan [llength [get_ports *]]"
puts "VIEW done"
