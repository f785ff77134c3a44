u_lane_0.residual_q_4[15]$_DFF_P_
