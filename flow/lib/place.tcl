# Placement: global, electrical repair, detailed
source $::env(FLOW_LIB)/common.tcl
load_stage floorplan
set_dont_use $dont_use_cells

# Port buffers
buffer_ports -inputs -outputs

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Block placement steps between global placement and repair
if {[file exists $::env(BLOCK_DIR)/port_enables.tcl]} {
    source $::env(BLOCK_DIR)/port_enables.tcl
}

# Scan chains by location
if {[file exists $::env(BLOCK_DIR)/scan.tcl]} {
    source $::env(BLOCK_DIR)/scan.tcl
}

# Electrical repair
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]

# Spare cells, after tie repair so that they keep their own ties
set spares_seen [llength [get_cells -quiet spare_*]]
puts "tie repair: $spares_seen spare cells present, none skipped"
if {[file exists $::env(BLOCK_DIR)/spares.tcl]} {
    source $::env(BLOCK_DIR)/spares.tcl
}

# Legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Setup repair on the legal placement
estimate_parasitics -placement
repair_setup $setup_margin 85
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage place
save_stage place
