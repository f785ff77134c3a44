u_lane_0.tap_valid$_DFF_PN0_
gen_lane_1.u_lane_1.write_enable$_DFF_PN0_
