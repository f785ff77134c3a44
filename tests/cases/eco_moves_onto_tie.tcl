# ECO patch that moves a gate input onto a spare pin that is still tied
eco_use spare_c23_xnor2_0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_xnor2_1" && ![string match spare_* [$inst getName]]} {
        eco_move [$inst getName]/A spare_c23_xnor2_0/A
        break
    }
}
