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
