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
