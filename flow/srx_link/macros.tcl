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
# Once the tree is built, every link input needs about 2.3 ns of hold delay
# (three delay cells), placed between its pin and its input register at the
# top of the spine. The placer is held to 45% there, so that those cells
# find rows without moving far.
set block [ord::get_db_block]
set west [[[lindex [lsearch -inline -index 0 -glob $srams *u_sram0*] 1] getBBox] xMax]
set east [[[lindex [lsearch -inline -index 0 -glob $srams *u_sram1*] 1] getBBox] xMin]
set bottom [[[lindex [lsearch -inline -index 0 -glob $srams *u_sram0*] 1] getBBox] yMin]
set top [[$block getCoreArea] yMax]
set spine [odb::dbBlockage_create $block $west $bottom $east $top]
$spine setMaxDensity 45
puts "north spine held to 45% from ([expr {$west / 1000.0}] [expr {$bottom / 1000.0}]) to ([expr {$east / 1000.0}] [expr {$top / 1000.0}])"
