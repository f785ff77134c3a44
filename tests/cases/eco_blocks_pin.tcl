# ECO patch that connects a spare inverter and then blocks Metal2 over its
# input pin, so that the router can reach the pin only through a short
set register {u_lane_0.residual_q_4\[10\]$_DFF_P_}
eco_use spare_c00_inv_0
eco_cut spare_c00_inv_0/A
eco_connect spare_c00_inv_0/A [eco_net $register/Q]

set pin [[[ord::get_db_block] findInst spare_c00_inv_0] findITerm A]
set box [$pin getBBox]
set margin 1000
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer Metal2] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
