# SDC object queries of the metal-only ECO engine

namespace eval eco_sdc {
    variable object_queries {get_cells get_pins get_nets get_ports all_inputs all_outputs all_registers
        get_lib_cells get_lib_pins get_libs}
    # No clock exists on the base before the SDC is read, so these queries are
    # left out of the comparison with the base. The last two are the clock
    # arrival queries of the sign-off SDC library, which it defines anew each
    # time it is sourced.
    variable clock_queries {get_clocks all_clocks at_mean_arrival mean_clock_arrival}
    variable value_options {-hsc -filter -of_objects -clock -rise_clock -fall_clock}
    variable records {}
    variable base_results [dict create]
    variable depth 0
    variable recording 0
}

proc eco_sdc::real {command} {
    if {[info commands ::sta::$command] ne ""} {
        return ::sta::$command
    }
    return ::$command
}

# Options and patterns, split as OpenSTA splits them
# A query without a pattern list is evaluated whole, under the pattern "".
proc eco_sdc::split_query {command arguments} {
    variable value_options
    set options {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $value_options} {
            lappend options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend positional $word
        }
    }
    set patterns [list {}]
    if {[string match get_* $command] && "-of_objects" ni $options} {
        set patterns {}
        foreach pattern [string map {\\ \\\\} [expr {[llength $positional] ? [lindex $positional 0] : "*"}]] {
            lappend patterns $pattern
        }
    }
    return [list $options $patterns]
}

proc eco_sdc::is_clock_query {command options} {
    variable clock_queries
    return [expr {$command in $clock_queries || [llength [lsearch -all -inline -regexp $options {^-(rise_|fall_)?clock$}]]}]
}

proc eco_sdc::evaluate {command arguments options pattern} {
    if {$pattern eq ""} {
        return [[real $command] {*}$arguments]
    }
    if {"-quiet" ni $options} {
        lappend options -quiet
    }
    return [[real $command] {*}$options $pattern]
}

# Identity and full name of each object of a result, and other words as they are
proc eco_sdc::objects {result} {
    set found [dict create]
    set position 0
    foreach word $result {
        if {[regexp {^_[0-9a-f]+_p_[A-Za-z_]+$} $word]} {
            if {[catch {sta::get_full_name $word} name]} {
                set name [sta::get_name $word]
            }
            dict set found $word $name
        } else {
            dict set found "word [incr position]" $word
        }
    }
    return $found
}

# Recording
# The traces count nesting, so that only the outermost query is recorded and
# the register scan inside a clock arrival query is not.
proc eco_sdc::traced {command_string args} {
    variable depth
    variable recording
    if {[lindex $args end] eq "enter"} {
        incr depth
        return
    }
    incr depth -1
    if {!$recording || $depth > 0 || [lindex $args 0] != 0} {
        return
    }
    incr depth
    try {
        record $command_string [lindex $args 1]
    } finally {
        incr depth -1
    }
}

proc eco_sdc::record {command_string result} {
    variable records
    set command [namespace tail [lindex $command_string 0]]
    set arguments [lrange $command_string 1 end]
    lassign [split_query $command $arguments] options patterns
    set results [dict create]
    foreach pattern $patterns {
        if {$pattern eq ""} {
            dict set results {} [objects $result]
        } else {
            dict set results $pattern [objects [evaluate $command $arguments $options $pattern]]
        }
    }
    lappend records [list $command $arguments $results]
}

proc eco_sdc::watch {args} {
    variable object_queries
    variable clock_queries
    foreach command [concat $object_queries $clock_queries] {
        set real [real $command]
        if {[info commands $real] eq ""} continue
        set watched 0
        foreach trace [trace info execution $real] {
            if {[lindex $trace 1] eq "::eco_sdc::traced"} {
                set watched 1
            }
        }
        if {!$watched} {
            trace add execution $real {enter leave} ::eco_sdc::traced
        }
    }
}

proc eco_sdc::start {} {
    variable recording 1
    watch
    trace add execution ::source leave ::eco_sdc::watch
}

proc eco_sdc::stop {} {
    variable recording 0
    variable object_queries
    variable clock_queries
    trace remove execution ::source leave ::eco_sdc::watch
    foreach command [concat $object_queries $clock_queries] {
        set real [real $command]
        if {[info commands $real] ne ""} {
            trace remove execution $real {enter leave} ::eco_sdc::traced
        }
    }
}

# The base
# The SDC is sourced in an interpreter of its own, in which every command of
# the session does nothing except the queries, which reach the real ones.
# The sign-off SDC library renames two OpenSTA commands and defines its clock
# queries when it is sourced, so the empty commands must exist and the queries
# are put back after each file.
proc eco_sdc::read_base {sdc} {
    set child [interp create]
    $child eval {namespace eval ::sta {}}
    foreach command [concat [info commands ::*] [info commands ::sta::*]] {
        if {[$child eval [list info commands $command]] eq ""} {
            $child eval [list proc $command args {}]
        }
    }
    child_queries $child
    $child alias eco_sdc_queries ::eco_sdc::child_queries $child
    $child eval {trace add execution source leave {apply {args eco_sdc_queries}}}
    set failed [catch {$child eval [list source $sdc]} message]
    interp delete $child
    if {$failed} {
        error "ECO FAIL: $sdc could not be evaluated on the base: $message"
    }
}

proc eco_sdc::child_queries {child} {
    variable object_queries
    variable clock_queries
    foreach command [concat $object_queries $clock_queries] {
        $child alias ::$command ::eco_sdc::base_query $command
        $child alias ::sta::$command ::eco_sdc::base_query $command
    }
}

proc eco_sdc::base_query {command args} {
    variable base_results
    lassign [split_query $command $args] options patterns
    set key [list $command {*}$args]
    if {[is_clock_query $command $options]} {
        dict set base_results $key clock
        return {}
    }
    set results [dict create]
    foreach pattern $patterns {
        dict set results $pattern [objects [evaluate $command $args $options $pattern]]
    }
    dict set base_results $key $results
    return [[real $command] {*}$args]
}

# Comparison
# An object that the patch renamed or created comes first in the stop.
proc eco_sdc::patch_origin {name renamed_cells created_nets} {
    foreach cell $renamed_cells {
        set cell [string map {\\ {}} $cell]
        if {$name eq $cell} {
            return "a cell renamed in the patch"
        }
        if {[string equal -length [string length $cell/] $cell/ $name]} {
            return "a pin of a cell renamed in the patch"
        }
    }
    foreach net $created_nets {
        if {$name eq [string map {\\ {}} $net]} {
            return "a net created in the patch"
        }
    }
    return {}
}

proc eco_sdc::plural {count singular {plural ""}} {
    if {$plural eq ""} {
        set plural ${singular}s
    }
    return "$count [expr {$count == 1 ? $singular : $plural}]"
}

proc eco_sdc::check {report_file renamed_cells created_nets} {
    variable records
    variable base_results
    if {![llength $records] || ![dict size $base_results]} {
        error "ECO FAIL: [llength $records] SDC queries recorded at the read and\
            [dict size $base_results] on the base, so the SDC queries could not be compared"
    }

    # Every distinct query again, pattern by pattern
    set now [dict create]
    set pattern_count 0
    foreach record $records {
        lassign $record command arguments
        set query [list $command {*}$arguments]
        if {[dict exists $now $query]} continue
        lassign [split_query $command $arguments] options patterns
        foreach pattern $patterns {
            dict set now $query $pattern [objects [evaluate $command $arguments $options $pattern]]
            incr pattern_count
        }
    }

    # Held results against the new ones
    set patch_differences {}
    set other_differences {}
    set lines {}
    set index 0
    foreach record $records {
        lassign $record command arguments results
        set query [list $command {*}$arguments]
        lappend lines [format "%4d  %s" [incr index] $query]
        dict for {pattern held} $results {
            set found [dict get $now $query $pattern]
            set base clock
            if {![dict exists $base_results $query]} {
                set base none
            } elseif {[dict get $base_results $query] ne "clock"} {
                set base [dict size [dict get $base_results $query $pattern]]
            }
            lappend lines [format "        %-28s held %5d  now %5d  base %5s" \
                [expr {$pattern eq "" ? "(whole)" : $pattern}] [dict size $held] [dict size $found] $base]
            set where [expr {$pattern eq "" ? "" : " pattern $pattern"}]
            dict for {identity name} $found {
                if {![dict exists $held $identity]} {
                    set origin [patch_origin $name $renamed_cells $created_nets]
                    if {$origin ne ""} {
                        lappend patch_differences "SDC query $query:$where matches $name, $origin,\
                            which the result held from the SDC read lacks"
                    } else {
                        lappend other_differences "SDC query $query:$where matches $name,\
                            which the result held from the SDC read lacks"
                    }
                } elseif {[dict get $held $identity] ne $name} {
                    lappend other_differences "SDC query $query:$where holds [dict get $held $identity]\
                        from the SDC read, which is now named $name"
                }
            }
            dict for {identity name} $held {
                if {![dict exists $found $identity]} {
                    lappend other_differences "SDC query $query:$where holds $name from the SDC read,\
                        which it no longer matches"
                }
            }
        }
    }

    # Patterns of the base that went empty
    set base_count 0
    set clock_count 0
    dict for {query patterns} $now {
        set command [lindex $query 0]
        if {[is_clock_query $command [lindex [split_query $command [lrange $query 1 end]] 0]]} {
            incr clock_count
            continue
        }
        if {![dict exists $base_results $query]} {
            lappend other_differences "SDC query $query was not made when the SDC was evaluated on the base"
            continue
        }
        incr base_count
        dict for {pattern found} $patterns {
            set before [dict get $base_results $query $pattern]
            set where [expr {$pattern eq "" ? "" : " pattern $pattern"}]
            if {[dict size $before] && ![dict size $found]} {
                lappend other_differences "SDC query $query:$where matched [dict size $before] on the base\
                    ([lindex [dict values $before] 0] first) and matches nothing after the patch"
            }
        }
    }

    set differences [concat $patch_differences $other_differences]
    set summary "[plural [llength $records] query queries] recorded, [dict size $now] distinct run again with\
        [plural $pattern_count pattern], $base_count compared with the base,\
        [plural $clock_count {clock query} {clock queries}] left out of that, [plural [llength $differences] difference]"
    set report [open $report_file w]
    puts $report "SDC object queries from the start of the patch to the end of the engine's SDC read"
    puts $report $summary
    puts $report ""
    puts $report [join $lines \n]
    puts $report ""
    puts $report [expr {[llength $differences] ? [join $differences \n] : "no difference"}]
    close $report
    foreach difference $differences {
        puts "ECO: $difference"
    }
    puts "ECO: $summary, listed in $report_file"
    if {[llength $differences]} {
        error "ECO FAIL: [lindex $differences 0] ([plural [llength $differences] difference] in $report_file)"
    }
}
