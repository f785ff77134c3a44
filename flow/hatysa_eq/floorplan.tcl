# Hatysa-EQ banks and pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [ord::get_db_core]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Banks, found by master and told apart by their wrapper's name
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {bank_([0-9]+)} [$inst getName] -> index]} {
        error "[$inst getName] has no bank number in its name"
    }
    if {[dict exists $banks $index]} {
        error "two instances of $sram_master in bank $index"
    }
    dict set banks $index $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    error "expected banks 0 to 3, found [lsort [dict keys $banks]]"
}

# Banks 0 and 1 flush with the north edge, pins facing south
# Banks 2 and 3 mirrored above the south port strip, pins facing north
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set west_x $core_llx
set east_x [expr {$core_urx - $bank_width}]
set north_y [expr {$core_ury - $bank_height}]
set south_y [expr {$core_lly + $south_strip_rows * 3.78}]
set placement [dict create \
    0 [list $west_x $north_y R0] \
    1 [list $east_x $north_y R0] \
    2 [list $west_x $south_y MX] \
    3 [list $east_x $south_y MX]]
dict for {index place} $placement {
    lassign $place x y orient
    set name [[dict get $banks $index] getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set halo [expr {int($bank_halo * $dbu)}]
    odb::dbBox_create [dict get $banks $index] $halo $halo $halo $halo
}
set spine_width [expr {$east_x - $west_x - $bank_width}]
puts [format "Spine %.1f um wide" $spine_width]

# Ring node at the north end of the spine
# Its registers are held in the spine under the ring pins, so that ring_clk
# gets a small tree of its own. Left free, the placer pulls them up to 700 um
# west towards the control unit. The legalizer keeps every other cell out of
# the region, so a cell that must sit there joins its group.
set ring_region [odb::dbRegion_create $block ring_node]
$ring_region setRegionType INCLUSIVE
odb::dbBox_create $ring_region \
    [expr {int(($west_x + $bank_width + $bank_halo) * $dbu)}] \
    [expr {int(($north_y - $ring_region_depth) * $dbu)}] \
    [expr {int(($east_x - $bank_halo) * $dbu)}] \
    [expr {int($core_ury * $dbu)}]
set ring_group [odb::dbGroup_create $ring_region ring_node]
set ring_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_ring_node.* $name] || [string match config_image* $name] ||
        [string match image_toggle* $name] || [string match status_ack* $name]} {
        $ring_group addInst $inst
        incr ring_count
    }
}
if {$ring_count == 0} {
    error "no ring node cells found for the ring region"
}
puts "Ring region holds $ring_count cells"

# Pins from the order file, centred on the die, west to east
set pins {north {} south {}}
set order_file [open $::env(BLOCK_DIR)/pin_order.cfg]
while {[gets $order_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge name
    if {[get_ports -quiet $name] eq ""} {
        error "pin order names $name, which the design lacks"
    }
    dict lappend pins $edge $name
}
close $order_file

set listed [concat {*}[dict values $pins]]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $listed} {
        error "port $name is missing from the pin order"
    }
}

dict for {edge names} $pins {
    set span [expr {([llength $names] - 1) * $pin_pitch}]
    set x [expr {round(($die_width - $span) / 2 / 0.48) * 0.48}]
    set depth [expr {[lindex $pin_size 1] / 2}]
    set y [expr {$edge eq "north" ? $die_height - $depth : $depth}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size \
            -force_to_die_boundary -placed_status
        set x [expr {$x + $pin_pitch}]
    }
}
