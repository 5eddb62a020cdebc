# Cells out of the wire-only channels

# The channels between the partitions, and the side margins, are hard
# placement blockages from the partition tops down to the band: they carry
# wires alone. Where the band is full, the global router detours a band net
# up such a channel, and the repairs at global route then put a buffer on
# the detour, over 100 rows from any free row, where the detailed placer
# cannot legalize it (DPL-0036, on a buffer at 722 um up the channel between
# u_link1 and u_link2). Each movable cell inside a hard blockage goes to the
# rows just below or just above it, at the same x, on the side where most of
# the pins of its nets lie, for the detailed placer to legalize. Cells over a
# partition go the same way.

# Whether most of the other pins on a cell's nets lie below the height given.
# A buffer on a band net detoured up a channel then goes back to the band.
proc srx_pins_below {inst middle} {
  set below 0
  set above 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set other_box [[$other getInst] getBBox]
      if {([$other_box yMin] + [$other_box yMax]) / 2 < $middle} {
        incr below
      } else {
        incr above
      }
    }
  }
  return [expr {$below >= $above}]
}

proc srx_leave_channels {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend boxes [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area $boxes {
      if {$cx < [$area xMin] || $cx > [$area xMax] || $cy < [$area yMin] || $cy > [$area yMax]} continue
      set below [expr {[$area yMin] - [$box getDY]}]
      set above [$area yMax]
      if {[srx_pins_below $inst [expr {([$area yMin] + [$area yMax]) / 2}]]} {
        set y $below
      } else {
        set y $above
      }
      set from [$box yMin]
      $inst setLocation [$box xMin] $y
      puts [format "channels: %s moved from %.1f to %.1f um up" [$inst getName] \
        [expr {$from / double($units)}] [expr {$y / double($units)}]]
      incr moved
      break
    }
  }
  puts "channels: $moved cells moved out of the wire-only channels"
}

# A repair that legalizes its new buffers itself stops (DPL-0036) when one of
# them sits up a channel on a detoured route. The stray cells then go out of
# the channels and the repair runs again, at most three times.
proc srx_repair_outside_channels {args} {
  for {set round 1} {1} {incr round} {
    if {![catch {uplevel 1 $args} message]} break
    if {$round == 3 || ![string match "*DPL-0036*" $message]} {
      error $message
    }
    puts "channels: $args stopped on cells up a channel, round $round"
    srx_leave_channels
  }
  srx_leave_channels
}

