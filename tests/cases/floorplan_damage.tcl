# Damaged copy of the placed block, which check_floorplan must refuse
set ::env(VIEW_DIR) build/flow/sram_libs
source flow/hatysa_eq/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db build/flow/hatysa_eq/place.odb
set block [ord::get_db_block]

# Die one row taller than the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 3780}]]

# Bank 2 turned back to R0
foreach inst [$block getInsts] {
    if {[string match *bank_2* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# An element-0 tap pin on the east half
set pin [lindex [[$block findBTerm {tap_elem0_i[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {[[$block getDieArea] xMax] - 200000}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]

# Scan chain 3 cut after its first register
set first [[lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0] getInst]
set next [[lindex [[[$first findITerm X] getNet] getITerms] 0] getInst]
foreach iterm [[[$next findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
    }
}

write_db build/flow/hatysa_eq/floorplan_case.odb
