# Partition pin drivers, setup, hold and slew repair of the routed top on
# sign-off's extraction, then the changed nets routed again
# The flow repairs on estimated parasitics, and sign-off's extraction finds
# what that missed. Clock pins over the clock slew limit get no new buffer
# (in the first full pass such buffers cost up to 0.7 ns of skew); their
# leaf drivers are made stronger or moved instead.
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
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TOP_ROOT)/flow/srx_top/wire_rc.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# Pins of every net before the repair
proc net_pins {} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

report_worst_slack -min -digits 3
remove_fillers
set block [ord::get_db_block]
set before [net_pins]
global_route -start_incremental

# Capacitance and slew with some in hand: repaired to the limits alone, the
# third whole run still read three pins 1 to 8% over the 300 fF limit at the
# slow corner after this round.
# Its buffers are sg13g2_buf_4 and up: nets that it makes have no
# extraction, and in the fitted-RC build an sg13g2_buf_1 fanout buffer that
# it added in the second round came out at 336 fF. The delay cells are
# buffers to it too, and with the small buffers alone barred it took an
# sg13g2_dlygate4sd3_1, which came out at 338 fF.
set small_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
set_dont_use $small_buffers
repair_design -cap_margin 15 -slew_margin 10 -verbose
unset_dont_use $small_buffers

# Partition clock pins
# The delay cell that the tree step put ahead of each partition's pclk pin
# came out as an sg13g2_buf_1. Its 0.65 ns of slew into the partition's
# first buffer put the inner partitions' leaves 0.5 ns after the top's
# registers on the extraction, past the pclk skew target. It becomes an
# sg13g2_buf_8, and delay cells ahead of it bring each partition's leaves,
# its pin's arrival plus the view's own insertion, to the mean arrival of
# the top's pclk registers on this extraction.
proc eco_link_insertion {lib_file} {
  set text [read [open $lib_file]]
  set body [string range $text [string first "pin(\"pclk\")" $text] end]
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $body -> value]} {
      error "eco: no ${kind}_clock_tree_path on pclk in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set inside [eco_link_insertion [lindex $::env(SLOW_LIBS) end]]
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match "sg13g2_*lgcp*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[lsearch -exact [lmap item [get_property $pin clocks] {get_property $item full_name}] pclk] < 0} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco: top pclk registers' mean %.3f ns, partition insertion %.3f ns" $top_mean $inside]

set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srx_link"} continue
  set pin [get_pins [$inst getName]/pclk]
  set driver ""
  foreach iterm [[[$inst findITerm pclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
    error "eco: [$inst getName]/pclk is not driven by a buffer or delay cell"
  }
  replace_cell [get_cells [$driver getName]] sg13g2_buf_8
  lassign [$driver getLocation] x y
  set cells {}
  while {$top_mean - [get_property $pin arrival_max_rise] - $inside > 0.07 && [llength $cells] < 6} {
    set name eco_pclk_[$inst getName]_[llength $cells]_
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$driver getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    set cell ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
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
    lappend cells $best
  }
  puts [format "eco: %s leaves at %.3f ns after sg13g2_buf_8 and %s" [$inst getName] \
    [expr {[get_property $pin arrival_max_rise] + $inside}] [lsort $cells]]
}

# Clock pins over the slew limit
# The flow's placement estimate of a leaf net leaves out its vias (20 ohm a
# cut on the extraction, about twice the wire's own resistance on a short
# net), and a few far pins of leaf nets came out over 150 ps at the typical
# corner. Each pin that the typical extraction lists moves to the nearest
# other leaf of its clock gate or port that is nearer to it, arrives within 50 ps of its
# own leaf and has fewer than 8 loads. With none, its leaf becomes the next
# stronger buffer in place, or, as an sg13g2_buf_16 already, moves half of
# the way to its loads. (Moving every such leaf, without first looking for
# a nearer one, put one far pin at 250 ps.)
proc eco_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The clock gate or port that a leaf hangs from, through buffers and delay
# cells: a pin may only move between leaves of the same gate.
proc eco_clock_source {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  error "eco: no clock source within 40 cells of [$inst getName]"
}
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  if {[dict exists $leaves $name]} continue
  set iterm [sta::sta_to_db_pin $driver]
  set loads 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  dict set leaves $name [list [eco_clock_source [$iterm getInst]] \
    [get_property $driver arrival_max_rise] [eco_center $iterm] $loads $iterm]
}
set over {}
set moved_leaves {}
if {[file exists $::env(CLOCK_PINS)]} {
  set over [split [string trim [read [open $::env(CLOCK_PINS)]]] "\n"]
}
foreach name $over {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco: clock pin $name not found"
  }
  set own [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  if {![dict exists $leaves $own]} {
    puts "eco: clock pin $name is not on a buffer leaf, left as it is"
    continue
  }
  lassign [dict get $leaves $own] source arrival own_center
  set sink [sta::sta_to_db_pin $pin]
  lassign [eco_center $sink] x y
  set own_distance [expr {abs([lindex $own_center 0] - $x) + abs([lindex $own_center 1] - $y)}]
  set best ""
  foreach {leaf entry} $leaves {
    lassign $entry leaf_source leaf_arrival center loads iterm
    if {$leaf eq $own || $leaf_source ne $source || $loads >= 8} continue
    if {abs($leaf_arrival - $arrival) > 0.05} continue
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$distance >= $own_distance} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set iterm [lindex [dict get $leaves $best] 4]
    $sink disconnect
    $sink connect [$iterm getNet]
    dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
    puts [format "eco: clock pin %s moved from %s to %s, %.0f um nearer" $name $own $best \
      [ord::dbu_to_microns [expr {$own_distance - $best_distance}]]]
    continue
  }
  set cell [get_cells $own]
  set master [get_property $cell ref_name]
  regexp {^sg13g2_buf_([0-9]+)$} $master -> drive
  set stronger ""
  foreach size {2 4 8 16} {
    if {$size > $drive} {
      set stronger sg13g2_buf_$size
      break
    }
  }
  if {$stronger eq ""} {
    if {[lsearch -exact $moved_leaves $own] >= 0} continue
    lappend moved_leaves $own
    set inst [sta::sta_to_db_inst $cell]
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [eco_center $iterm] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set to_x [expr {int(($leaf_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2)}]
    set to_y [expr {int(($leaf_y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2)}]
    $inst setLocation $to_x $to_y
    puts [format "eco: clock pin %s has no nearer leaf, its leaf %s (%s) moved %.0f um towards its loads" \
      $name $own $master [ord::dbu_to_microns [expr {abs($to_x - $leaf_x) + abs($to_y - $leaf_y)}]]]
    continue
  }
  replace_cell $cell $stronger
  puts "eco: clock pin $name has no nearer leaf, its leaf $own $master is now $stronger"
}

# Late clock branches
# The register bank's gated aclk branch spans the band, and in the second
# build of release 1.1 its tree fed leaves up to 2 mm apart from one buffer
# (894 and 389 ps of slew at the buffers that two such nets feed): eleven
# aclk port registers came up to 0.608 ns after the mean at the slow corner,
# over sign-off's 0.6 ns. For each clock, every register more than 0.45 ns
# after the mean arrival of the clock's registers is traced up its tree, and
# each buffer on the way whose net brings over 0.3 ns of slew to the
# buffers that it feeds is made one size stronger (two such drivers of the
# register bank to sg13g2_buf_16 took its latest register from 0.638 to
# 0.512 ns after the mean on that build's extraction).
proc eco_feed_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set by_clock [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match "*lgcp*" [get_property $cell ref_name]]} continue
  set clocks [lmap item [get_property $pin clocks] {get_property $item full_name}]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq ""} continue
  dict lappend by_clock [lindex $clocks 0] [list $arrival $pin]
}
set stronger_feeds {}
dict for {clock entries} $by_clock {
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
  set late 0
  foreach entry $entries {
    lassign $entry arrival pin
    if {$arrival - $mean <= 0.45} continue
    incr late
    set inst [eco_net_driver [[sta::sta_to_db_pin $pin] getNet]]
    for {set depth 0} {$depth < 40 && $inst ne ""} {incr depth} {
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
      set feed [[$inst findITerm A] getNet]
      set driver [eco_net_driver $feed]
      if {$driver eq ""} break
      if {[eco_feed_slew $feed] > 0.3 && [lsearch -exact $stronger_feeds [$driver getName]] < 0 && \
          [regexp {^sg13g2_buf_([0-9]+)$} [[$driver getMaster] getName]]} {
        lappend stronger_feeds [$driver getName]
      }
      set inst $driver
    }
  }
  puts [format "eco: %s: %d of %d registers over 0.45 ns after the mean of %.3f ns" $clock $late \
    [llength $entries] $mean]
}
foreach name $stronger_feeds {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  regexp {^sg13g2_buf_([0-9]+)$} $master -> drive
  set stronger ""
  foreach size {2 4 8 16} {
    if {$size > $drive} {
      set stronger sg13g2_buf_$size
      break
    }
  }
  if {$stronger eq ""} {
    puts "eco: clock buffer $name feeds late registers and is $master already"
    continue
  }
  replace_cell $cell $stronger
  puts "eco: clock buffer $name feeds late registers, $master is now $stronger"
}

# Early gated branches
# In the same build the stage-2 status gate of g_status[2], whose clock
# input the slew repair above had made stronger, clocked its 50 registers
# at 2.466 ns against the top's pclk mean of 2.828 ns, and the flat pclk skew
# over top and partitions read 0.909 ns against the specification's 0.8 ns.
# Each clock gate whose registers' mean arrival lies over 0.3 ns before the
# mean of its clock's registers gets delay cells ahead of its clock pin,
# each chosen as for the partition pins, until its registers' mean is within
# 0.1 ns of the clock's mean (four cells at most).
proc eco_branch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
dict for {clock entries} $by_clock {
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
  set gates [dict create]
  foreach entry $entries {
    set pin [lindex $entry 1]
    set inst [eco_net_driver [[sta::sta_to_db_pin $pin] getNet]]
    for {set depth 0} {$depth < 40 && $inst ne ""} {incr depth} {
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
      set inst [eco_net_driver [[$inst findITerm A] getNet]]
    }
    if {$inst eq "" || ![string match "*lgcp*" [[$inst getMaster] getName]]} continue
    dict lappend gates [$inst getName] $pin
  }
  dict for {gate pins} $gates {
    if {[eco_branch_mean $pins] > $mean - 0.3} continue
    set inst [$block findInst $gate]
    set clock_pin [get_pins [string map {[ \\[ ] \\]} $gate]/CLK]
    lassign [$inst getLocation] x y
    set before_mean [eco_branch_mean $pins]
    set cells {}
    while {$mean - [eco_branch_mean $pins] > 0.1 && [llength $cells] < 4} {
      set name eco_gate_[llength $cells]_[regsub -all {[^A-Za-z0-9_]} $gate _]
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
      set cell [eco_net_driver [[$inst findITerm CLK] getNet]]
      set best ""
      foreach master $delay_cells {
        replace_cell [get_cells [$cell getName]] $master
        set error [expr {abs($mean - [eco_branch_mean $pins])}]
        if {$best eq "" || $error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      replace_cell [get_cells [$cell getName]] $best
      lappend cells $best
    }
    puts [format "eco: %s: %d %s registers from %.3f to %.3f ns (mean %.3f) after %s" $gate \
      [llength $pins] $clock $before_mean [eco_branch_mean $pins] $mean $cells]
  }
}

# Setup misses on extracted wires, such as the AXI read address into the
# read data registers along the band
# A changed cell leaves its nets without parasitics (the worst setup slack
# read -8.65 ns after such changes); the extraction is read again for the
# nets that are unchanged.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Pin swaps and buffer removal change which pins a net joins without new
# nets, so the extraction read again no longer fits those nets: in a preview
# of the fifth full pass a pin swap left a 1,085 fF net partly annotated
# (STA-1651), and the repair then read +0.886 ns on a -1.015 ns miss that a
# repair without swaps left at -0.451 ns. The repair only resizes and
# buffers.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.08 -verbose
# Capacitance by hand
# On sign-off's extraction repair_design counts the capacitance misses but
# leaves them as they are (16 nets "repaired" with no cell changed in the
# second round of the fourth whole run), and a second repair_design after
# the hold repair stopped on RSZ-0074. Each driver over 85% of its Liberty
# limit at the slow corner becomes the next stronger cell of its kind whose
# limit is higher, or, with none, gets an sg13g2_buf_4 beside it to drive
# its loads.
proc eco_cap_limits {lib_file} {
  set limits [dict create]
  set text [read [open $lib_file]]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?\w+"?\s*\)} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set from [lindex $starts $index 0]
    set body [string range $text $from [expr {[lindex $starts $index+1 0] - 1}]]
    if {[regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $body -> name] &&
        [regexp {max_capacitance\s*:\s*([0-9.]+)} $body -> limit]} {
      dict set limits $name $limit
    }
  }
  return $limits
}
# Nets that the repairs above made have no extraction and would be judged
# on wire load models (EST-0027). Every net is estimated from its
# placement, and the extraction read again over the nets that it covers.
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set limits [eco_cap_limits [lindex $::env(SLOW_LIBS) 0]]
if {[dict size $limits] < 50} {
  error "eco: only [dict size $limits] cells with a capacitance limit in [lindex $::env(SLOW_LIBS) 0]"
}
set_max_capacitance 0.255 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set text [sta::redirect_string_end]
# The design-wide limit no longer binds once it is over every cell's own
set_max_capacitance 100 [current_design]
# Data slew by hand
# A long band net can read over the kit's 2.507 ns input slew limit at the
# slow corner on the extraction while its driver is under its capacitance
# limit: in a preview of the fifth full pass four sg13g2_buf_8 wire buffers
# and one inverter drove 0.95 to 1.09 pF over 830 to 945 um, and their far
# pins read 2.63 to 2.91 ns. Each data input pin over 90% of the limit gets
# an sg13g2_buf_8 halfway between its driver and itself, which drives that
# pin alone.
set slew_limit 2.5074
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set slew_text [sta::redirect_string_end]
set_max_transition 100 [current_design]
# The drivers are edited on placement estimates, estimated again after
# each edit: an insert_buffer straight after a replace_cell stops with
# EST-0104 ("inconsistent parasitics state"), as it did in a preview of the
# fifth full pass.
estimate_parasitics -placement
set fixed 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)/(\w+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name pin cap]} continue
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} continue
  set master [get_property $cell ref_name]
  if {![dict exists $limits $master]} continue
  set limit [dict get $limits $master]
  if {$cap <= 0.85 * $limit} continue
  set net [get_nets -of_objects [get_pins $name/$pin]]
  if {[string match clk* [get_full_name $net]]} continue
  set stronger ""
  if {[regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    foreach size {2 4 8 16} {
      if {$size <= $drive || ![dict exists $limits ${base}_$size]} continue
      if {[dict get $limits ${base}_$size] > $cap / 0.85} {
        set stronger ${base}_$size
        break
      }
    }
  }
  if {$stronger ne ""} {
    replace_cell $cell $stronger
    estimate_parasitics -placement
    puts [format "eco: %s %.1f fF over 85%% of %.0f fF, now %s" $name [expr {$cap * 1000}] [expr {$limit * 1000}] $stronger]
  } else {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set buffer_name eco_cap_${fixed}_
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name -net_name $buffer_name
    estimate_parasitics -placement
    puts [format "eco: %s %.1f fF over 85%% of %.0f fF, an sg13g2_buf_4 drives its loads" $name [expr {$cap * 1000}] [expr {$limit * 1000}]]
  }
  incr fixed
}
puts "eco: $fixed drivers over 85% of their capacitance limit mended"
set split 0
set seen {}
foreach line [split $slew_text "\n"] {
  if {![regexp {^(\S+)/(\w+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name pin slew]} continue
  if {[lsearch -exact $seen $name/$pin] >= 0} continue
  lappend seen $name/$pin
  set load [get_pins -quiet $name/$pin]
  if {[llength $load] != 1 || [get_property $load direction] ne "input"} continue
  set net [get_nets -of_objects $load]
  if {[string match clk* [get_full_name $net]]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set load_iterm [sta::sta_to_db_pin $load]
  set driver_iterm [sta::sta_to_db_pin $driver]
  if {$load_iterm eq "NULL" || $driver_iterm eq "NULL"} continue
  lassign [$load_iterm getAvgXY] found lx ly
  lassign [$driver_iterm getAvgXY] found dx dy
  set x [ord::dbu_to_microns [expr {($lx + $dx) / 2}]]
  set y [ord::dbu_to_microns [expr {($ly + $dy) / 2}]]
  set buffer_name eco_slew_${split}_
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load -location [list $x $y] \
    -buffer_name $buffer_name -net_name $buffer_name
  estimate_parasitics -placement
  puts [format "eco: %s/%s %.3f ns over 90%% of the %.3f ns slew limit, an sg13g2_buf_8 at (%.0f, %.0f) drives it" \
    $name $pin $slew $slew_limit $x $y]
  incr split
}
puts "eco: $split data pins over 90% of the slew limit given a buffer halfway"
# Repair buffers on nets that detour through a channel between partitions
# go to the rows beside it, where the placer can legalize them.
source $::env(TOP_ROOT)/flow/srx_top/channels.tcl
srx_leave_channels
detailed_placement
check_placement -verbose

# Nets whose pins were added, removed or moved are routed again.
set block [ord::get_db_block]
set after [net_pins]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

global_route -end_incremental
set_routing_layers -signal Metal2-TopMetal1
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again, so diodes are repaired
# and routed until the check is clean, at most three times.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
  incr rounds
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $::env(OUT_ODB)
