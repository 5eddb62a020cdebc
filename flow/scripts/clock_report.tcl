# Clock skew and insertion of a database with its tree built, one corner a session
# Reads SRX_ODB, SRX_SDC, SRX_CORNER and SRX_LIB_FILES, and SRX_SPEF where the
# layout is extracted (else SRX_PARASITICS: placement or global_routing).
source $::env(SRX_SCRIPTS)/strict_sdc.tcl
set ::clock_tree_built 1

set corner $::env(SRX_CORNER)
foreach lib $::env(SRX_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SRX_ODB)
read_sdc $::env(SRX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics placement
if {[info exists ::env(SRX_PARASITICS)]} {
  set parasitics $::env(SRX_PARASITICS)
}
if {$parasitics eq "spef"} {
  read_spef $::env(SRX_SPEF)
} elseif {$parasitics eq "global_routing"} {
  read_guides $::env(SRX_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "parasitics: $parasitics"

# Every clock pin of a register or macro, by the branch that clocks it
proc srx_clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -hierarchical */* -filter "is_clock==1 && direction==input"] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[string match "sg13g2_slgcp*" $cell] || [string match "sg13g2_lgcp*" $cell]} {
      continue
    }
    set names {}
    foreach clock_object [get_property $pin clocks] {
      lappend names [get_property $clock_object full_name]
    }
    if {[lsearch -exact $names $clock] < 0} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

set failures 0
foreach clock {lclk pclk} {
  set sinks [srx_clock_sinks $clock]
  if {![llength $sinks]} {
    puts "Error: no sinks found on $clock"
    incr failures
    continue
  }
  foreach side {max min} {
    set groups [dict create]
    set values {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival eq ""} {
        puts "Error: no arrival at [get_full_name $pin]"
        incr failures
        continue
      }
      set name [get_full_name $pin]
      set macro [string match "*u_macro/*" $name]
      set kind [expr {$macro ? "macro" : "register"}]
      dict lappend groups $kind $arrival
      lappend values $arrival
    }
    set values [lsort -real $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    puts [format "%-5s %-5s %-4s sinks %5d  insertion min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" \
      $clock $corner $side [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] \
      [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    dict for {kind list} $groups {
      set list [lsort -real $list]
      puts [format "      %-8s %5d  min %6.3f  max %6.3f ns" $kind [llength $list] [lindex $list 0] [lindex $list end]]
    }
  }
}

# The tool's own skew, setup and hold
puts "report_clock_skew, corner $corner"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

if {$failures} {
  error "$failures clock sinks could not be measured"
}
