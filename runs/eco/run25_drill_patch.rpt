# Written by flow/lib/metal_eco.tcl (reports/patch.rpt) for the drill in run 25's clean clone
patch eco/drill/patch.tcl on build/flow/hatysa_eq/fill.odb
use spare_c00_flop_2 (sg13g2_sdfrbpq_1)
cut spare_c00_flop_2/D from spare_c00_tielo_1_net, 6 loads left
cut spare_c00_flop_2/SCD from spare_c00_tielo_1_net, 5 loads left
cut spare_c00_flop_2/SCE from spare_c00_tielo_2_net, 6 loads left
cut spare_c00_flop_2/CLK from spare_c00_tielo_1_net, 4 loads left
cut spare_c00_flop_2/RESET_B from spare_c00_tielo_1_net, 3 loads left
move u_lane_0.residual_total_q\[24\]: connect spare_c00_flop_2/D, remove u_lane_0.residual_q_4\[10\]$_DFF_P_/D
move u_lane_0.residual_carry_i_3\[27\]: connect spare_c00_flop_2/SCD, remove u_lane_0.residual_q_4\[10\]$_DFF_P_/SCD
move net9071: connect spare_c00_flop_2/SCE, remove u_lane_0.residual_q_4\[10\]$_DFF_P_/SCE
move branch_g104_l1_1_net: connect spare_c00_flop_2/CLK, remove u_lane_0.residual_q_4\[10\]$_DFF_P_/CLK
move net13571: connect spare_c00_flop_2/RESET_B, remove u_lane_0.residual_q_4\[10\]$_DFF_P_/RESET_B
move u_lane_0.residual_q_4\[10\]: connect spare_c00_flop_2/Q, remove u_lane_0.residual_q_4\[10\]$_DFF_P_/Q
tie u_lane_0.residual_q_4\[10\]$_DFF_P_/D to spare_c00_tielo_1_net, 4 loads
tie u_lane_0.residual_q_4\[10\]$_DFF_P_/SCD to spare_c00_tielo_1_net, 5 loads
tie u_lane_0.residual_q_4\[10\]$_DFF_P_/CLK to spare_c00_tielo_1_net, 6 loads
tie u_lane_0.residual_q_4\[10\]$_DFF_P_/RESET_B to spare_c00_tielo_1_net, 7 loads
tie u_lane_0.residual_q_4\[10\]$_DFF_P_/SCE to spare_c00_tielo_2_net, 7 loads
rename u_lane_0.residual_q_4\[10\]$_DFF_P_ to spare_c00_flop_2_retired
rename spare_c00_flop_2 to u_lane_0.residual_q_4\[10\]$_DFF_P_
rename spare_c00_flop_2_retired to spare_c00_flop_2
use spare_c23_xnor2_0 (sg13g2_xnor2_1)
cut spare_c23_xnor2_0/A from spare_c23_tielo_4_net, 6 loads left
cut spare_c23_xnor2_0/B from spare_c23_tielo_4_net, 5 loads left
move _18091_: connect spare_c23_xnor2_0/A, remove _21930_/A
move _18154_: connect spare_c23_xnor2_0/B, remove _21930_/B
move u_beam_power.low_square_i_full\[10\]: connect spare_c23_xnor2_0/Y, remove _21930_/Y
tie _21930_/A to spare_c23_tielo_4_net, 6 loads
tie _21930_/B to spare_c23_tielo_4_net, 7 loads
rename _21930_ to spare_c23_xnor2_0_retired, dont_touch
rename spare_c23_xnor2_0 to _21930_
rename spare_c23_xnor2_0_retired to spare_c23_xnor2_0, dont_touch
