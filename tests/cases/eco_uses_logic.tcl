# ECO patch that takes a logic gate of the block for a spare
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_xnor2_1" && ![string match spare_* [$inst getName]]} {
        eco_use [$inst getName]
        break
    }
}
