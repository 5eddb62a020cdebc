# Latency-balancing delay lines, rebuilt from delay cells

# The tree builder balances a short branch against a deep one with a line of
# its clock buffers (delaybuf_*), up to 20 sg13g2_buf_8 in a row. Those lines
# sit ahead of the clock gates, so they toggle while the branches behind the
# gates are stopped, and in the first full run they drew half of the idle
# power. Each run of buffers between two taps of a line is replaced here by
# delay cells with the same delay, and only the buffer that drives the tap is
# kept, resized to tap_cell, which is enough for the one or two clock pins
# that a tap drives.

proc srx_line_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc srx_is_line_buffer {inst} {
  string match "delaybuf_*" [$inst getName]
}

# The next buffer of a line, if the net feeds that buffer alone
proc srx_line_next {inst} {
  set loads [srx_line_load [[$inst findITerm X] getNet]]
  if {[llength $loads] != 1} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {![srx_is_line_buffer $next]} {
    return ""
  }
  return $next
}

# Late arrival at a pin. A clock port is the clock's source, at zero, since
# the SDC gives no source latency.
proc srx_arrival {name} {
  if {[string first / $name] < 0} {
    return 0.0
  }
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq ""} {
    error "delay lines: no clock arrival at $name"
  }
  return $arrival
}

# Latest arrival one stage past a buffer's loads: at the output of a gate
# or buffer that it drives, since their delay follows the slew that the
# buffer's wire gives them, and at the clock pin of a register or macro
proc srx_tap_arrival {inst} {
  set latest ""
  foreach iterm [srx_line_load [[$inst findITerm X] getNet]] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {lgcp} $master]} {
      set pin [$load getName]/GCLK
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set pin [$load getName]/X
    } else {
      set pin [$load getName]/[[$iterm getMTerm] getName]
    }
    set arrival [srx_arrival $pin]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "delay lines: [$inst getName] drives nothing"
  }
  return $latest
}

# Clock pins reached from a net through buffers, delay cells and clock
# gates, hardened blocks left out
proc srx_net_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    foreach iterm [srx_line_load $current] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {lgcp} $master]} {
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[[$load getMaster] getType] ne "BLOCK" || [string match RM_* $master]} {
        lappend sinks [$load getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

proc srx_mean_arrival {pins} {
  if {![llength $pins]} {
    return ""
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [srx_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The clock port above a buffer
proc srx_line_root {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set master [[$inst getMaster] getName]
    set input [expr {[regexp {lgcp} $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set inst $driver
  }
  error "delay lines: [$inst getName] reaches no clock port"
}

proc srx_rebuild_delay_lines {delay_cells tap_cell} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  # Runs of buffers with no tap between them
  set runs {}
  foreach inst [$block getInsts] {
    if {![srx_is_line_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    set feeds_only_this [expr {[llength [srx_line_load $input]] == 1}]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$feeds_only_this && $driver ne "" && [srx_is_line_buffer $driver] && [srx_line_next $driver] ne "" && [[srx_line_next $driver] getName] eq [$inst getName]} {
      continue
    }
    set run [list $inst]
    while {[set next [srx_line_next [lindex $run end]]] ne ""} {
      lappend run $next
    }
    lappend runs $run
  }

  # Upstream runs first, so that each run sees the ones above it rebuilt
  set keyed {}
  foreach run $runs {
    lappend keyed [list [srx_arrival [[lindex $run 0] getName]/A] $run]
  }
  set runs [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]

  # The clock pins of each clock, for its mean arrival
  set clock_sinks [dict create]
  foreach run $runs {
    set root [srx_line_root [lindex $run 0]]
    if {![dict exists $clock_sinks $root]} {
      set bterm [$block findBTerm $root]
      dict set clock_sinks $root [srx_net_sinks [$bterm getNet]]
    }
  }

  set removed 0
  set added 0
  set index 0
  foreach run $runs {
    set first [lindex $run 0]
    set last [lindex $run end]
    set source [[$first findITerm A] getNet]
    set first_pin ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set first_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$source getBTerms] {
      set first_pin [$bterm getName]
    }
    if {$first_pin eq ""} {
      error "delay lines: [$source getName] has no driver"
    }
    set target [expr {[srx_tap_arrival $last] - [srx_arrival $first_pin]}]

    # The tree builder balanced on its own estimate. The run's target also
    # takes up the offset of the clock pins behind it from their clock's mean.
    set behind [srx_mean_arrival [srx_net_sinks [[$last findITerm X] getNet]]]
    set mean [srx_mean_arrival [dict get $clock_sinks [srx_line_root $first]]]
    set offset 0.0
    if {$behind ne ""} {
      set offset [expr {$mean - $behind}]
    }
    set target [expr {max(0.0, $target + $offset)}]
    lassign [$first getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    # The run without its last buffer, which moves to where the run began,
    # so that the source net keeps its short stub and the kept buffer drives
    # the wire to the tap
    set last_input [$last findITerm A]
    foreach inst [lrange $run 0 end-1] {
      set output [[$inst findITerm X] getNet]
      [$inst findITerm A] disconnect
      [$inst findITerm X] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    $last_input connect $source
    $last swapMaster [[ord::get_db] findMaster $tap_cell]
    $last setLocation $x $y
    estimate_parasitics -placement

    # Delay cells ahead of the kept buffer, each picked by the delay still
    # missing, until none would bring the run closer to its old delay
    set cells {}
    while 1 {
      set short [expr {$target - ([srx_tap_arrival $last] - [srx_arrival $first_pin])}]
      set best ""
      set best_error [expr {abs($short)}]
      foreach {cell delay} $delay_cells {
        set error [expr {abs($short - $delay)}]
        if {$error < $best_error} {
          set best $cell
          set best_error $error
        }
      }
      if {$best eq ""} break
      insert_buffer -buffer_cell $best -load_pins [get_pins [$last getName]/A] -location $location \
        -buffer_name clock_line_${index}_ -net_name clock_line_${index}_
      estimate_parasitics -placement
      lappend cells $best
      incr added
      incr index
      if {[llength $cells] > 40} {
        error "delay lines: [$last getName] needs over 40 delay cells"
      }
    }
    set got [expr {[srx_tap_arrival $last] - [srx_arrival $first_pin]}]
    puts [format "delay line %s: %d buffers, %.3f ns with %+.3f ns to the mean, now %s, %.3f ns" \
      [$last getName] [llength $run] $target $offset [lsort $cells] $got]
  }
  puts "delay lines: [llength $runs] runs, $removed buffers removed, $added cells added"
}
