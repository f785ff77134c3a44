# Routed netlist, with and without supply pins
source $::env(FLOW_LIB)/views/session.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $flow/final.odb

# Fill carries no logic and stays out of the logical netlist only.
write_verilog -remove_cells $fill_cells $views/$design.v.part
write_verilog -include_pwr_gnd $views/$design.pg.v.part
file rename -force $views/$design.v.part $views/$design.v
file rename -force $views/$design.pg.v.part $views/$design.pg.v
