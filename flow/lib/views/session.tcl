# Routed block at the chosen corners, for the view scripts
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $threads
set flow $::env(FLOW)
set views $::env(VIEWS_OUT)

# SPEF of each corner, as make views writes it
set corner_spef [dict create slow $views/$design.max.spef fast $views/$design.min.spef]

# The SDC goes ahead of the SPEF, because OpenSTA times a load that is set
# after the parasitics wrongly until they are read again.
proc read_block {corners sdc} {
    global tech_lef cell_lef macro_lefs corner_libs corner_spef flow
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $flow/final.odb

    set ::clock_tree_built 1
    read_sdc $sdc
    foreach corner $corners {
        read_spef -corner $corner [dict get $corner_spef $corner]
    }
}
