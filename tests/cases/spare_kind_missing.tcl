# Copy of the block whose first spare cluster has lost its xor2 cells
set ::env(VIEW_DIR) [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/sram_libs"}]
source flow/hatysa_eq/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# The spares and their tie nets are dont_touch, so the flag is lifted
# around the change.
set removed 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match spare_c00_xor2_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend tie_nets [$iterm getNet]
            [$iterm getNet] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
foreach {kind master count} $spare_mix {
    if {$kind eq "xor2"} {
        set needed $count
    }
}
if {!$removed} {
    error "spare_c00 has no xor2 cells in $::env(SPARE_DB)"
}
write_db $::env(SPARE_CASE)

puts "SPARE CASE: removed $removed xor2 cells of spare_c00"
puts "SPARE CASE EXPECT: SPARE FAIL: spare_c00 lacks xor2 (0 of $needed)"
