# Copy of the block without the spare cluster whose loss leaves a register farthest from spares
set ::env(VIEW_DIR) [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/sram_libs"}]
source flow/hatysa_eq/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clusters and registers, placed as the report places them
set registers {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x_sum [expr {[$box xMin] + [$box xMax]}]
    set y_sum [expr {[$box yMin] + [$box yMax]}]
    if {[regexp {^(spare_c\d\d)_} [$inst getName] -> cluster]} {
        lappend cells($cluster) $inst
        lappend points($cluster) [list $x_sum $y_sum]
    } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend registers [list [$inst getName] [expr {$x_sum / 2.0 / $dbu}] [expr {$y_sum / 2.0 / $dbu}]]
    }
}
set clusters [lsort [array names cells]]
if {[llength $clusters] < 2} {
    error "[llength $clusters] spare clusters in $::env(SPARE_DB), too few to remove one"
}
foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach point $points($cluster) {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $points($cluster)]
    set centre($cluster) [list [expr {$sum_x / 2.0 / $dbu / $count}] [expr {$sum_y / 2.0 / $dbu / $count}]]
}

# Largest register distance with each cluster gone
foreach cluster $clusters {
    set worst($cluster) {0.0 "" ""}
}
foreach register $registers {
    lassign $register name x y
    set ranked {}
    foreach cluster $clusters {
        lassign $centre($cluster) cx cy
        lappend ranked [list [expr {hypot($x - $cx, $y - $cy)}] $cluster]
    }
    set ranked [lsort -real -index 0 $ranked]
    lassign [lindex $ranked 0] first_distance first_cluster
    lassign [lindex $ranked 1] second_distance second_cluster
    foreach cluster $clusters {
        set entry [expr {$cluster eq $first_cluster ? [list $second_distance $name $second_cluster] \
            : [list $first_distance $name $first_cluster]}]
        if {[lindex $entry 0] > [lindex $worst($cluster) 0]} {
            set worst($cluster) $entry
        }
    }
}
set removed [lindex $clusters 0]
foreach cluster $clusters {
    if {[lindex $worst($cluster) 0] > [lindex $worst($removed) 0]} {
        set removed $cluster
    }
}
if {[lindex $worst($removed) 0] <= 150.0} {
    error [format "without %s every register is still within %.1f um of a cluster" $removed [lindex $worst($removed) 0]]
}

# The cluster's cells and its tie nets
set tie_nets {}
foreach inst $cells($removed) {
    if {[string match ${removed}_tielo_* [$inst getName]]} {
        lappend tie_nets [[$inst findITerm [lindex $tie_low 1]] getNet]
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 0
}
foreach inst $cells($removed) {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net $tie_nets {
    odb::dbNet_destroy $net
}
write_db $::env(SPARE_CASE)

# Lines that the report must print for this copy
lassign $worst($removed) distance register nearest
puts "SPARE CASE: removed $removed, [llength $cells($removed)] cells and [llength $tie_nets] tie nets"
puts [format "SPARE CASE EXPECT: SPARE FAIL: largest register distance %.1f um (%s to %s) is over 150 um" \
    $distance $register $nearest]
if {$removed ne [lindex $clusters end]} {
    puts "SPARE CASE EXPECT: SPARE FAIL: $removed is missing, although the clusters run to [lindex $clusters end]"
}
