# Hatysa-EQ, functional mode

# Core clock and register ring clock
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test inputs
# Scan shift and the reset bypass are off for the whole of this mode, so both
# inputs are held by case analysis. The shift mode times scan_en.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {snap_ready tap_*}]

# Channelizer snapshot input and tap output
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set snap_inputs [get_ports {snap_valid snap_first snap_elem* snap_sum*}]
set core_outputs [get_ports {snap_ready tap_*}]
set_input_delay {*}$core_edge -max 2.9 $snap_inputs
set_input_delay {*}$core_edge -min 0.0 $snap_inputs
set_output_delay {*}$core_edge -max 2.9 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Scan chain ends, one chain on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 2.9 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 2.9 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# Register ring, half the ring period outside
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 25.0 [get_ports {ring_in_data ring_in_frame}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay {*}$ring_edge -max 25.0 [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out_data ring_out_frame}]
set_input_delay {*}$ring_edge -max 25.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 25.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# Resets
# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so no clock times them. ring_rst_n also enters the ring
# node's two-flop synchronizer for its synchronous clear, as data, and gets a
# delay against ring_clk so that the synchronizer's first flop counts as
# constrained. We bound them by one core period and leave out the hold
# check. make ring-reset-race checks without the last two lines that
# ring_rst_n reaches no capture of the configuration image.
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Configuration and status crossings
# Each word is held while its toggle crosses through a two-flop synchronizer,
# so the other side copies a stable value. We bound every path from the
# sending registers by one core period, which keeps the bits of a word
# together, and leave out the hold check. The registers carry the names of
# the top-level nets that they drive.
set ring_to_core [get_cells {config_image* image_toggle* status_ack*}]
set_max_delay 6.25 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
set_false_path -hold -from $ring_to_core -to [get_clocks clk]

# The same bound for the status word, its toggle and the core's request
set core_to_ring [get_cells {request* status_hold* status_toggle*}]
set_max_delay 6.25 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
