# ECO patch that starts a net at a spare's input
eco_use spare_c00_inv_0
eco_cut spare_c00_inv_0/A
eco_drive spare_c00_inv_0/A eco_case_net
