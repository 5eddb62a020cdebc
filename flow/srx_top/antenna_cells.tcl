# Antenna diodes at the partitions
# The partition abstract carries no antenna values, so the router cannot see
# what a long top net does to a gate inside it. We put an sg13g2_antennanp
# beside every partition input, and beside every gate that a partition
# output drives, before global routing.
# Nets whose pins all lie within 60 um get none. These are the link words,
# which run 25 um from the port buffer to the partition pin, and 548 diodes
# there overflowed the north strip.
set db [ord::get_db]
set block [ord::get_db_block]
set diode [$db findMaster sg13g2_antennanp]
set index 0

proc add_diode {net x y} {
  upvar 1 block block diode diode index index
  set inst [odb::dbInst_create $block $diode antenna_partition_$index]
  incr index
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set short_limit [expr {60 * [$block getDbUnitsPerMicron]}]
proc net_span {net} {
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

set skipped 0
foreach link [$block getInsts] {
  if {[[$link getMaster] getName] ne "srx_link"} continue
  foreach iterm [$link getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[net_span $net] < $short_limit} {
      incr skipped
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[$sink getInst] getMaster] eq [$link getMaster]} continue
        set sink_box [[$sink getInst] getBBox]
        add_diode $net [$sink_box xMin] [$sink_box yMin]
      }
    }
  }
}
puts "Added $index antenna diodes at the partition pins, none on $skipped short nets"

global_connect
detailed_placement
check_placement -verbose
