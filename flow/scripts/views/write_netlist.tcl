# Netlist of a final database with every cell that has a signal pin
# ORFS's 6_final.v leaves out the antenna diodes too, whose pins load the
# nets that the SPEF annotates, and the sign-off command times them.
# Environment: VIEW_ODB, VIEW_OUT.

read_db $::env(VIEW_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_OUT)
