# Timing repair after the tree

# Partition clock pins
# The tree builder reaches each partition's pclk pin about 0.35 ns before
# the top's own registers, less the partition's insertion, at the slow
# corner. Three buffers ahead of each pin bring the partitions' leaves
# onto the top's.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach iterm [$block getITerms] {
  if {[[$iterm getInst] getMaster] eq "NULL"} continue
  if {[[[$iterm getInst] getMaster] getName] ne "srx_link" || [[$iterm getMTerm] getName] ne "pclk"} continue
  set box [$iterm getBBox]
  set pin [[$iterm getInst] getName]/pclk
  foreach stage {1 2 3} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 8.0}]] \
      -buffer_name clock_delay_[[$iterm getInst] getName]_$stage -net_name clock_delay_[[$iterm getInst] getName]_$stage
  }
}

# aclk root
# aclk comes out well ahead of pclk, and all of that offset would be hold
# delay on the register bits into pclk. A buffer at the root moves the
# whole aclk tree later, towards its 2.7 ns ceiling.
set root [$block findNet aclk]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set port_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
  -location [list [expr {[ord::dbu_to_microns [$port_box xMax]] + 10.0}] [ord::dbu_to_microns [$port_box yMin]]] \
  -buffer_name clock_delay_aclk_ -net_name clock_delay_aclk_
detailed_placement

# The SDC is read again now that the tree is built, so the port budgets count
# from the mean clock arrival of the registers.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Long nets
# The scan, reset and status nets that run the length of the band came out
# of placement on one buffer each, up to 4 mm, with 5 to 7 ns of slew at
# their far pins. Buffers every 1,000 um bring them back inside the limit.
repair_design -max_wire_length 1000 -verbose

repair_timing_helper
detailed_placement
check_placement -verbose
