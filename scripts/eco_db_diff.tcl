# Net by net comparison of two databases: nets, connections, wires, special wires, guides and fill
set base_path $::env(DB_DIFF_BASE)
set eco_path $::env(DB_DIFF_ECO)
set patch_report [expr {[info exists ::env(DB_DIFF_PATCH_REPORT)] ? $::env(DB_DIFF_PATCH_REPORT) : ""}]
set report_path [expr {[info exists ::env(DB_DIFF_REPORT)] ? $::env(DB_DIFF_REPORT) : ""}]
set start [clock milliseconds]

proc stop {message} {
    puts "DB DIFF FAIL: $message"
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

# Nets that the patch touched or created, from the engine's patch report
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

# Net attributes
# Parasitics and the flags that tools keep on a net are compared too,
# because a count of changed nets may read any of them.
set flag_methods {
    getSigType getWireType isSpecial getSourceType isDoNotTouch isIO hasFixedBump isConnectedByAbutment
    isWildConnected hasJumpers isWireOrdered isWireAltered isDisconnected isRCDisconnected isExtracted
    isRCgraph isSpef isSelect isMarked isMark_1ed getXTalkClass getWeight getRSegCount getCapNodeCount
    getCcCount
}

proc net_attributes {net} {
    global flag_methods
    set attributes [dict create]
    foreach method $flag_methods {
        dict set attributes $method [$net $method]
    }
    set rule [$net getNonDefaultRule]
    dict set attributes rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    set properties {}
    foreach property [odb::dbProperty_getProperties $net] {
        lappend properties "[$property getName]:[$property getType]"
    }
    dict set attributes properties [lsort $properties]
    return $attributes
}

# Connections, by cell place, by cell name and in the net's own order
# A rename moves a name to another cell, so only the master and place of a
# pin's cell, which a metal-only change keeps, show a real change. The list
# by name also carries the place, so that it shows the renames.
proc net_connections {net} {
    set places {}
    set names {}
    set order {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set place "[[$inst getMaster] getName]/$pin [$inst getLocation] [$inst getOrient]"
        lappend places $place
        lappend names "[$inst getName]/$pin $place"
        lappend order "[$inst getName]/$pin"
    }
    foreach bterm [$net getBTerms] {
        lappend places "port [$bterm getName]"
        lappend names "port [$bterm getName]"
        lappend order "port [$bterm getName]"
    }
    return [list [lsort $places] [lsort $names] [join $order]]
}

# Access points of the net's pins, as the detailed router left them
proc access_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        foreach point [$iterm getPrefAccessPoints] {
            lappend points "$pin [[$point getLayer] getName] [$point getPoint]"
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach point [$bpin getAccessPoints] {
                lappend points "port [$bterm getName] [[$point getLayer] getName] [$point getPoint]"
            }
        }
    }
    return [lsort $points]
}

# Encoded wire, entry by entry
# The encoding holds what a decoder of shapes drops: colors, point
# properties, ids of vias and pins, and the order of paths.
proc wire_data {wire} {
    if {$wire eq "NULL"} {
        return ""
    }
    set data {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return [join $data]
}

# Shapes of a wire, in the order of its paths
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_shapes {wire} {
    global path_iterator wire_path path_shape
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

# Paths of a wire as the decoder reads them, with names in place of ids
# The decoder numbers its opcodes PATH, JUNCTION, SHORT, VWIRE, POINT,
# POINT_EXT, VIA, TECH_VIA, RECT, ITERM, BTERM, RULE and END_DECODE. A rect
# is listed without its offsets, which the shapes above carry.
set decoder [odb::dbWireDecoder]

proc wire_paths {wire} {
    global decoder
    if {$wire eq "NULL"} {
        return {}
    }
    set paths {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 { lappend paths [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            1 { lappend paths [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            2 { lappend paths [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            3 { lappend paths [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            4 { lappend paths [list point {*}[$decoder getPoint]] }
            5 { lappend paths [list point {*}[$decoder getPoint_ext]] }
            6 { lappend paths [list via [[$decoder getVia] getName]] }
            7 { lappend paths [list via [[$decoder getTechVia] getName]] }
            8 { lappend paths [list rect] }
            9 {
                set iterm [$decoder getITerm]
                lappend paths [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            10 { lappend paths [list port [[$decoder getBTerm] getName]] }
            11 { lappend paths [list rule [[$decoder getRule] getName]] }
            default { stop "[[$wire getNet] getName]: wire opcode $opcode not understood" }
        }
    }
    return $paths
}

# Special wires, box by box
proc special_wires {net} {
    set wires {}
    foreach swire [$net getSWires] {
        set shield [$swire getShield]
        set boxes {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                set name [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
                set masks "[$box getViaBottomLayerMask] [$box getViaCutLayerMask] [$box getViaTopLayerMask]"
            } else {
                set name [[$box getTechLayer] getName]
                set masks ""
            }
            lappend boxes "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType] [$box getDirection] $masks"
        }
        lappend wires [list [$swire getWireType] [expr {$shield eq "NULL" ? "-" : [$shield getName]}] [lsort $boxes]]
    }
    return [lsort $wires]
}

# Global routing guides and tracks
proc net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend guides "[[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]"
    }
    foreach track [$net getTracks] {
        set box [$track getBox]
        lappend guides "track [[$track getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort $guides]
}

# Everything that is kept per net, as one record
proc net_record {net} {
    lassign [net_connections $net] places names order
    return [dict create net $net attributes [net_attributes $net] places $places names $names order $order \
        terms [llength $places] access [access_points $net] wire [wire_data [$net getWire]] \
        global [wire_data [$net getGlobalWire]] special [special_wires $net] guides [net_guides $net]]
}

proc block_nets {block} {
    set records [dict create]
    foreach net [$block getNets] {
        dict set records [$net getName] [net_record $net]
    }
    return $records
}

set base_nets [block_nets $base_block]
set eco_nets [block_nets $eco_block]
set read_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Nets present on one side only
# A net that went out under one name and came back under another with the
# same pins is a rename.
set base_only {}
set eco_only {}
dict for {name record} $base_nets {
    if {![dict exists $eco_nets $name]} {
        lappend base_only $name
    }
}
dict for {name record} $eco_nets {
    if {![dict exists $base_nets $name]} {
        lappend eco_only $name
    }
}
set renamed {}
foreach old $base_only {
    set places [dict get $base_nets $old places]
    foreach new $eco_only {
        if {[dict get $eco_nets $new places] eq $places && $new ni [dict values $renamed]} {
            dict set renamed $old $new
            break
        }
    }
}

# Compare net by net
# Each difference is one entry: net, class and detail. The class of a wire
# change is the first of: added, removed, shapes, order of the shapes,
# paths (type, rule, pins, junctions), encoding only.
set differences {}
proc note {name class detail} {
    global differences
    lappend differences [list $name $class $detail]
}

proc describe_shape {shape} {
    global dbu
    lassign $shape name x0 y0 x1 y1
    return [format "%-10s %9.3f %9.3f %9.3f %9.3f" $name \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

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

# Entries of one list that the other lacks
proc missing {list other} {
    set present [dict create]
    foreach item $other {
        dict set present $item 1
    }
    set result {}
    foreach item $list {
        if {![dict exists $present $item]} {
            lappend result $item
        }
    }
    return $result
}

proc first_difference {first second} {
    set index 0
    foreach a $first b $second {
        if {$a ne $b} {
            return "entry $index: [expr {$a eq {} ? {none} : $a}] against [expr {$b eq {} ? {none} : $b}]"
        }
        incr index
    }
    return ""
}

set shape_changes [dict create]

proc compare_wires {name base_net eco_net base_data eco_data} {
    global shape_changes
    set base_wire [$base_net getWire]
    set eco_wire [$eco_net getWire]
    if {$base_wire eq "NULL"} {
        note $name "wire added" "[format %.2f [wire_length [wire_shapes $eco_wire]]] um"
        return
    }
    if {$eco_wire eq "NULL"} {
        note $name "wire removed" "[format %.2f [wire_length [wire_shapes $base_wire]]] um"
        return
    }
    set base_shapes [wire_shapes $base_wire]
    set eco_shapes [wire_shapes $eco_wire]
    set base_sorted [lsort $base_shapes]
    set eco_sorted [lsort $eco_shapes]
    if {$base_sorted ne $eco_sorted} {
        set removed [missing $base_sorted $eco_sorted]
        set added [missing $eco_sorted $base_sorted]
        note $name "wire shapes" [format "%d out, %d in, %.2f um to %.2f um" [llength $removed] [llength $added] \
            [wire_length $base_shapes] [wire_length $eco_shapes]]
        dict set shape_changes $name [list $removed $added]
    } elseif {$base_shapes ne $eco_shapes} {
        note $name "wire order" "[llength $base_shapes] shapes, [first_difference $base_shapes $eco_shapes]"
    } elseif {[set base_paths [wire_paths $base_wire]] ne [set eco_paths [wire_paths $eco_wire]]} {
        note $name "wire paths" [first_difference $base_paths $eco_paths]
    } else {
        note $name "wire encoding" "[llength $base_shapes] shapes, opcode and data [first_difference [lrange $base_data 0 end] [lrange $eco_data 0 end]]"
    }
}

set compared 0
foreach name [lsort [dict keys $base_nets]] {
    set base [dict get $base_nets $name]
    if {[dict exists $renamed $name]} {
        set eco_name [dict get $renamed $name]
        note $name "net renamed" "to $eco_name"
    } elseif {[dict exists $eco_nets $name]} {
        set eco_name $name
    } else {
        note $name "net removed" "[dict get $base terms] pins"
        if {[dict get $base wire] ne ""} {
            note $name "wire removed" "[format %.2f [wire_length [wire_shapes [[dict get $base net] getWire]]]] um"
        }
        continue
    }
    set eco [dict get $eco_nets $eco_name]
    incr compared

    dict for {key value} [dict get $base attributes] {
        set other [dict get $eco attributes $key]
        if {$value ne $other} {
            note $name "attribute" "$key $value to $other"
        }
    }

    if {[dict get $base places] ne [dict get $eco places]} {
        set lost [missing [dict get $base places] [dict get $eco places]]
        set gained [missing [dict get $eco places] [dict get $base places]]
        note $name "pins" "[dict get $base terms] to [dict get $eco terms] pins, [llength $lost] out, [llength $gained] in"
    }
    if {[dict get $base names] ne [dict get $eco names]} {
        set moved {}
        foreach pin [missing [dict get $base names] [dict get $eco names]] {
            regexp {^\S+} $pin pin_name
            lappend moved $pin_name
        }
        note $name "pins by name" "[llength $moved] on cells at another place: [join [lrange $moved 0 5] {, }]"
    } elseif {[dict get $base order] ne [dict get $eco order]} {
        note $name "pin order" "the same [dict get $base terms] pins in another order"
    }
    if {[dict get $base access] ne [dict get $eco access]} {
        set base_points [dict get $base access]
        set eco_points [dict get $eco access]
        note $name "access points" "[llength $base_points] to [llength $eco_points] points,\
            [llength [missing [lsort -unique $base_points] $eco_points]] places out,\
            [llength [missing [lsort -unique $eco_points] $base_points]] in"
    }

    if {[dict get $base wire] ne [dict get $eco wire]} {
        compare_wires $name [dict get $base net] [dict get $eco net] [dict get $base wire] [dict get $eco wire]
    }
    if {[dict get $base global] ne [dict get $eco global]} {
        note $name "global wire" "encoding differs"
    }
    if {[dict get $base special] ne [dict get $eco special]} {
        set base_boxes [concat {*}[lmap wire [dict get $base special] {lindex $wire 2}]]
        set eco_boxes [concat {*}[lmap wire [dict get $eco special] {lindex $wire 2}]]
        note $name "special wire" "[llength [dict get $base special]] to [llength [dict get $eco special]] wires,\
            [llength $base_boxes] to [llength $eco_boxes] boxes"
    }
    if {[dict get $base guides] ne [dict get $eco guides]} {
        set base_guides [dict get $base guides]
        set eco_guides [dict get $eco guides]
        set lost [missing $base_guides $eco_guides]
        set gained [missing $eco_guides $base_guides]
        note $name "guides" "[llength $base_guides] to [llength $eco_guides], [llength $lost] out, [llength $gained] in"
    }
}
foreach name [lsort $eco_only] {
    if {$name in [dict values $renamed]} continue
    set eco [dict get $eco_nets $name]
    note $name "net added" "[dict get $eco terms] pins"
    if {[dict get $eco wire] ne ""} {
        note $name "wire added" "[format %.2f [wire_length [wire_shapes [[dict get $eco net] getWire]]]] um"
    }
}

# Nets without a wire
# A net with two pins or more and no wire is open. One with fewer pins
# needs no wire, as a spare tie with no load left.
proc unwired {records} {
    set open {}
    set single {}
    dict for {name record} $records {
        set net [dict get $record net]
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict get $record wire] ne ""} continue
        if {[dict get $record terms] > 1} {
            lappend open $name
        } else {
            lappend single $name
        }
    }
    return [list [lsort $open] [lsort $single]]
}
lassign [unwired $base_nets] base_open base_single
lassign [unwired $eco_nets] eco_open eco_single

# Fill, shape by shape on each layer
proc fill_shapes {block} {
    set shapes [dict create]
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        dict lappend shapes [[$fill getTechLayer] getName] \
            "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$fill maskNumber] [$fill needsOPC]"
    }
    return $shapes
}
set base_fill [fill_shapes $base_block]
set eco_fill [fill_shapes $eco_block]
set fill_rows {}
foreach layer [[[$base_block getDataBase] getTech] getLayers] {
    set layer [$layer getName]
    set base_layer {}
    set eco_layer {}
    if {[dict exists $base_fill $layer]} {
        set base_layer [dict get $base_fill $layer]
    }
    if {[dict exists $eco_fill $layer]} {
        set eco_layer [dict get $eco_fill $layer]
    }
    if {![llength $base_layer] && ![llength $eco_layer]} continue
    set kept [expr {[llength $eco_layer] - [llength [missing $eco_layer $base_layer]]}]
    lappend fill_rows [list $layer [llength $base_layer] [llength $eco_layer] $kept \
        [expr {[llength $base_layer] - $kept}] [expr {[llength $eco_layer] - $kept}]]
}

# Report
set classes {
    "net removed" "net added" "net renamed" attribute pins "pins by name" "pin order" "access points"
    "wire added" "wire removed" "wire shapes" "wire order" "wire paths" "wire encoding" "global wire"
    "special wire" guides
}
set by_class [dict create]
set by_net [dict create]
foreach entry $differences {
    lassign $entry name class detail
    if {$class ni $classes} {
        stop "difference of unknown class $class on $name"
    }
    dict lappend by_class $class $entry
    dict lappend by_net $name $class
}

set lines {}
lappend lines "base  $base_path"
lappend lines "eco   $eco_path"
if {$patch_report ne ""} {
    lappend lines "patch $patch_report, [llength $touched] nets touched"
}
lappend lines "nets  [dict size $base_nets] in the base, [dict size $eco_nets] in the ECO, $compared compared"
lappend lines ""
lappend lines [format "%-16s %6s %6s %6s" class nets patch other]
foreach class $classes {
    set entries [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : {}}]
    set patch 0
    foreach entry $entries {
        if {[lindex $entry 0] in $touched} {
            incr patch
        }
    }
    lappend lines [format "%-16s %6d %6d %6d" $class [llength $entries] $patch [expr {[llength $entries] - $patch}]]
}
lappend lines [format "%-16s %6d" "any class" [dict size $by_net]]
lappend lines ""

lappend lines "Signal nets without a wire: base [llength $base_open] with two pins or more, [llength $base_single] with fewer;\
    ECO [llength $eco_open] and [llength $eco_single]"
foreach {side open single} [list base $base_open $base_single ECO $eco_open $eco_single] {
    foreach name $open {
        lappend lines "  $side open        $name"
    }
    foreach name $single {
        lappend lines "  $side single pin  $name"
    }
}
lappend lines ""

lappend lines [format "%-10s %9s %9s %9s %9s %9s" "fill" base eco kept out in]
foreach row $fill_rows {
    lappend lines [format "%-10s %9d %9d %9d %9d %9d" {*}$row]
}
lappend lines ""

lappend lines "Nets that differ, with their classes"
dict for {name classes_of_net} $by_net {
    lappend lines [format "  %-58s %-6s %s" $name [expr {$name in $touched ? "patch" : "other"}] [join $classes_of_net ", "]]
}
lappend lines ""

foreach class $classes {
    if {![dict exists $by_class $class]} continue
    lappend lines "$class"
    foreach entry [dict get $by_class $class] {
        lassign $entry name class detail
        lappend lines [format "  %-58s %-6s %s" $name [expr {$name in $touched ? "patch" : "other"}] $detail]
    }
    lappend lines ""
}

# Shapes of the rerouted nets that the patch did not touch, in um
dict for {name change} $shape_changes {
    if {$name in $touched} continue
    lappend lines "$name, shapes out and in"
    foreach side {out in} shapes $change {
        foreach shape $shapes {
            lappend lines "  [format %-4s $side] [describe_shape $shape]"
        }
    }
    lappend lines ""
}

# Verdict
# Each touched net lost its wire and was routed again, so its wire must
# differ. Pins that moved to other cells on a net that the patch does not
# name, and a net that came or went without the patch, are changes that the
# patch report does not account for.
set wire_classes {"wire added" "wire removed" "wire shapes" "wire order" "wire paths" "wire encoding"}
set rewired {}
dict for {name classes_of_net} $by_net {
    foreach class $classes_of_net {
        if {$class in $wire_classes} {
            lappend rewired $name
            break
        }
    }
}

set failures {}
if {$patch_report ne ""} {
    set unchanged {}
    foreach name $touched {
        if {$name ni $rewired} {
            lappend unchanged $name
        }
    }
    if {[llength $unchanged]} {
        lappend failures "touched nets with the base's wire: [join $unchanged]"
    }
    set unexplained {}
    dict for {name classes_of_net} $by_net {
        if {$name in $touched} continue
        if {"pins" in $classes_of_net || "net added" in $classes_of_net || "net removed" in $classes_of_net
            || "net renamed" in $classes_of_net} {
            lappend unexplained $name
        }
    }
    if {[llength $unexplained]} {
        lappend failures "pins or nets changed outside the patch: [join $unexplained]"
    }
}
if {[llength $eco_open]} {
    lappend failures "open nets in the ECO: [join $eco_open]"
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set patch_nets 0
foreach name $rewired {
    if {$name in $touched} {
        incr patch_nets
    }
}
set summary "[llength $rewired] nets with other wires, $patch_nets touched by the patch and\
    [expr {[llength $rewired] - $patch_nets}] others; [dict size $by_net] nets differ in any class\
    ([format %.0f $read_seconds] s to read, [format %.0f $seconds] s in all)"
if {[llength $failures]} {
    lappend lines "DB DIFF FAIL: $summary; [join $failures {; }]"
} else {
    lappend lines "DB DIFF PASS: $summary"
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
