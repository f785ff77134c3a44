# Fill, final database and its DEF, then timing on extracted parasitics
source $::env(FLOW_LIB)/common.tcl
load_stage eco_close
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Plain fill only, because the decap cells break Metal1 spacing on this kit
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_def $build/final.def

extract_corners final
report_stage final
