# ECO patch that drives a new net from a spare buffer in the south-west
# cluster to inverters in far clusters, without a diode
eco_use spare_c00_buffer_0
eco_drive spare_c00_buffer_0/X eco_case_long
foreach spare {spare_c04_inv_0 spare_c09_inv_0 spare_c27_inv_0 spare_c40_inv_0 spare_c46_inv_0 spare_c50_inv_0} {
    eco_use $spare
    eco_cut $spare/A
    eco_connect $spare/A eco_case_long
}
