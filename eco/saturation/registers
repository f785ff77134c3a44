u_lane_0.saturated u_lane_0. lane=0
gen_lane_1.u_lane_1.saturated gen_lane_1.u_lane_1. lane=1
u_control.saturated u_control. lane=0
status_hold[9] status_ lane=0
u_ring_node.status_copy[9] u_ring_node. lane=0
u_lane_0.tap_saturated u_lane_0. lane=0
gen_lane_1.u_lane_1.tap_saturated gen_lane_1.u_lane_1. lane=1
