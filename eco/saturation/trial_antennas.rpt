# Pins over the antenna ratio in the saturation trial's builds 1 to 3 (the engine's
# reports/eco_antennas.rpt, the Net and Pin lines and the ratio over its limit), read by generate_patch.py
# build 1
Net: _02516_
  Pin:   spare_c12_nor2_0/B (sg13g2_nor2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: _03968_
  Pin:   spare_c41_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: _16374_
  Pin:   spare_c26_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: _16379_
  Pin:   spare_c09_or2_0/A (sg13g2_or2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: _16379_
  Pin:   spare_c21_nand2_1/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: bank_read_data\[36\]
  Pin:   _26310_/A0 (sg13g2_mux2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: gen_lane_1.u_lane_1.product_i_6\[29\]
  Pin:   spare_c32_and2_0/A (sg13g2_and2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: gen_lane_1.u_lane_1.product_q_6\[29\]
  Pin:   spare_c28_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: u_lane_0.g_gate\[7\].u_data_gate.enable
  Pin:   u_lane_0.g_gate\[7\].u_data_gate.u_cell/GATE (sg13g2_slgcp_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: u_lane_0.g_gate\[9\].u_data_gate.enable
  Pin:   spare_c27_nand2_1/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: u_lane_0.product_q_6\[21\]
  Pin:   spare_c00_nand2_1/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: u_lane_0.update_8
  Pin:   spare_c27_nand2_0/B (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: net8259
  Pin:   spare_c25_and2_0/B (sg13g2_and2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: net8241
  Pin:   spare_c31_nand2_1/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_1
  Pin:   spare_c12_or2_0/B (sg13g2_or2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_37
  Pin:   spare_c01_nand2_0/B (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_82
  Pin:   spare_c25_nand2_0/B (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_99
  Pin:   u_lane_0.saturated$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_106
  Pin:   spare_c22_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_109
  Pin:   spare_c30_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_109
  Pin:   spare_c38_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_132
  Pin:   spare_c30_nor2_1/A (sg13g2_nor2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_174
  Pin:   spare_c35_nor2_0/B (sg13g2_nor2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
# build 2
Net: eco_saturation_3
  Pin:   spare_c20_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_7
  Pin:   spare_c27_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_86
  Pin:   spare_c24_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_110
  Pin:   spare_c28_nand2_1/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
# build 3
Net: _16374_
  Pin:   spare_c26_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: gen_lane_1.u_lane_1.g_gate\[9\].u_data_gate.enable
  Pin:   spare_c38_and2_0/A (sg13g2_and2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_14
  Pin:   spare_c18_nand2_0/A (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_100
  Pin:   spare_c25_and2_0/A (sg13g2_and2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_114
  Pin:   spare_c43_and2_0/A (sg13g2_and2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_170
  Pin:   spare_c22_nand2_1/B (sg13g2_nand2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_174
  Pin:   spare_c35_nor2_0/B (sg13g2_nor2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
Net: eco_saturation_186
  Pin:   spare_c43_or2_0/B (sg13g2_or2_1)
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
