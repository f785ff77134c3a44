# lane, the flag register on whose leaf the tap flop's load sits, the overflow nets' drivers
0 u_lane_0.write_enable$_DFF_PN0_ _27196_/Y _27192_/Y _27435_/Y
1 gen_lane_1.u_lane_1.write_enable$_DFF_PN0_ _27731_/Y _27733_/Y _27987_/X
