# Paths from ring_rst_n to the configuration register's capture, at one corner

# Path ends from the reset to pins, worst first, as {endpoint clock slack check}
# with an empty slack where nothing constrains the path. OpenSTA frees its path
# ends at the next search, so each search is read out at once.
proc reset_paths {from pins min_max {through {}}} {
    set options [list -from $from -path_delay $min_max -unconstrained -group_path_count 1000 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $pins]} {
        lappend options -to $pins
    }
    if {[llength $through]} {
        lappend options -through $through
    }
    set paths {}
    foreach end [find_timing_paths {*}$options] {
        set clock [$end target_clk]
        set slack [expr {[$end is_unconstrained] ? "" : [sta::time_sta_ui [$end slack]]}]
        lappend paths [list [get_full_name [$end pin]] [expr {$clock eq "NULL" ? "" : [sta::get_name $clock]}] $slack \
            [$end is_check]]
    }
    return $paths
}

# Worst slack of constrained paths, empty if none is
proc worst_slack {paths} {
    set worst {}
    foreach path $paths {
        set slack [lindex $path 2]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Endpoint of the worst constrained path
proc worst_endpoint {paths} {
    set worst [worst_slack $paths]
    foreach path $paths {
        if {[lindex $path 2] eq $worst} {
            return [lindex $path 0]
        }
    }
    return ""
}

# Sweep offsets as ranges of consecutive steps
proc offset_ranges {offsets step} {
    set ranges {}
    set first {}
    set last {}
    foreach offset $offsets {
        if {$first ne "" && abs($offset - $last - $step) < 1e-6} {
            set last $offset
            continue
        }
        if {$first ne ""} {
            lappend ranges [format "%.2f to %.2f" $first $last]
        }
        set first $offset
        set last $offset
    }
    if {$first ne ""} {
        lappend ranges [format "%.2f to %.2f" $first $last]
    }
    return [join $ranges ", "]
}

# An offset from a clock edge in words
proc edge_offset {offset} {
    if {$offset < 0} {
        return [format "%.3f ns before" [expr {-$offset}]]
    }
    return [format "%.3f ns after" $offset]
}

proc check_race {} {
    set failures {}

    # Inputs
    foreach name {NETLIST CORNER LIBERTY FUNC_SDC RACE_OUT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    set corner $::env(CORNER)
    set out $::env(RACE_OUT)
    if {![file readable $::env(NETLIST)]} {
        error "no netlist $::env(NETLIST)"
    }

    # Libraries and netlist
    foreach library $::env(LIBERTY) {
        if {![file readable $library]} {
            error "no Liberty file $library"
        }
        read_liberty $library
    }
    read_verilog $::env(NETLIST)
    link_design -no_black_boxes hatysa_eq
    if {![sta::network_is_linked]} {
        error "$::env(NETLIST) did not link against $::env(LIBERTY)"
    }
    set unmapped {}
    foreach instance [get_cells *] {
        if {[$instance liberty_cell] eq "NULL"} {
            lappend unmapped [get_full_name $instance]
        }
    }
    if {[llength $unmapped]} {
        error "[llength $unmapped] instances have no Liberty cell, first [lindex $unmapped 0]"
    }
    puts "Corner $corner: [llength [get_cells *]] instances of $::env(NETLIST), Liberty $::env(LIBERTY)"

    # Functional constraints without the exceptions on ring_rst_n
    # Both exceptions name rst_n with it, which keeps them. The input delay
    # against ring_clk stays, since the sweep below sets it anyway. Any other
    # mention of ring_rst_n stops the run, since we could not tell what it
    # would hide.
    set source [open $::env(FUNC_SDC)]
    set lines [split [read $source] "\n"]
    close $source
    set removed 0
    set copy {}
    foreach line $lines {
        if {[regexp {^set_input_delay [0-9.]+ -clock ring_clk \[get_ports ring_rst_n\]$} $line]} {
            lappend copy $line
            continue
        }
        if {![regexp {^\s*#} $line] && [string match *ring_rst_n* $line]} {
            if {![regexp {^set_(max_delay [0-9.]+ -ignore_clock_latency|false_path -hold) -from \[get_ports \{rst_n ring_rst_n\}\]$} $line]} {
                error "unexpected constraint on ring_rst_n in $::env(FUNC_SDC): $line"
            }
            set line [string map {"{rst_n ring_rst_n}" "rst_n"} $line]
            incr removed
        }
        lappend copy $line
    }
    if {$removed != 2} {
        error "expected the max delay and the hold false path on ring_rst_n in $::env(FUNC_SDC), found $removed exceptions"
    }
    set sdc_copy $out/race_$corner.sdc
    set sink [open $sdc_copy w]
    puts -nonewline $sink [join $copy "\n"]
    close $sink
    read_sdc $sdc_copy
    puts "Constraints: $sdc_copy, $::env(FUNC_SDC) without the max delay and the hold false path on ring_rst_n"

    # The reset reaches the data through the clear-to-Q arcs of the flops
    set ::sta_preset_clear_arcs_enabled 1

    set period [get_property [get_clocks ring_clk] period]
    set reset_port [get_ports -quiet ring_rst_n]
    if {[llength $reset_port] != 1} {
        error "no port ring_rst_n"
    }
    set_input_delay 0 -clock ring_clk $reset_port

    # Capture endpoints by name
    array set image_pins {}
    set gate_pins {}
    set toggle_pins {}
    set clear_pins {}
    set reset_sync_pins {}
    foreach instance [get_cells *] {
        set name [get_full_name $instance]
        set cell [[$instance liberty_cell] name]
        if {[regexp {^config_image\[([0-9]+)\]\$_} $name -> bit]} {
            lappend image_pins($bit) [$instance find_pin D]
        } elseif {$name eq "u_ring_node.u_config_gate.u_cell"} {
            if {$cell ne "sg13g2_slgcp_1"} {
                lappend failures "u_ring_node.u_config_gate.u_cell is a $cell, not sg13g2_slgcp_1"
            }
            lappend gate_pins [$instance find_pin GATE]
        } elseif {[regexp {^image_toggle\$_} $name]} {
            lappend toggle_pins [$instance find_pin D]
        } elseif {[regexp {^u_ring_node\.u_clear_sync\.stage1\$_} $name]} {
            lappend clear_pins [$instance find_pin D]
        } elseif {[regexp {^u_ring_node\.u_reset_sync\.stage2\$_} $name]} {
            lappend reset_sync_pins [$instance find_pin Q]
        }
    }
    set capture_pins {}
    for {set bit 0} {$bit < 32} {incr bit} {
        if {![info exists image_pins($bit)] || [llength $image_pins($bit)] != 1} {
            error "expected one register config_image\[$bit\] in the netlist"
        }
        lappend capture_pins {*}$image_pins($bit)
    }
    if {[array size image_pins] != 32} {
        error "config_image registers for bits [lsort -integer [array names image_pins]], expected 0 to 31"
    }
    if {[llength $gate_pins] != 1} {
        error "found [llength $gate_pins] cells u_ring_node.u_config_gate.u_cell, expected one"
    }
    if {[llength $toggle_pins] != 1} {
        error "found [llength $toggle_pins] image_toggle registers, expected one"
    }
    lappend capture_pins {*}$gate_pins {*}$toggle_pins
    foreach pin $capture_pins {
        if {$pin eq "NULL"} {
            error "a capture register or gate has no D or GATE pin"
        }
    }
    set capture_names [lmap pin $capture_pins {get_full_name $pin}]
    puts "Capture endpoints: [llength $capture_pins], [lindex $capture_names 0] to [lindex $capture_names 31],\
        [lindex $capture_names 32], [lindex $capture_names 33]"

    # The reset must reach the clear synchronizer's first flop with both checks,
    # which shows that the run reads the reset and that the exceptions are gone.
    if {[llength $clear_pins] != 1 || [lindex $clear_pins 0] eq "NULL"} {
        lappend failures "found [llength $clear_pins] first flops of u_ring_node.u_clear_sync, expected one with a D pin"
    } else {
        set clear_pin [lindex $clear_pins 0]
        set clear_name [get_full_name $clear_pin]
        foreach {min_max check} {min hold max setup} {
            set paths [reset_paths $reset_port $clear_pin $min_max]
            set slack [worst_slack $paths]
            if {$slack eq "" || [lindex $paths 0 1] ne "ring_clk" || ![lindex $paths 0 3]} {
                lappend failures "no $check check on ring_clk from ring_rst_n to $clear_name"
            } else {
                puts "Clear synchronizer: ring_rst_n reaches $clear_name, $check slack [format %.3f $slack] ns at input delay 0"
                set clear_slack($check) $slack
            }
        }
        if {[array size clear_slack] == 2} {
            puts "\nPath to the clear synchronizer, for the record"
            report_checks -from $reset_port -to $clear_pin -path_delay min_max \
                -fields {slew capacitance fanout input_pin net} -digits 3
        }
    }

    # The reset must also pass the node's reset synchronizer, which it reaches
    # only at the clear pin, so that a path ending nowhere is not a lost arc.
    if {[llength $reset_sync_pins] != 1 || [lindex $reset_sync_pins 0] eq "NULL"} {
        lappend failures "found [llength $reset_sync_pins] second flops of u_ring_node.u_reset_sync, expected one with a Q pin"
    } else {
        set reset_sync_q [lindex $reset_sync_pins 0]
        set endpoints [lsort -unique [lmap path [reset_paths $reset_port {} min_max $reset_sync_q] {lindex $path 0}]]
        if {![llength $endpoints]} {
            lappend failures "no path from ring_rst_n through [get_full_name $reset_sync_q], so the clear-to-Q arcs are not timed"
        } else {
            puts "Clear-to-Q arcs: ring_rst_n reaches [llength $endpoints] endpoints through [get_full_name $reset_sync_q]"
        }
    }

    # Paths to the capture endpoints
    set hold_paths [reset_paths $reset_port $capture_pins min]
    set setup_paths [reset_paths $reset_port $capture_pins max]
    set reached {}
    foreach path [concat $hold_paths $setup_paths] {
        set name [lindex $path 0]
        if {$name ni $capture_names} {
            error "path end at $name, which is no capture endpoint"
        }
        if {$name ni $reached} {
            lappend reached $name
        }
    }
    if {![llength $reached]} {
        if {![llength $failures]} {
            puts "RACE PASS: $corner corner, no timing path from ring_rst_n to the 34 capture endpoints of the configuration register,\
                and ring_rst_n reaches $clear_name (hold slack [format %.3f $clear_slack(hold)] ns, setup slack\
                [format %.3f $clear_slack(setup)] ns at input delay 0)"
            return
        }
        foreach failure $failures {
            puts "RACE FAIL: $failure"
        }
        exit 1
    }
    lappend failures "ring_rst_n reaches [llength $reached] of 34 capture endpoints at the $corner corner\
        ([lindex $reached 0] first)"

    # Offsets of the reset's fall after a ring_clk edge that break a check
    # A fall at offset t reaches the D pins t + d after the edge, so the hold
    # slack at input delay t is the slack at 0 plus t, and the setup slack the
    # slack at 0 minus t. Hold fails from 0 to minus the hold slack at 0, and
    # setup of the next edge from the setup slack at 0 to the period.
    set hold_slack [worst_slack $hold_paths]
    set setup_slack [worst_slack $setup_paths]
    if {$hold_slack eq "" || $setup_slack eq ""} {
        lappend failures "ring_rst_n reaches the capture endpoints without a timing check (unconstrained paths)"
    } else {
        set hold_end [expr {min($period, -$hold_slack)}]
        set setup_start [expr {max(0.0, $setup_slack)}]
        foreach {label pattern} {"config_image D pins" {^config_image} "u_config_gate GATE" {/GATE$} "image_toggle D" {^image_toggle}} {
            set group_hold [worst_slack [lsearch -all -inline -regexp -index 0 $hold_paths $pattern]]
            set group_setup [worst_slack [lsearch -all -inline -regexp -index 0 $setup_paths $pattern]]
            puts [format "Slack at input delay 0, %s: hold %s ns, setup %s ns" $label \
                [expr {$group_hold eq "" ? "none" : [format %.3f $group_hold]}] \
                [expr {$group_setup eq "" ? "none" : [format %.3f $group_setup]}]]
        }
        puts "Worst slack at input delay 0: hold [format %.3f $hold_slack] ns at [worst_endpoint $hold_paths],\
            setup [format %.3f $setup_slack] ns at [worst_endpoint $setup_paths]"
        # A fall upsets an edge only where the spread of its arrivals meets or
        # straddles that edge's setup and hold window, from minus the setup
        # slack at 0 to minus the hold slack at 0 around the edge. The checks
        # below are the single-cycle view of the same slacks and also flag a
        # late fall that misses the edge whole.
        puts [format "Hazard window: a fall from %s to %s a ring_clk edge reaches the capture endpoints inside that edge's setup and hold window" \
            [edge_offset [expr {$setup_slack - $period}]] [edge_offset [expr {-$hold_slack}]]]
        if {$hold_end > 0} {
            lappend failures [format "ring_rst_n violates hold at offsets 0.000 to %.3f ns after the capturing ring_clk edge (%s corner)" \
                $hold_end $corner]
        }
        if {$setup_start < $period} {
            lappend failures [format "ring_rst_n violates setup at offsets %.3f to %.3f ns after a ring_clk edge, the last %.3f ns before the capturing edge (%s corner)" \
                $setup_start $period [expr {$period - $setup_start}] $corner]
        }

        # Sweep of the input delay over the period, which must agree
        set step 0.25
        set hold_offsets {}
        set setup_offsets {}
        set steps [expr {round($period / $step)}]
        for {set index 0} {$index < $steps} {incr index} {
            set offset [expr {$index * $step}]
            set_input_delay $offset -clock ring_clk $reset_port
            set hold [worst_slack [reset_paths $reset_port $capture_pins min]]
            set setup [worst_slack [reset_paths $reset_port $capture_pins max]]
            if {$hold eq "" || $setup eq ""} {
                error [format "sweep at offset %.2f ns finds no timed path to the capture endpoints" $offset]
            }
            if {abs($hold - ($hold_slack + $offset)) > 0.002 || abs($setup - ($setup_slack - $offset)) > 0.002} {
                error [format "sweep at offset %.2f ns gives hold slack %.3f and setup slack %.3f ns, against %.3f and %.3f from input delay 0" \
                    $offset $hold $setup [expr {$hold_slack + $offset}] [expr {$setup_slack - $offset}]]
            }
            if {$hold < 0} {
                lappend hold_offsets $offset
            }
            if {$setup < 0} {
                lappend setup_offsets $offset
            }
        }
        set_input_delay 0 -clock ring_clk $reset_port
        puts [format "Sweep of %d offsets in steps of %.2f ns: hold fails at %s, setup fails at %s" $steps $step \
            [expr {[llength $hold_offsets] ? [offset_ranges $hold_offsets $step] : "none"}] \
            [expr {[llength $setup_offsets] ? [offset_ranges $setup_offsets $step] : "none"}]]

        puts "\nWorst hold and setup paths at input delay 0 (the reset falls on the capturing edge), for the record"
        report_checks -from $reset_port -to $capture_pins -path_delay min_max \
            -fields {slew capacitance fanout input_pin net} -digits 3
    }

    foreach failure $failures {
        puts "RACE FAIL: $failure"
    }
    exit 1
}

if {[catch check_race message]} {
    puts "RACE FAIL: $message"
    exit 1
}
