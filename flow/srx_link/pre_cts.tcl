# Root clock gates of srx_link, moved to their clock pins before the tree is built

# The placer leaves each root gate at the centre of its loads, which makes
# the ungated trunk from the pin the longest wire of the tree. The gates are
# moved next to their pins, so that only a short stub toggles while a branch
# is stopped, and the tree is then built from there.
proc srx_gate_at_pin {port_name drives offset} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match "sg13g2_slgcp*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    foreach load [$output getITerms] {
      if {[string match $drives [[$load getInst] getName]/[[$load getMTerm] getName]]} {
        lappend gates $inst
        break
      }
    }
  }
  if {[llength $gates] != 1} {
    error "$port_name: expected one root gate driving $drives, found [llength $gates]"
  }
  set gate [lindex $gates 0]

  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set core [$block getCoreArea]
  if {[$box yMin] >= [$core yMax]} {
    set y [expr {[$core yMax] - round($offset * $dbu)}]
  } else {
    set y [expr {[$core yMin] + round($offset * $dbu)}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "root gate %s of %s moved to (%.2f %.2f) um" [$gate getName] $port_name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The lclk root gate feeds every lclk register but the link control's own,
# the pclk read gate the SRAM read ports and the read registers.
srx_gate_at_pin lclk *u_sram*/A_CLK 6.0
srx_gate_at_pin pclk *u_sram*/B_CLK 15.0

detailed_placement
check_placement -verbose
