# ECO patch that gives a spare tie a ninth load
set block [ord::get_db_block]
eco_use spare_c00_mux2_1
set freed {}
foreach pin {S A0} {
    lappend freed [eco_net spare_c00_mux2_1/$pin]
    eco_cut spare_c00_mux2_1/$pin
}

# Another tie of the cluster, with all the loads that the clusters give it
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_c00_tielo_\d+$} $name] || "${name}_net" in $freed} continue
    set loads 0
    foreach iterm [[$block findNet ${name}_net] getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads == $spare_tie_loads} {
        eco_tie spare_c00_mux2_1/S $name
        eco_tie spare_c00_mux2_1/A0 $name
        break
    }
}
