# Recovery and removal on every asynchronous reset pin, by clock domain
if {[catch {
  source [file dirname [info script]]/flat_load.tcl

  set reset_pins [get_pins -of_objects [all_registers] -filter "name==RESET_B || name==SET_B"]
  if {![llength $reset_pins]} {
    error "no asynchronous reset pin found"
  }

  # Worst check at each pin, by its capturing clock and kind
  set checked [dict create]
  set worst [dict create]
  foreach side {max min} {
    foreach end [find_timing_paths -to $reset_pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set role [$end check_role]
      if {[$end is_path_delay]} {
        set role bounded
      }
      set clock [get_name [$end target_clk]]
      set slack [expr {[$end slack] * 1e9}]
      set key [list $role $clock]
      dict set checked [get_full_name [$end pin]] 1
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name [$end pin]]]
      }
      dict incr count $key
    }
  }

  # A pin with no check must be tied or held by case analysis in this mode
  set held 0
  set untimed {}
  foreach pin $reset_pins {
    set name [get_full_name $pin]
    if {[dict exists $checked $name]} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
    } else {
      lappend untimed $name
    }
  }

  dict for {key value} $worst {
    lassign $key role clock
    lassign $value slack pin
    puts [format "OWN reset %s %s slack %.4f pins %d worst %s" $role $clock $slack [dict get $count $key] $pin]
  }
  puts "OWN pins total [llength $reset_pins] held $held untimed [llength $untimed]"
  foreach name [lrange $untimed 0 19] {
    puts "untimed reset pin: $name"
  }
  puts "OWN done"
} message]} {
  puts "OWN error $message"
  exit 2
}
