# Saturation trial, build 4 (run 27): the engine's final report on the routed trial, made with a copy of
# the engine whose antenna stop was taken out for this one measurement (three nets stayed over the
# antenna ratio). Excerpts of build/eco/sat_trial4t/reports/final.summary and final.rpt.
stage final
wns_ns -8.048
tns_ns -32.844
worst_setup_slack_ns -8.048
worst_hold_slack_ns 0.031
setup_wns_slow_ns -8.048
setup_tns_slow_ns -32.844
hold_wns_slow_ns 0.125
hold_tns_slow_ns 0.000
setup_wns_fast_ns -0.892
setup_tns_fast_ns -0.892
hold_wns_fast_ns 0.031
hold_tns_fast_ns 0.000
cell_area_um2 703403
instances 104584

# Worst setup endpoints, slow corner
clk slow -8.05 gen_lane_1.u_lane_1.shift_6[2]$_DFF_P_ -> gen_lane_1.u_lane_1.saturated$_DFF_PN0_
clk slow -6.69 u_lane_0.shift_6[1]$_DFF_P_ -> u_lane_0.saturated$_DFF_PN0_
ring_clk slow -1.90 status_hold[9]$_DFF_PN0_ -> u_ring_node.status_copy[9]$_DFF_PN0_
clk slow -1.11 u_lane_0.shift_6[0]$_DFF_P_ -> u_lane_0.round_q_7$_DFF_P_
clk slow -0.60 u_lane_0.shift_6[1]$_DFF_P_ -> u_lane_0.scaled_i_7[13]$_SDFF_PP1_
clk slow -0.51 gen_lane_1.u_lane_1.shift_6[1]$_DFF_P_ -> gen_lane_1.u_lane_1.scaled_q_7[3]$_SDFF_PP1_
clk slow -0.50 u_lane_0.shift_6[1]$_DFF_P_ -> u_lane_0.scaled_i_7[14]$_SDFF_PP1_
clk slow -0.47 gen_lane_1.u_lane_1.shift_6[1]$_DFF_P_ -> gen_lane_1.u_lane_1.scaled_q_7[10]$_SDFF_PP1_
clk slow -0.47 gen_lane_1.u_lane_1.shift_6[1]$_DFF_P_ -> gen_lane_1.u_lane_1.scaled_q_7[5]$_SDFF_PP1_
clk slow -0.46 gen_lane_1.u_lane_1.shift_6[1]$_DFF_P_ -> gen_lane_1.u_lane_1.scaled_q_7[11]$_SDFF_PP1_
clk slow -0.45 gen_lane_1.u_lane_1.shift_6[1]$_DFF_P_ -> gen_lane_1.u_lane_1.scaled_q_7[4]$_SDFF_PP1_

# Worst path
Startpoint: gen_lane_1.u_lane_1.shift_6[2]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: gen_lane_1.u_lane_1.saturated$_DFF_PN0_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max
Corner: slow

Fanout     Cap    Slew   Delay    Time   Description
-----------------------------------------------------------------------------
                          0.00    0.00   clock clk (rise edge)
                          0.00    0.00   clock source latency
     1    0.01    0.08    0.18    1.24 ^ gen_lane_1.u_lane_1.g_gate[6].u_data_gate.u_cell/GCLK (sg13g2_slgcp_1)
     7    0.11    0.10    0.19    1.42 ^ branch_g11_l2_0/X (sg13g2_buf_8)
     7    0.05    0.10    0.24    1.66 ^ branch_g11_l1_6/X (sg13g2_buf_4)
                  0.10    0.00    1.66 ^ gen_lane_1.u_lane_1.shift_6[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     8    0.06    0.42    0.65    2.31 ^ gen_lane_1.u_lane_1.shift_6[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     8    0.06    0.40    0.50    2.81 ^ place8248/X (sg13g2_buf_1)
     8    0.04    0.25    0.40    3.22 ^ place8247/X (sg13g2_buf_1)
     9    0.10    0.64    0.64    3.85 ^ place8241/X (sg13g2_buf_1)
     4    0.19    1.79    1.77    5.63 v spare_c31_nand2_1/Y (sg13g2_nand2_1)
     3    0.06    0.76    1.05    6.67 ^ spare_c32_nand2_0/Y (sg13g2_nand2_1)
     2    0.07    0.44    0.65    7.32 ^ spare_c26_or2_0/X (sg13g2_or2_1)
     1    0.08    0.52    0.61    7.93 v spare_c25_nor2_1/Y (sg13g2_nor2_1)
     2    0.14    1.73    1.56    9.49 ^ spare_c33_nor2_1/Y (sg13g2_nor2_1)
     1    0.05    0.74    1.12   10.62 v spare_c22_nand2_1/Y (sg13g2_nand2_1)
     1    0.01    0.35    0.31   10.93 ^ spare_c28_nand2_1/Y (sg13g2_nand2_1)
     1    0.01    0.31    0.24   11.17 v spare_c28_nand2_0/Y (sg13g2_nand2_1)
     2    0.14    1.79    1.51   12.67 ^ spare_c28_nor2_1/Y (sg13g2_nor2_1)
     1    0.00    0.25    0.31   12.98 v spare_c35_nor2_0/Y (sg13g2_nor2_1)
     1    0.05    0.28    0.45   13.44 v spare_c35_or2_0/X (sg13g2_or2_1)
     1    0.03    0.32    0.35   13.79 ^ spare_c41_nand2_0/Y (sg13g2_nand2_1)
     2    0.09    0.89    0.88   14.66 v spare_c46_nand2_1/Y (sg13g2_nand2_1)
     1    0.04    0.22    0.57   15.24 v spare_c43_or2_0/X (sg13g2_or2_1)
     1    0.02    0.22    0.24   15.47 ^ spare_c44_nand2_0/Y (sg13g2_nand2_1)
     1    0.08    0.71    0.69   16.16 v spare_c45_nand2_0/Y (sg13g2_nand2_1)
                  0.71    0.02   16.18 v gen_lane_1.u_lane_1.saturated$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                 16.18   data arrival time

                          7.27    7.27   clock clk (rise edge)
                          0.00    7.27   clock source latency
                  0.10    0.00    8.82 ^ gen_lane_1.u_lane_1.saturated$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                         -0.22    8.60   clock uncertainty
                          0.05    8.65   clock reconvergence pessimism
                         -0.52    8.13   library setup time
                                  8.13   data required time
-----------------------------------------------------------------------------
                                  8.13   data required time
                                -16.18   data arrival time
-----------------------------------------------------------------------------
                                 -8.05   slack (VIOLATED)

# Antenna stops of builds 1 to 4 (nets over the ratio)
build 1: 21 nets
build 2: 4 nets
build 3: 8 nets
build 4: 3 nets
