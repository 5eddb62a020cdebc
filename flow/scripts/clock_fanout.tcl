# Clock nets over the kit's fanout limit, split after the tree is built

# The tree builder can leave a branch point with more loads than the
# Liberty fanout limit of 8 (the top of a gated branch's H-tree drove 16
# leaf buffers). Every load of such a net gets one new buffer level, in
# groups of at most limit loads taken in order of x, so the branch stays
# balanced within itself.
proc srx_split_clock_fanout {limit buffer} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [$iterm getInst] $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    if {$groups > $limit} {
      error "clock net [$net getName]: [llength $loads] loads need more than one new level"
    }
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y inst iterm
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / double([llength $members]) / $dbu}]
      set y [expr {$sum_y / double([llength $members]) / $dbu}]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
        -buffer_name "clksplit_${split}_$group" -net_name "clksplit_${split}_$group"
    }
    puts "clock net [$net getName]: [llength $loads] loads split over $groups buffers"
    incr split
  }
  puts "clock fanout: $split nets split"
}

# Leaf nets spread along the band, regrouped onto nearby leaves

# The tree builder's clusters keep to their diameter only where sinks are
# dense. In the top's band a leaf buffer drove registers up to 1.4 mm apart,
# and the far clock pins read over 150 ps of slew. The loads of such a net
# are cut by x into groups of at most span um, and the group nearest the
# buffer stays. Each other group moves to the nearest leaf of the same
# branch (the same gate or port above the buffers) that has room for it
# under the fanout limit and whose buffer's output arrives within tolerance
# ns of the old one, so that the group keeps its arrival. A group with no
# such leaf within span um gets a copy of its buffer at its centre, fed from
# the same net as the buffer. Only leaf nets, whose loads are all clock
# pins, are regrouped. The tree builder's dummy loads (see srx_dummy_load)
# neither make a net an inner one nor move: the rd_clk and register-bank
# leaves that read 160 to 209 ps at the typical corner on the clean build
# of the fourth full pass each had one, and were skipped for it. The clocks
# must be propagated.
proc srx_clock_branch {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set inst $driver
  }
  return ""
}

# The tree builder hangs dummy loads (an inverter or buffer whose output
# drives nothing) on leaf nets to even out their capacitance. They count as
# clock pins when a leaf buffer moves to its loads.
proc srx_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 1
      }
      return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1}]
    }
  }
  return 0
}

proc srx_leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

# The loads of a leaf net less its dummy loads
proc srx_real_loads {net} {
  set loads {}
  foreach load [srx_leaf_loads $net] {
    if {![srx_dummy_load [[lindex $load 2] getInst]]} {
      lappend loads $load
    }
  }
  return $loads
}

# Distance in um from a leaf buffer's output pin to the farthest of its real
# loads
proc srx_far_load {net driver} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[$driver findITerm X] getAvgXY] found dx dy
  set far 0
  foreach load [srx_real_loads $net] {
    set distance [expr {(abs([lindex $load 0] - $dx) + abs([lindex $load 1] - $dy)) / double($dbu)}]
    if {$distance > $far} {
      set far $distance
    }
  }
  return $far
}

proc srx_split_clock_leaves {span limit tolerance} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($span * $dbu)}]

  # Leaf nets by branch
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} continue
    set loads [srx_leaf_loads $net]
    if {![llength $loads]} continue
    set inner 0
    foreach load $loads {
      set inst [[lindex $load 2] getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && ![srx_dummy_load $inst]} {
        set inner 1
      }
    }
    if {$inner} continue
    set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    if {$arrival eq ""} {
      error "clock leaves: no arrival at [$driver getName]/X"
    }
    dict lappend leaves [srx_clock_branch $driver] [list $net $driver $arrival]
  }

  set moved 0
  set kept 0
  set copies {}
  dict for {branch members} $leaves {
    foreach member $members {
      lassign $member net driver arrival
      set loads [srx_real_loads $net]
      if {![llength $loads]} continue
      set xs [lmap load $loads {lindex $load 0}]
      if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $reach} continue

      # Groups along x
      set groups {}
      set group {}
      set start 0
      foreach load [lsort -integer -index 0 $loads] {
        if {[llength $group] && [lindex $load 0] - $start > $reach} {
          lappend groups $group
          set group {}
        }
        if {![llength $group]} {
          set start [lindex $load 0]
        }
        lappend group $load
      }
      lappend groups $group

      # The group nearest the buffer keeps it
      set dx [lindex [$driver getLocation] 0]
      set keep -1
      set best 0
      set index 0
      foreach group $groups {
        set gx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        if {$keep < 0 || abs($gx - $dx) < $best} {
          set best [expr {abs($gx - $dx)}]
          set keep $index
        }
        incr index
      }

      set index 0
      foreach group $groups {
        if {$index == $keep} {
          incr index
          continue
        }
        incr index
        set gx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set gy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set target ""
        set best 0
        foreach other $members {
          lassign $other other_net other_driver other_arrival
          if {[$other_net getName] eq [$net getName]} continue
          if {abs($other_arrival - $arrival) > $tolerance} continue
          if {[llength [srx_leaf_loads $other_net]] + [llength $group] > $limit} continue
          lassign [$other_driver getLocation] ox oy
          set distance [expr {abs($ox - $gx) + abs($oy - $gy)}]
          if {$distance <= $reach && ($target eq "" || $distance < $best)} {
            set target $other_net
            set best $distance
          }
        }
        if {$target eq ""} {
          # No leaf in reach: a copy of the buffer at the group's centre
          set name "clkleaf_[llength $copies]"
          set copy [odb::dbInst_create $block [$driver getMaster] $name]
          set output [odb::dbNet_create $block "${name}_net"]
          $output setSigType CLOCK
          [$copy findITerm A] connect [[$driver findITerm A] getNet]
          [$copy findITerm X] connect $output
          foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $output
          }
          $copy setLocation [expr {round($gx)}] [expr {round($gy)}]
          $copy setPlacementStatus PLACED
          lappend copies $name
          incr kept [llength $group]
          continue
        }
        foreach load $group {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $target
        }
        incr moved [llength $group]
      }
    }
  }
  puts "clock leaves: $moved clock pins moved to nearer leaves, $kept on [llength $copies] copies of their buffer"
}

# Leaf buffers far from their loads

# The tree builder placed some leaf buffers at a branch point up to 1.2 mm
# from the registers that they drive, so the long wire and its slew were on
# the leaf net (up to 384 ps at the typical corner against 150). Moving such
# a buffer towards its loads puts part of that wire on its input net, where
# no register clock pin sees its slew, but delays its loads and its
# parent's other loads: moved all the way, the far register-bank leaves came
# 0.2 ns later than the rest of aclk. So a leaf net whose worst clock pin
# slew (as estimated here, at the worst corner loaded) is over target ns
# gets the least change that brings it under target, or else the one with
# the least slew: its buffer becomes the stronger cell where it stands, or
# moves a quarter, a half, three quarters or all of the way to the centre
# of its loads, as it is or as the stronger cell. The estimate alone is not
# enough: on the clean build of the fourth full pass it put sg13g2_buf_16
# leaves with loads 600 to 1,000 um away at 0.13 ns at the slow corner,
# and sign-off's extraction read 0.19 to 0.21 ns at the typical one. Every
# clock pin under 200 um from its driver read at most 0.09 ns there. So a
# change must also bring the farthest real load within reach um of the
# buffer; of the changes that fail, the one with the least larger ratio to
# its bound is kept. Dummy loads move with the buffer. Run after
# srx_split_clock_leaves, before the placement is legalized, with the
# clocks propagated.
proc srx_leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A candidate's badness: 0 when both its estimated slew and its farthest
# real load are within bounds, else the larger of the two ratios
proc srx_leaf_badness {slew far target reach} {
  if {$slew <= $target && $far <= $reach} {
    return 0.0
  }
  return [expr {max($slew / $target, $far / $reach)}]
}

proc srx_move_far_leaves {target reach stronger} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  estimate_parasitics -placement
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} continue
    set loads [srx_leaf_loads $net]
    if {![llength $loads]} continue
    set inner 0
    set dummies {}
    foreach load $loads {
      set inst [[lindex $load 2] getInst]
      if {[srx_dummy_load $inst]} {
        lappend dummies $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        set inner 1
      }
      # Nets into a hardened block or macro keep their driver beside its pin
      if {[[$inst getMaster] isBlock]} {
        set inner 1
      }
    }
    if {$inner} continue
    set loads [srx_real_loads $net]
    if {![llength $loads]} continue
    set before [srx_leaf_slew $net]
    set before_far [srx_far_load $net $driver]
    set best_badness [srx_leaf_badness $before $before_far $target $reach]
    if {$best_badness == 0.0} continue
    set gx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
    set gy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    set box [$driver getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set dx [expr {$gx - ($x0 + [$box getDX] / 2.0)}]
    set dy [expr {$gy - ($y0 + [$box getDY] / 2.0)}]
    # Dummy loads keep their place beside the buffer
    set offsets {}
    foreach dummy $dummies {
      lassign [$dummy getLocation] ux uy
      lappend offsets [list $dummy [expr {$ux - $x0}] [expr {$uy - $y0}]]
    }
    set master [[$driver getMaster] getName]
    set best [list 0.0 $master]
    set best_slew $before
    set best_far $before_far
    foreach step {0.0 0.25 0.5 0.75 1.0} {
      foreach size [list $master $stronger] {
        if {$step == 0.0 && $size eq $master} continue
        set nx [expr {round($x0 + $step * $dx)}]
        set ny [expr {round($y0 + $step * $dy)}]
        $driver setLocation $nx $ny
        foreach offset $offsets {
          lassign $offset dummy ox oy
          $dummy setLocation [expr {$nx + $ox}] [expr {$ny + $oy}]
        }
        replace_cell [get_cells [$driver getName]] $size
        estimate_parasitics -placement
        set slew [srx_leaf_slew $net]
        set far [srx_far_load $net $driver]
        set badness [srx_leaf_badness $slew $far $target $reach]
        if {$badness < $best_badness} {
          set best [list $step $size]
          set best_slew $slew
          set best_far $far
          set best_badness $badness
        }
        if {$badness == 0.0} break
      }
      if {$badness == 0.0} break
    }
    lassign $best best_step best_size
    set nx [expr {round($x0 + $best_step * $dx)}]
    set ny [expr {round($y0 + $best_step * $dy)}]
    $driver setLocation $nx $ny
    foreach offset $offsets {
      lassign $offset dummy ox oy
      $dummy setLocation [expr {$nx + $ox}] [expr {$ny + $oy}]
      $dummy setPlacementStatus PLACED
    }
    replace_cell [get_cells [$driver getName]] $best_size
    $driver setPlacementStatus PLACED
    estimate_parasitics -placement
    puts [format "clock leaves: %s moved %.0f um (%.0f%% of the way to its %d loads) as %s, slew %.3f to %.3f ns, farthest load %.0f to %.0f um" \
      [$driver getName] [expr {$best_step * (abs($dx) + abs($dy)) / $dbu}] [expr {100 * $best_step}] \
      [llength $loads] $best_size $before $best_slew $before_far $best_far]
    incr moved
  }
  puts "clock leaves: $moved leaf buffers moved towards their loads or made stronger"
}

# Clock pins of registers and clock gates over reach um from their driver,
# counted after the leaf steps (a buffer or delay cell load is not counted)
proc srx_report_far_clock_pins {reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate|antenna)} [[$inst getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance > $reach} {
        puts [format "clock pins: %s/%s %.0f um from %s" [$inst getName] [[$iterm getMTerm] getName] \
          $distance [[$driver getInst] getName]]
        incr count
      }
    }
  }
  puts "clock pins: $count over $reach um from their driver"
}
