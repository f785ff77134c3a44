# The drill's routed block with the wire of one touched net removed, which
# the engine's wire check must refuse
set ::env(VIEW_DIR) [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/sram_libs"}]
source flow/hatysa_eq/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Nets on the pins of the register that the drill moved, which its patch
# generator names in leaf_registers
set file [open eco/drill/leaf_registers]
set name [lindex [split [string trim [read $file]] \n] 0]
close $file
set register [$block findInst [string map {[ \\[ ] \\]} $name]]
if {$register eq "NULL"} {
    error "no moved register $name in $::env(ECO_DB)"
}
set nets {}
foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
    }
}
if {[llength $nets] != 6} {
    error "the moved register has [llength $nets] signal nets, not 6"
}

source $::env(FLOW_LIB)/metal_eco_checks.tcl
check_wires $nets
puts "ECO CASE: the check passed [llength $nets] routed nets"

set damaged [[$register findITerm D] getNet]
odb::dbWire_destroy [$damaged getWire]
puts "ECO CASE: removed the wire of [$damaged getName]"

check_wires $nets
