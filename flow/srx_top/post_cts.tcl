# Timing repair after the tree
source $::env(TOP_ROOT)/flow/scripts/strict_sdc.tcl
source $::env(TOP_ROOT)/flow/scripts/clock_fanout.tcl
source $::env(TOP_ROOT)/flow/scripts/delay_lines.tcl

# Leaf clusters and delay lines
# Clock pins on leaf nets spread wider than 100 um move to nearer leaves of
# their branch that arrive within 50 ps of theirs, leaf buffers whose clock
# pins read over 0.16 ns of slew at the slow corner, or whose farthest clock
# pin is over 300 um away, move towards their loads or are made stronger,
# and the tree builder's lines of buffers become delay cells, as in the
# partition. The clock pins still over 300 um from their driver are listed.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
srx_split_clock_leaves 100 8 0.05
srx_move_far_leaves 0.16 300 sg13g2_buf_16
srx_rebuild_delay_lines {
  sg13g2_dlygate4sd3_1 0.65
  sg13g2_dlygate4sd2_1 0.38
  sg13g2_dlygate4sd1_1 0.28
  sg13g2_buf_1 0.14
} sg13g2_buf_4
srx_split_clock_fanout 8 sg13g2_buf_8
srx_report_far_clock_pins 300

# Partition clock pins
# Each partition's leaves arrive at its pin's arrival plus the view's own
# insertion (the middle of its min and max clock tree paths at the slow
# corner). Delay cells ahead of each pin bring that to the mean arrival of
# the top's own pclk registers, so that the partitions' leaves sit among the
# top's.
proc top_link_insertion {lib_file pin_name} {
  set text [read [open $lib_file]]
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $lib_file"
  }
  set body [string range $text $start [expr {$start + 4000}]]
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $body -> value]} {
      error "no ${kind}_clock_tree_path on $pin_name in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set inside [top_link_insertion [lindex $::env(ADDITIONAL_SLOW_LIBS) 0] pclk]
set block [ord::get_db_block]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match "sg13g2_*lgcp*" $cell]} continue
  set names [lmap item [get_property $pin clocks] {get_property $item full_name}]
  if {[lsearch -exact $names pclk] < 0} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "pclk: top registers' mean arrival %.3f ns over %d, partition insertion %.3f ns" \
  $top_mean [llength $arrivals] $inside]

# A cell goes in while the leaves are early by over 120 ps, and is kept in
# the size that leaves the least error. The least that any cell adds at the
# pin, with its load on the leaf net above, was about 0.2 ns.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srx_link"} continue
  set pin [get_pins [$inst getName]/pclk]
  set box [[$inst findITerm pclk] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 8.0}]]
  set cells {}
  while {$top_mean - [get_property $pin arrival_max_rise] - $inside > 0.12} {
    set name clock_delay_[$inst getName]_[llength $cells]_
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -location $location -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set cell ""
    foreach iterm [[[$inst findITerm pclk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    set best ""
    foreach master $delay_cells {
      replace_cell [get_cells [$cell getName]] $master
      set error [expr {abs($top_mean - [get_property $pin arrival_max_rise] - $inside)}]
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    replace_cell [get_cells [$cell getName]] $best
    estimate_parasitics -placement
    lappend cells $best
    if {[llength $cells] > 10} {
      error "[$inst getName]/pclk needs over 10 delay cells"
    }
  }
  puts [format "pclk: %s leaves at %.3f ns after %s" [$inst getName] \
    [expr {[get_property $pin arrival_max_rise] + $inside}] [lsort $cells]]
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
# Buffers every 500 um, or 30% of slew and capacitance in hand here, each
# left wire buffers over a partition that the placer could not legalize
# after the repair at global route.
repair_design -max_wire_length 1000 -verbose

repair_timing_helper
detailed_placement
check_placement -verbose
