# Common steps of the OpenROAD stages
source $::env(BLOCK_DIR)/setup.tcl
set build $::env(OUT)
set_thread_count $threads

# global_connect warns for each dont_touch spare cell, whose supplies were
# connected when it was made.
suppress_message ODB 383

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

# Layer parasitics from the platform's correlation, at each corner's scale
# Sign-off extracts once at nominal RC and times the slow corner with 1.12
# times the capacitance and the fast corner with 0.88 times. Estimates and
# extraction here follow the same scale, so that repair sees sign-off's loads.
proc set_parasitics {} {
    global platform rc_scale
    set file [open $platform/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    set count 0
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
        dict for {corner scale} $rc_scale {
            set scaled {}
            set next_is_cap 0
            foreach word $arguments {
                if {$next_is_cap} {
                    set word [expr {$word * $scale}]
                    set next_is_cap 0
                } elseif {$word eq "-capacitance"} {
                    set next_is_cap 1
                }
                lappend scaled $word
            }
            $command {*}$scaled -corner $corner
        }
        incr count
    }
    if {$count < 10} {
        error "read only $count layer settings from $platform/setRC.tcl"
    }
}

# Extraction at nominal RC
# The extractor leaves its own segments in the routed wires, which the
# detailed router then refuses, so a database is saved before extraction and
# a session that extracts routes nothing more.
proc extract_spef {name} {
    global build platform
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
}

# Parasitics read back at each corner's scale
proc read_corners {name} {
    global build rc_scale
    dict for {corner scale} $rc_scale {
        set copy $build/$name.$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build/$name.spef > $copy
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
            error "$copy has no C_UNIT line of $scale PF"
        }
        read_spef -corner $corner $copy
    }
}

proc extract_corners {name} {
    extract_spef $name
    read_corners $name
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

# Setup repair
# The resizer's rebuffering strings dozens of single-load buffers (rebuffer*)
# on one net and leaves the path slower than it found it (39 of them, 4.2 ns,
# on a tap update path in run 34). We repair, take out every buffer of such a
# chain, and repair again by sizing, pin swaps and cloning alone.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [get_cells -quiet rebuffer*] {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set next [expr {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]}]
        set previous [expr {[llength $drivers] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $drivers]]]}]
        if {$next || $previous} {
            lappend chained [get_full_name $inst]
        }
    }
    puts "rebuffer chains: [llength $chained] buffers removed"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}

# Global routing again after cells moved
# The incremental global route aborted with GRT-0183, a heap underflow in
# its 3D maze routing, after run 39's repair at global route. A full route of
# the block takes half a minute, so the stage routes everything again.
proc route_again {report} {
    detailed_placement
    global_route -congestion_iterations 50 -congestion_report_file $report
    estimate_parasitics -global_routing
}

proc repair_setup {margin utilization} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization $utilization
    remove_rebuffer_chains
    repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization $utilization -skip_buffering
}
