# Holds the placed block and the flow's settings to the floorplan and scan targets
set ::env(VIEW_DIR) [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/sram_libs"}]
source flow/hatysa_eq/setup.tcl
set build build/flow/hatysa_eq
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set failures 0

proc fail {message} {
    global failures
    puts "FLOORPLAN FAIL: $message"
    incr failures
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# Settings
if {$die_area ne {0 0 1722.24 1088.64} || $core_area ne {10.08 11.34 1712.16 1077.30} || $bank_halo != 20.0} {
    fail "settings: die $die_area, core $core_area, halo $bank_halo"
}
if {$signal_layers ne {Metal2 Metal5}} {
    fail "signal layers are $signal_layers, not Metal2 to Metal5"
}

# Start utilization, as the floorplan stage recorded it
set summary [open $build/reports/floorplan.summary]
set recorded [dict create {*}[read $summary]]
close $summary
# The outline was sized for 53% with release 1.x's netlist and is frozen, so
# release 2.0's larger arithmetic starts the same core at 54.5%. The check
# holds the figure between the sizing value and the 2.0 netlist's, with the
# same tolerance.
set start_utilization [dict get $recorded start_utilization]
if {$start_utilization < 0.52 || $start_utilization > 0.555} {
    fail "start utilization $start_utilization, not 0.53 to 0.545"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $placed
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]

# Outline: the frozen die and core corners
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
    [expr {[$die yMax] / $dbu}]]
foreach name {die core} placed [list $die_box [list $core_llx $core_lly $core_urx $core_ury]] \
    frozen [list $die_area $core_area] {
    foreach value $placed target $frozen {
        if {![near $value $target 0.005]} {
            fail "$name is [join $placed { }] um, not the frozen [join $frozen { }]"
            break
        }
    }
}
set width [expr {$core_urx - $core_llx}]
set height [expr {$core_ury - $core_lly}]
if {![near [expr {$width / $height}] 1.6 0.016]} {
    fail [format "core is %.1f x %.1f um, not 1.6 to 1" $width $height]
}

# Banks: position, orientation and halo
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {[regexp {bank_([0-9]+)} [$inst getName] -> index]} {
        dict set banks $index $inst
    }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    fail "banks found: [lsort [dict keys $banks]]"
}
set strip [expr {$south_strip_rows * 3.78}]
dict for {index inst} $banks {
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / $dbu}]
    set lly [expr {[$box yMin] / $dbu}]
    set urx [expr {[$box xMax] / $dbu}]
    set ury [expr {[$box yMax] / $dbu}]
    set north [expr {$index < 2}]
    set west [expr {$index % 2 == 0}]
    set orient [$inst getOrient]
    if {$orient ne [expr {$north ? "R0" : "MX"}]} {
        fail "bank $index is $orient"
    }
    if {$north && ![near $ury $core_ury 0.01]} {
        fail "bank $index top at $ury um, not on the north core edge"
    }
    if {!$north && !($lly >= $core_lly + 35.0 && $lly <= $core_lly + 45.0)} {
        fail "bank $index bottom at $lly um leaves no 40-um strip"
    }
    if {$west && ![near $llx $core_llx 0.01]} {
        fail "bank $index is not on the west core edge"
    }
    if {!$west && ![near $urx $core_urx 0.01]} {
        fail "bank $index is not on the east core edge"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] != int($bank_halo * $dbu) || [$halo yMax] != int($bank_halo * $dbu)} {
        fail "bank $index has no $bank_halo-um halo"
    }
    dict set extent $index [list $llx $lly $urx $ury]
}
set spine [expr {[lindex [dict get $extent 1] 0] - [lindex [dict get $extent 0] 2]}]
if {$spine < 60.0} {
    fail [format "spine is %.1f um, under 60 um" $spine]
}

# Keep-outs: no row and no cell inside a halo
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {index bank} $extent {
        lassign $bank llx lly urx ury
        if {[$box xMin] / $dbu < $urx + $bank_halo - 0.01 && [$box xMax] / $dbu > $llx - $bank_halo + 0.01 &&
            [$box yMin] / $dbu < $ury + $bank_halo - 0.01 && [$box yMax] / $dbu > $lly - $bank_halo + 0.01} {
            fail "row [$row getName] reaches into the halo of bank $index"
        }
    }
}

# Pins: edge and order from the pin order file
set order [dict create north {} south {}]
set order_file [open flow/hatysa_eq/pin_order.cfg]
while {[gets $order_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    dict lappend order {*}$line
}
close $order_file
set spine_west [lindex [dict get $extent 0] 2]
set spine_east [lindex [dict get $extent 1] 0]
dict for {edge names} $order {
    set previous -1.0
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "pin $name is missing"
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        if {!$on_edge} {
            fail "pin $name is not on the $edge edge"
        }
        if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
            fail "pin $name is on $layer"
        }
        if {$x <= $previous} {
            fail "pin $name is out of order"
        }
        set previous $x
        if {$edge eq "north" && ($x < $spine_west || $x > $spine_east)} {
            fail "pin $name is outside the spine"
        }
        if {[string match *elem0* $name] && $x >= $die_width / 2} {
            fail "pin $name is not on the west half"
        }
        if {[string match *elem1* $name] && $x <= $die_width / 2} {
            fail "pin $name is not on the east half"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni [concat {*}[dict values $order]]} {
        fail "pin [$bterm getName] is not in the pin order"
    }
}

# Nothing on TopMetal2, supply pins on TopMetal1
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                fail "[$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} {
        fail "supply pins of $name are on [lsort -unique $layers], not TopMetal1 alone"
    }
}

# Scan chains: from each scan_in through buffers, delay cells and scan inputs to its scan_out
proc next_in_chain {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list register $inst]
            }
            # Hold repair puts delay cells into the chains too
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

set chained 0
set chains 0
for {set index 0} {$index < 9} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set end ""
    while {$length <= 20000} {
        lassign [next_in_chain $net] kind object
        if {$kind ne "register"} {
            set end $object
            break
        }
        incr length
        set net [[$object findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]" || $length == 0} {
        fail "scan chain $index from scan_in\[$index\] ends at '$end' after $length registers"
    } else {
        incr chains
        incr chained $length
    }
}
# Spare flops stay out of the chains until a change takes one
set registers 0
set spares 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        incr registers
    }
}
puts "Scan: $chains chains, $chained of $registers registers, $spares spare flops skipped"
if {$chains != 9 || $chained != $registers} {
    fail "scan: $chains chains hold $chained of $registers scan registers"
}

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures problems"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
