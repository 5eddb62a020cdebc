# Buffers at ports that were joined after the flow buffered its ports

# ORFS buffers the ports before global placement, when the scan ports are
# still unread or tied, and the chains reach them only once stitched. Each
# such port gets its own buffer at its pin, as every other port has.
proc srx_buffer_ports {patterns buffer} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "port $name is not connected"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      if {[string match "sg13g2_buf_*" [$master getName]]} {
        continue
      }
    }
    lassign [$bterm getFirstPinLocation] found x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # insert_buffer crashes naming the buffer after a port's driver itself.
    set names [list -buffer_name port_buffer_$added -net_name port_net_$added]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -location $location {*}$names
    } else {
      insert_buffer -buffer_cell $buffer -load_pins [get_ports $name] -location $location {*}$names
    }
    incr added
  }
  puts "port buffers: $added added"
}
