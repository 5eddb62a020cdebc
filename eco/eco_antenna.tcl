# Antenna repair and fill of the ECO's routed top, in a session of its own
source $::env(TOP_ROOT)/flow/scripts/strict_sdc.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $::env(TOP_ROOT)/flow/srx_top/wire_rc.tcl

# Nets left with no pin by the sweep
set block [ord::get_db_block]
set empty 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: $empty nets with no pin destroyed"

# Diodes
# The changed nets can break the antenna rules. repair_antennas stopped
# with a segmentation fault in its diode placement (dbInst::getBBox in
# RepairAntennas::setDiodeLoc) on this database, in this session as in the
# ECO's own, so each violating pin gets a diode beside its cell here: the
# diode is legalized with every other cell locked, and the net routed again.
# This runs until the check is clean, at most three times.
set_routing_layers -signal Metal2-TopMetal1
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc eco_violations {report} {
  check_antennas -report_file $report
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst pin_name]} {
      set pin [list $net $inst $pin_name]
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && $pin ne "" && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}
for {set round 0} {$round < 3} {incr round} {
  set violations [eco_violations $::env(REPORT_DIR)/eco_antenna_$round.txt]
  puts "eco: round $round, [llength $violations] pins over the antenna ratio"
  if {[llength $violations] == 0} break
  global_route -start_incremental
  set nets {}
  set new {}
  foreach item $violations {
    lassign $item net_name inst_name pin_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "eco: antenna report names $inst_name or $net_name, not in the database"
    }
    set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes]
    incr diodes
    [$diode findITerm A] connect $net
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend new $diode
    lappend nets $net
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/eco_antenna_drc.rpt -or_seed 7 -droute_end_iter 20 -verbose 1
}
if {[llength [eco_violations $::env(REPORT_DIR)/eco_antenna_final.txt]] > 0} {
  error "eco: antenna violations left after three rounds"
}
puts "eco: $diodes diodes added"
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $::env(OUT_ODB)
