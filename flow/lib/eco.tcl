# ECO on the routed database: repair on extracted parasitics, incremental routing
source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/eco.tcl
load_stage route
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_thread_count $route_threads
set block [ord::get_db_block]

# Parasitics of the routed layout, extracted in a session of their own
read_corners eco_before
report_stage eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_before_electrical.rpt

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

# Repair
# Nets that the repair touches get global-route estimates until they are
# routed and extracted again, so the margins cover that step.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# Drivers over their load or slew limit on the extracted parasitics
# repair_design leaves some of these nets alone, so each such driver gets a
# strong buffer beside it for its loads more than eco_near_um away.
set overloaded {}
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators
set text [sta::redirect_string_end]
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend overloaded [get_full_name $driver]
    }
}
set eco_buffers 0
# The loads are taken from the timing graph, since a database name already
# carries the escapes of its brackets.
foreach name [lsort -unique $overloaded] {
    set driver_pin [get_pins [string map {[ \\[ ] \\]} $name]]
    lassign [[sta::sta_to_db_pin $driver_pin] getAvgXY] - x y
    set far {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] - load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $eco_near_um * [$block getDbUnitsPerMicron]} {
            lappend far $load
        }
    }
    if {[llength $far] == 0} continue
    insert_buffer -buffer_cell $eco_buffer -load_pins $far -buffer_name eco_load_$eco_buffers \
        -net_name eco_load_net_$eco_buffers \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    puts "ECO buffer eco_load_$eco_buffers on $name for [llength $far] far loads"
    incr eco_buffers
}

# Clock gates late on their enables
foreach gate $eco_delayed_gates {
    set enable [get_pins $gate/GATE]
    set slack [get_property [lindex [find_timing_paths -path_delay max -through $enable] 0] slack]
    if {$slack >= $eco_setup_margin} {
        puts "ECO gate $gate: enable slack [format %.3f $slack] ns, clock left as it is"
        continue
    }
    lassign [[$block findInst $gate] getLocation] x y
    set name [string map {. _} $gate]_delay
    insert_buffer -buffer_cell $eco_gate_delay_buffer -load_pins [get_pins $gate/CLK] -buffer_name $name \
        -net_name ${name}_net -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
        [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    set slack [get_property [lindex [find_timing_paths -path_delay max -through $enable] 0] slack]
    puts "ECO gate $gate: enable slack [format %.3f $slack] ns behind $name"
}

# Port registers on early leaves
# A free-running port register on a leaf of its own is clocked well before
# the gated port registers, and a buffer in front of its clock pin brings it
# back inside the port-register window.
foreach pattern $eco_delayed_registers {
    foreach inst [get_cells -quiet $pattern] {
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {[llength $clock_pin] == 0} continue
        lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] - x y
        set name eco_clock_delay_[regsub -all {[^A-Za-z0-9]} [get_full_name $inst] _]
        insert_buffer -buffer_cell $eco_gate_delay_buffer -load_pins $clock_pin -buffer_name $name \
            -net_name ${name}_net -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
            [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        puts "ECO clock of [get_full_name $inst] delayed by $name"
    }
}

# Bank inputs over their slew limit
# A bank's data input allows 0.6 ns, and a gate that drives one across a
# long wire (an o21ai_1 of the write select in run 39, at 0.73 ns) has no
# larger size and its loads lie near it. A buffer at the bank's pin takes the
# wire instead, and the legalizer sets it just outside the halo.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set bank_buffers 0
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    # A bank pin's brackets index its bus, an instance name's are escaped
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {![[[$db_pin getInst] getMaster] isBlock] || ![$db_pin isInputSignal]} continue
    lassign [$db_pin getAvgXY] - x y
    insert_buffer -buffer_cell $eco_buffer -load_pins $pin -buffer_name eco_bank_$bank_buffers \
        -net_name eco_bank_net_$bank_buffers \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    puts "ECO buffer eco_bank_$bank_buffers at $name"
    incr bank_buffers
}

repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Slow clock buffers
# Two rounds, so that a buffer can go up two sizes. Run 41 had a buf_8 leaf
# still at 191 ps at the typical corner after one round.
set resized_clock_buffers 0
for {set round 0} {$round < 2} {incr round} {
    foreach inst [get_cells {branch_* clk_ungated* ring_clk_ungated* clkbuf_*}] {
        set slew 0.0
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/X]] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
        set master [get_property $inst ref_name]
        if {$slew eq "" || $slew <= $eco_clock_slew_ns || ![dict exists $eco_clock_sizes $master]} continue
        replace_cell $inst [dict get $eco_clock_sizes $master]
        incr resized_clock_buffers
    }
}
puts "ECO sized up $resized_clock_buffers slow clock buffers"

# Slow buffers
lassign $eco_slow_buffer_ns slow_limit very_slow_limit
lassign $eco_slow_buffer_masters slow_master very_slow_master
set resized_buffers 0
foreach inst [get_cells -filter "ref_name == sg13g2_buf_1 || ref_name == sg13g2_buf_2"] {
    set slew [get_property [get_pins [get_full_name $inst]/X] slew_max]
    if {$slew eq "" || $slew <= $slow_limit} continue
    set master [expr {$slew > $very_slow_limit ? $very_slow_master : $slow_master}]
    replace_cell $inst $master
    incr resized_buffers
}
puts "ECO sized up $resized_buffers slow buffers"

# Drivers still over their slew limit
# A driver with no larger size (an xor2_1 of lane 0's digits in run 39, at
# 2.56 ns) gets a strong buffer beside it for all of its loads.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_drivers [dict create]
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set slow_drivers [get_full_name $driver] 1
    }
}
set driver_buffers 0
foreach name [dict keys $slow_drivers] {
    set driver [get_pins [string map {[ \\[ ] \\]} $name]]
    set db_driver [sta::sta_to_db_pin $driver]
    if {[[[$db_driver getInst] getMaster] isBlock]} continue
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    lassign [$db_driver getAvgXY] - x y
    insert_buffer -buffer_cell $eco_buffer -load_pins $loads -buffer_name eco_drive_$driver_buffers \
        -net_name eco_drive_net_$driver_buffers \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    puts "ECO buffer eco_drive_$driver_buffers for the [llength $loads] loads of $name"
    incr driver_buffers
}

# Reset trees
# The resizer repairs setup and hold but not recovery, and repair builds the
# reset trees from small buffers. Their nets are new in this stage, so their
# delay is an estimate until they are routed, and run 39 missed recovery by
# 0.65 ns behind eleven such stages. Every buffer that a reset synchronizer
# drives, through buffers and the test bypass, takes the reset size.
set reset_nets {}
foreach inst [$block getInsts] {
    if {[string match *reset_sync*stage2* [$inst getName]]} {
        lappend reset_nets [[$inst findITerm Q] getNet]
    }
}
if {[llength $reset_nets] == 0} {
    error "no reset synchronizer found"
}
set reset_buffers 0
set seen [dict create]
while {[llength $reset_nets] > 0} {
    set reset_nets [lassign $reset_nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf_[0-9]+|mux2_[0-9]+)$} $master] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
            replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $eco_reset_buffer
            incr reset_buffers
        }
        lappend reset_nets [[$inst findITerm X] getNet]
    }
}
puts "ECO sized $reset_buffers reset tree buffers to $eco_reset_buffer"
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 90
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 90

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

# Wires of every net whose cells or pins changed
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
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO changed $changed_cells cells and unrouted $rerouted nets"
global_connect
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Detailed route of the changed nets, then antennas as in the route stage
set route_args [list -output_drc $build/reports/eco_drc.rpt -output_maze $build/reports/eco_maze.log -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas -report_file $build/reports/eco_antennas.rpt] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}

save_stage eco
extract_corners eco
report_stage eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
