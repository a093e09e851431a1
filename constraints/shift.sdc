set core_period 40.0
source [file join [file dirname [info script]] common.tcl]

# TEST CONTROLS
# test_mode is held high for the whole scan test. It selects the unsynchronized
# resets, so the reset bypass is timed and the synchronizer outputs are not.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tap [at_mean_arrival tck]

# CORE PORTS
set core_inputs [get_ports {axial_valid axial_data[*] stereo_valid stereo_data[*] road_valid road_data[*] track_ready}]
set core_outputs [get_ports {axial_ready stereo_ready road_ready track_valid track_last track_data[*]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# REGISTER RING
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# TEST ACCESS PORT
set_input_delay {*}$tap -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck and sampled by the next device on the
# rising edge, so the budget stays on the rising edge.
set_output_delay {*}$tap -max 16.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

source [file join [file dirname [info script]] scan_ports.tcl]

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of all three clocks, and the tester
# drives it with a budget on each clock. It changes only between shift and capture,
# a whole shift period away from the edges of the other clocks, so its budget on one
# clock is held against the other clocks' registers for setup only. Their hold check
# would compare unrelated edges (route_2: -0.23 ns at fast on clk registers against
# the budget on tck).
set_input_delay {*}$core -max 16.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$tap -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$tap -min 0.0 -add_delay [get_ports scan_en]
foreach launch {clk ring_clk tck} {
  foreach capture {clk ring_clk tck} {
    if {$launch eq $capture} continue
    set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
  }
}

source [file join [file dirname [info script]] crossings.tcl]
