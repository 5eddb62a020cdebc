# Floorplan helpers for pin rows and corner macros

# Ports whose names match any pattern, by pattern and then in bus bit order
proc srx_ports {patterns} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set index 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
          set base $name
          set bit -1
        }
        lappend keyed [list $index $base $bit $name]
        break
      }
      incr index
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# One row of pins along the north or south die edge, centred on x (um), one
# pin every pitch (um) with the layers taken in turn
proc srx_place_pin_row {names edge center pitch layers} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
  set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set start [expr {round($start / $pitch) * $pitch}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
    incr index
  }
  return [list $start [expr {$start + ($index - 1) * $pitch}]]
}

# A macro flush with one corner of the core, with its halo. The halo is kept
# in the master's frame and as a box, so it can't differ between opposite
# sides. Its outer sides lie beyond the core edges, so spine_halo is given to
# both upright sides and pin_halo to both level ones.
proc srx_place_corner_macro {inst corner orient pin_halo spine_halo} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch $corner {
    northwest { set x [$core xMin]; set y [expr {[$core yMax] - $height}] }
    northeast { set x [expr {[$core xMax] - $width}]; set y [expr {[$core yMax] - $height}] }
    southwest { set x [$core xMin]; set y [$core yMin] }
    southeast { set x [expr {[$core xMax] - $width}]; set y [$core yMin] }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  set spine [expr {round($spine_halo * $dbu)}]
  set pin [expr {round($pin_halo * $dbu)}]
  odb::dbBox_create $inst $spine $pin $spine $pin
  puts "[$inst getName]: $orient at ([expr {$x / double($dbu)}] [expr {$y / double($dbu)}]), $corner"
}
