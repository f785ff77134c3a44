# ECO patch that connects an open input to a spare tie net by name
eco_use spare_c00_inv_0
eco_cut spare_c00_inv_0/A
eco_connect spare_c00_inv_0/A [eco_net spare_c00_inv_1/A]
