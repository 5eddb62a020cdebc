# Tie cells shared between neighbours

# repair_tie_fanout gives every tied pin a tie cell of its own, and with a
# reset pin on every flop of the kit that came to about 3,000 cells. Once the
# cells are placed, ties of one kind within a square of bin um are merged so
# that each keeps up to fanout loads, and the others are removed.
proc srx_share_ties {bin fanout} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [expr {round($bin * $dbu)}]

  set groups [dict create]
  set before 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$inst getLocation] x y
    dict lappend groups [list $master [expr {$x / $size}] [expr {$y / $size}]] [list $inst $net]
    incr before
  }

  set removed 0
  dict for {key members} $groups {
    set keeper ""
    set loads 0
    foreach member $members {
      lassign $member inst net
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
      }
      if {$keeper eq "" || $loads + [llength $sinks] > $fanout} {
        set keeper $net
        set loads [llength $sinks]
        continue
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $keeper
      }
      incr loads [llength $sinks]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "ties: $before tie cells, $removed merged into neighbours, [expr {$before - $removed}] left"
}
