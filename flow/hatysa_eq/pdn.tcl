# Hatysa-EQ power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rows and logic band
# TopMetal1 straps run over the full core height and are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# Band straps sit midway between two rails (the offset is to the strap's
# centre) and stay at 1.4 um, because wider ones crowd the rails' via stacks
# to TopMetal1. Off centre, a strap comes 0.18 um from a stack's Metal5 pad
# under each TopMetal1 strap, which breaks M5.b.
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.4 -pitch $grid_strap_pitch -offset 1.89
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch $grid_strap_pitch -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Banks
# Metal5 straps cross the banks' Metal4 supply pins, VDDARRAY! included.
define_pdn_grid -name bank_grid -macro -cells $sram_master -grid_over_boundary -voltage_domains Core
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -pitch $macro_strap_pitch -offset 6.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen
