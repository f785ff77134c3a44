# Typical-corner power of the final netlist from one bench run's VCD
set platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

read_liberty $platform/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_verilog $::env(POWER_NETLIST)
link_design hatysa_eq
read_spef $::env(POWER_SPEF)

# Functional constraints with the built clock tree
set ::clock_tree_built 1
source $::env(POWER_SDC)

# Activity of the run's window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "POWER ANNOTATION"
report_activity_annotation

# Whole design, then the SRAMs alone, so that the script can take them out
puts "POWER DESIGN"
report_power -digits 6
puts "POWER SRAM"
report_power -digits 6 -instances [get_cells -filter "ref_name == $sram_master"]
puts "POWER END"
