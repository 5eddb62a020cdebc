# Pins and scan flops of srx_link, after the floorplan is made
source $::env(SRX_SCRIPTS)/floorplan_util.tcl
source $::env(SRX_SCRIPTS)/scan.tcl
source $::env(SRX_SCRIPTS)/flow_checks.tcl

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Link side, north
# Pins take Metal2 and Metal4 in turn, so each layer sees one pin every
# second track.
set north [srx_ports {link_data* link_ctrl* link_valid lclk link_lock}]
lassign [srx_place_pin_row $north north $center 0.48 {Metal2 Metal4}] west east
puts "north pins: [llength $north] from $west to $east um"

# Panel side, south
set south [srx_ports {
  scan_in* scan_en test_mode rst_n pclk_rst_n cfg_* ctl_* rd_req rd_line* rd_go
  pclk rd_valid rd_fill rd_data* st_* scan_out*
}]
lassign [srx_place_pin_row $south south $center 0.48 {Metal2 Metal4}] west east
puts "south pins: [llength $south] from $west to $east um"

set placed [expr {[llength $north] + [llength $south]}]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "$placed of $ports ports placed"
}

# Scan flops
srx_scan_replace scan_en $::env(SRX_SDC)

srx_check_constrained floorplan
