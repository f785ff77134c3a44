# Drill: a lane register and a beam power gate rebuilt from spares
# Both were picked at a typical distance from their spare, not the nearest
# one, so that the drill sees the longer data, scan and clock wires of a real
# change. On the routed block at the slow corner, the register residual_q_4[10]
# of lane 0's residual stage had 1.81 ns of setup slack on its D and on its Q
# paths. spare_c00_flop_2, a flop of its nearest cluster without a clock
# slot, stands 61 um from it (69 um Manhattan) and 71 um from its leaf
# buffer. The xnor2 _21930_ of the beam power's low square adder had 2.36 ns
# of setup slack at its output, and spare_c23_xnor2_0 stands 61 um from it
# (64 um Manhattan).

# Register onto spare_c00_flop_2
set register {u_lane_0.residual_q_4\[10\]$_DFF_P_}
eco_use spare_c00_flop_2
eco_cut spare_c00_flop_2/D
eco_cut spare_c00_flop_2/SCD
eco_cut spare_c00_flop_2/SCE
eco_cut spare_c00_flop_2/CLK
eco_cut spare_c00_flop_2/RESET_B
eco_move $register/D spare_c00_flop_2/D
eco_move $register/SCD spare_c00_flop_2/SCD
eco_move $register/SCE spare_c00_flop_2/SCE
eco_move $register/CLK spare_c00_flop_2/CLK
eco_move $register/RESET_B spare_c00_flop_2/RESET_B
eco_move $register/Q spare_c00_flop_2/Q

eco_tie $register/D spare_c00_tielo_1
eco_tie $register/SCD spare_c00_tielo_1
eco_tie $register/CLK spare_c00_tielo_1
eco_tie $register/RESET_B spare_c00_tielo_1
eco_tie $register/SCE spare_c00_tielo_2

eco_rename $register spare_c00_flop_2_retired
eco_rename spare_c00_flop_2 $register
eco_rename spare_c00_flop_2_retired spare_c00_flop_2

# Gate onto spare_c23_xnor2_0
set gate _21930_
eco_use spare_c23_xnor2_0
eco_cut spare_c23_xnor2_0/A
eco_cut spare_c23_xnor2_0/B
eco_move $gate/A spare_c23_xnor2_0/A
eco_move $gate/B spare_c23_xnor2_0/B
eco_move $gate/Y spare_c23_xnor2_0/Y

eco_tie $gate/A spare_c23_tielo_4
eco_tie $gate/B spare_c23_tielo_4

eco_rename $gate spare_c23_xnor2_0_retired
eco_rename spare_c23_xnor2_0 $gate
eco_rename spare_c23_xnor2_0_retired spare_c23_xnor2_0
