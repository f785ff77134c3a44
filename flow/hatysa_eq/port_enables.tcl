# Hatysa-EQ capture enables of the snapshot port, placed at their gates
# The enables of the edge-0 element and sum gates are a select on snap_first
# and an AND with accept between values that control prepares from its
# registers. Global placement puts those few cells beside control, 850 um
# north of the pins and the gates, and the pin-to-gate path then crosses the
# block twice (-0.21 ns in run 35, with the gates clocked 0.6 ns before the
# mean arrival). After global placement each cell that serves one of these
# enables alone moves to the centre of that gate's registers, so only the
# prepared register values cross the block.
set block [ord::get_db_block]
set capture_gates {u_snapshot_port.u_elem0_gate.u_cell u_snapshot_port.u_elem1_gate.u_cell
    u_snapshot_port.u_sum_gate.u_cell}

proc is_sequential {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] in {CLK GATE}} {
            return 1
        }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Combinational cells reached from the handshake pins
set reached [dict create]
set queue {}
foreach name {snap_valid snap_first} {
    lappend queue [[$block findBTerm $name] getNet]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_sequential $inst]} continue
        if {[dict exists $reached [$inst getName]]} continue
        dict set reached [$inst getName] 1
        lappend queue {*}[output_nets $inst]
    }
}

# Each gate's own cone, back from its enable through reached cells whose
# every load lies in the cone
set moved 0
foreach gate_name $capture_gates {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "capture gate $gate_name not found"
    }
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        error "capture gate $gate_name clocks no register"
    }
    set centre_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set centre_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]

    set cone [dict create $gate_name 1]
    set queue [list [[$gate findITerm GATE] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {![dict exists $reached $name] || [dict exists $cone $name]} continue
        set own 1
        foreach output [output_nets $inst] {
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $cone [[$iterm getInst] getName]]} {
                    set own 0
                }
            }
            if {[llength [$output getBTerms]] > 0} {
                set own 0
            }
        }
        if {!$own} continue
        dict set cone $name 1
        $inst setLocation $centre_x $centre_y
        incr moved
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    puts "capture enable of $gate_name: [expr {[dict size $cone] - 1}] cells moved to its registers"
}
if {$moved == 0} {
    error "no capture enable cell was moved"
}
