# srx_top scan shift mode

# Clocks
# Every clock pin is run at 25 MHz while the chains shift, from one tester
# timebase, so all six clocks are created with the same edges.
foreach clock {lclk0 lclk1 lclk2 lclk3 pclk aclk} {
  create_clock -name $clock -period 40.0 -waveform {0 20} [get_ports $clock]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan controls
# The chains shift with test mode on, which holds lock high and the chip
# reset inactive at every synchronizer.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {lclk0 lclk1 lclk2 lclk3 pclk aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Link words
foreach link {0 1 2 3} {
  set outside [at_mean_arrival lclk$link]
  set words [get_ports [list link${link}_data* link${link}_ctrl* link${link}_valid]]
  set_input_delay {*}$outside -min 1.0 $words
  set_input_delay {*}$outside -max 10.7 $words
}

# Pixel output and line request
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -min 0.0 [get_ports px_line_req]
set_input_delay {*}$outside -max 5.0 [get_ports px_line_req]
set pixels [get_ports -filter "direction == output" px_*]
set_output_delay {*}$outside -min 0.0 $pixels
set_output_delay {*}$outside -max 4.5 $pixels

# AXI4-Lite
set outside [at_mean_arrival aclk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_input_delay {*}$outside -max 10.0 $axi_inputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
set_output_delay {*}$outside -max 10.0 $axi_outputs

# Scan chains
# Chains 3N and 3N+1 shift on lclkN and chain 3N+2 on pclk inside partition
# N. Chain 12 is the top's pclk chain and chain 13 its aclk chain. The tester
# drives and reads the chains only while they shift, so every scan port gets
# a flat 2 ns budget against its own clock.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
  if {$chain == 13} {
    set clock aclk
  } elseif {$chain == 12 || $chain % 3 == 2} {
    set clock pclk
  } else {
    set clock lclk[expr {$chain / 3}]
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max 2.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max 2.0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous inputs
set asynchronous [get_ports {rst_n link0_lock link1_lock link2_lock link3_lock}]
# The chip reset and the link locks have no clock of their own. Each is
# released through a synchronizer in every domain it reaches, so the port is
# bounded to 10 ns of wire and buffering, counted without clock latency.
set_max_delay 10.0 -ignore_clock_latency -from $asynchronous
# Hold is left out on these ports because the synchronizers take the
# metastable window, and the 10 ns bound above keeps the path short.
set_false_path -hold -from $asynchronous

# Register bits into the link clocks
set links [get_clocks {lclk0 lclk1 lclk2 lclk3}]
# The link reset and link clock enable bits leave the aclk register bank and
# are synchronized into lclk inside each partition. The path to the
# partition pin is bounded to 10 ns, counted without clock latency.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks aclk] -to $links
# Hold is left out on these bits because the synchronizer in the partition
# takes the metastable window.
set_false_path -hold -from [get_clocks aclk] -to $links
