# Hatysa-EQ flow constraints: the functional mode with the test inputs free

source [file join [file dirname [info script]] hatysa_eq.func.sdc]

# Test inputs
# The flow has one mode, so we release the functional case analysis and let
# repair see the shift paths (hold through the chains, scan_en fanout) too.
# Sign-off times each mode with its own case analysis.
set test_inputs [get_ports {test_mode scan_en}]
unset_case_analysis $test_inputs
set_false_path -hold -from $test_inputs

# test_mode gets a delay against both clocks, so that its endpoints count as
# constrained, and a bound of one core period replaces the checks between
# the clocks.
set_input_delay 0.0 -clock clk [get_ports test_mode]
set_input_delay 0.0 -clock ring_clk -add_delay [get_ports test_mode]
set_max_delay 6.25 -ignore_clock_latency -from [get_ports test_mode]

# scan_en is repaired against its shift-mode budget: 20 ns outside of the
# 40 ns shift period. On the functional clock that is an input delay of
# 6.25 - 20.0 ns, which leaves the same 20 ns inside. The closest clk edge
# before a ring_clk edge is also 6.25 ns away, so the ring's loads get the
# same budget from this one delay.
set_input_delay {*}$core_edge [expr {6.25 - 20.0}] [get_ports scan_en]
