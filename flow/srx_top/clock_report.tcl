# Clock insertion and skew of srx_top across top and partitions, one corner a session
source $::env(TOP_ROOT)/flow/scripts/strict_sdc.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $::env(TOP_ROOT)/flow/srx_top/wire_rc.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement"
}

# Insertion inside the partition
# The partition's view gives its own tree as min and max clock tree paths on
# each clock pin. They are added to the arrival at the pin, so that the
# partition's registers count beside the top's.
proc link_insertion {lib_file pin_name} {
  set text [read [open $lib_file]]
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $lib_file"
  }
  set body [string range $text $start [expr {$start + 4000}]]
  set result {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $body -> value]} {
      error "no ${kind}_clock_tree_path on $pin_name in $lib_file"
    }
    lappend result $value
  }
  return $result
}

set link_lib $::env(LINK_LIB)
set failures 0

# The specification's targets: skew and insertion (ns), pclk over top and
# partitions
set targets {pclk {0.8 5.1} aclk {0.6 2.7}}
set misses {}
puts "clock corner side   sinks   min    mean   max    spread (ns)"
foreach clock {pclk aclk} {
  set registers {}
  foreach pin [get_pins -hierarchical */* -filter "is_clock==1 && direction==input"] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match "sg13g2_*lgcp*" $cell] || $cell eq "srx_link"} {
      continue
    }
    set names [lmap item [get_property $pin clocks] {get_property $item full_name}]
    if {[lsearch -exact $names $clock] >= 0} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    puts "Error: no registers on $clock"
    incr failures
    continue
  }
  foreach side {max min} {
    set top {}
    foreach pin $registers {
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival eq ""} {
        puts "Error: no arrival at [get_full_name $pin]"
        incr failures
        continue
      }
      lappend top $arrival
    }
    set all $top
    set pins {}
    set leaves {}
    if {$clock eq "pclk"} {
      lassign [link_insertion $link_lib pclk] inner_min inner_max
      foreach pin [get_pins u_link*/pclk] {
        set arrival [get_property $pin arrival_${side}_rise]
        if {$arrival eq ""} {
          puts "Error: no arrival at [get_full_name $pin]"
          incr failures
          continue
        }
        lappend pins $arrival
        lappend leaves [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]
        puts [format "  %s %-5s pin %6.3f  leaves %6.3f to %6.3f" [get_full_name $pin] $side \
          $arrival [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
      }
      lappend all {*}$leaves
    }
    foreach {label values} [list registers $top partitions $leaves all $all] {
      if {![llength $values]} continue
      set values [lsort -real $values]
      set total 0.0
      foreach value $values {
        set total [expr {$total + $value}]
      }
      set spread [expr {[lindex $values end] - [lindex $values 0]}]
      puts [format "%-5s %-5s %-4s %-10s %5d %6.3f %6.3f %6.3f %6.3f" $clock $corner $side $label \
        [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end] $spread]
      if {$label eq "all" && $side eq "max"} {
        lassign [dict get $targets $clock] skew_target insertion_target
        if {$spread > $skew_target} {
          lappend misses [format "%s skew %.3f ns over %.1f" $clock $spread $skew_target]
        }
        if {[lindex $values end] > $insertion_target} {
          lappend misses [format "%s insertion %.3f ns over %.1f" $clock [lindex $values end] $insertion_target]
        }
      }
    }
  }
}

# Registers on port paths against the mean of their clock
proc clock_pin_of {pin} {
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $inst -filter "is_clock==1 && direction==input"] {
    return $candidate
  }
  return ""
}

foreach {clock pattern} {pclk {px_*} aclk {s_axi_*}} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */* -filter "is_clock==1 && direction==input"] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match "sg13g2_*lgcp*" $cell] || $cell eq "srx_link"} continue
    set names [lmap item [get_property $pin clocks] {get_property $item full_name}]
    if {[lsearch -exact $names $clock] >= 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      if {[get_ports -quiet [get_full_name $end]] ne ""} continue
      set clock_pin [clock_pin_of $end]
      if {$clock_pin eq ""} continue
      if {[string match "sg13g2_*lgcp*" [get_property [$clock_pin instance] ref_name]]} continue
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival eq ""} continue
      incr count
      if {abs($arrival - $mean) > abs($worst)} {
        set worst [expr {$arrival - $mean}]
        set worst_pin [get_full_name $clock_pin]
      }
    }
  }
  puts [format "%-5s %-5s port registers %4d  mean %6.3f  worst offset %+6.3f at %s" $clock $corner \
    $count $mean $worst $worst_pin]
}

if {$failures} {
  error "$failures clock pins could not be measured"
}
if {[llength $misses]} {
  error "clock targets missed at the $corner corner: [join $misses {, }]"
}
puts "clock targets met at the $corner corner"
