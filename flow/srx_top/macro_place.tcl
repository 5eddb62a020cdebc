# Partitions, keep-outs and pins of srx_top
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]
set tech [[ord::get_db] getTech]

# Partitions in a row along the north edge, west to east by name
# Each origin is put on the 0.48 um track grid, so the partition pins line up
# with the top's tracks.
source [file join [file dirname [info script]] link_row.tcl]
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srx_link"} {
    lappend links [list [$inst getName] $inst]
  }
}
set links [lsort -index 0 $links]
if {[llength $links] != 4} {
  error "expected four srx_link instances, found [llength $links]"
}

set link_width [expr {[[[lindex $links 0 1] getMaster] getWidth] / double($units)}]
set link_height [expr {[[[lindex $links 0 1] getMaster] getHeight] / double($units)}]
set link_bottom [expr {$die_top - $::env(NORTH_STRIP) - $link_height}]
set link_bottom [expr {round($link_bottom / 0.005) * 0.005}]
set origins [link_origins 4 $link_width $::env(SIDE_MARGIN) $::env(LINK_SPACING) 0.48]
foreach entry $links x $origins {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $units)}] [expr {round($link_bottom * $units)}]
  $inst setPlacementStatus FIRM
  puts "Placed [lindex $entry 0] at ($x, $link_bottom)"
}
set link_top [expr {$link_bottom + $link_height}]

# Keep-outs beside the partitions
# Cells go only into the north strip and the south band. The channels between
# the partitions and the side margins carry wires alone.
set edges [list 0.0]
foreach entry $links {
  set box [[lindex $entry 1] getBBox]
  lappend edges [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]
}
lappend edges $die_width
foreach {left right} $edges {
  odb::dbBlockage_create $block [expr {round($left * $units)}] [expr {round($link_bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($link_top * $units)}]
}

# Pin shapes
proc pin_size {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($units)}]
  set length [expr {max(1.0, [$layer getArea] / $width)}]
  return [list $width $length]
}

# Link pins, each right above its partition pin
foreach entry $links {
  set inst [lindex $entry 1]
  regexp {([0-9]+)$} [lindex $entry 0] -> link
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(link_|lclk$)} $name]} continue
    if {$name eq "lclk"} {
      set port lclk$link
    } else {
      set port link${link}_[string range $name 5 end]
    }
    if {[$block findBTerm $port] eq "NULL"} {
      error "partition pin [lindex $entry 0]/$name has no top port $port"
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    place_pin -pin_name $port -layer $layer -location [list $x $die_top] \
      -pin_size [pin_size $layer] -force_to_die_boundary
  }
}

# Pixel pins at the centre of the south edge, with the panel clock among them
set pixels {}
foreach bterm [$block getBTerms] {
  if {[string match px_* [$bterm getName]]} {
    lappend pixels [$bterm getName]
  }
}
set pixels [lsort -dictionary $pixels]
set pixels [linsert $pixels [expr {[llength $pixels] / 2}] pclk]
set pitch 1.92
set x [expr {$die_width / 2.0 - $pitch * ([llength $pixels] - 1) / 2.0}]
foreach port $pixels {
  place_pin -pin_name $port -layer Metal2 -location [list $x 0.0] \
    -pin_size [pin_size Metal2] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Register, reset and test pins up the west edge from the band
set west {}
foreach pattern {rst_n aclk s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* scan_en test_mode scan_in* scan_out*} {
  set group {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [lsearch -exact $west [$bterm getName]] < 0} {
      lappend group [$bterm getName]
    }
  }
  lappend west {*}[lsort -dictionary $group]
}
set pitch 1.26
set y 10.08
foreach port $west {
  place_pin -pin_name $port -layer Metal3 -location [list 0.0 $y] \
    -pin_size [lreverse [pin_size Metal3]] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      error "top port [$bterm getName] has no place in the floorplan"
    }
  }
  if {![llength [$bterm getBPins]]} {
    error "top port [$bterm getName] has no place in the floorplan"
  }
}
