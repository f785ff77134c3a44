# ECO patch that connects a spare's input without cutting it from its tie
eco_use spare_c00_inv_0
eco_connect spare_c00_inv_0/A [eco_net {u_lane_0.residual_q_4\[10\]$_DFF_P_/Q}]
