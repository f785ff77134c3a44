u_lane_0.residual_i_4[15]$_DFF_P_
