# Scan flops replaced before the grid, and chains stitched by location one clock domain each

# A flop's Q net, made if Q was left open
proc srx_q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# scan_replace swaps every flop for its scan twin and keeps its name and
# connections. On IHP it crashes once the grid is built, so it runs right
# after the floorplan. The scan enable is joined here, the chains after
# global placement.
#
# The swap makes new instances, so exceptions that name the old flops would
# be left empty and written out broken. They are unset first, and the SDC is
# read again once the scan flops are in.
proc srx_scan_replace {enable_port sdc} {
  set block [ord::get_db_block]

  foreach from [list [all_registers] [all_inputs]] {
    unset_path_exceptions -from $from -to [all_registers]
    unset_path_exceptions -hold -from $from -to [all_registers]
  }
  scan_replace

  set plain {}
  set scan {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
      lappend scan $inst
    } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  if {[llength $plain]} {
    puts [join [lrange $plain 0 19] "\n"]
    error "scan_replace left [llength $plain] flops or latches without a scan twin"
  }
  if {![llength $scan]} {
    error "scan_replace found no flop"
  }

  set bterm [$block findBTerm $enable_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $enable_port"
  }
  set enable [$bterm getNet]
  # Until the chains are stitched, each flop shifts from its own Q, so no
  # scan input is left open and unconstrained.
  foreach inst $scan {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [srx_q_net $inst]
  }
  puts "scan_replace: [llength $scan] scan flops, SCE on $enable_port"

  read_sdc $sdc
}

# Clock port that reaches a pin, through buffers, inverters and clock gates
proc srx_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {slgcp|lgcp} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Flops in strips across x, up the even strips and down the odd ones, so that
# a chain with an even number of strips starts and ends at the south edge
proc srx_scan_order {flops strips} {
  set xs {}
  foreach inst $flops { lappend xs [lindex [$inst getLocation] 0] }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set width [expr {max(1.0, double($x1 - $x0 + 1) / $strips)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {min($strips - 1, int(($x - $x0) / $width))}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Index of the flop with a reset nearest the end of a walk, or -1. A reset
# pin on a tie cell or on no net is no reset.
proc srx_scan_last {flops} {
  set end [lindex $flops end]
  lassign [$end getLocation] x0 y0
  set best -1
  set best_distance 0
  set index 0
  foreach inst $flops {
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
      set driven 0
      foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && ![regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
          set driven 1
        }
      }
      if {[llength [[$reset getNet] getBTerms]]} {
        set driven 1
      }
      if {$driven} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    incr index
  }
  return $best
}

# An output port moved onto a new driver net, with the tie cell that drove
# it when nothing else uses it
proc srx_move_output {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
    } else {
      incr loads
    }
  }
  if {!$loads && ![llength [$old getBTerms]]} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $old
  }
}

# chains: list of {scan_in_port scan_out_port clock_port part parts strips}.
# A domain split into several chains is cut by x into parts. Flops whose
# names match an early pattern (synchronizer first stages) lead their chain,
# so that no chain ends on one.
proc srx_scan_stitch {chains early_patterns} {
  set block [ord::get_db_block]

  set domains [dict create]
  set unclocked {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    set root [srx_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      lappend unclocked [$inst getName]
    } else {
      dict lappend domains $root $inst
    }
  }
  if {[llength $unclocked]} {
    puts [join [lrange $unclocked 0 19] "\n"]
    error "scan: [llength $unclocked] scan flops reach no clock port"
  }

  set stitched 0
  foreach chain $chains {
    lassign $chain in_port out_port clock part parts strips
    if {![dict exists $domains $clock]} {
      error "scan: no flop on clock $clock"
    }
    set members [dict get $domains $clock]

    # Cut the domain by x
    set byx {}
    foreach inst $members { lappend byx [list [lindex [$inst getLocation] 0] [$inst getName] $inst] }
    set byx [lsort -integer -index 0 [lsort -index 1 $byx]]
    set size [expr {([llength $byx] + $parts - 1) / $parts}]
    set flops {}
    foreach item [lrange $byx [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      lappend flops [lindex $item 2]
    }

    set ordered [srx_scan_order $flops $strips]
    set early {}
    set rest {}
    foreach inst $ordered {
      set name [$inst getName]
      set hit 0
      foreach pattern $early_patterns {
        if {[string match $pattern $name]} { set hit 1 }
      }
      if {$hit} { lappend early $inst } else { lappend rest $inst }
    }
    if {![llength $rest]} {
      error "scan: chain $in_port holds only synchronizer first stages"
    }

    # The chain ends on a flop with a working reset, the one nearest the
    # end of the walk. A flop without one can sit behind a gate that stays
    # closed after reset, and its scan output would then stay unknown.
    set last [srx_scan_last $rest]
    if {$last < 0} {
      error "scan: chain $in_port has no flop with a reset to end on"
    }
    set rest [concat [lreplace $rest $last $last] [list [lindex $rest $last]]]
    set ordered [concat $early $rest]

    set in_bterm [$block findBTerm $in_port]
    set out_bterm [$block findBTerm $out_port]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      error "scan: port $in_port or $out_port is missing"
    }
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${in_port}_net"]
      $in_bterm connect $previous
    }
    foreach inst $ordered {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [srx_q_net $inst]
    }
    srx_move_output $out_bterm $previous
    incr stitched [llength $ordered]
    puts "scan: $in_port -> $out_port on $clock, [llength $ordered] flops, [llength $early] synchronizer first stages at the head"
  }

  set total 0
  dict for {clock members} $domains { incr total [llength $members] }
  if {$stitched != $total} {
    error "scan: $stitched of $total scan flops stitched"
  }
}
