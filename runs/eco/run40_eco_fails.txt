# make -k eco-fails THREADS=2 ECO_THREADS=2 on run 40's base (commit ca24063)
Error: metal_eco.tcl, 405 ECO FAIL: 2 router violations, listed in build/eco/cases/route_one_pass/reports/eco_drc.rpt
the ECO engine passed the case long_net
make: *** [eco.mk:134: eco-fail-long_net] Error 1
Error: metal_eco.tcl, 442 ECO FAIL: no fill on Metal5 from build/eco/cases/fill_no_metal5.json, where the base had 38387 shapes
Error: metal_eco.tcl, 354 ECO FAIL: masters and places differ from the base after patch: 105419 instances against 105418, 1 places changed: sg13g2_buf_1 at (10.08, 11.34) R0 added
Error: metal_eco.tcl, 352 ECO FAIL: eco_cut: _21470_/A is not on a spare tie net
Error: metal_eco.tcl, 352 ECO FAIL: eco_use: _23035_ is not a spare cell
Error: metal_eco.tcl, 352 ECO FAIL: eco_move: spare_c23_xnor2_0/A is on spare_c23_tielo_3_net, not open
Error: metal_eco.tcl, 352 ECO FAIL: eco_tie: spare_c00_tielo_0_net already has 8 loads
Error: metal_eco.tcl, 352 ECO FAIL: eco_diode: spare_c00_diode_0/A is on u_lane_0.residual_q_4\[10\], not open
Error: metal_eco.tcl, 352 ECO FAIL: eco_rename: u_lane_0.residual_q_4\[10\]$_DFF_P_ is taken
Error: metal_eco.tcl, 352 ECO FAIL: eco_net: spare_c00_inv_1/Y is open
Error: metal_eco.tcl, 352 ECO FAIL: eco_connect: spare_c00_inv_0/A is on spare_c00_tielo_6_net, not open
Error: metal_eco.tcl, 352 ECO FAIL: eco_connect: spare_c00_tielo_6_net is a spare tie net (eco_tie the pin instead)
Error: metal_eco.tcl, 352 ECO FAIL: eco_drive: u_lane_0.residual_q_4\[10\] is taken
Error: metal_eco.tcl, 352 ECO FAIL: eco_drive: spare_c00_inv_0/A is not an output
Error: metal_eco.tcl, 361 ECO FAIL: SDC query get_cells {request* status_hold* status_toggle*}: pattern status_hold* matches status_hold[10]$_DFF_PN0_, a cell renamed in the patch, which the result he
Error: metal_eco.tcl, 361 ECO FAIL: SDC query get_cells {config_image* image_toggle* status_ack*}: pattern status_ack* matched 1 on the base (status_ack$_DFF_PN0_ first) and matches nothing after the 
