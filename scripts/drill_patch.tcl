# Drill patch, chain lengths and leaf register, picked on the base DRILL_BASE
source $::env(FLOW_LIB)/common.tcl
set base $::env(DRILL_BASE)
set drill [expr {[info exists ::env(DRILL_DIR)] ? $::env(DRILL_DIR) : "eco/drill"}]
file mkdir $build

read_views
read_db $base/fill.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The base's own extraction at each corner's scale, as the engine reads its
# extraction after routing. The copies stay out of the base's folder.
dict for {corner scale} $rc_scale {
    set copy $build/base.$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $base/final.spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
        error "DRILL FAIL: $base/final.spef has no C_UNIT line of 1 PF"
    }
    read_spef -corner $corner $copy
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Spares are taken at a typical distance, not the nearest one, so that the
# drill sees the data, scan and clock wires of a real change.
set near_um 50.0
set far_um 80.0
set typical_um 65.0
set slack_floor_ns 1.0

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc property_value {inst name} {
    set property [odb::dbStringProperty_find $inst $name]
    if {$property eq "NULL"} {
        return ""
    }
    return [$property getValue]
}

proc is_tie_net {net} {
    return [expr {$net ne "NULL" && [regexp {^spare_c\d+_tielo_\d+_net$} [$net getName]]}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# A spare is free while every input is on a spare tie and every output is open.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![is_tie_net $net]} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Every signal pin connected, and no input on a spare tie
proc is_connected {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_tie_net $net]} {
            return 0
        }
    }
    return 1
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName]
    }
    return $pins
}

# Worst path at one corner, as {slack startpoint endpoint}, or {} without one
proc worst_path {side corner args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -corner $corner {*}$args \
            -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
        }
    }
    return $worst
}

proc pin_of {inst pin} {
    set found [get_pins -quiet [$inst getName]/$pin]
    if {[llength $found] != 1} {
        error "DRILL FAIL: no single pin [$inst getName]/$pin in the timer"
    }
    return $found
}

# Clusters and their free spares
set cluster_points [dict create]
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_(.+)_\d+$} [$inst getName] -> cluster kind]} continue
    dict lappend cluster_points $cluster [centre $inst]
    if {$kind eq "tielo" || ![is_free $inst]} continue
    if {$kind eq "flop" && ([property_value $inst clock_slot] ne "" || [property_value $inst clock_enable] ne "")} continue
    dict lappend free_spares [[$inst getMaster] getName] $inst
}
set cluster_centres [dict create]
dict for {cluster points} $cluster_points {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set cluster_centres $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
puts "DRILL: [dict size $cluster_centres] spare clusters on $base/fill.odb"

# Register of lane 0's residual stage
# Its spare must be a flop without a clock slot in the register's nearest
# cluster, since the drill keeps the register on its own leaf.
set flop_master $spare_flop
set registers {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match {u_lane_0.residual_*_4\[*\]*} $name]} continue
    if {[[$inst getMaster] getName] ne $flop_master || [$inst isDoNotTouch] || ![is_connected $inst]} continue
    set place [centre $inst]
    set nearest {}
    dict for {cluster point} $cluster_centres {
        set far [distance $place $point]
        if {![llength $nearest] || $far < [lindex $nearest 1]} {
            set nearest [list $cluster $far]
        }
    }
    set cluster [lindex $nearest 0]
    set chosen {}
    foreach spare [expr {[dict exists $free_spares $flop_master] ? [dict get $free_spares $flop_master] : {}}] {
        if {![string match ${cluster}_flop_* [$spare getName]]} continue
        set far [distance $place [centre $spare]]
        if {$far < $near_um || $far > $far_um} continue
        if {![llength $chosen] || abs($far - $typical_um) < abs([lindex $chosen 1] - $typical_um)} {
            set chosen [list $spare $far]
        }
    }
    if {![llength $chosen]} {
        puts [format "DRILL: %s: no free flop of %s within %.0f to %.0f um" $name $cluster $near_um $far_um]
        continue
    }
    lassign $chosen spare far
    set data [worst_path max slow -to [pin_of $inst D]]
    set output [worst_path max slow -through [pin_of $inst Q]]
    if {![llength $data] || ![llength $output]} {
        puts "DRILL: $name: no timed path on D or Q"
        continue
    }
    set hold [worst_path min fast -to [pin_of $inst D]]
    puts [format "DRILL: %s: D %.3f ns, Q %.3f ns, D hold %.3f ns (fast), %s at %.1f um" \
        $name [lindex $data 0] [lindex $output 0] [lindex $hold 0] [$spare getName] $far]
    if {[lindex $data 0] < $slack_floor_ns || [lindex $output 0] < $slack_floor_ns} continue
    lappend registers [list $inst $spare $far [lindex $data 0] [lindex $output 0] [lindex $hold 0]]
}
if {![llength $registers]} {
    error "DRILL FAIL: no register u_lane_0.residual_*_4 with $slack_floor_ns ns of setup slack on D and Q\
        and a free spare flop of its nearest cluster $near_um to $far_um um away"
}
set registers [lsort -real -index end [lmap entry $registers {
    list {*}$entry [expr {abs([lindex $entry 2] - $typical_um)}]
}]]
lassign [lindex $registers 0] register register_spare register_um data_slack output_slack hold_slack
set register_place [centre $register]
set spare_place [centre $register_spare]
set register_manhattan [manhattan $register_place $spare_place]
set leaf_driver {}
foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
    }
}
if {$leaf_driver eq ""} {
    error "DRILL FAIL: the clock net of [$register getName] has no driver"
}
set leaf_um [distance $spare_place [centre $leaf_driver]]

# Beam power gate of a kind that the clusters hold
# A gate belongs to the beam power when its worst path starts and ends at
# beam power registers. An xnor2 is taken where one qualifies.
set gate_kinds {xnor2 xor2 nand2 nor2}
set gate_masters {}
foreach {kind master count} $spare_mix {
    if {$kind in $gate_kinds} {
        dict set gate_masters $kind $master
    }
}
set gate {}
foreach kind $gate_kinds {
    set master [dict get $gate_masters $kind]
    if {![dict exists $free_spares $master]} continue
    set spares [lmap spare [dict get $free_spares $master] {list $spare [centre $spare]}]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || ![is_connected $inst]} continue
        set place [centre $inst]
        set chosen {}
        foreach entry $spares {
            set far [distance $place [lindex $entry 1]]
            if {$far < $near_um || $far > $far_um} continue
            if {![llength $chosen] || abs($far - $typical_um) < abs([lindex $chosen 1] - $typical_um)} {
                set chosen [list [lindex $entry 0] $far]
            }
        }
        if {[llength $chosen]} {
            lappend candidates [list $inst {*}$chosen [expr {abs([lindex $chosen 1] - $typical_um)}]]
        }
    }
    set checked 0
    foreach entry [lsort -real -index 3 $candidates] {
        lassign $entry inst spare far
        set path [worst_path max slow -through [pin_of $inst Y]]
        incr checked
        if {![llength $path]} continue
        lassign $path slack startpoint endpoint
        if {![string match u_beam_power.* $startpoint] || ![string match u_beam_power.* $endpoint]} continue
        if {$slack < $slack_floor_ns} continue
        set gate [list $inst $spare $far $slack $startpoint $endpoint $kind]
        break
    }
    puts "DRILL: $kind: [llength $candidates] gates with a free spare $near_um to $far_um um away, $checked timed"
    if {[llength $gate]} break
}
if {![llength $gate]} {
    error "DRILL FAIL: no beam power gate of the kinds $gate_kinds with $slack_floor_ns ns of setup slack\
        and a free spare of its kind $near_um to $far_um um away"
}
lassign $gate gate_inst gate_spare gate_um gate_slack gate_start gate_end gate_kind
set gate_manhattan [manhattan [centre $gate_inst] [centre $gate_spare]]

# Tie of each spare input, to which the replaced cell's pin goes back, so
# that no tie gets more loads than the clusters gave it
proc tie_of {spare pin} {
    set net [[$spare findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "DRILL FAIL: [$net getName] has no tie cell"
}

proc tcl_word {name} {
    if {[regexp {^[A-Za-z0-9_]+$} $name]} {
        return $name
    }
    return "{$name}"
}

# Commands of one swap, as the engine's README describes them, with the
# pins in the given order
proc swap_lines {variable inst spare pins} {
    set spare_name [$spare getName]
    if {[lsort $pins] ne [lsort [signal_pins $spare]]} {
        error "DRILL FAIL: $spare_name has the pins [signal_pins $spare], not $pins"
    }
    set inputs {}
    foreach pin $pins {
        if {[[$spare findITerm $pin] isInputSignal]} {
            lappend inputs $pin
        }
    }
    set lines [list "set $variable [tcl_word [$inst getName]]" "eco_use $spare_name"]
    foreach pin $inputs {
        lappend lines "eco_cut $spare_name/$pin"
    }
    foreach pin $pins {
        lappend lines "eco_move \$$variable/$pin $spare_name/$pin"
    }
    lappend lines ""
    set ties [lmap pin $inputs {list $pin [tie_of $spare $pin]}]
    foreach entry [lsort -dictionary -index 1 $ties] {
        lassign $entry pin tie
        lappend lines "eco_tie \$$variable/$pin $tie"
    }
    lappend lines "" "eco_rename \$$variable ${spare_name}_retired" "eco_rename $spare_name \$$variable" \
        "eco_rename ${spare_name}_retired $spare_name"
    return $lines
}

set register_lines [swap_lines register $register $register_spare {D SCD SCE CLK RESET_B Q}]
set gate_lines [swap_lines gate $gate_inst $gate_spare [lsort [signal_pins $gate_spare]]]

set digest [lindex [exec sha256sum $base/fill.odb] 0]
set register_name [plain [$register getName]]
set register_short [regsub {^u_lane_0\.} [regsub {\$_.*$} $register_name ""] ""]
set gate_name [plain [$gate_inst getName]]
set start [regsub {\$_.*$} [plain $gate_start] ""]
set end [regsub {\$_.*$} [plain $gate_end] ""]
set text [format {Written by scripts/drill_patch.tcl (make drill-patch BASE=%s) from %s/fill.odb\
    (sha256 %s), with slacks at the slow corner on that base's extraction. Both cells were picked at a typical\
    distance from their spare, not the nearest one, so that the drill sees the longer data, scan and clock wires\
    of a real change. The register %s of lane 0's residual stage had %.2f ns of setup slack on its D path and\
    %.2f ns on its Q paths, and %.2f ns of hold slack on D at the fast corner. %s, a flop of its nearest cluster\
    without a clock slot, stands %.0f um from it (%.0f um Manhattan) and %.0f um from its leaf buffer. The %s %s\
    of the beam power, on the path from %s to %s, had %.2f ns of setup slack at its output, and %s stands %.0f um\
    from it (%.0f um Manhattan).} \
    $base $base $digest $register_short $data_slack $output_slack $hold_slack [$register_spare getName] \
    $register_um $register_manhattan $leaf_um $gate_kind $gate_name $start $end $gate_slack \
    [$gate_spare getName] $gate_um $gate_manhattan]
set header [list "# Drill: a lane register and a beam power gate rebuilt from spares"]
set line "#"
foreach word [split [regsub -all {\s+} $text " "] " "] {
    if {[string length "$line $word"] > 78} {
        lappend header $line
        set line "#"
    }
    append line " $word"
}
lappend header $line

# The drill keeps the base's scan chains, as the flow stitched them.
set log [open $base/logs/place.log]
set chains [regexp -all -inline {Scan chain (\d+) on \w+: (\d+) registers} [read $log]]
close $log
if {[llength $chains] != 27} {
    error "DRILL FAIL: $base/logs/place.log gives [expr {[llength $chains] / 3}] scan chains, not 9"
}
set chain_lines [list "# Scan chain lengths after the drill, which keeps the base's chains" \
    "# Written by scripts/drill_patch.tcl from $base/logs/place.log"]
foreach {line chain length} $chains {
    lappend chain_lines "chain $chain: $length"
}

# Files, each written whole before it replaces the old one
proc write_file {path text} {
    set file [open $path.part w]
    puts -nonewline $file $text
    close $file
    file rename -force $path.part $path
}

set patch [join [list {*}$header "" "# Register onto [$register_spare getName]" {*}$register_lines "" \
    "# Gate onto [$gate_spare getName]" {*}$gate_lines] \n]
write_file $drill/patch.tcl "$patch\n"
write_file $drill/chains "[join $chain_lines \n]\n"
write_file $drill/leaf_registers "$register_name\n"

puts [format "DRILL: register %s onto %s, %.1f um, D %.3f ns, Q %.3f ns" \
    $register_name [$register_spare getName] $register_um $data_slack $output_slack]
puts [format "DRILL: %s %s onto %s, %.1f um, %.3f ns" $gate_kind $gate_name [$gate_spare getName] $gate_um $gate_slack]
puts "DRILL: wrote $drill/patch.tcl, $drill/chains and $drill/leaf_registers"
