# Hatysa-EQ flow constraints: the functional mode with the test inputs free

source [file join [file dirname [info script]] hatysa_eq.func.sdc]

# Test inputs
# The flow has one mode, so we release the functional case analysis and let
# repair see the shift paths (hold through the chains, scan_en fanout) too.
# Sign-off times each mode with its own case analysis. The inputs get a delay
# against both clocks, so that their endpoints count as constrained, and the
# bound of one core period replaces the checks between the clocks.
set test_inputs [get_ports {test_mode scan_en}]
unset_case_analysis $test_inputs
set_input_delay 0.0 -clock clk $test_inputs
set_input_delay 0.0 -clock ring_clk -add_delay $test_inputs
set_max_delay 7.27 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs
