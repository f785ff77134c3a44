# Pin order of the routed block, held to the committed order file
source $::env(FLOW_LIB)/views/session.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $flow/final.odb

# Signal pins by edge, west to east
set block [ord::get_db_block]
set die [$block getDieArea]
set placed {north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        error "pin $name is on neither the south nor the north edge"
    }
    dict lappend placed $edge [list [$box xMin] $name]
}
set derived {}
foreach edge {south north} {
    foreach entry [lsort -integer -index 0 [dict get $placed $edge]] {
        lappend derived "$edge [lindex $entry 1]"
    }
}

# The committed file, without comments
set order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$::env(BLOCK_DIR)/pin_order.cfg"}]
set file [open $order_file]
set committed {}
foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend committed [join $line " "]
}
close $file
if {$derived ne $committed} {
    foreach want $committed got $derived {
        if {$want ne $got} {
            error "the routed block places \"$got\" where $order_file has \"$want\""
        }
    }
}

set out [open $views/$design.pin_order.cfg w]
puts $out "# $design pin order, south then north, each edge west to east"
puts $out "# Read from $flow/final.odb by flow/lib/views/pin_order.tcl; it equals $order_file."
puts $out [join $derived \n]
close $out
puts "Pin order: [llength $derived] pins, as in $order_file"
