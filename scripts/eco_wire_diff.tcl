# Net by net comparison of the routed wires of two databases
set base_path $::env(WIRE_BASE)
set eco_path $::env(WIRE_ECO)
set patch_report [expr {[info exists ::env(WIRE_PATCH_REPORT)] ? $::env(WIRE_PATCH_REPORT) : ""}]
set report_path [expr {[info exists ::env(WIRE_REPORT)] ? $::env(WIRE_REPORT) : ""}]

proc stop {message} {
    puts "WIRES FAIL: $message"
    exit 1
}

# The session's own database holds one design, so each file is read into
# a database of its own.
proc read_block {path} {
    if {![file isfile $path]} {
        stop "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        stop "$path holds no block"
    }
    return [$chip getBlock]
}

set base_block [read_block $base_path]
set eco_block [read_block $eco_path]
set dbu [$base_block getDbUnitsPerMicron]

# Shapes of a wire, in the order of its paths
# A segment is its layer and box, with the width and end extensions that
# the path gives it. A via is its name and box.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_shapes {net} {
    global path_iterator wire_path path_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Pins of a net
# A rename moves a name to another cell, so a pin is known by the master
# and place of its cell, which a metal-only change keeps.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[[$inst getMaster] getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    return [lsort $pins]
}

proc signal_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
    return $nets
}

# Length of the metal, from the segment boxes and so with their end extensions
proc wire_length {shapes} {
    global dbu
    set length 0
    foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1
        if {![string match *Metal* $name]} continue
        incr length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    return [expr {double($length) / $dbu}]
}

proc gap {first second} {
    global dbu
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    set dx [expr {max(0, $c0 - $a1, $a0 - $c1)}]
    set dy [expr {max(0, $d0 - $b1, $b0 - $d1)}]
    return [expr {hypot($dx, $dy) / $dbu}]
}

proc fill_counts {block} {
    set counts [dict create]
    foreach fill [$block getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    return $counts
}

# Nets that the patch touched, from the engine's patch report
# Every line must be understood, so that a new command of the engine can't
# hide a net.
set touched {}
if {$patch_report ne ""} {
    if {![file isfile $patch_report]} {
        stop "no patch report $patch_report"
    }
    set file [open $patch_report]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    foreach line $lines {
        if {[regexp {^(patch|use|rename) } $line]} continue
        if {[regexp {^cut \S+ from (\S+), } $line -> net]
            || [regexp {^move (\S+): connect } $line -> net]
            || [regexp {^tie \S+ to (\S+), } $line -> net]
            || [regexp {^connect \S+ to (\S+), } $line -> net]
            || [regexp {^diode \S+ on (\S+) at } $line -> net]
            || [regexp {^drive (\S+) from } $line -> net]} {
            if {$net ni $touched} {
                lappend touched $net
            }
            continue
        }
        stop "$patch_report: line not understood: $line"
    }
    if {![llength $touched]} {
        stop "$patch_report names no net"
    }
}

# Compare net by net
set base_nets [signal_nets $base_block]
set eco_nets [signal_nets $eco_block]
set names [lsort -unique [concat [dict keys $base_nets] [dict keys $eco_nets]]]
set changes [dict create]
set compared 0
foreach name $names {
    set base_shapes {}
    set eco_shapes {}
    set base_pins {}
    set eco_pins {}
    if {[dict exists $base_nets $name]} {
        set base_shapes [wire_shapes [dict get $base_nets $name]]
        set base_pins [net_pins [dict get $base_nets $name]]
    }
    if {[dict exists $eco_nets $name]} {
        set eco_shapes [wire_shapes [dict get $eco_nets $name]]
        set eco_pins [net_pins [dict get $eco_nets $name]]
    }
    incr compared
    set pins_changed [expr {$base_pins ne $eco_pins}]
    if {$base_shapes eq $eco_shapes && !$pins_changed} continue

    set base_sorted [lsort $base_shapes]
    set eco_sorted [lsort $eco_shapes]
    set removed {}
    set added {}
    foreach shape $base_sorted {
        if {[lsearch -sorted -exact $eco_sorted $shape] < 0} {
            lappend removed $shape
        }
    }
    foreach shape $eco_sorted {
        if {[lsearch -sorted -exact $base_sorted $shape] < 0} {
            lappend added $shape
        }
    }
    if {![dict exists $base_nets $name]} {
        set kind "net added"
    } elseif {![dict exists $eco_nets $name]} {
        set kind "net removed"
    } elseif {![llength $base_shapes] && [llength $eco_shapes]} {
        set kind "wire added"
    } elseif {[llength $base_shapes] && ![llength $eco_shapes]} {
        set kind "wire removed"
    } elseif {[llength $removed] || [llength $added]} {
        set kind "shapes changed"
    } elseif {$base_shapes ne $eco_shapes} {
        # The same shapes written in another order, or a shape given twice
        set kind "same shapes, new order"
    } else {
        set kind "pins only"
    }
    dict set changes $name [dict create kind $kind removed $removed added $added pins $pins_changed \
        base_length [wire_length $base_shapes] eco_length [wire_length $eco_shapes] \
        patch [expr {$name in $touched}]]
}

# Nearest new shape of a patch net to each removed shape of another net,
# on the same layer, which shows where a new wire pushed a neighbour aside.
# A via counts on its cut layer.
proc shape_layer {shape} {
    set name [lindex $shape 0]
    regexp {^((Top)?Via\d+)_} $name -> name
    return $name
}

set patch_shapes {}
dict for {name change} $changes {
    if {[dict get $change patch]} {
        foreach shape [dict get $change added] {
            lappend patch_shapes [list $name [shape_layer $shape] [lrange $shape 1 4]]
        }
    }
}
dict for {name change} $changes {
    set distance ""
    set nearest ""
    if {![dict get $change patch]} {
        foreach shape [dict get $change removed] {
            set layer [shape_layer $shape]
            foreach entry $patch_shapes {
                lassign $entry patch_net patch_layer box
                if {$patch_layer ne $layer} continue
                set near [gap $box [lrange $shape 1 4]]
                if {$distance eq "" || $near < $distance} {
                    set distance $near
                    set nearest "$patch_net on $layer"
                }
            }
        }
    }
    dict set changes $name distance $distance
    dict set changes $name nearest $nearest
}

# Report
set lines {}
lappend lines "base  $base_path"
lappend lines "eco   $eco_path"
if {$patch_report ne ""} {
    lappend lines "patch $patch_report, [llength $touched] nets touched"
}
lappend lines "compared $compared signal and clock nets"
lappend lines ""
set base_fill [fill_counts $base_block]
set eco_fill [fill_counts $eco_block]
set layers {}
foreach layer [[[$base_block getDataBase] getTech] getLayers] {
    set layer [$layer getName]
    if {[dict exists $base_fill $layer] || [dict exists $eco_fill $layer]} {
        lappend layers $layer
    }
}
if {[llength $layers]} {
    lappend lines [format "%-12s %s" "fill shapes" [join [lmap layer $layers {format %9s $layer}] ""]]
    foreach {side counts} [list base $base_fill eco $eco_fill] {
        lappend lines [format "%-12s %s" $side \
            [join [lmap layer $layers {format %9d [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]}] ""]]
    }
} else {
    lappend lines "fill shapes  none in either database"
}
lappend lines ""
set format "%-44s %-22s %-6s %7s %7s %9s %9s %-7s %s"
lappend lines [format $format net change cause removed added base_um eco_um pins "nearest new patch shape"]
set others 0
dict for {name change} $changes {
    dict with change {
        if {!$patch} {
            incr others
        }
        lappend lines [format $format $name $kind [expr {$patch ? "patch" : "other"}] [llength $removed] [llength $added] \
            [format %.2f $base_length] [format %.2f $eco_length] [expr {$pins ? "changed" : "same"}] \
            [expr {$distance eq "" ? "-" : [format "%.2f um, %s" $distance $nearest]}]]
    }
}
lappend lines ""

# Shapes of the nets that the patch did not touch, in um
proc describe_shape {shape} {
    global dbu
    lassign $shape name x0 y0 x1 y1
    return [format "%-10s %9.3f %9.3f %9.3f %9.3f" $name \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

dict for {name change} $changes {
    if {[dict get $change patch]} continue
    lappend lines "$name, [dict get $change kind]"
    foreach side {removed added} {
        foreach shape [dict get $change $side] {
            lappend lines "  [format %-8s $side] [describe_shape $shape]"
        }
    }
    lappend lines ""
}

# Verdict
# Each touched net lost its wire and was routed again, so it must differ.
# A pin that changed on a net that the patch does not name is a change
# that the patch report does not account for.
set failures {}
set unchanged {}
foreach name $touched {
    if {![dict exists $changes $name]} {
        lappend unchanged $name
    }
}
if {[llength $unchanged]} {
    lappend failures "touched nets with the base's wires and pins: [join $unchanged]"
}
set unexplained {}
dict for {name change} $changes {
    if {[dict get $change pins] && ![dict get $change patch]} {
        lappend unexplained $name
    }
}
if {[llength $unexplained]} {
    lappend failures "pins changed on nets outside the patch: [join $unexplained]"
}
set summary "[dict size $changes] nets differ, [expr {[dict size $changes] - $others}] touched by the patch and $others others"
if {[llength $failures]} {
    lappend lines "WIRES FAIL: $summary; [join $failures {; }]"
} else {
    lappend lines "WIRES PASS: $summary"
}

if {$report_path ne ""} {
    file mkdir [file dirname $report_path]
    set file [open $report_path w]
    puts $file [join $lines \n]
    close $file
}
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
