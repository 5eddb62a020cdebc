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
# pins, are regrouped. The clocks must be propagated.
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
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[[lindex $load 2] getInst] getMaster] getName]]} {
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
      set loads [srx_leaf_loads $net]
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
