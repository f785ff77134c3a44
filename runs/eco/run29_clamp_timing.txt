# Run 29: the flag with the negative clamp counted as a saturation (make eco-trial ECO=saturation
# ECO_TRIAL_ARGS=--negative-clamp), built by the committed engine, which passed its antenna stop and saved.
# Excerpts of its reports/final.summary and final.rpt.
stage final
wns_ns -1.887
tns_ns -5.596
worst_setup_slack_ns -1.887
worst_hold_slack_ns 0.029
setup_wns_slow_ns -1.887
setup_tns_slow_ns -5.596
hold_wns_slow_ns 0.122
hold_tns_slow_ns 0.000
setup_wns_fast_ns -0.887
setup_tns_fast_ns -0.887
hold_wns_fast_ns 0.029
hold_tns_fast_ns 0.000
cell_area_um2 703403
instances 104584

ring_clk slow -1.89 status_hold[9]$_DFF_PN0_ -> u_ring_node.status_copy[9]$_DFF_PN0_
clk slow -0.88 u_lane_0.step_shift_8[1]$_DFF_P_ -> u_lane_0.saturated$_DFF_PN0_
path slow -0.31 scan_en -> u_lane_0.g_gate[3].u_control_gate.u_cell
path slow -0.31 scan_en -> u_lane_0.g_gate[6].u_data_gate.u_cell_1
