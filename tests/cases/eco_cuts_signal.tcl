# ECO patch that cuts a logic gate's input off its signal net
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && ![string match spare_* [$inst getName]]} {
        eco_cut [$inst getName]/A
        break
    }
}
