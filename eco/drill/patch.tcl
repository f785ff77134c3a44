# Drill: a lane register and a beam power gate rebuilt from spares
# Written by scripts/drill_patch.tcl (make drill-patch
# BASE=build/flow/hatysa_eq) from build/flow/hatysa_eq/fill.odb (sha256
# 0133b88f383a40b1ce24b21e0844d1c88f6c00c416d3e33722391f4d1a9441a6), with
# slacks at the slow corner on that base's extraction. Both cells were picked
# at a typical distance from their spare, not the nearest one, so that the
# drill sees the longer data, scan and clock wires of a real change. The
# register residual_q_4[15] of lane 0's residual stage had 1.59 ns of setup
# slack on its D path and 1.27 ns on its Q paths, and 0.30 ns of hold slack on
# D at the fast corner. spare_c20_flop_2, a flop of its nearest cluster
# without a clock slot, stands 64 um from it (66 um Manhattan) and 118 um from
# its leaf buffer. The xnor2 _23416_ of the beam power, on the path from
# u_beam_power.cross_q_2[14] to u_beam_power.power_3[22], had 1.40 ns of setup
# slack at its output, and spare_c27_xnor2_1 stands 65 um from it (92 um
# Manhattan).

# Register onto spare_c20_flop_2
set register {u_lane_0.residual_q_4\[15\]$_DFF_P_}
eco_use spare_c20_flop_2
eco_cut spare_c20_flop_2/D
eco_cut spare_c20_flop_2/SCD
eco_cut spare_c20_flop_2/SCE
eco_cut spare_c20_flop_2/CLK
eco_cut spare_c20_flop_2/RESET_B
eco_move $register/D spare_c20_flop_2/D
eco_move $register/SCD spare_c20_flop_2/SCD
eco_move $register/SCE spare_c20_flop_2/SCE
eco_move $register/CLK spare_c20_flop_2/CLK
eco_move $register/RESET_B spare_c20_flop_2/RESET_B
eco_move $register/Q spare_c20_flop_2/Q

eco_tie $register/D spare_c20_tielo_1
eco_tie $register/SCD spare_c20_tielo_1
eco_tie $register/CLK spare_c20_tielo_1
eco_tie $register/RESET_B spare_c20_tielo_1
eco_tie $register/SCE spare_c20_tielo_2

eco_rename $register spare_c20_flop_2_retired
eco_rename spare_c20_flop_2 $register
eco_rename spare_c20_flop_2_retired spare_c20_flop_2

# Gate onto spare_c27_xnor2_1
set gate _23416_
eco_use spare_c27_xnor2_1
eco_cut spare_c27_xnor2_1/A
eco_cut spare_c27_xnor2_1/B
eco_move $gate/A spare_c27_xnor2_1/A
eco_move $gate/B spare_c27_xnor2_1/B
eco_move $gate/Y spare_c27_xnor2_1/Y

eco_tie $gate/A spare_c27_tielo_4
eco_tie $gate/B spare_c27_tielo_4

eco_rename $gate spare_c27_xnor2_1_retired
eco_rename spare_c27_xnor2_1 $gate
eco_rename spare_c27_xnor2_1_retired spare_c27_xnor2_1
