# ECO patch that gives a spare the name of the register it replaces before
# the register has been renamed
eco_use spare_c00_flop_2
eco_rename spare_c00_flop_2 {u_lane_0.residual_q_4\[10\]$_DFF_P_}
