# ECO patch that moves a gate input onto a spare pin that is still tied
eco_use spare_c23_xnor2_0
eco_move _21930_/A spare_c23_xnor2_0/A
