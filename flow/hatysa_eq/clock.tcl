# Hatysa-EQ clock trees
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bank clock pins
# The banks are taken off clk while the tree is built and hung on it
# afterwards, ahead of the register leaves.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm A_CLK]
    if {[[$iterm getNet] getName] ne "clk"} {
        error "[$inst getName]/A_CLK is on [[$iterm getNet] getName], not clk"
    }
    $iterm disconnect
    lappend bank_clocks $iterm
}

# Register trees
# clk enters at the north end of the spine. The tree's root sits at the
# middle of the band, and the buffer distance turns the run from the pin
# down the spine into a buffered trunk. ring_clk gets a small tree of its
# own beside its pin.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated clk nets, from the pin down through the tree's buffers
proc trunk_nets {root} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            # The tree's dummy loads drive nothing
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $found
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bank taps
# Each bank gets a buffer beside its clock pin, fed from the ungated net
# whose arrival leaves the bank about sram_clock_advance ahead of the mean
# register arrival at the slow corner. Nets at the fanout limit are left
# alone. report_wns brings the timing graph up to date first, because
# get_property on an arrival crashes without it.
report_wns
set register_arrival [mean_clock_arrival clk slow]
set target [expr {$register_arrival - $sram_clock_advance}]
puts [format "clk mean register arrival %.3f ns, bank target %.3f ns" $register_arrival $target]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set candidates {}
foreach net [trunk_nets [[$block findBTerm clk] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set source [centre [[lindex [$net getBTerms] 0] getBBox]]
        set arrival 0.0
    } else {
        set source [centre [[$driver getInst] getBBox]]
        set arrival [pin_arrival [[$driver getInst] getName]/X]
    }
    lappend candidates [list $net $arrival {*}$source]
}

foreach iterm $bank_clocks {
    set bank [$iterm getInst]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set name "[$bank getName]_clock_tap"
    regsub -all {\.} $name _ name
    set tap [odb::dbInst_create $block $buffer_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    $iterm connect $tap_net
    # Beside the pin, just outside the halo, in the band
    set halo [expr {int($bank_halo * $dbu)}]
    set facing [expr {[$bank getOrient] eq "R0" ? -1 : 1}]
    $tap setLocation $pin_x [expr {$pin_y + $facing * ($halo + 2 * 3780)}]
    $tap setPlacementStatus PLACED

    # The nearest nets whose guess is within 0.15 ns are timed, and the
    # nearest that lands within 0.1 ns of the target wins. A far tap would
    # hang a long wire on the tree.
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        if {[load_count $net] >= 8} continue
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set guess [expr {$arrival + 0.12 + 0.0004 * $distance}]
        if {abs($guess - $target) > 0.15} continue
        lappend ranked [list $distance $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    set best {}
    foreach entry [lrange $ranked 0 7] {
        lassign $entry distance net
        [$tap findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [pin_arrival [$bank getName]/A_CLK]
        [$tap findITerm A] disconnect
        set error [expr {abs($arrival - $target)}]
        if {![llength $best] || ($error < 0.1 && [lindex $best 3] >= 0.1) ||
            ($error >= 0.1 && [lindex $best 3] >= 0.1 && $error < [lindex $best 3])} {
            set best [list $net $arrival $distance $error]
        }
    }
    if {![llength $best]} {
        error "no clock net near [$bank getName] arrives near $target ns"
    }
    lassign $best net arrival distance
    [$tap findITerm A] connect $net
    puts [format "%s tapped from %s, %.0f um away, arrival %.3f ns, ahead by %.3f ns" \
        [$bank getName] [$net getName] $distance $arrival [expr {$register_arrival - $arrival}]]
}
estimate_parasitics -placement
