# Shared steps of the OpenROAD stages
source $::env(BLOCK_DIR)/setup.tcl
set build $::env(OUT)
set_thread_count $threads

proc read_views {} {
    global tech_lef cell_lef macro_lefs corner_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Layer parasitics from the platform's correlation
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
}

proc load_stage {stage} {
    global build
    read_views
    read_db $build/$stage.odb
    read_sdc $::env(SDC)
    set_parasitics
}

# Write through a temporary name, so that a failed stage leaves no database behind
proc save_stage {stage} {
    global build
    write_db $build/$stage.odb.part
    file rename -force $build/$stage.odb.part $build/$stage.odb
}

proc report_stage {stage} {
    global build
    set report $build/reports/$stage.rpt
    file mkdir [file dirname $report]
    report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        -format full_clock_expanded > $report
    report_checks -corner slow -path_delay min -group_path_count 3 >> $report
    set slack [sta::worst_slack_cmd max]
    set summary [open $build/reports/$stage.summary w]
    puts $summary "stage $stage"
    puts $summary "wns_ns [format %.3f [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]"
    puts $summary "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $summary "worst_setup_slack_ns [format %.3f [sta::time_sta_ui $slack]]"
    puts $summary "worst_hold_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    foreach corner {slow fast} {
        foreach side {max min} label {setup hold} {
            puts $summary "${label}_wns_${corner}_ns [format %.3f [sta::worst_slack -corner $corner -$side]]"
            puts $summary "${label}_tns_${corner}_ns [format %.3f [sta::total_negative_slack -corner $corner -$side]]"
        }
    }
    puts $summary "cell_area_um2 [format %.0f [cell_area]]"
    puts $summary "instances [llength [get_cells *]]"
    close $summary
    report_design_area
}

# Standard cells only, without fill and macros
proc cell_area {} {
    set area 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}
