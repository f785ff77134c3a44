u_lane_0.residual_q_4[10]$_DFF_P_
