# Worst setup slack into each register group of a synthesized netlist
# NETLIST names the netlist. Clocks are ideal and every net carries 5 fF, so
# the figures compare netlists and are not the placed timing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/flow/sram_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design hatysa_eq

create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -late -cell_delay 1.05
set_load 0.005 [get_nets *]

set groups {
    "residual, edge 4" *residual_*_4*
    "product, edge 6" *product_*_6*
    "residual carry-save, edge 3" *residual_sum*
    "product carry-save, edge 5" *product_sum*
    "accumulated, edge 8" *accumulated_*_8*
    "write word, edge 9" {bank_write_data* *write_tap_*_9*}
    "beam power partial squares" u_beam_power.cross_*
    "beam power sum of squares" u_beam_power.power_3*
    "beam power average" u_beam_power.average_4*
}
foreach {label pattern} $groups {
    set paths [find_timing_paths -path_delay max -to [get_cells $pattern] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "no path into $pattern"
    }
    puts [format "%-30s %7.3f" $label [get_property [lindex $paths 0] slack]]
}
