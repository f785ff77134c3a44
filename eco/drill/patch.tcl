# Drill: a lane register and a lane gate rebuilt from spares
# The register cross_q_5[7] of lane 1 was picked because its D and Q paths had
# about 6.2 ns of setup slack on the routed block and spare_c31_flop_2, a flop
# without a clock slot, stands 3.8 um from it. The nand2 _23458_ of lane 0's
# residual stage had 4.5 ns of setup slack at its output, and spare_c05_nand2_1
# stands 1.9 um from it.

# Register onto spare_c31_flop_2
set register {gen_lane_1.u_lane_1.cross_q_5\[7\]$_DFF_P_}
eco_use spare_c31_flop_2
eco_cut spare_c31_flop_2/D
eco_cut spare_c31_flop_2/SCD
eco_cut spare_c31_flop_2/SCE
eco_cut spare_c31_flop_2/CLK
eco_cut spare_c31_flop_2/RESET_B
eco_move $register/D spare_c31_flop_2/D
eco_move $register/SCD spare_c31_flop_2/SCD
eco_move $register/SCE spare_c31_flop_2/SCE
eco_move $register/CLK spare_c31_flop_2/CLK
eco_move $register/RESET_B spare_c31_flop_2/RESET_B
eco_move $register/Q spare_c31_flop_2/Q

eco_tie $register/D spare_c31_tielo_1
eco_tie $register/SCD spare_c31_tielo_1
eco_tie $register/CLK spare_c31_tielo_1
eco_tie $register/RESET_B spare_c31_tielo_1
eco_tie $register/SCE spare_c31_tielo_2

eco_rename $register spare_c31_flop_2_retired
eco_rename spare_c31_flop_2 $register
eco_rename spare_c31_flop_2_retired spare_c31_flop_2

# Gate onto spare_c05_nand2_1
set gate _23458_
eco_use spare_c05_nand2_1
eco_cut spare_c05_nand2_1/A
eco_cut spare_c05_nand2_1/B
eco_move $gate/A spare_c05_nand2_1/A
eco_move $gate/B spare_c05_nand2_1/B
eco_move $gate/Y spare_c05_nand2_1/Y

eco_tie $gate/A spare_c05_tielo_2
eco_tie $gate/B spare_c05_tielo_2

eco_rename $gate spare_c05_nand2_1_retired
eco_rename spare_c05_nand2_1 $gate
eco_rename spare_c05_nand2_1_retired spare_c05_nand2_1
