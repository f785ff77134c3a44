# Hatysa-EQ clock trees
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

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

proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend pins [list $iterm $x $y]
    }
    return $pins
}

# Balanced groups of at most size pins, split along the longer side, and
# also split while the group's box is wider than span (in DBU) when a span
# is given
proc bisect {items size {span 0}} {
    set count [llength $items]
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    if {$count <= $size && ($span == 0 || $width <= $span || $count == 1)} {
        return [list $items]
    }
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    if {$count <= $size} {
        # A slot never makes a leaf of its own
        set cut [expr {$count / 2}]
        foreach half [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
            if {[llength [lsearch -all -inline -not -glob [lmap item $half {lindex $item 0}] SLOT:*]] == 0} {
                return [list $items]
            }
        }
    } else {
        set groups [expr {($count + $size - 1) / $size}]
        set cut [expr {int(round($count * ($groups / 2) / double($groups)))}]
    }
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [bisect [lrange $sorted $cut end] $size $span]]
}

# Where a buffer for a group goes: the group's centre, or, where that falls
# on a bank or its halo, the member nearest to the centre, so that the
# legalizer doesn't carry the buffer away from its loads.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {int($bank_halo * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc centre_of {items} {
    global keep_outs
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {int($x / [llength $items])}]
    set y [expr {int($y / [llength $items])}]
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set best {}
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance [lindex $item 1] [lindex $item 2]]
            }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

# Clock slots for spare flops
# Each cluster's flop 1 gets a slot on a leaf of the gate that clocks most
# registers near it, and the cluster nearest the ring node's registers a
# slot on ring_clk for its last flop, one that has a third flop. A slot is a
# place in a leaf group that no register takes, so that leaf holds at most
# seven registers, and its buffer is sized for eight loads that reach the
# spare. The slot's leaf buffer is kept on the spare flop as the property
# clock_slot. Free-running and new enables go through each cluster's spare
# clock gate, which gets a free load on the trunk further down.
set slots [dict create]
set slot_leaves [dict create]
set spare_gates 0
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_flop_(\d+)$} [$inst getName] -> cluster index]} {
        dict set clusters $cluster $index $inst
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_slot {net_name inst kind} {
    global slots
    lassign [inst_centre $inst] x y
    dict lappend slots $net_name [list "SLOT:[$inst getName]:$kind" $x $y]
}

proc is_slot {item} {
    return [string match SLOT:* [lindex $item 0]]
}

proc slot_items {net_name} {
    global slots
    if {[dict exists $slots $net_name]} {
        return [dict get $slots $net_name]
    }
    return {}
}

proc add_buffer {name master x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# One branch: leaves of at most eight registers, then levels of at most
# eight buffers, up to a single root buffer that the driver feeds. Every
# branch has at least two levels, so that a gate with a few registers
# doesn't clock them a stage ahead of the rest.
proc build_branch {driver_net prefix {leaf_span 0}} {
    global cts_cluster_size branch_leaf_buffer branch_buffer block dbu
    set nodes [load_pins $driver_net]
    foreach node $nodes {
        [lindex $node 0] disconnect
    }
    lappend nodes {*}[slot_items [$driver_net getName]]
    set level 0
    while {1} {
        incr level
        set next {}
        set index 0
        set master [expr {$level == 1 ? $branch_leaf_buffer : $branch_buffer}]
        set span [expr {$level == 1 ? int($leaf_span * $dbu) : 0}]
        foreach group [bisect $nodes $cts_cluster_size $span] {
            lassign [centre_of $group] x y
            set buffer [add_buffer ${prefix}_l${level}_$index $master $x $y]
            set net [[$buffer findITerm X] getNet]
            foreach member $group {
                if {[is_slot $member]} {
                    dict set ::slot_leaves [$net getName] $member
                    lassign [split [lindex $member 0] :] - spare kind
                    odb::dbStringProperty_create [$block findInst $spare] clock_slot [$buffer getName]
                } else {
                    [lindex $member 0] connect $net
                }
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set nodes $next
        if {[llength $nodes] == 1 && $level >= 2} break
    }
    set root [lindex $nodes 0]
    [lindex $root 0] connect $driver_net
    return [list [[lindex $root 0] getInst] $level]
}

# Gated branches
# A gate with more registers than two levels of eight can reach is split
# into copies on the same enable, each with a share of the registers by
# place, so that every gated branch has the same two levels below its
# gate. Each gate then sits beside the root buffer of its own branch, at the
# centre of its registers.
set branch_reach [expr {$cts_cluster_size * $cts_cluster_size}]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_gates
        continue
    }
    lappend gates $inst
}
puts "clock gates: skipped $spare_gates spare gates"

# Gated slots, on the gate with the most registers within slot_radius of
# the cluster's flop 1, or failing that the gate of the nearest gated register
set gate_registers {}
foreach inst $gates {
    foreach pin [load_pins [[$inst findITerm GCLK] getNet]] {
        lappend gate_registers [list $inst {*}[lrange $pin 1 2]]
    }
}
dict for {cluster flops} $clusters {
    set spare [dict get $flops 1]
    lassign [inst_centre $spare] x y
    set counts [dict create]
    set nearest {}
    foreach entry $gate_registers {
        lassign $entry gate gx gy
        set distance [expr {hypot($gx - $x, $gy - $y) / $dbu}]
        if {$distance <= $slot_radius} {
            dict incr counts $gate
        }
        if {![llength $nearest] || $distance < [lindex $nearest 1]} {
            set nearest [list $gate $distance]
        }
    }
    set chosen [lindex $nearest 0]
    set most 0
    dict for {gate count} $counts {
        if {$count > $most} {
            set chosen $gate
            set most $count
        }
    }
    add_slot [[[$chosen findITerm GCLK] getNet] getName] $spare gated
    odb::dbStringProperty_create $spare clock_enable [$chosen getName]
}

set copies 0
foreach inst $gates {
    set gate_net [[$inst findITerm GCLK] getNet]
    set pins [concat [load_pins $gate_net] [slot_items [$gate_net getName]]]
    if {[llength $pins] <= $branch_reach} continue
    set groups [bisect $pins $branch_reach]
    set gate_slots {}
    foreach item [lindex $groups 0] {
        if {[is_slot $item]} {
            lappend gate_slots $item
        }
    }
    dict set slots [$gate_net getName] $gate_slots
    set part 0
    foreach group [lrange $groups 1 end] {
        incr part
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$part"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gate_net getName]_$part"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach member $group {
            if {[is_slot $member]} {
                dict lappend slots [$net getName] $member
                continue
            }
            [lindex $member 0] disconnect
            [lindex $member 0] connect $net
        }
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend gates $copy
        incr copies
    }
}
puts "split gates into $copies copies"

# Gated leaves are held to the same span as ungated ones. In run 37 two
# gated leaves of seven and six registers, one over the port strip's
# element registers, reached 189 ps of clock transition at the typical
# corner and put those registers 0.53 ns after the mean arrival.
set branch_levels [dict create]
set gate_index 0
foreach inst $gates {
    lassign [build_branch [[$inst findITerm GCLK] getNet] branch_g$gate_index $branch_leaf_span] root levels
    lassign [$root getLocation] x y
    $inst setLocation [expr {$x - 5 * 480}] $y
    dict incr branch_levels $levels
    incr gate_index
}
puts "built $gate_index gated branches, levels below the gate: $branch_levels"

# Ungated registers
# They hang from buffers that stand where a gate would, at most 64
# registers each, so that their branches have as many stages as a gated
# one. They are scattered over the block, so their leaves are also held to
# branch_leaf_span across, and a stand-in takes no more registers than
# eight such leaves hold, which keeps its branch at two levels. The stand-ins join the trunk once it is built, because the tree
# builder leaves alone a clock net that already carries a buffer.
# Ring slot: the last flop of the cluster nearest the ring node's registers,
# one that has a third flop, gets a slot on ring_clk
set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    set ring_x [expr {$ring_x + $x}]
    set ring_y [expr {$ring_y + $y}]
    incr ring_count
}
set ring_x [expr {$ring_x / $ring_count}]
set ring_y [expr {$ring_y / $ring_count}]
set ring_cluster {}
dict for {cluster flops} $clusters {
    if {[dict size $flops] < 3} continue
    lassign [inst_centre [dict get $flops 0]] x y
    set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
    if {![llength $ring_cluster] || $distance < [lindex $ring_cluster 1]} {
        set ring_cluster [list $cluster $distance]
    }
}
set ring_flops [dict get $clusters [lindex $ring_cluster 0]]
set ring_spare [dict get $ring_flops [lindex [lsort -integer [dict keys $ring_flops]] end]]
add_slot ring_clk $ring_spare ring
odb::dbStringProperty_create $ring_spare clock_enable ring_clk

proc stand_in_groups {items} {
    global cts_cluster_size branch_reach branch_leaf_span dbu
    set groups {}
    foreach group [bisect $items $branch_reach] {
        set leaves [bisect $group $cts_cluster_size [expr {int($branch_leaf_span * $dbu)}]]
        if {[llength $leaves] <= $cts_cluster_size} {
            lappend groups $group
        } else {
            set half [expr {([llength $group] + 1) / 2}]
            foreach part [bisect $group $half] {
                lappend groups {*}[stand_in_groups $part]
            }
        }
    }
    return $groups
}

set stand_ins {}
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} continue
        lappend registers [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
    if {![llength $registers]} continue
    set register_count [llength $registers]
    lappend registers {*}[slot_items $port]
    set part 0
    foreach group [stand_in_groups $registers] {
        lassign [centre_of $group] x y
        set stand_in [add_buffer ${port}_ungated_$part $branch_buffer $x $y]
        set stand_in_net [[$stand_in findITerm X] getNet]
        foreach register $group {
            if {[is_slot $register]} {
                dict lappend slots [$stand_in_net getName] $register
                continue
            }
            [lindex $register 0] disconnect
            [lindex $register 0] connect $stand_in_net
        }
        lassign [build_branch $stand_in_net ${port}_ungated_${part} $branch_leaf_span] root levels
        lassign [$root getLocation] x y
        $stand_in setLocation [expr {$x - 5 * 480}] $y
        lappend stand_ins [list $port $stand_in]
        set group_slots [llength [lsearch -all -glob [lmap item $group {lindex $item 0}] SLOT:*]]
        puts "$port: [expr {[llength $group] - $group_slots}] ungated registers and $group_slots slots,\
            $levels levels below stand-in $part"
        incr part
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# Gates and stand-ins beside their legal root buffers
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {$master eq $clock_gate_master} {
        set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(clk|ring_clk)_ungated_\d+$} [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
    } else {
        continue
    }
    set root [lindex [load_pins $output] 0 0]
    lassign [[$root getInst] getLocation] x y
    $inst setLocation [expr {$x - 5 * 480}] $y
}
detailed_placement

# Spare gates on the trunk
# While the trunk is built, each cluster's spare clock gate is one of its
# sinks, so that a trunk net within reach of the cluster is sized and placed
# for one more gate. The spare gate goes back to its tie at the end, and that
# net keeps the free load for a change that needs a new enable or a
# free-running register. The tree builder stops on a dont_touch sink, so the
# flag is lifted meanwhile.
set spare_gate_ties {}
foreach inst [$block getInsts] {
    if {![string match spare_c*_clock_gate_* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set tie_net [$iterm getNet]
    lappend spare_gate_ties [list $inst $tie_net]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
    $iterm connect [[$block findBTerm clk] getNet]
}
puts "spare gates on the clk trunk: [llength $spare_gate_ties]"

# Trunk to the gates and stand-ins
clock_tree_synthesis -clk_nets "clk ring_clk" -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -dont_use_dummy_load -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay buffers out
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
    }
}
puts "removing [llength $delay_buffers] delay buffers"
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}
estimate_parasitics -placement

# Clock net queries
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

proc register_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$master eq $::clock_gate_master} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Load of a clock net in fF: its pins from the timing graph, and its wire
# from the pins' box. The estimate is our own because nets made in this
# session are not always estimated again before the next query.
proc net_load {net} {
    global dbu clock_wire_cap
    set name [get_full_name [get_nets [$net getName]]]
    with_output_to_variable text [list report_net -digits 4 $name]
    if {![regexp {Pin capacitance: [0-9.]+-([0-9.]+)} $text -> pins]} {
        error "no pin capacitance for [$net getName]"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    # A slot counts as one more register pin at the spare flop
    if {[dict exists $::slot_leaves [$net getName]]} {
        set loads [expr {[llength $xs] - 1}]
        set pins [expr {$pins * ($loads + 1) / double($loads)}]
        set spare [lindex [split [lindex [dict get $::slot_leaves [$net getName]] 0] :] 1]
        lassign [inst_centre [[ord::get_db_block] findInst $spare]] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $xs]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set steiner [expr {$count > 3 ? 1.0 + 0.056 * ($count - 3) : 1.0}]
    return [expr {$pins * 1000.0 + $clock_wire_cap * $span * $steiner}]
}

# Buffer sizes by load
# Each branch buffer gets the smallest size whose output transition at the
# slow corner stays under about 0.18 ns with its load. The trunk keeps the
# tree builder's buf_16 above its last level, and its last level, which
# feeds the gates, is sized the same way but never below buf_8: a trunk of
# buf_4 made the registers' mean arrival half a nanosecond later.
proc feeds_heads {net} {
    foreach pin [load_pins $net] {
        set inst [[lindex $pin 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![regexp {_ungated_\d+$} [$inst getName]]} {
            return 0
        }
    }
    return 1
}

proc size_buffers {} {
    global block db clock_buffer_loads
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(branch_|clk_ungated|ring_clk_ungated|clkbuf_)} [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        set sizes $clock_buffer_loads
        if {[string match clkbuf_* [$inst getName]]} {
            if {![feeds_heads $net]} continue
            set sizes [lrange $clock_buffer_loads 2 end]
        }
        set load [net_load $net]
        set chosen ""
        foreach {master limit} $sizes {
            set chosen $master
            if {$load <= $limit} break
        }
        if {[[$inst getMaster] getName] ne $chosen} {
            $inst swapMaster [$db findMaster $chosen]
            incr changed
        }
    }
    return $changed
}

estimate_parasitics -placement
puts "resized [size_buffers] clock buffers"
detailed_placement
estimate_parasitics -placement
puts "resized [size_buffers] clock buffers"
estimate_parasitics -placement

proc net_origin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [$net getBTerms] 0] getBBox]
    } else {
        set box [[$driver getInst] getBBox]
    }
    return [list [$box xMin] [$box yMin]]
}

# Stand-ins join the trunk at its nearest net first
foreach entry $stand_ins {
    lassign $entry port stand_in
    lassign [$stand_in getLocation] x y
    set best {}
    foreach net [trunk_nets [[$block findBTerm $port] getNet]] {
        if {[load_count $net] >= $cts_cluster_size} continue
        lassign [net_origin $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    [$stand_in findITerm A] connect [lindex $best 0]
}
estimate_parasitics -placement

# Trunk buffers left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[load_count $net] == 0} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
estimate_parasitics -placement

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

    # The nearest nets whose guess is within 0.3 ns are timed, and the
    # nearest that lands within 0.1 ns of the target wins. A far tap would
    # hang a long wire on the tree.
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        if {[load_count $net] >= 8} continue
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set guess [expr {$arrival + 0.12 + 0.0004 * $distance}]
        if {abs($guess - $target) > 0.3} continue
        lappend ranked [list $distance $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    set best {}
    foreach entry [lrange $ranked 0 11] {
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

# Spare gates back on their ties
# Trunk buffers left with no load give way to their input nets, and a slot
# that was on such a net moves up to the net that now holds the free load.
set released {}
foreach entry $spare_gate_ties {
    lassign $entry inst tie_net
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    $iterm disconnect
    $tie_net setDoNotTouch 0
    $iterm connect $tie_net
    $tie_net setDoNotTouch 1
    $inst setDoNotTouch 1
    lappend released [list $inst [$net getName]]
}

set replaced [dict create]
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[load_count $net] > 0} continue
        dict set replaced [$net getName] [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}

# The slot's trunk buffer has a single load at times, which setup repair
# would take out, so it is kept as it is. Its supplies are connected first,
# since global_connect skips a dont_touch cell.
global_connect
foreach entry $released {
    lassign $entry inst name
    while {[dict exists $replaced $name]} {
        set name [dict get $replaced $name]
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set slot clk
    } else {
        set slot [[$driver getInst] getName]
        [$driver getInst] setDoNotTouch 1
    }
    odb::dbStringProperty_create $inst clock_slot $slot
    odb::dbStringProperty_create $inst clock_enable clk
    puts "[$inst getName]: free load on [$net getName], [load_count $net] loads"
}
estimate_parasitics -placement
