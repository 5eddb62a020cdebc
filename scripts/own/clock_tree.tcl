# Clock arrival at every sink and slew at every pin of each clock tree
if {[catch {
  source [file dirname [info script]]/flat_load.tcl

  # Register clock pins, and the clock pins of macros
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  foreach pin [get_pins -hierarchical */*_CLK -filter "is_clock==1 && direction==input"] {
    dict set sinks [get_full_name $pin] 1
  }

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]

    # Walk the tree from the clock's source along wires and through
    # buffers, inverters and clock gates
    set source [lindex [$clock sources] 0]
    set source_arrival [get_property $source arrival_max_rise]
    set visited [dict create]
    set queue [$source vertices]
    set pins 0
    set worst_slew 0.0
    set worst_slew_pin ""
    set arrivals {}
    set worst_sink ""
    set entry [dict create]
    while {[llength $queue]} {
      set vertex [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set pin [$vertex pin]
      set name [get_full_name $pin]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      incr pins
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $name
      }
      puts "slew $clock_name $name $slew"
      if {[dict exists $sinks $name]} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
          error "no clock arrival at $name"
        }
        lappend arrivals [list $arrival $name]
        continue
      }
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational}} continue
        set to [$edge to_pin]
        set to_name [get_full_name $to]
        # First pin inside a partition, where its own insertion starts
        if {[regexp {^(u_link\d)/} $to_name -> link] && ![string match "$link/*" $name]} {
          set arrival [get_property $to arrival_max_rise]
          if {![dict exists $entry $link] || $arrival < [dict get $entry $link]} {
            dict set entry $link $arrival
          }
        }
        lappend queue {*}[$to vertices]
      }
      $edges finish
    }
    if {![llength $arrivals]} {
      error "clock $clock_name reaches no register"
    }

    # Arrivals at the sinks, by the part of the design that holds them
    set parts [dict create]
    foreach item $arrivals {
      lassign $item arrival name
      set part top
      regexp {^(u_link\d)/} $name -> part
      dict lappend parts $part $arrival
    }
    set all [lsort -real [lmap item $arrivals {lindex $item 0}]]
    puts [format "OWN clock %s sinks %d source %.4f min %.4f max %.4f tree_pins %d slew %.4f at %s" \
      $clock_name [llength $all] $source_arrival [lindex $all 0] [lindex $all end] $pins $worst_slew $worst_slew_pin]
    dict for {part values} $parts {
      set values [lsort -real $values]
      set pin_arrival none
      if {[dict exists $entry $part]} {
        set pin_arrival [format %.4f [dict get $entry $part]]
      } elseif {$part eq "top"} {
        set pin_arrival [format %.4f $source_arrival]
      }
      puts [format "OWN part %s %s sinks %d entry %s min %.4f max %.4f" \
        $clock_name $part [llength $values] $pin_arrival [lindex $values 0] [lindex $values end]]
    }
  }
  puts "OWN done"
} message]} {
  puts "OWN error $message"
  exit 2
}
