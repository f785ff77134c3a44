# Power of the routed netlist by group, from one bench run's VCD
read_liberty $::env(POWER_CELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_verilog $::env(POWER_NETLIST)
link_design hatysa_eq
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "POWER ANNOTATION"
report_activity_annotation
puts "POWER DESIGN"
report_power -digits 6
puts "POWER END"
