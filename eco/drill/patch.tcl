# Drill: a lane register and a beam power gate rebuilt from spares
# Written by scripts/drill_patch.tcl (make drill-patch
# BASE=build/flow/hatysa_eq) from build/flow/hatysa_eq/fill.odb (sha256
# 163c0894b538798c61194251b588df7ebf7b8f4bdc8dd861b5d19472e410117d), with
# slacks at the slow corner on that base's extraction. Both cells were picked
# at a typical distance from their spare, not the nearest one, so that the
# drill sees the longer data, scan and clock wires of a real change. The
# register residual_i_4[15] of lane 0's residual stage had 2.02 ns of setup
# slack on its D path and 1.33 ns on its Q paths, and 0.26 ns of hold slack on
# D at the fast corner. spare_c01_flop_0, a flop of its nearest cluster
# without a clock slot, stands 65 um from it (90 um Manhattan) and 44 um from
# its leaf buffer. The xnor2 _33353_ of the beam power, on the path from
# u_beam_power.average_3[8] to u_beam_power.average_4[16], had 1.27 ns of
# setup slack at its output, and spare_c26_xnor2_1 stands 65 um from it (92 um
# Manhattan).

# Register onto spare_c01_flop_0
set register {u_lane_0.residual_i_4\[15\]$_DFF_P_}
eco_use spare_c01_flop_0
eco_cut spare_c01_flop_0/D
eco_cut spare_c01_flop_0/SCD
eco_cut spare_c01_flop_0/SCE
eco_cut spare_c01_flop_0/CLK
eco_cut spare_c01_flop_0/RESET_B
eco_move $register/D spare_c01_flop_0/D
eco_move $register/SCD spare_c01_flop_0/SCD
eco_move $register/SCE spare_c01_flop_0/SCE
eco_move $register/CLK spare_c01_flop_0/CLK
eco_move $register/RESET_B spare_c01_flop_0/RESET_B
eco_move $register/Q spare_c01_flop_0/Q

eco_tie $register/D spare_c01_tielo_0
eco_tie $register/SCD spare_c01_tielo_0
eco_tie $register/SCE spare_c01_tielo_0
eco_tie $register/CLK spare_c01_tielo_0
eco_tie $register/RESET_B spare_c01_tielo_0

eco_rename $register spare_c01_flop_0_retired
eco_rename spare_c01_flop_0 $register
eco_rename spare_c01_flop_0_retired spare_c01_flop_0

# Gate onto spare_c26_xnor2_1
set gate _33353_
eco_use spare_c26_xnor2_1
eco_cut spare_c26_xnor2_1/A
eco_cut spare_c26_xnor2_1/B
eco_move $gate/A spare_c26_xnor2_1/A
eco_move $gate/B spare_c26_xnor2_1/B
eco_move $gate/Y spare_c26_xnor2_1/Y

eco_tie $gate/A spare_c26_tielo_4
eco_tie $gate/B spare_c26_tielo_4

eco_rename $gate spare_c26_xnor2_1_retired
eco_rename spare_c26_xnor2_1 $gate
eco_rename spare_c26_xnor2_1_retired spare_c26_xnor2_1
