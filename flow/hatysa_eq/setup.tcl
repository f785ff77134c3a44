# Hatysa-EQ block settings, read by Yosys and OpenROAD

set design hatysa_eq
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs [list $platform/lef/$sram_master.lef]
# The SRAM's Liberty comes through a copy with its output load limit in pF (make views).
set view_dir $::env(VIEW_DIR)
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $view_dir/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $view_dir/${sram_master}_fast_1p32V_m55C.lib]]

# Synthesis
set clock_period_ps 6250
set arithmetic_modules {hatysa_carry_add hatysa_accumulate hatysa_product_scale hatysa_tap_update hatysa_complex_multiplier hatysa_multiply hatysa_average_update}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6

# Parasitics: capacitance scale by corner, as sign-off extracts
set rc_scale {slow 1.12 fast 0.88}

# Floorplan
# The outline was frozen with the RTL: 53% starting utilization on a 1.6:1
# core. Die and core corners in um.
set die_area {0 0 1722.24 1088.64}
set core_area {10.08 11.34 1712.16 1077.30}
set bank_halo 20.0
set south_strip_rows 11
set signal_layers {Metal2 Metal5}
set pin_layer Metal2
set pin_pitch 3.36
set pin_size {0.26 0.9}
set ring_region_depth 60.0

# Power grid
set grid_strap_pitch 75.6
set macro_strap_pitch 21.0

# Placement
set place_density 0.60
# Nets longer than this get repeaters, the writes across the band to the far
# banks among them.
set max_wire_length 800

# Spare cells
# A grid of 9 by 6 tiles over the registers keeps every register within about
# 125 um of a cluster's centre. Each cluster has two flops and one more for
# each 100 registers of its tile, and the same logic mix. The kinds and their
# counts are derived in the plan.
set spare_grid {9 6}
set spare_flop sg13g2_sdfrbpq_1
set spare_flops_base 2
set spare_registers_per_flop 100
set spare_mix {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    xor2 sg13g2_xor2_1 1
    xnor2 sg13g2_xnor2_1 2
    mux2 sg13g2_mux2_1 2
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    inv sg13g2_inv_1 2
    buffer sg13g2_buf_8 1
    clock_gate sg13g2_slgcp_1 1
    tiehi sg13g2_tiehi 1
    diode sg13g2_antennanp 2
}
set spare_tie_loads 7
set spare_row_width 40.0
set slot_radius 100.0

# Clock tree
# Each clock gate gets its own branch, built by the block's clock script:
# leaves of at most eight registers (Liberty's fanout limit holds on clock
# nets too), then levels of at most eight buffers up to one root buffer
# beside the gate. The tree builder then only makes the trunk from the port
# to the gates. Buffers are sized by their load for a transition of about
# 0.18 ns at the slow corner (loads in fF), and the leaf clusters and buffer
# distance follow from that load on Metal3 to Metal5.
set clock_gate_master sg13g2_slgcp_1
set branch_leaf_buffer sg13g2_buf_4
set branch_buffer sg13g2_buf_8
set clock_wire_cap 0.17
set clock_buffer_loads {sg13g2_buf_4 100 sg13g2_buf_8 200 sg13g2_buf_16 400}
set clock_layers {Metal3 Metal5}
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
# A leaf wider than this is split even under eight registers, because the
# scattered ungated registers otherwise share leaves up to 800 um wide, and
# the port strip's registers follow their pins along the south edge.
set branch_leaf_span 200.0
set cts_cluster_diameter 150
set cts_buffer_distance 300
set sram_clock_advance 0.5
set sram_clock_buffer sg13g2_buf_8
set hold_margin 0.05
set setup_margin 0.1

# Routing
set route_threads 8
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO on the routed database
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set eco_slew_margin 10
set eco_cap_margin 10
