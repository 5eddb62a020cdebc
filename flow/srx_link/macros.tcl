# SRAMs of srx_link, one at each corner of the core
source $::env(SRX_SCRIPTS)/floorplan_util.tcl

# Every signal pin of the SRAM is on its master's bottom edge. The north
# pair stays R0 with its pins down and the south pair is mirrored (MX) with
# its pins up, so all four pin edges face the central channel.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != 4} {
  error "expected 4 SRAMs, found [llength $srams]"
}

set places {
  u_sram0 northwest R0
  u_sram1 northeast R0
  u_sram2 southwest MX
  u_sram3 southeast MX
}
foreach {name corner orient} $places {
  set match [lsearch -inline -index 0 -glob $srams "*${name}*"]
  if {$match eq ""} {
    error "no SRAM instance named *${name}*"
  }
  srx_place_corner_macro [lindex $match 1] $corner $orient 40.0 10.0
}

# Room in the north spine
# Once the tree is built, each of the 137 link inputs needs about 2.3 ns of
# hold delay, three delay cells or some 6,700 um2 in all, between its pin and
# its input register. A soft blockage keeps the placer out of the top 120 um
# of the spine (about 12,000 um2 of rows), and the repair after the tree then
# finds rows there, next to the pins.
set block [ord::get_db_block]
set west [[[lindex [lsearch -inline -index 0 -glob $srams *u_sram0*] 1] getBBox] xMax]
set east [[[lindex [lsearch -inline -index 0 -glob $srams *u_sram1*] 1] getBBox] xMin]
set top [[$block getCoreArea] yMax]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bottom [expr {$top - 120 * $dbu}]
set reserve [odb::dbBlockage_create $block $west $bottom $east $top]
$reserve setSoft
puts "north spine reserved for hold delay from ([expr {$west / double($dbu)}] [expr {$bottom / double($dbu)}]) to ([expr {$east / double($dbu)}] [expr {$top / double($dbu)}])"

# Room in front of the south pins
# The first run's output buffers sat in the two rows next to the 219 south
# pins, and the Metal4 pins' vias down to them left 38 Metal2 spacing
# markers at the pin ends that detailed routing did not clear. A hard
# blockage over the two rows in front of the pin row keeps the cells one
# row away, so every pin leaves on its own layer.
set south_x {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= [[$block getDieArea] yMin]} {
      lappend south_x [$box xMin] [$box xMax]
    }
  }
}
if {![llength $south_x]} {
  error "no pins found on the south edge"
}
set south_x [lsort -integer $south_x]
set core [$block getCoreArea]
set rows_height [expr {round(7.56 * $dbu)}]
set margin [expr {round(5.0 * $dbu)}]
set keepout [odb::dbBlockage_create $block [expr {[lindex $south_x 0] - $margin}] [$core yMin] \
  [expr {[lindex $south_x end] + $margin}] [expr {[$core yMin] + $rows_height}]]
puts "south pin rows kept clear from [expr {([lindex $south_x 0] - $margin) / double($dbu)}] to [expr {([lindex $south_x end] + $margin) / double($dbu)}] um"
