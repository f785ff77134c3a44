# ECO patch that starts a net under the name of an existing one
eco_use spare_c00_inv_0
eco_drive spare_c00_inv_0/Y [eco_net {u_lane_0.residual_q_4\[10\]$_DFF_P_/Q}]
