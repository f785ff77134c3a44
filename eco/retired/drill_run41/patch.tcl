# Drill: a lane register and a beam power gate rebuilt from spares
# Written by scripts/drill_patch.tcl (make drill-patch
# BASE=build/flow/hatysa_eq) from build/flow/hatysa_eq/fill.odb (sha256
# fb06ef70952b665dcda909005655123cf8c786a617f7f4bc1c128ee5d6ded019), with
# slacks at the slow corner on that base's extraction. Both cells were picked
# at a typical distance from their spare, not the nearest one, so that the
# drill sees the longer data, scan and clock wires of a real change. The
# register residual_q_4[10] of lane 0's residual stage had 1.05 ns of setup
# slack on its D path and 1.01 ns on its Q paths, and 0.45 ns of hold slack on
# D at the fast corner. spare_c19_flop_0, a flop of its nearest cluster
# without a clock slot, stands 67 um from it (84 um Manhattan) and 103 um from
# its leaf buffer. The xnor2 _23699_ of the beam power, on the path from
# u_beam_power.cross_i_2[12] to u_beam_power.power_3[22], had 1.65 ns of setup
# slack at its output, and spare_c25_xnor2_1 stands 65 um from it (84 um
# Manhattan).

# Register onto spare_c19_flop_0
set register {u_lane_0.residual_q_4\[10\]$_DFF_P_}
eco_use spare_c19_flop_0
eco_cut spare_c19_flop_0/D
eco_cut spare_c19_flop_0/SCD
eco_cut spare_c19_flop_0/SCE
eco_cut spare_c19_flop_0/CLK
eco_cut spare_c19_flop_0/RESET_B
eco_move $register/D spare_c19_flop_0/D
eco_move $register/SCD spare_c19_flop_0/SCD
eco_move $register/SCE spare_c19_flop_0/SCE
eco_move $register/CLK spare_c19_flop_0/CLK
eco_move $register/RESET_B spare_c19_flop_0/RESET_B
eco_move $register/Q spare_c19_flop_0/Q

eco_tie $register/D spare_c19_tielo_0
eco_tie $register/SCD spare_c19_tielo_0
eco_tie $register/SCE spare_c19_tielo_0
eco_tie $register/CLK spare_c19_tielo_0
eco_tie $register/RESET_B spare_c19_tielo_0

eco_rename $register spare_c19_flop_0_retired
eco_rename spare_c19_flop_0 $register
eco_rename spare_c19_flop_0_retired spare_c19_flop_0

# Gate onto spare_c25_xnor2_1
set gate _23699_
eco_use spare_c25_xnor2_1
eco_cut spare_c25_xnor2_1/A
eco_cut spare_c25_xnor2_1/B
eco_move $gate/A spare_c25_xnor2_1/A
eco_move $gate/B spare_c25_xnor2_1/B
eco_move $gate/Y spare_c25_xnor2_1/Y

eco_tie $gate/A spare_c25_tielo_3
eco_tie $gate/B spare_c25_tielo_3

eco_rename $gate spare_c25_xnor2_1_retired
eco_rename spare_c25_xnor2_1 $gate
eco_rename spare_c25_xnor2_1_retired spare_c25_xnor2_1
