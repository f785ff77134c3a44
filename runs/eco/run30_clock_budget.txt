# make eco-clock-budget ECO=saturation on run 25 (base of release 1.4), run 30; estimates from the base without the ECO
setup of a register, clock uncertainty and derates included: median 0.551 ns over 15 leaves
clock to output at the fast corner: least 0.139 ns over 15 leaves

lane 0: overflow arrives at 7.119 ns (slow); hold required at the flag's leaf 0.556 ns (fast)
kind     clock                        loads      um   latency  setup_ns   hold_ns
leaf     clk_ungated_0_l1_1_net           2    74.4     1.382     0.969     0.256
leaf     clk_ungated_0_l1_2_net           4    90.6     1.401     1.076     0.203
leaf     clk_ungated_0_l1_4_net           7   129.9     1.426     0.993     0.236
leaf     clk_ungated_0_l1_5_net           7   247.4     1.452     1.048     0.206
leaf     clk_ungated_0_l1_6_net           7   220.7     1.419     1.019     0.215
leaf     clk_ungated_0_l1_7_net           7   273.4     1.422     1.017     0.204
leaf     clk_ungated_1_l1_1_net           1   126.7     1.501     1.033     0.281
leaf     clk_ungated_1_l1_2_net           1   349.9     1.490     1.016     0.254
leaf     clk_ungated_1_l1_5_net           2   359.9     1.529     1.159     0.237
leaf     clk_ungated_2_l1_0_net           6   297.6     1.428     1.154     0.202
leaf     clk_ungated_2_l1_1_net           5   357.1     1.402     1.136     0.180
leaf     clk_ungated_3_l1_0_net           7   310.6     1.788     1.565     0.337
leaf     clk_ungated_3_l1_1_net           3   327.0     1.758     1.501     0.318
slot     spare_c06_clock_gate_0           -   308.0     1.055     0.655     0.022
slot     spare_c07_clock_gate_0           -   320.1     1.071     0.671     0.037
slot     spare_c08_clock_gate_0           -   376.8     1.068     0.668     0.038
slot     spare_c11_clock_gate_0           -   363.5         -   no gate  on trunk
slot     spare_c12_clock_gate_0           -   215.4     1.058     0.658     0.022
slot     spare_c13_clock_gate_0           -   110.7     1.101     0.701     0.041
slot     spare_c14_clock_gate_0           -   220.6     1.105     0.705     0.041
slot     spare_c15_clock_gate_0           -   313.0     1.109     0.709     0.048
slot     spare_c17_clock_gate_0           -   347.3     0.955     0.555    -0.012
slot     spare_c18_clock_gate_0           -   165.2     0.955     0.555    -0.012
slot     spare_c19_clock_gate_0           -    76.6     1.060     0.660     0.032
slot     spare_c20_clock_gate_0           -   196.7     1.105     0.705     0.046
slot     spare_c21_clock_gate_0           -   292.7     1.109     0.709     0.048
slot     spare_c24_clock_gate_0           -   292.4     1.097     0.697     0.040
slot     spare_c25_clock_gate_0           -   241.2     1.060     0.660     0.032
slot     spare_c26_clock_gate_0           -   319.4     1.094     0.694     0.047

lane 1: overflow arrives at 7.294 ns (slow); hold required at the flag's leaf 0.654 ns (fast)
kind     clock                        loads      um   latency  setup_ns   hold_ns
leaf     clk_ungated_1_l1_4_net           2   314.0     1.518     0.962     0.134
leaf     clk_ungated_1_l1_7_net           2   311.0     1.511     0.814     0.197
slot     spare_c36_clock_gate_0           -   350.3     1.114     0.539    -0.047
slot     spare_c37_clock_gate_0           -   320.3     1.110     0.535    -0.054
slot     spare_c38_clock_gate_0           -   389.0         -   no gate  on trunk
slot     spare_c41_clock_gate_0           -   321.1     1.068     0.493    -0.064
slot     spare_c42_clock_gate_0           -   185.2         -   no gate  on trunk
slot     spare_c43_clock_gate_0           -   134.2     1.096     0.521    -0.051
slot     spare_c44_clock_gate_0           -   252.7     1.025     0.450    -0.080
slot     spare_c45_clock_gate_0           -   371.4     1.043     0.468    -0.070
slot     spare_c46_clock_gate_0           -   291.0     1.068     0.493    -0.064
slot     spare_c47_clock_gate_0           -   128.9     1.058     0.483    -0.069
slot     spare_c48_clock_gate_0           -    63.1     1.096     0.521    -0.051
slot     spare_c49_clock_gate_0           -   246.0     1.078     0.503    -0.056
slot     spare_c50_clock_gate_0           -   341.3     1.043     0.468    -0.070
