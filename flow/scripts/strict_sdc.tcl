# Stop the flow on an SDC name that matches nothing

# OpenSTA only warns when a get_* pattern finds no object, and the constraint
# then silently covers less. While an SDC is read, each such warning is
# counted, and the read fails if there was any.
if {[info commands ::srx_sdc::read_sdc] eq ""} {
  namespace eval ::srx_sdc {
    variable unmatched {}
  }

  rename ::read_sdc ::srx_sdc::read_sdc
  rename ::sta::sta_warn ::srx_sdc::sta_warn

  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::srx_sdc::unmatched "STA-$id $message"
    }
    ::srx_sdc::sta_warn $id $message
  }

  proc ::read_sdc {args} {
    set ::srx_sdc::unmatched {}
    uplevel 1 [list ::srx_sdc::read_sdc {*}$args]
    if {[llength $::srx_sdc::unmatched]} {
      foreach line $::srx_sdc::unmatched {
        puts "Error: SDC name matches nothing: $line"
      }
      error "[llength $::srx_sdc::unmatched] SDC names in [lindex $args end] match nothing"
    }
  }
}
