# srx_link constraints, modes func, shift and the flow's own
# signoff names the mode in SIGNOFF_MODE, the flow in SRX_MODE.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SRX_MODE)]} {
  set mode $::env(SRX_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "srx_link.sdc: unknown mode $mode"
}

# Clocks
# Scan shift runs every clock pin at 25 MHz.
if {$mode eq "shift"} {
  create_clock -name lclk -period 40.0 [get_ports lclk]
  create_clock -name pclk -period 40.0 [get_ports pclk]
  set_clock_uncertainty -setup 1.2 [get_clocks {lclk pclk}]
} else {
  create_clock -name lclk -period 26.658 [get_ports lclk]
  create_clock -name pclk -period 10.0 [get_ports pclk]
  set_clock_uncertainty -setup 0.8 [get_clocks lclk]
  set_clock_uncertainty -setup 0.3 [get_clocks pclk]
}
set_clock_uncertainty -hold 0.05 [get_clocks {lclk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan controls
if {$mode eq "func"} {
  # Functional operation holds scan shift and test mode off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift holds scan_en and test mode on, which also forces lock high and
  # keeps every reset synchronizer released.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # The flow leaves both free, so that the shift paths get hold repair
  # alongside the functional ones. Each is static within a mode, so its
  # paths to the scan and clock gate enables are only bounded, to 10 ns,
  # which gives the tree behind scan_en a target.
  set test_controls [get_ports {scan_en test_mode}]
  set_max_delay 10.0 -from $test_controls
  # Hold is not checked from them because they never change while a clock runs.
  set_false_path -hold -from $test_controls
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {lclk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Link words, north
# The top has no lclk register, so the deserializer's window counts from the
# lclk pin and the partition repairs its own hold against it.
set words [get_ports {link_data* link_ctrl* link_valid}]
set_input_delay -clock lclk -min 1.0 $words
set_input_delay -clock lclk -max 10.7 $words

# Panel side, south
set outside [at_mean_arrival pclk]
set panel_inputs [get_ports {pclk_rst_n cfg_* ctl_* rd_req rd_line* rd_go}]
set_input_delay {*}$outside -min 0.2 $panel_inputs
set_input_delay {*}$outside -max 5.0 $panel_inputs
set read_outputs [get_ports {rd_data* rd_valid rd_fill}]
set_output_delay {*}$outside -min 0.0 $read_outputs
set_output_delay {*}$outside -max 6.0 $read_outputs
set status_outputs [get_ports {st_*}]
set_output_delay {*}$outside -min 0.0 $status_outputs
set_output_delay {*}$outside -max 5.0 $status_outputs

# Scan chains
# Chains 0 and 1 shift on lclk and chain 2 on pclk. They take the budget of
# the panel-side ports, where their pins are.
foreach chain {0 1 2} clock {lclk lclk pclk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min 0.2 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max 5.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max 5.0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous inputs
set asynchronous [get_ports {rst_n link_lock}]
# The chip reset and the deserializer's lock have no clock. Each reaches
# only synchronizer first stages and reset pins, so it is bounded to 10 ns
# of wire and buffering, without clock latency.
set_max_delay 10.0 -ignore_clock_latency -from $asynchronous
# Hold is not checked on them because their synchronizers take the window
# in which they change.
set_false_path -hold -from $asynchronous

# Crossings, lclk to pclk
# Each bound below is a true path between unrelated clocks. It keeps the
# path short (10 ns, one pclk period) without clock latency, and hold is not
# checked on it because the receiving side never samples it in the cycle
# after it changes.
set gray_count [get_cells {u_writer.count_gray*}]
set gray_sync [get_cells {u_reader.g_count_sync*.u_sync.stage1*}]
# The Gray count of ended lines is synchronized bit by bit. The bound also
# keeps the skew between its bits under one pclk cycle, so the reader never
# sees two bits move at once.
set_max_delay 10.0 -ignore_clock_latency -from $gray_count -to $gray_sync
set_false_path -hold -from $gray_count -to $gray_sync

set tags [get_cells {u_writer.tags*}]
set tag_copy [get_cells {u_reader.tag_good* u_reader.tag_line* u_reader.tag_addr*}]
# A tag is written one lclk cycle before the Gray count moves, and the
# reader copies it only after the count has passed its synchronizer, so the
# tag is steady for at least 26 ns before it is sampled.
set_max_delay 10.0 -ignore_clock_latency -from $tags -to $tag_copy
set_false_path -hold -from $tags -to $tag_copy

set live [get_cells {u_link_ctrl.link_live*}]
set live_sync [get_cells {u_reader.u_live_sync.stage1*}]
# The link state live is a single flop into a pclk synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from $live -to $live_sync
set_false_path -hold -from $live -to $live_sync

set acknowledge [get_cells {u_cfg_shadow.acknowledge*}]
set acknowledge_sync [get_cells {u_cfg_shadow.u_acknowledge_sync.stage1*}]
# The settings handshake's acknowledge is a toggle flop into a pclk
# synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Crossings, pclk to lclk
set request [get_cells {u_cfg_shadow.request*}]
set request_sync [get_cells {u_cfg_shadow.u_request_sync.stage1*}]
# The settings handshake's request is a toggle flop into an lclk
# synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

set stable [get_cells {u_cfg_shadow.stable*}]
set staged [get_cells {u_cfg_shadow.staged*}]
# The stable copy of TRIM and WIDTH is held from its request until the
# acknowledge returns, so it is steady for two lclk cycles before the staged
# copy takes it.
set_max_delay 10.0 -ignore_clock_latency -from $stable -to $staged
set_false_path -hold -from $stable -to $staged

set controls [get_ports {ctl_link_rst ctl_clk_en}]
set control_sync [get_cells {u_link_ctrl.u_link_rst_sync.stage1* u_link_ctrl.u_clk_en_sync.stage1*}]
# The link reset and clock enable come from the top's aclk register bank and
# enter lclk through synchronizers. Their pclk loads in the reader take the
# panel-side budget above: aclk is pclk divided by 2 with its rising edges
# on pclk edges, so an aclk launch meets the same pclk capture edges as a
# pclk launch would.
set_max_delay 10.0 -ignore_clock_latency -from $controls -to $control_sync
set_false_path -hold -from $controls -to $control_sync
