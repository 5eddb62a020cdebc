# Flow checks that stop the run on constraints, macros and supplies

# Every endpoint constrained, every register clocked, no loop. An endpoint
# that only an asynchronous input reaches counts as constrained when a
# set_max_delay bounds it.
proc srx_check_constrained {stage} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set faults {}
  set bounded 0
  set listing 0
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        lappend faults "unknown endpoint $name"
      } elseif {[llength [find_timing_paths -to $pin -path_delay max]]} {
        incr bounded
      } else {
        lappend faults "unconstrained endpoint $name"
      }
    } elseif {$line ne ""} {
      set listing 0
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 49] "\n"]
    error "$stage: check_setup is not clean ([llength $faults] faults)"
  }
  puts "$stage: check_setup clean, $bounded endpoints bounded only by set_max_delay"
}

# Macros placed inside the core, on the manufacturing grid, apart
proc srx_check_macros {stage} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {![llength $macros]} {
    error "$stage: no macro found"
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x $y) is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "$stage: [llength $faults] illegal macro placements"
  }
  puts "$stage: [llength $macros] macros legal"
}

# Every supply pin on its net, every net on the grid, every macro supply
# port landed on by a via from the strap above. Before the cells are legal,
# the grid check leaves them out (floorplanning).
proc srx_check_supplies {stage {floorplanning 0}} {
  set block [ord::get_db_block]
  set faults {}

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set options [expr {$floorplanning ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} result] || !$result} {
      lappend faults "[$net getName] fails check_power_grid: $result"
    }
  }

  set ports 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {![info exists vias([$net getName])]} {
        set vias([$net getName]) [srx_via_boxes $net]
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set pin_layer [$layer getName]
        incr ports
        set landed 0
        set candidates {}
        if {[dict exists $vias([$net getName]) $pin_layer]} {
          set candidates [dict get $vias([$net getName]) $pin_layer]
        }
        foreach via $candidates {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$rect xMax] && [$rect xMin] < $x1 &&
              $y0 < [$rect yMax] && [$rect yMin] < $y1} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          lappend faults "[$inst getName]/[$mterm getName] port at ([$rect xMin] [$rect yMin]) has no via"
        }
      }
    }
  }
  if {!$ports} {
    lappend faults "no macro supply port found"
  }

  if {[llength $faults]} {
    puts [join [lrange $faults 0 49] "\n"]
    error "$stage: [llength $faults] supply connection faults"
  }
  puts "$stage: supply pins connected, $ports macro supply ports landed on"
}

# Boxes of the vias in a supply net's special wiring, by bottom layer
proc srx_via_boxes {net} {
  set boxes [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      set bottom [[$via getBottomLayer] getName]
      dict lappend boxes $bottom [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}
