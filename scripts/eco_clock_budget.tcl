# Free-running clocks near a late net, with the setup budget and hold that
# each leaves a spare flop: one corner and one mode a session
# BUDGET_DB, BUDGET_SPEF, BUDGET_SDC, BUDGET_CORNER, BUDGET_LATE (the late
# nets' drivers as INST/PIN), BUDGET_FLAG (a register on the leaf of the
# flop's functional load), BUDGET_RADIUS in um
set ::env(VIEW_DIR) [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/sram_libs"}]
source flow/hatysa_eq/setup.tcl
set corner $::env(BUDGET_CORNER)
set radius $::env(BUDGET_RADIUS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(BUDGET_DB)
set copy [file rootname $::env(BUDGET_OUT)].spef
exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT [dict get $rc_scale $corner] PF/" $::env(BUDGET_SPEF) > $copy
read_spef $copy
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set period [get_property [get_clocks clk] period]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BUDGET_OUT) w]

proc emit {args} {
    global out
    puts $out [join $args \t]
}

proc inst_xy {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Clock pins are timed on the rising edge alone
proc clock_arrival {pin kind} {
    return [get_property $pin arrival_${kind}_rise]
}

proc worst_arrival {pin kind} {
    set rise [get_property $pin arrival_${kind}_rise]
    set fall [get_property $pin arrival_${kind}_fall]
    if {$kind eq "max"} {
        return [expr {max($rise, $fall)}]
    }
    return [expr {min($rise, $fall)}]
}

# A pin by its exact name, as the database spells it
proc pin {name} {
    set found [sta::find_pin $name]
    if {$found eq "NULL" || $found eq ""} {
        error "BUDGET FAIL: no pin $name"
    }
    return $found
}

# The port that a clock net comes from, or "gated" when a clock gate lies
# between them
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *lgcp* $master]} {
            return gated
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
}

proc register_loads {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm D] ne "NULL"} {
            lappend registers [$iterm getInst]
        }
    }
    return $registers
}

proc signal_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

# Late nets and their place
set late 0.0
set points {}
foreach name $::env(BUDGET_LATE) {
    set pin [pin $name]
    set late [expr {max($late, [worst_arrival $pin max])}]
    lappend points [inst_xy [$block findInst [file dirname $name]]]
}
set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
set here [list $x $y]
emit late $corner [format %.3f $late] [format %.1f $x] [format %.1f $y]

# The functional load's leaf: hold required at its register's D
set flag [$block findInst $::env(BUDGET_FLAG)]
set flag_paths [find_timing_paths -to [pin $::env(BUDGET_FLAG)/D] -path_delay min]
emit flag_hold_required $corner [format %.3f [sta::time_sta_ui [[lindex $flag_paths 0] data_required_time]]]

# Spare flops near the late nets
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_flop_\d+$} [$inst getName]]} continue
    set d [distance $here [inst_xy $inst]]
    if {$d <= $radius} {
        emit spare_flop [$inst getName] [format %.1f $d]
    }
}

# Free-running leaves with room, and the spare clock gates' trunk slots
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set registers [register_loads $net]
    if {![llength $registers]} continue
    set d [distance $here [inst_xy [$driver getInst]]]
    if {$d > $radius || [clock_root $net] ne "clk"} continue
    set loads [signal_loads $net]
    if {$loads >= 8} continue

    # Capture: the setup required at a register of the leaf; launch: the
    # earliest clock and clock to output there. A leaf whose registers carry
    # no clock in this mode is left out.
    set found 0
    foreach register $registers {
        set reg_name [$register getName]
        set clock_early [clock_arrival [pin $reg_name/CLK] min]
        set clock_late [clock_arrival [pin $reg_name/CLK] max]
        set q_early [worst_arrival [pin $reg_name/Q] min]
        if {[catch {expr {$q_early - $clock_early + $clock_late}} sum] || abs($sum) > 1e3} continue
        set setup_paths [find_timing_paths -to [pin $reg_name/D] -path_delay max]
        if {![llength $setup_paths]} continue
        set required [sta::time_sta_ui [[lindex $setup_paths 0] data_required_time]]
        set found 1
        break
    }
    if {!$found} {
        emit unclocked_leaf [$net getName]
        continue
    }
    emit leaf [$net getName] [[$driver getInst] getName] $loads [format %.1f $d] [format %.3f $clock_early] \
        [format %.3f $clock_late] [format %.3f [expr {$q_early - $clock_early}]] [format %.3f $required] \
        [$register getName]
}

foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_clock_gate_\d+$} [$inst getName]]} continue
    set d [distance $here [inst_xy $inst]]
    if {$d > $radius} continue
    set slot [odb::dbStringProperty_find $inst clock_slot]
    if {$slot eq "NULL"} continue
    set trunk [[[$block findInst [$slot getValue]] findITerm X] getNet]

    # A gate already on the trunk net gives the arrival at its CLK and GCLK
    set sibling {}
    foreach iterm [$trunk getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set sibling [$iterm getInst]
            break
        }
    }
    if {$sibling eq ""} {
        emit slot [$inst getName] [$trunk getName] [format %.1f $d] none
        continue
    }
    set sibling_name [$sibling getName]
    emit slot [$inst getName] [$trunk getName] [format %.1f $d] [$sibling getName] \
        [format %.3f [clock_arrival [pin $sibling_name/GCLK] min]] \
        [format %.3f [clock_arrival [pin $sibling_name/GCLK] max]]
}
emit period $period
close $out
