# Before global routing: antenna diodes at the SRAM inputs and at the input
# ports' gates
# check_antennas leaves an SRAM pin's own metal out of the cumulative ratio:
# the macro's LEF gives up to 17 um2 of it (ANTENNAPARTIALMETALAREA, 85 times
# the gate area at an address pin), which the kit's antenna deck adds. The
# strict copy of that deck, which credits a driver or diode only at or below
# the layer where it joins the gate, read ratios of 200 to 257 on twelve SRAM
# address inputs whose Metal4 reached the driver only through Metal5, where
# check_antennas read 180 and repaired nothing; repair_antennas's ratio margin
# did not change that. An input port's buffer 166 um from its pin read 221
# at the top, which joins the pin above the partition's Metal2. So every SRAM
# input and every gate on an input port's net gets an sg13g2_antennanp beside
# it, joined by the router on the gate's own side, unless the net's pins all
# lie within 60 um.
set db [ord::get_db]
set block [ord::get_db_block]
set diode [$db findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set short_limit [expr {60 * $dbu}]
set ::srx_diodes 0

proc srx_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc srx_add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode antenna_link_$::srx_diodes]
  incr ::srx_diodes
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SRAM inputs: the diode starts just outside the macro's edge at the pin
set sram_pins 0
set skipped 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set edge [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    if {[srx_net_span $net] < $short_limit} {
      incr skipped
      continue
    }
    set box [$iterm getBBox]
    set height [[$diode getSite] getHeight]
    if {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax]} {
      set y [expr {[$edge yMin] - $height}]
    } else {
      set y [$edge yMax]
    }
    srx_add_diode $block $diode $net [$box xMin] $y
    incr sram_pins
  }
}

# Input ports: a diode beside each gate on the port's net
set port_gates 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  if {[srx_net_span $net] < $short_limit} {
    incr skipped
    continue
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set box [[$sink getInst] getBBox]
    srx_add_diode $block $diode $net [$box xMin] [$box yMin]
    incr port_gates
  }
}
puts "Added $::srx_diodes antenna diodes: $sram_pins at SRAM inputs, $port_gates at input port gates;\
  $skipped short nets get none"

global_connect
detailed_placement
check_placement -verbose

# With the diodes beside the SRAM pins, the incremental route after the
# flow's timing repair once left an overflow (GRT-0116) where routing every
# net again found none. An incremental route that fails is followed by a
# route of every net, which must then succeed.
if {[info commands ::srx_global_route_builtin] eq ""} {
  rename ::global_route ::srx_global_route_builtin
  proc ::global_route {args} {
    if {"-end_incremental" ni $args} {
      return [::srx_global_route_builtin {*}$args]
    }
    if {![catch {::srx_global_route_builtin {*}$args} result]} {
      return $result
    }
    puts "srx: the incremental global route failed ($result); routing every net again"
    return [::srx_global_route_builtin {*}[lsearch -all -inline -not -exact $args -end_incremental]]
  }
}
