# Closing rounds of the ECO stage: repair what its own extraction still finds
# A round reads a routed database and its extraction (the ECO stage's for the
# first round) and looks for
#  - drivers whose load, and pins whose transition, reach a share of their
#    limit at either corner,
#  - loaded nets whose extracted network leaves pins out, which sign-off's
#    extraction then finds partial,
#  - setup slack under a margin at the slow corner, which leaves room for the
#    metal fill that sign-off's extraction leaves out, and hold under a
#    margin at either corner.
# With nothing found, or nothing that a repair changed, the round's input
# becomes the stage's database (eco_close.odb). Otherwise the round repairs,
# routes the changed nets again, saves the next round's database and
# extracts it. After the last round the database is the stage's whatever
# remains, and the report lists what does, since sign-off judges the result.
source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(BLOCK_DIR)/eco_close.tcl
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
load_stage $input
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_thread_count $route_threads
set block [ord::get_db_block]
read_corners $input

set report_file [open $build/reports/eco_close_$round.rpt w]
proc note {text} {
    global report_file
    puts $text
    puts $report_file $text
}
note "ECO closing round $round on $input"

# A pin's name from a report: a bus pin of a bank keeps its brackets, an
# instance name escapes them
proc pin_of {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

# Pins at or over a share of their limit, from the timer's report of every
# pin's check at the worse corner, worst slack first
proc near_limit {check share} {
    sta::redirect_string_begin
    report_check_types -$check -max_count 100000 -digits 4
    set text [sta::redirect_string_end]
    set found {}
    set count 0
    foreach {- name limit value} [regexp -all -inline -line \
        {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $text] {
        incr count
        if {$value >= $share * $limit} {
            lappend found [list $name $limit $value]
        }
    }
    if {$count < 1000} {
        error "report_check_types -$check gave $count pins, too few to be the whole block"
    }
    return $found
}

set cap_items [near_limit max_capacitance $eco_close_cap_share]
set slew_items [near_limit max_slew $eco_close_slew_share]
foreach item $cap_items {
    note [format "load %s, limit %.4f pF, %.4f pF" {*}$item]
}
foreach item $slew_items {
    note [format "transition %s, limit %.4f ns, %.4f ns" {*}$item]
}

# Nets whose extraction leaves pins out
# report_parasitic_annotation lists drivers without parasitics, one to a line
# with one space before it, and then drivers with partial parasitics, each
# followed by its unconnected loads with two spaces. A driver without
# parasitics whose net has no load (the spare cells' outputs) needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set listed [dict create unannotated 0 partial 0]
set expected [dict create unannotated 0 partial 0]
set open_nets [dict create]
set open_loads [dict create]
set current ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set expected unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set expected partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$section eq ""} {
            error "report_parasitic_annotation: a driver before any section: $line"
        }
        dict incr listed $section
        # A driver is a cell's output pin or one of the block's inputs
        set driver [get_ports -quiet $name]
        if {[llength $driver] == 0} {
            set driver [pin_of $name]
        }
        # A spare cell's open output has no net, and the timer gives NULL
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL"} {
            if {$section eq "partial"} {
                error "report_parasitic_annotation: the partial driver $name has no net"
            }
            set current ""
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        set current [[sta::sta_to_db_net $net] getName]
        if {$section eq "partial" || [llength $loads] > 0} {
            dict set open_nets $current $section
        }
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        if {$section ne "partial"} {
            error "report_parasitic_annotation: a load outside the partial section: $line"
        }
        dict lappend open_loads $current $name
    } elseif {[string trim $line] ne ""} {
        error "report_parasitic_annotation: unread line: $line"
    }
}
if {$expected ne $listed} {
    error "report_parasitic_annotation: counted $expected, listed $listed"
}
dict for {name section} $open_nets {
    note "extraction $section on $name[expr {[dict exists $open_loads $name] ? \
        ", leaving out [join [dict get $open_loads $name] {, }]" : ""}]"
}

# Slack
set setup_slack [sta::worst_slack -corner slow -max]
set hold_slack [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
note [format "setup %.3f ns at the slow corner (margin %.3f), hold %.3f ns (margin %.3f)" \
    $setup_slack $eco_close_setup_ns $hold_slack $eco_close_hold_ns]
set repair_setup [expr {$setup_slack < $eco_close_setup_ns}]
set repair_hold [expr {$hold_slack < $eco_close_hold_ns}]

proc finish {reason} {
    global build input report_file
    note "ECO closing ends in round $::round: $reason; $input.odb is the stage's database"
    close $report_file
    file copy -force $build/$input.odb $build/eco_close.odb.part
    file rename -force $build/eco_close.odb.part $build/eco_close.odb
    exit 0
}

set items [expr {[llength $cap_items] + [llength $slew_items] + [dict size $open_nets] + $repair_setup + $repair_hold}]
if {$items == 0} {
    finish "nothing left to repair"
}
if {$round > $eco_close_rounds} {
    finish "$items items remain after $eco_close_rounds rounds"
}

# Cells and connections before repair
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

array set cells_before {}
foreach inst [$block getInsts] {
    set cells_before([$inst getName]) [cell_state $inst]
}
array set nets_before {}
foreach net [$block getNets] {
    set nets_before([$net getName]) [net_state $net]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# Drivers of the pins near their limits take the next size of their cell. A
# driver with no larger size, or a bank's output, gets a strong buffer
# beside it for all of its loads.
proc next_size {master} {
    global dont_use_cells
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
        return ""
    }
    set best ""
    foreach name [lsort -unique [lmap cell [get_lib_cells */${stem}*] {get_property $cell name}]] {
        if {![regexp {^.*_([0-9]+)$} $name -> other] || [string range $name 0 end-[string length $other]] ne $stem} continue
        if {$other <= $size || $name in $dont_use_cells} continue
        if {$best eq "" || $other < [lindex $best 1]} {
            set best [list $name $other]
        }
    }
    return [lindex $best 0]
}

set drivers [dict create]
foreach item [concat $cap_items $slew_items] {
    set net [get_nets -of_objects [pin_of [lindex $item 0]]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
    }
}
set resized 0
set buffered 0
foreach name [dict keys $drivers] {
    set driver [pin_of $name]
    set db_driver [sta::sta_to_db_pin $driver]
    set inst [$db_driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$db_driver getNet] getSigType] eq "CLOCK"} {
        note "left alone: $name drives a clock net"
        continue
    }
    if {[$inst isDoNotTouch]} {
        note "left alone: $name is a spare cell"
        continue
    }
    set bigger [expr {[[$inst getMaster] isBlock] ? "" : [next_size $master]}]
    if {$bigger ne ""} {
        replace_cell [get_cells -of_objects $driver] $bigger
        note "sized $name from $master to $bigger"
        incr resized
        continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    lassign [$db_driver getAvgXY] - x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $eco_buffer -load_pins $loads -buffer_name eco_close_${round}_$buffered \
        -net_name eco_close_${round}_net_$buffered -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    note "buffer eco_close_${round}_$buffered for the [llength $loads] loads of $name"
    incr buffered
}

# Spare tie nets whose extraction leaves loads out
# A reroute of spare_c14_tielo_6_net alone, from its own guides on run 42's
# ECO database, gave the same two parts. The loads that the extraction
# leaves out therefore get a tie cell of their own beside them, named as the
# cluster's next tie, so that the metal-only ECO path finds it as any other,
# and both nets are routed again.
set new_ties 0
set new_tie_names {}
set db [ord::get_db]
dict for {name loads} $open_loads {
    if {![regexp {^(spare_c\d+)_tielo_\d+_net$} $name -> cluster]} continue
    set last -1
    foreach inst [$block getInsts] {
        if {[regexp "^${cluster}_tielo_(\\d+)\$" [$inst getName] -> index]} {
            set last [expr {max($last, $index)}]
        }
    }
    set tie_name ${cluster}_tielo_[expr {$last + 1}]
    set first [sta::sta_to_db_pin [pin_of [lindex $loads 0]]]
    lassign [$first getAvgXY] - x y
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] $tie_name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${tie_name}_net]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    # The database refuses to change a dont_touch net or cell, so the marks
    # are lifted around each change and put back.
    foreach load $loads {
        set iterm [sta::sta_to_db_pin [pin_of $load]]
        set inst [$iterm getInst]
        set old [$iterm getNet]
        set held [list [$inst isDoNotTouch] [$old isDoNotTouch]]
        $inst setDoNotTouch 0
        $old setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $held 0]
        $old setDoNotTouch [lindex $held 1]
    }
    # A cluster in a placement region keeps its new tie in the region's group
    set group [[$first getInst] getGroup]
    if {$group ne "NULL"} {
        $group addInst $tie
    }
    lappend new_tie_names $tie_name
    note "tie $tie_name for [join $loads {, }], taken from $name"
    incr new_ties
}

# Registers clocked early
# A register under the setup margin whose own clock comes early gains the
# most from a buffer in front of its clock pin, where the resizer, which
# sees a changed net without its wires until the next extraction, gains
# little: on run 42, u_lane_0.tap_saturated sat on a free-running leaf near
# the root, 0.64 ns before the gated lane leaf that launched its worst path,
# and the resizer's pin swaps on that path gained nothing once routed. The
# buffer goes in only where the register's own paths keep room for the
# delay: setup from its clock pin and hold at each of its inputs, and each
# round adds at most one buffer to a register, up to eco_close_clock_buffers.
set delayed_clocks 0
if {$repair_setup} {
    # The timer frees its paths at the next search, so names and slacks are
    # taken first.
    set endpoints {}
    foreach path [find_timing_paths -corner slow -path_delay max -slack_max $eco_close_setup_ns \
        -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
    }
    set seen [dict create]
    foreach item $endpoints {
        lassign $item endpoint slack
        # Flip-flops only: a port or a bank has no such clock pin, and a
        # clock gate's would delay its whole branch
        if {[string first / [get_full_name $endpoint]] < 0} continue
        set inst [get_cells -of_objects $endpoint]
        set name [get_full_name $inst]
        if {![regexp {^sg13g2_s?df} [get_property $inst ref_name]] || [dict exists $seen $name]} continue
        set clock_pin [get_pins $name/CLK]
        dict set seen $name 1
        # insert_buffer appends a number to the name it is given
        set buffer_name eco_close_clock_[regsub -all {[^A-Za-z0-9]} $name _]
        set earlier 0
        foreach other [$block getInsts] {
            if {[string match ${buffer_name}* [$other getName]]} {
                incr earlier
            }
        }
        if {$earlier >= $eco_close_clock_buffers} {
            note "left alone: $name has $earlier clock delay buffers"
            continue
        }
        set room_setup 1e9
        foreach setup_path [find_timing_paths -path_delay max -from $clock_pin] {
            set room_setup [expr {min($room_setup, [get_property $setup_path slack])}]
        }
        set room_hold 1e9
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
            foreach hold_path [find_timing_paths -path_delay min -to $pin] {
                set room_hold [expr {min($room_hold, [get_property $hold_path slack])}]
            }
        }
        if {$room_setup < $eco_close_clock_setup_room || $room_hold < $eco_close_clock_hold_room} {
            note [format "left alone: %s has %.3f ns of setup after it and %.3f ns of hold" $name $room_setup $room_hold]
            continue
        }
        lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] - x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $eco_close_clock_buffer -load_pins $clock_pin -buffer_name $buffer_name \
            -net_name ${buffer_name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        note [format "clock of %s delayed by buffer %d, %s* (slack %.3f ns, %.3f ns of setup after it, %.3f ns of hold)" \
            $name [expr {$earlier + 1}] $buffer_name $slack $room_setup $room_hold]
        incr delayed_clocks
    }
}

if {$repair_setup} {
    repair_timing -setup -setup_margin $eco_close_setup_ns -max_utilization 90
}
if {$repair_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 90
}

# Legal placement for new and resized cells only
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cells_before($name)] && $cells_before($name) eq [cell_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose cells or pins changed, and of the nets whose
# extraction was open
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cells_before($name)] || $cells_before($name) ne [cell_state $inst]} {
        incr changed_cells
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![info exists nets_before($name)] || $nets_before($name) ne [net_state $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![info exists cells_before([$inst getName])] || $cells_before([$inst getName]) ne [cell_state $inst]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed && [dict exists $open_nets $name]} {
        set changed 1
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
note "round $round changed $changed_cells cells ($resized resized, $buffered buffers, $new_ties ties, $delayed_clocks clock delays) and unrouted $rerouted nets"
if {$changed_cells == 0 && $rerouted == 0} {
    global_route -end_incremental
    finish "the repairs changed nothing"
}
close $report_file
global_connect
# Ties are made dont_touch after global_connect, which skips such a cell
if {$new_ties > 0} {
    foreach tie_name $new_tie_names {
        [$block findInst $tie_name] setDoNotTouch 1
        [$block findNet ${tie_name}_net] setDoNotTouch 1
    }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_close_${round}_congestion.rpt

# Detailed route of the changed nets, then antennas as in the route stage
set route_args [list -output_drc $build/reports/eco_close_${round}_drc.rpt \
    -output_maze $build/reports/eco_close_${round}_maze.log -verbose 1]
detailed_route {*}$route_args
set antenna_round 0
while {[check_antennas -report_file $build/reports/eco_close_${round}_antennas.rpt] && $antenna_round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_round
}

save_stage eco_round_$round
extract_corners eco_round_$round
report_stage eco_round_$round
