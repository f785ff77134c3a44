# ECO patch that hangs one spare diode on two nets
set register {u_lane_0.residual_q_4\[10\]$_DFF_P_}
eco_use spare_c00_diode_0
eco_diode $register/Q spare_c00_diode_0
eco_diode $register/D spare_c00_diode_0
