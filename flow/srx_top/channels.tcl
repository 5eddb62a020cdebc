# Cells out of the wire-only channels

# The channels between the partitions, and the side margins, are hard
# placement blockages from the partition tops down to the band: they carry
# wires alone. Where the band is full, the global router detours a band net
# up such a channel, and the repairs at global route then put a buffer on
# the detour, over 100 rows from any free row, where the detailed placer
# cannot legalize it (DPL-0036, on a buffer at 722 um up the channel between
# u_link1 and u_link2). Each movable cell inside a hard blockage goes to the
# nearer of the rows just below or just above it, at the same x, for the
# detailed placer to legalize. Cells over a partition go the same way.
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
      if {$cy - [$area yMin] <= [$area yMax] - $cy} {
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
