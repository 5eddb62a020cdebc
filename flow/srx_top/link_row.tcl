# Partition origins along the row, west to east
# The west margin and each step are rounded down to the track grid, so every
# origin lies on the grid and no channel is wider than the spacing asked for.
proc link_origins {count link_width side_margin spacing grid} {
  set x [expr {floor($side_margin / $grid + 1e-6) * $grid}]
  set origins {}
  for {set index 0} {$index < $count} {incr index} {
    lappend origins $x
    set x [expr {floor(($x + $link_width + $spacing) / $grid + 1e-6) * $grid}]
  }
  return $origins
}
