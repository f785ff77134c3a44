# Hatysa-EQ scan chains, stitched by location after global placement
set block [ord::get_db_block]
set chain_clocks {clk 8 ring_clk 1}
set band_height 40.0

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# The clock port behind a register, through clock gates and buffers
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [pin_net $cell CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [pin_net $cell A]
        } else {
            break
        }
    }
    error "no clock port found behind [$inst getName]"
}

# Scan registers by clock
# Spare flops have no clock and stay out of the chains.
set registers [dict create]
set spares_skipped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares_skipped
        continue
    }
    dict lappend registers [clock_root $inst] $inst
}
puts "Scan: skipped $spares_skipped spare flops"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One chain runs down the west half of its strip and back up the east half,
# in bands that alternate direction, so it starts and ends near the north pins.
proc order_strip {insts band} {
    set points {}
    foreach inst $insts {
        lappend points [list $inst {*}[centre $inst]]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]
    set ordered {}
    foreach side [list $west $east] direction {down up} {
        set bands [dict create]
        foreach point $side {
            dict lappend bands [expr {int([lindex $point 2] / $band)}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set forward 1
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {!$forward} {
                set row [lreverse $row]
            }
            foreach point $row {
                lappend ordered [lindex $point 0]
            }
            set forward [expr {!$forward}]
        }
    }
    return $ordered
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {int($band_height * $dbu)}]
set chains {}
set chain_names {}
dict for {clock count} $chain_clocks {
    if {![dict exists $registers $clock]} {
        error "no scan registers on $clock"
    }
    set insts [dict get $registers $clock]
    set by_x {}
    foreach inst $insts {
        lappend by_x [list $inst [lindex [centre $inst] 0]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set members {}
        foreach entry [lrange $by_x $first $last] {
            lappend members [lindex $entry 0]
        }
        lappend chains [order_strip $members $band]
        lappend chain_names $clock
    }
}

# A chain must not end on a synchronizer's first stage, which would then
# drive a port besides its second stage.
set checked {}
foreach chain $chains {
    set tail [lindex $chain end]
    if {[string match *stage1* [$tail getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    lappend checked $chain
}
set chains $checked

# Stitching
# Each scan port gets a buffer beside its pin. The RTL ties scan_out low through
# a buffer, which we reuse for the chain's last register.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc beside_pin {inst term} {
    set core [ord::get_db_core]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 8000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set index 0
foreach chain $chains {
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]

    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect [$in_term getNet]
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$in_buffer findITerm X] connect $previous
    beside_pin $in_buffer $in_term

    foreach inst $chain {
        foreach pin {SCD SCE} net [list $previous $scan_enable] {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        set previous [pin_net $inst Q]
    }

    set out_driver [[$out_term getNet] getFirstOutput]
    if {$out_driver eq "NULL" || ![string match sg13g2_buf_* [[[$out_driver getInst] getMaster] getName]]} {
        error "scan_out\[$index\] is not driven by a buffer"
    }
    set out_buffer [$out_driver getInst]
    set tie [$out_buffer findITerm A]
    $tie disconnect
    $tie connect $previous
    beside_pin $out_buffer $out_term
    puts "Scan chain $index on [lindex $chain_names $index]: [llength $chain] registers"
    incr index
}
global_connect
