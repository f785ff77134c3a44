# Clock tree, timing repair at both corners, detailed placement
source $::env(FLOW_LIB)/common.tcl
load_stage place
set_dont_use $dont_use_cells

# Trees
repair_clock_inverters
source $::env(BLOCK_DIR)/clock.tcl

# Port budgets
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only now, so it is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Legal placement of the tree
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_stage cts_tree

# Setup, then hold with a margin, at the slow and fast corners
repair_setup $setup_margin 85
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_skew -setup > $build/reports/cts_skew.rpt
report_stage cts

# Bank paths: input hold at both corners, read and input setup at the slow one
set banks {}
set bank_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend banks [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend bank_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set bank_report $build/reports/cts_banks.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -to $bank_inputs -format full_clock_expanded >> $bank_report
}
report_checks -corner slow -path_delay max -from $banks -format full_clock_expanded >> $bank_report
report_checks -corner slow -path_delay max -to $bank_inputs -format full_clock_expanded >> $bank_report

save_stage cts
