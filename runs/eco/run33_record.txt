# make signoff, run 33 (commit ac9682e): the part eco-record-saturation, its output without make's command lines
SCAN PASS
FLOORPLAN CHECK PASSED
idle / workload = 6.8% (at most 15%): PASS
masked8 / workload = 59.7% (at most 65%): PASS
POWER PASS
base:
register u_lane_0.tap_valid$_DFF_PN0_
leaf_net clk_ungated_0_l1_1_net
driver clk_ungated_0_l1_1/X (sg13g2_buf_4)
register_loads 2 of 2 loads
load_pf 0.0073 (slow)
worst_slew_ns 0.041 (slow, u_lane_0.tap_valid$_DFF_PN0_/CLK)
worst_hold_slack_ns 0.118 (fast, u_lane_0.write_enable$_DFF_PN0_/SCD)
eco:
register u_lane_0.tap_valid$_DFF_PN0_
leaf_net clk_ungated_0_l1_1_net
driver clk_ungated_0_l1_1/X (sg13g2_buf_4)
register_loads 4 of 4 loads
load_pf 0.1153 (slow)
worst_slew_ns 0.196 (slow, u_lane_0.saturated$_DFF_PN0_/CLK)
worst_hold_slack_ns 0.062 (fast, u_lane_0.write_enable$_DFF_PN0_/SCD)
base:
register gen_lane_1.u_lane_1.write_enable$_DFF_PN0_
leaf_net clk_ungated_1_l1_4_net
driver clk_ungated_1_l1_4/X (sg13g2_buf_4)
register_loads 2 of 2 loads
load_pf 0.0253 (slow)
worst_slew_ns 0.070 (slow, gen_lane_1.u_lane_1.write_enable$_DFF_PN0_/CLK)
worst_hold_slack_ns 0.127 (fast, u_bank_3.held_valid$_DFF_PN0_/SCD)
eco:
register gen_lane_1.u_lane_1.write_enable$_DFF_PN0_
leaf_net clk_ungated_1_l1_4_net
driver clk_ungated_1_l1_4/X (sg13g2_buf_4)
register_loads 4 of 4 loads
load_pf 0.0895 (slow)
worst_slew_ns 0.165 (slow, gen_lane_1.u_lane_1.tap_saturated$_DFF_PN0_/CLK)
worst_hold_slack_ns 0.092 (fast, u_bank_3.held_valid$_DFF_PN0_/SCD)
check  group              engine       func      shift
setup  asynchronous        1.510      1.505          -
setup  clk                 0.370      0.370     18.213
setup  path delay         -0.320      5.954      1.709  apart
setup  ring_clk           22.270     22.291     17.291
hold   asynchronous        0.800      0.802          -
hold   clk                 0.130      0.127      0.127
hold   ring_clk            0.310      0.290      0.290
COMPARE PASS: every class within 0.050 ns of sign-off's func, 1 apart
fill bound func: setup_wns_slow_ns 0.326
fill bound func: hold_wns_slow_ns 0.156
fill bound func: setup_wns_fast_ns 2.656
fill bound func: hold_wns_fast_ns 0.045
fill bound shift: setup_wns_slow_ns 1.606
fill bound shift: hold_wns_slow_ns 0.156
fill bound shift: setup_wns_fast_ns 3.824
fill bound shift: hold_wns_fast_ns 0.045
DENSITY PASS: 12 window rules, thinnest margin 0.94 points
IR PASS
changed layers: Metal1.drawing 8/0, Metal2.drawing 10/0, Metal2.filler 10/22, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Metal3.filler 30/22, Via3.drawing 49/0, Metal4.drawing 50/0, Metal4.filler 50/22, Via4.drawing 66/0, Metal5.drawing 67/0, Metal5.filler 67/22
MASKS PASS: 13 of 39 layers changed, all in Metal1 to Metal5 and their vias
MASKS FAIL: 1 layers outside Metal1 to Metal5 and their vias changed: Activ.drawing 1/0

# build/eco/saturation/masks.txt of run 33 (scripts/gds_xor.py)
# XOR of build/eco/saturation/final.gds against build/flow/hatysa_eq/final.gds, cell hatysa_eq
layer                          polygons       area_um2
Activ.drawing 1/0                     0          0.000
GatPoly.drawing 5/0                   0          0.000
Cont.drawing 6/0                      0          0.000
Metal1.drawing 8/0                   78          1.233
Metal1.pin 8/2                        0          0.000
Metal1.filler 8/22                    0          0.000
Metal1.text 8/25                      0          0.000
Metal1.res 8/29                       0          0.000
Metal2.drawing 10/0               10480       1362.258
Metal2.pin 10/2                       0          0.000
Metal2.filler 10/22                7487       9407.261
Metal2.text 10/25                     0          0.000
Metal2.res 10/29                      0          0.000
pSD.drawing 14/0                      0          0.000
DigiBnd.drawing 16/0                  0          0.000
Via1.drawing 19/0                   667          6.922
SRAM.drawing 25/0                     0          0.000
Via2.drawing 29/0                  1695         43.955
Metal3.drawing 30/0                2970       2788.547
Metal3.pin 30/2                       0          0.000
Metal3.filler 30/22                7942      10869.741
Metal3.text 30/25                     0          0.000
Metal3.res 30/29                      0          0.000
NWell.drawing 31/0                    0          0.000
Via3.drawing 49/0                   185          6.678
Metal4.drawing 50/0                 374        838.363
Metal4.pin 50/2                       0          0.000
Metal4.filler 50/22                4698       9445.095
Metal4.text 50/25                     0          0.000
TEXT.drawing 63/0                     0          0.000
Via4.drawing 66/0                    39          1.408
Metal5.drawing 67/0                  75        450.022
Metal5.filler 67/22                 240       2232.891
Recog.diode 99/31                     0          0.000
TopVia1.drawing 125/0                 0          0.000
TopMetal1.drawing 126/0               0          0.000
TopMetal1.pin 126/2                   0          0.000
TopMetal1.text 126/25                 0          0.000
prBoundary.boundary 189/4             0          0.000
changed: Metal1.drawing 8/0 Metal2.drawing 10/0 Metal2.filler 10/22 Via1.drawing 19/0 Via2.drawing 29/0 Metal3.drawing 30/0 Metal3.filler 30/22 Via3.drawing 49/0 Metal4.drawing 50/0 Metal4.filler 50/22 Via4.drawing 66/0 Metal5.drawing 67/0 Metal5.filler 67/22
