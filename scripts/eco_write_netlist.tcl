# Netlist and placement of a database, for the ECO's net search and patch
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)

# One line a cell: name, master, centre in um, dont_touch, clock slot, clock enable
set places [open $::env(NETLIST_OUT).places w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master]} {
        continue
    }
    set box [$inst getBBox]
    set properties {}
    foreach key {clock_slot clock_enable} {
        set property [odb::dbStringProperty_find $inst $key]
        lappend properties [expr {$property eq "NULL" ? "" : [$property getValue]}]
    }
    puts $places [join [list [$inst getName] $master \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
        [$inst isDoNotTouch] {*}$properties] \t]
}
close $places
