# Hatysa-EQ spare cells, placed in clusters after global placement
# Each cluster holds the whole mix of the plan's spare table, with its own
# tie cells, and sits at the centre of the registers of one tile of a grid
# laid over the registers. Inputs are tied low and outputs left open, so
# that a metal-only change cuts one tie connection for each input it uses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Registers by place, spares and scan ports aside
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $registers] < 1000} {
    error "only [llength $registers] registers found for the spare clusters"
}

# Tiles of the register area
set xs [lsort -integer [lmap point $registers {lindex $point 0}]]
set ys [lsort -integer [lmap point $registers {lindex $point 1}]]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]
set tile_width [expr {double([lindex $xs end] - $x0) / [lindex $spare_grid 0]}]
set tile_height [expr {double([lindex $ys end] - $y0) / [lindex $spare_grid 1]}]
set tiles [dict create]
foreach point $registers {
    lassign $point x y
    set column [expr {min(int(($x - $x0) / $tile_width), [lindex $spare_grid 0] - 1)}]
    set row [expr {min(int(($y - $y0) / $tile_height), [lindex $spare_grid 1] - 1)}]
    dict lappend tiles [list $column $row] $point
}

# Keep-outs: the banks with their halos
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {int($bank_halo * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A cluster's centre is the middle of its tile's registers' box, which keeps
# the farthest register nearest. Where that falls on a bank or its halo, the
# register nearest to it is taken instead.
proc cluster_centre {points} {
    global keep_outs
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    foreach box $keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} continue
        set best {}
        foreach point $points {
            set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance {*}$point]
            }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

proc add_spare {name master x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Cells of a cluster, laid in rows of about cluster_width around the centre
# before legalization, ties last so that they sit beside their loads
set row_height 3780
set cluster_count 0
set spare_count 0
set tie_count 0
foreach key [lsort -dictionary [dict keys $tiles]] {
    set points [dict get $tiles $key]
    lassign [cluster_centre $points] centre_x centre_y
    set name [format "spare_c%02d" $cluster_count]

    set cells {}
    set flops [expr {$spare_flops_base + int(round([llength $points] / double($spare_registers_per_flop)))}]
    for {set index 0} {$index < $flops} {incr index} {
        lappend cells [list flop_$index $spare_flop]
    }
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${kind}_$index $master]
        }
    }

    set width 0
    foreach cell $cells {
        incr width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    set rows [expr {max(1, int(ceil(double($width) / ($spare_row_width * $dbu))))}]
    set row_width [expr {$width / $rows + 5 * 480}]
    set x [expr {$centre_x - $row_width / 2}]
    set y [expr {$centre_y - $rows * $row_height / 2}]
    set instances {}
    foreach cell $cells {
        lassign $cell kind master
        set inst [add_spare ${name}_$kind $master $x $y]
        lappend instances $inst
        incr x [[$inst getMaster] getWidth]
        if {$x > $centre_x + $row_width / 2} {
            set x [expr {$centre_x - $row_width / 2}]
            incr y $row_height
        }
    }

    # Inputs on the cluster's own tie-low cells, at most spare_tie_loads each.
    # Diodes stay open, to be joined to a net that a change leaves too long.
    set inputs {}
    foreach inst $instances {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        set group [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]]
        lassign [[lindex $group 0] getAvgXY] - tie_x tie_y
        set tie [add_spare ${name}_tielo_$tie_index [lindex $tie_low 0] $tie_x $tie_y]
        set net [odb::dbNet_create $block ${name}_tielo_${tie_index}_net]
        [$tie findITerm [lindex $tie_low 1]] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        lappend instances $tie
        incr tie_index
    }

    # A cluster whose centre lies in a placement region joins the region's
    # group, because the legalizer keeps every other cell out of a region.
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$centre_x < [$box xMin] || $centre_x > [$box xMax] ||
                $centre_y < [$box yMin] || $centre_y > [$box yMax]} continue
            foreach inst $instances {
                $group addInst $inst
            }
            puts "$name joins the region [$region getName]"
            break
        }
    }

    # Repair and resizing leave the spares alone. Flops stay free of
    # dont_touch, because the tree builder stops on one. Supplies are
    # connected first, since global_connect skips a dont_touch cell.
    global_connect
    foreach inst $instances {
        if {[[$inst getMaster] getName] ne $spare_flop} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    for {set index 0} {$index < $tie_index} {incr index} {
        set_dont_touch [get_nets ${name}_tielo_${index}_net]
    }
    puts [format "%s: %d registers in tile %s, centre (%.1f, %.1f) um, %d cells, %d ties" $name [llength $points] \
        $key [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $instances] $tie_index]
    incr cluster_count
    incr spare_count [llength $instances]
    incr tie_count $tie_index
}
puts "Spares: $spare_count cells in $cluster_count clusters, $tie_count of them ties"
