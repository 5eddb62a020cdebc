# Byte-strobe ECO on release 1.0's routed top: the changed registers' new
# fan-in cones are copied in from the patched netlist, joined to the nets of
# the release that already compute part of them, the dead gates are swept, the new cells placed beside their loads with every other cell held,
# and only the changed nets routed again
source $::env(TOP_ROOT)/flow/scripts/strict_sdc.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $::env(TOP_ROOT)/flow/srx_top/wire_rc.tcl
source $::env(PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

# Pins of every net before the change
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Registers by the names that synthesis gave them. The database escapes
# the brackets of a name, and the netlists don't.
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set base [lindex [split $name "\$"] 0]
  if {$base ne $name} {
    dict set registers $base $inst
  }
}
proc eco_register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: register $name is not in the database"
  }
  return [dict get $::registers $name]
}

proc eco_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# A port's signal is taken where the release's logic takes it, after the
# chain of input and hold buffers that the flow put on it.
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# The net that a reference of the patch names
set new_nets [dict create]
proc eco_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
    port {
      return [eco_port_net $name]
    }
    existing {
      set net [$::block findNet [eco_db_name $name]]
      if {$net eq "NULL"} {
        error "eco: net $name of the release is not in the database"
      }
      return $net
    }
    register {
      set iterm [[eco_register $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_[string map {[ _ ] _ . _} $name]_$pin]
        $iterm connect $net
      }
      return $net
    }
    like {
      # The same clock leaf or reset net as a register of the release that
      # shares it, the one with the fewest loads, so that no leaf goes over
      # the kit's fanout limit of 8
      set best ""
      foreach item $name {
        lassign [split $item /] register other_pin
        set net [[[eco_register $register] findITerm $other_pin] getNet]
        set count [eco_load_count $net]
        if {$best eq "" || $count < $best_count} {
          set best $net
          set best_count $count
        }
      }
      if {$best_count >= 8} {
        error "eco: every net like [lindex $name 0] has 8 loads"
      }
      return $best
    }
    new {
      return [odb::dbNet_create $::block eco_[string map {[ _ ] _ . _} $name]_q]
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
}

# New registers, then the cells of the new cones, then the registers' inputs
set added {}
foreach line $eco_registers {
  lassign $line name master connections
  set inst [odb::dbInst_create $block [eco_master $master] [eco_db_name $name]]
  lappend added $inst
  dict set registers [lindex [split $name "\$"] 0] $inst
}
foreach line $eco_cells {
  lassign $line name master connections
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  lappend added $inst
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [eco_net $reference]
  }
}
foreach line $eco_registers {
  lassign $line name master connections
  set inst [$block findInst [eco_db_name $name]]
  foreach connection $connections {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    if {[lindex $reference 0] ne "new"} {
      $iterm connect [eco_net $reference]
    } elseif {[$iterm getNet] eq "NULL"} {
      $iterm connect [eco_net $reference]
    }
  }
}
# Registers whose cones changed are joined to their new cones. The gates
# that then drive nothing are swept, from the old cones' roots back.
set roots {}
foreach line $eco_reconnect {
  lassign $line name connection
  lassign $connection pin reference
  set iterm [[eco_register $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
  if {$old ne "NULL"} {
    lappend roots $old
  }
}
puts "eco: [llength $eco_cells] cone cells and [llength $eco_registers] registers added, [llength $eco_reconnect] registers joined to their new cones"

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# The dead nets lose their wires once the incremental global route has
# ended, and the nets themselves go only before the database is written.
# Destroyed while that route runs, or before the antenna repair, which reads
# its nets, they stopped either with a segmentation fault, and with their
# wires taken off before it ended the route took four times as long.
set removed {}
set dead_nets {}
set work $roots
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[eco_load_count $net] > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [eco_driver $net]
  if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"} continue
  if {[regexp {^sg13g2_(s?df|dl|slgcp)} [[$driver getMaster] getName]]} continue
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      if {[eco_load_count [$iterm getNet]] > 0} {
        set dead 0
      }
    }
  }
  if {!$dead} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  # Diodes on the dead net go with it
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  lappend dead_nets $net
  foreach input $inputs {
    lappend work $input
  }
}
puts "eco: [llength $removed] dead cells swept"

# A net of the release that new cells read drives them through a buffer of
# their own beside its driver, so that the net itself keeps its wire and
# load and needs no repair: repairing such nets in place meant resizing
# cells of the release or, with those held, stopped repair_design with
# RSZ-3006. The strobe flops join their clock leaf and reset net directly.
set isolated {}
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set buffer_master [eco_master sg13g2_buf_4]
foreach net [$block getNets] {
  if {![dict exists $before [$net getName]]} continue
  set new_loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $new_names [[$iterm getInst] getName]]
              && ![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} continue
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set index [llength $isolated]
  set buffer [odb::dbInst_create $block $buffer_master eco_iso_$index]
  set output [odb::dbNet_create $block eco_iso_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend isolated $buffer
}
puts "eco: [llength $isolated] nets of the release drive the new cells through a buffer beside their driver"

# Placement
# The new cones feed bank registers in the middle of the band from the
# write channel at its west end. A new cell goes where its loads are, as the
# placer put the release's cones, so that only the shared inputs run along
# the band: placed at the centre of its placed pins, the first trial put the
# gates halfway and doubled the long wires, and global routing took 30
# minutes. A new register goes beside the clock leaf that it joins.
# Cells are taken from the registers' inputs back, and then legalized with
# every cell of the release locked, so that only new cells take sites.
proc eco_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
proc eco_place_at {inst iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set other_inst [$iterm getInst]
    if {$other_inst eq $inst || ![dict exists $::placed [$other_inst getName]]} continue
    lassign [eco_pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return 0
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  dict set ::placed [$inst getName] 1
  return 1
}
set waiting {}
foreach inst $added {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    if {![eco_place_at $inst [[$clock getNet] getITerms]]} {
      error "eco: no placed sink on the clock leaf of [$inst getName]"
    }
  } else {
    lappend waiting $inst
  }
}
for {set pass 0} {$pass < 50 && [llength $waiting] > 0} {incr pass} {
  set still {}
  foreach inst $waiting {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          lappend loads $other
        }
      }
    }
    set unplaced 0
    foreach other $loads {
      if {![dict exists $placed [[$other getInst] getName]]} {
        set unplaced 1
      }
    }
    if {$unplaced || ![eco_place_at $inst $loads]} {
      lappend still $inst
    }
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells have no placed loads"
}

proc eco_lock {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    if {$status eq "LOCKED"} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [dict get $::start_cells $name]
    }
  }
}
eco_lock LOCKED
detailed_placement
eco_lock start

# Repairs of the new nets
# The release's own extraction stands for the nets that kept their pins,
# and the new nets are estimated from their placement. A net of the release
# that a new cone reads gains loads all along the band: in the first full
# trial without this repair, sign-off read 1,365 fF on a placement buffer of
# the release, slews up to 15.9 ns, fanouts up to 20 and a setup miss of
# 6.4 ns through them. Slew, capacitance and the kit's fanout limit of 8
# are repaired with buffers, then setup, then hold. As in the release's
# post-route round, the repairs keep some margin and use no small buffers,
# whose nets came out over their limits on the extraction.
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# No cell of the release may change its size: every cell but the larger
# buffers is barred from the repairs, and a buffer of the release that a
# repair still resized is set back. The small buffers are barred as in the
# release's post-route round, whose nets came out over their limits on the
# extraction.
set repair_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set barred {}
foreach lib_cell [get_lib_cells */sg13g2_*] {
  if {[lsearch -exact $repair_cells [get_name $lib_cell]] < 0} {
    lappend barred $lib_cell
  }
}
set_dont_use $barred
set_max_fanout 8 [current_design]
repair_design -cap_margin 15 -slew_margin 10 -verbose
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
unset_dont_use $barred
repair_timing -hold -hold_margin 0.08 -verbose
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    puts "eco: $name of the release was resized to [[$inst getMaster] getName], set back"
    $inst swapMaster [eco_master [dict get $start_masters $name]]
    incr restored
  }
}
puts "eco: $restored cells of the release set back to their size"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
source $::env(TOP_ROOT)/flow/srx_top/channels.tcl
srx_leave_channels
eco_lock LOCKED
detailed_placement
eco_lock start
check_placement -verbose

# Nets whose pins were added, removed or moved are routed again.
set after [net_pins]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net isSpecial] || [llength [$net getITerms]] == 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route"

global_route -end_incremental
foreach net $dead_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal Metal2-TopMetal1
# The router gets the flow's seed and at most 20 passes. With buffers on the
# read nets it kept 7 markers from its twelfth pass on, with the seed and
# without. The nets that remaining markers name lose their wires and are
# routed again, at most twice.
set route_args [list -or_seed 7 -droute_end_iter 20 -verbose 1]
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt {*}$route_args
proc eco_marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  foreach line [split [read [open $report]] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}
for {set pass 0} {$pass < 2} {incr pass} {
  set names [eco_marker_nets $::env(REPORT_DIR)/eco_route_drc.rpt]
  puts "eco: [llength $names] nets named by the router's markers: [lrange $names 0 19]"
  if {[llength $names] == 0} break
  file copy -force $::env(REPORT_DIR)/eco_route_drc.rpt $::env(REPORT_DIR)/eco_route_drc_$pass.rpt
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt {*}$route_args
}

# What changed, for the run record and the sign-off configuration
set added_names {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  if {![dict exists $start_cells $name]} {
    lappend added_names $name
  }
}
set stream [open $::env(REPORT_DIR)/eco_changes.txt w]
puts $stream "added [llength $added_names]"
foreach name [lsort $added_names] {
  puts $stream "added $name"
}
puts $stream "removed [llength $removed]"
foreach name [lsort $removed] {
  puts $stream "removed $name"
}
puts $stream "rerouted [llength $rerouted]"
close $stream
puts "eco: [llength $added_names] cells added, [llength $removed] removed, [llength $rerouted] nets routed again"
# The antenna repair, fill and the final database are a session of their
# own (eco_antenna.tcl): here repair_antennas stopped with a segmentation
# fault on the nets of the swept cells.
foreach net $dead_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
write_db $::env(OUT_ODB)
