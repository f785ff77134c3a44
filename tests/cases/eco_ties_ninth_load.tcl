# ECO patch that gives a spare tie a ninth load
eco_use spare_c00_mux2_1
eco_cut spare_c00_mux2_1/S
eco_cut spare_c00_mux2_1/A0
eco_tie spare_c00_mux2_1/S spare_c00_tielo_6
eco_tie spare_c00_mux2_1/A0 spare_c00_tielo_6
