# Spare cells of the block: area, clusters, register reach and clock slots
source $::env(FLOW_LIB)/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting SPARE_DB $build/final.odb]
set spef [setting SPARE_SPEF ""]
set out_dir [setting SPARE_OUT build/spares]
set report_name [setting SPARE_NAME spare_report]
file mkdir $out_dir
set report [open $out_dir/$report_name.txt w]
set summary [dict create database $database]

proc say {line} {
    global report
    puts $report $line
    puts $line
}

set failures {}
proc fail {message} {
    global failures
    puts "SPARE FAIL: $message"
    lappend failures $message
}

# Sign-off holds clock pins to 150 ps at the typical corner, which the flow
# doesn't load, so that corner is added here at nominal RC.
dict set corner_libs typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $view_dir/${sram_master}_typ_1p20V_25C.lib]
dict set rc_scale typ 1.0
read_views
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
say "Spare cells of $database"
say "The clock slot figures are placement estimates."
say ""

# Spares and registers
set expected [dict create flop $spare_flop tielo [lindex $tie_low 0]]
foreach {kind master count} $spare_mix {
    dict set expected $kind $master
}
foreach kind [dict keys $expected] {
    set kind_cells($kind) 0
    set kind_area($kind) 0.0
}
set cell_area 0.0
set registers {}
set spare_flops {}
set register_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    set box [$inst getBBox]
    set x_sum [expr {[$box xMin] + [$box xMax]}]
    set y_sum [expr {[$box yMin] + [$box yMax]}]

    if {![string match spare_* $name]} {
        set master_name [$master getName]
        if {![dict exists $register_masters $master_name]} {
            dict set register_masters $master_name [expr {[$master findMTerm SCD] ne "NULL"}]
        }
        if {[dict get $register_masters $master_name]} {
            lappend registers [list $name [expr {$x_sum / 2.0 / $dbu}] [expr {$y_sum / 2.0 / $dbu}]]
        }
        continue
    }

    if {![regexp {^(spare_c\d\d)_(.+)_\d+$} $name -> cluster kind] || ![dict exists $expected $kind]} {
        fail "$name is named as a spare but is no spare_cNN_<kind>_<i> of a known kind"
        continue
    }
    if {[$master getName] ne [dict get $expected $kind]} {
        fail "$name is [$master getName], not [dict get $expected $kind]"
        continue
    }
    incr kind_cells($kind)
    set kind_area($kind) [expr {$kind_area($kind) + $area}]
    if {![info exists cluster_points($cluster)]} {
        foreach other [dict keys $expected] {
            set members($cluster,$other) 0
        }
    }
    incr members($cluster,$kind)
    lappend cluster_points($cluster) [list $x_sum $y_sum]
    if {$kind in {flop clock_gate}} {
        lappend spare_flops $inst
    }
}

# Area by kind
set spare_cells 0
set spare_area 0.0
say "Cells by kind"
say [format "%-12s %6s %10s" kind cells area_um2]
foreach kind [dict keys $expected] {
    say [format "%-12s %6d %10.1f" $kind $kind_cells($kind) $kind_area($kind)]
    incr spare_cells $kind_cells($kind)
    set spare_area [expr {$spare_area + $kind_area($kind)}]
}
say [format "%-12s %6d %10.1f" total $spare_cells $spare_area]
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
say [format "Standard-cell area without banks and filler %.0f um2, of which spares %.2f%%" $cell_area $share]
say ""
dict set summary spare_cells $spare_cells
dict set summary spare_area_um2 [format %.1f $spare_area]
dict set summary standard_cell_area_um2 [format %.0f $cell_area]
dict set summary spare_share_pct [format %.3f $share]
set min_share_pct 2.0
if {$share < $min_share_pct} {
    fail [format "spares take %.2f%% of the standard-cell area, under %.1f%%" $share $min_share_pct]
}

# Cluster contents
set full {}
set cluster_names [lsort [array names cluster_points]]
foreach cluster $cluster_names {
    # Sums in database units, so that the centre doesn't depend on the order of the cells
    set sum_x 0
    set sum_y 0
    foreach point $cluster_points($cluster) {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $cluster_points($cluster)]
    set centre($cluster) [list [expr {$sum_x / 2.0 / $dbu / $count}] [expr {$sum_y / 2.0 / $dbu / $count}]]
    set missing {}
    if {$members($cluster,flop) < $spare_flops_base} {
        lappend missing "flop ($members($cluster,flop) of $spare_flops_base)"
    }
    foreach {kind master needed} $spare_mix {
        if {$members($cluster,$kind) < $needed} {
            lappend missing "$kind ($members($cluster,$kind) of $needed)"
        }
    }
    if {$members($cluster,tielo) < 1} {
        lappend missing "tielo (none)"
    }
    set lacking($cluster) $missing
    if {[llength $missing]} {
        fail "$cluster lacks [join $missing {, }]"
    } else {
        lappend full $cluster
    }
    set nearest_count($cluster) 0
    set farthest($cluster) 0.0
}
if {![llength $cluster_names]} {
    fail "the block has no spare clusters"
} else {
    set last [scan [string range [lindex $cluster_names end] 7 end] %d]
    for {set number 0} {$number < $last} {incr number} {
        set cluster [format spare_c%02d $number]
        if {![info exists cluster_points($cluster)]} {
            fail "$cluster is missing, although the clusters run to [lindex $cluster_names end]"
        }
    }
}
dict set summary clusters [llength $cluster_names]
dict set summary full_clusters [llength $full]

# Register reach
set reach 0.0
set reach_register ""
set reach_cluster ""
if {![llength $registers]} {
    fail "the block has no registers"
}
if {![llength $full]} {
    fail "no cluster holds the whole mix, so no register has spares within reach"
} else {
    foreach register $registers {
        lassign $register name x y
        set best_distance -1
        foreach cluster $full {
            lassign $centre($cluster) cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best_cluster $cluster
            }
        }
        incr nearest_count($best_cluster)
        if {$best_distance > $farthest($best_cluster)} {
            set farthest($best_cluster) $best_distance
        }
        if {$best_distance > $reach} {
            set reach $best_distance
            set reach_register $name
            set reach_cluster $best_cluster
        }
    }
}

say "Clusters"
say [format "%-10s %5s %5s %4s %8s %8s %9s %11s  %s" cluster cells flops ties x_um y_um registers farthest_um mix]
foreach cluster $cluster_names {
    lassign $centre($cluster) cx cy
    set mix [expr {[llength $lacking($cluster)] ? "lacks [join $lacking($cluster) {, }]" : "whole"}]
    say [format "%-10s %5d %5d %4d %8.1f %8.1f %9d %11.1f  %s" $cluster [llength $cluster_points($cluster)] \
        $members($cluster,flop) $members($cluster,tielo) $cx $cy $nearest_count($cluster) $farthest($cluster) $mix]
}
say [format "%d of %d clusters hold the whole mix, for %d registers" [llength $full] [llength $cluster_names] \
    [llength $registers]]
say [format "Largest distance from a register to a whole cluster's centre %.1f um (%s to %s)" \
    $reach $reach_register $reach_cluster]
say ""
dict set summary registers [llength $registers]
dict set summary max_register_distance_um [format %.1f $reach]
dict set summary max_register_distance_register $reach_register
set max_reach_um 150.0
if {[llength $full] && $reach > $max_reach_um} {
    fail [format "largest register distance %.1f um (%s to %s) is over %.0f um" \
        $reach $reach_register $reach_cluster $max_reach_um]
}

# Clock slots
proc clock_source {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}]
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return "none"
        }
    }
    return "none"
}

proc property_value {inst name} {
    set property [odb::dbStringProperty_find $inst $name]
    if {$property eq "NULL"} {
        return ""
    }
    return [$property getValue]
}

set slots {}
set slot_count 0
foreach inst $spare_flops {
    if {[property_value $inst clock_slot] ne ""} {
        incr slot_count
    }
}
if {!$slot_count} {
    fail "no spare flop or clock gate has a clock_slot property, so the block has no clock slots"
}
set ring_slots 0
foreach inst [expr {$slot_count ? $spare_flops : {}}] {
    set name [$inst getName]
    set leaf_name [property_value $inst clock_slot]
    set enable [property_value $inst clock_enable]
    if {$leaf_name eq ""} {
        if {[regexp {_(flop_1|clock_gate_0)$} $name]} {
            fail "$name has no clock_slot property"
        } elseif {$enable ne ""} {
            fail "$name has clock_enable $enable but no clock_slot"
        }
        continue
    }
    if {$enable eq ""} {
        fail "$name has clock_slot $leaf_name but no clock_enable"
        continue
    }
    switch -- $enable {
        clk {set kind free}
        ring_clk {set kind ring}
        default {set kind gated}
    }
    if {$kind eq "ring"} {
        incr ring_slots
    }
    # A spare clock gate's slot is a free load on a trunk net, or on the
    # clock port's own net
    if {$leaf_name in {clk ring_clk}} {
        set leaf_net [[$block findBTerm $leaf_name] getNet]
    } else {
        set leaf [$block findInst $leaf_name]
        if {$leaf eq "NULL"} {
            fail "leaf buffer $leaf_name of $name is not in the block"
            continue
        }
        set output [$leaf findITerm X]
        set leaf_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    if {$leaf_net eq "NULL"} {
        fail "leaf buffer $leaf_name of $name drives no net"
        continue
    }
    set loads 0
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set source [clock_source $leaf_net]
    set gate_copy [expr {[string first ${enable}_ $source] == 0 &&
        [string is digit -strict [string range $source [string length ${enable}_] end]]}]
    if {$source ne $enable && !($kind eq "gated" && $gate_copy)} {
        fail "leaf buffer $leaf_name of $name hangs from $source, not from its enable $enable"
    }
    set clock_pin [$inst findITerm CLK]
    lappend slots [dict create spare $name kind $kind enable $enable leaf $leaf_name net $leaf_net \
        loads $loads source $source pin $clock_pin tie [$clock_pin getNet]]
}
if {$slot_count && $ring_slots != 1} {
    fail "$ring_slots spare flops have a slot on ring_clk, not one"
}
dict set summary slots [llength $slots]

# Timing of the slots, with each spare hung on its leaf alone
proc worst_slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 5 $pin]
    set values [regexp -all -inline {[0-9.]+:[0-9.]+} $text]
    if {![llength $values]} {
        error "no slew for [get_full_name $pin] at the $corner corner in: $text"
    }
    set slew 0.0
    foreach value $values {
        foreach part [split $value :] {
            set slew [expr {max($slew, 1000.0 * $part)}]
        }
    }
    return $slew
}

proc leaf_figures {net} {
    set name [$net getName]
    with_output_to_variable text [list report_net -corner slow -digits 5 $name]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no total capacitance for $name in: $text"
    }
    set figures [dict create cap [expr {1000.0 * ($high eq "" ? $low : $high)}] slow 0.0 typ 0.0 hold ""]
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[get_property $pin direction] ne "input"} continue
        lappend pins $pin
        foreach corner {slow typ} {
            dict set figures $corner [expr {max([dict get $figures $corner], [worst_slew $pin $corner])}]
        }
    }
    if {[llength $pins]} {
        foreach path [find_timing_paths -path_delay min -corner fast -to [get_cells -of_objects $pins] \
            -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {[dict get $figures hold] eq "" || $slack < [dict get $figures hold]} {
                dict set figures hold $slack
            }
        }
    }
    return $figures
}

# Tie nets and the spare clock gates are dont_touch, so the flags are lifted while the
# spare's clock pin moves.
proc move_pin {pin net} {
    set old [$pin getNet]
    set inst [$pin getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held {}
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend held $touched
        }
    }
    if {$old ne "NULL"} {
        $pin disconnect
    }
    if {$net ne "NULL"} {
        $pin connect $net
    }
    foreach touched $held {
        $touched setDoNotTouch 1
    }
    $inst setDoNotTouch $inst_held
}

proc hold_text {figures} {
    set hold [dict get $figures hold]
    if {$hold eq ""} {
        return none
    }
    return [format %.3f $hold]
}

if {[llength $slots]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_parasitics
    suppress_message STA 1010

    # Extracted figures as routed, beside the estimates
    set extracted [expr {$spef ne ""}]
    if {$extracted} {
        dict for {corner scale} $rc_scale {
            set copy $out_dir/[file rootname [file tail $spef]].$corner.spef
            exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
            if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
                error "$copy has no C_UNIT line of $scale PF"
            }
            read_spef -corner $corner $copy
        }
        set index 0
        foreach slot $slots {
            lset slots $index [dict merge $slot [dict create routed [leaf_figures [dict get $slot net]]]]
            incr index
        }
    }

    estimate_parasitics -placement
    set index 0
    foreach slot $slots {
        lset slots $index [dict merge $slot [dict create before [leaf_figures [dict get $slot net]]]]
        incr index
    }

    set index 0
    foreach slot $slots {
        move_pin [dict get $slot pin] [dict get $slot net]
        estimate_parasitics -placement
        set after [leaf_figures [dict get $slot net]]
        move_pin [dict get $slot pin] [dict get $slot tie]
        lset slots $index [dict merge $slot [dict create after $after]]
        incr index
    }

    set shared [dict create]
    foreach slot $slots {
        dict incr shared [dict get $slot leaf]
    }

    say "Clock slots"
    say "Figures are placement estimates (estimate_parasitics -placement) on the leaf net, with the spare's CLK pin"
    say "tied and then joined to the leaf. Capacitance is taken at the slow corner, slew at the slow and typical"
    say "corners over the leaf's load pins, and hold slack at the fast corner over the registers on the leaf."
    say "Slots counts the slots on the same leaf, each measured alone. A spare clock gate's slot is a free load"
    say "on a trunk net, whose loads are clock gates, so its hold column covers their clock gating checks."
    if {$extracted} {
        say "The extracted columns are read from $spef with every spare tied, as routed."
    }
    set header [format "%-17s %-5s %5s %5s | %6s %7s %7s %7s | %6s %7s %7s %7s |" \
        spare kind loads slots cap_ff slow_ps typ_ps hold_ns cap_ff slow_ps typ_ps hold_ns]
    set title [format "%-35s | %-31s | %-31s |" "" "tied" "joined"]
    if {$extracted} {
        append header [format " %7s %7s |" typ_ps hold_ns]
        append title [format " %-15s |" extracted]
    }
    say "$title"
    say "$header leaf, enable"
    set slew_limit_ps 150.0
    set max_loads [expr {$cts_cluster_size - 1}]
    foreach slot $slots {
        foreach key {spare kind enable leaf loads before after} {
            set $key [dict get $slot $key]
        }
        set line [format "%-17s %-5s %5d %5d |" $spare $kind $loads [dict get $shared $leaf]]
        foreach figures [list $before $after] {
            append line [format " %6.1f %7.1f %7.1f %7s |" [dict get $figures cap] [dict get $figures slow] \
                [dict get $figures typ] [hold_text $figures]]
        }
        if {$extracted} {
            set routed [dict get $slot routed]
            append line [format " %7.1f %7s |" [dict get $routed typ] [hold_text $routed]]
        }
        say "$line $leaf, $enable"
        if {$loads > $max_loads} {
            fail "leaf $leaf of $spare drives $loads loads, over $max_loads"
        }
        if {[dict get $after typ] > $slew_limit_ps} {
            fail [format "leaf %s of %s reaches %.1f ps slew at the typical corner with the spare, over %.0f ps" \
                $leaf $spare [dict get $after typ] $slew_limit_ps]
        }
        # A trunk net feeds clock gates, whose gating checks may all be
        # held off by the enables' case analysis, so it needs no hold path.
        if {[dict get $after hold] eq "" && $kind ne "free"} {
            fail "no hold check reaches the registers of leaf $leaf of $spare"
        } elseif {[dict get $after hold] ne "" && [dict get $after hold] < 0} {
            fail [format "hold slack on leaf %s of %s is %.3f ns with the spare" $leaf $spare [dict get $after hold]]
        }
    }
    say ""

    # Worst slot of each kind
    say "Worst slot of each kind, joined"
    say [format "%-6s %5s %5s  %-24s %-24s %-24s %-24s" kind slots loads cap_ff slow_ps typ_ps hold_ns]
    foreach kind {free gated ring} {
        set count 0
        set worst_loads 0
        set worst [dict create cap {0.0 none} slow {0.0 none} typ {0.0 none} hold {"" none}]
        foreach slot $slots {
            if {[dict get $slot kind] ne $kind} continue
            incr count
            set worst_loads [expr {max($worst_loads, [dict get $slot loads])}]
            set after [dict get $slot after]
            foreach figure {cap slow typ} {
                if {[dict get $after $figure] > [lindex [dict get $worst $figure] 0]} {
                    dict set worst $figure [list [dict get $after $figure] [dict get $slot spare]]
                }
            }
            set hold [dict get $after hold]
            if {$hold ne "" && ([lindex [dict get $worst hold] 0] eq "" || $hold < [lindex [dict get $worst hold] 0])} {
                dict set worst hold [list $hold [dict get $slot spare]]
            }
        }
        set line [format "%-6s %5d %5d" $kind $count $worst_loads]
        foreach figure {cap slow typ hold} key {max_cap_ff max_slew_slow_ps max_slew_typ_ps min_hold_ns} {
            lassign [dict get $worst $figure] value spare
            if {$value eq ""} {
                set value none
            } elseif {$figure eq "hold"} {
                set value [format %.3f $value]
            } else {
                set value [format %.1f $value]
            }
            append line [format "  %-24s" "$value $spare"]
            dict set summary slot_${kind}_$key $value
            dict set summary slot_${kind}_${key}_spare $spare
        }
        say $line
        dict set summary slot_${kind}_count $count
        dict set summary slot_${kind}_max_loads $worst_loads
    }
    say ""
}

# Verdict
dict set summary problems [llength $failures]
say "Problems"
foreach message $failures {
    puts $report "SPARE FAIL: $message"
}
set verdict [expr {[llength $failures] ? "SPARE REPORT FAILED: [llength $failures] problems" : "SPARE REPORT PASSED"}]
dict set summary verdict [expr {[llength $failures] ? "failed" : "passed"}]
say $verdict
close $report
set file [open $out_dir/$report_name.summary w]
dict for {key value} $summary {
    puts $file "$key $value"
}
close $file
if {[llength $failures]} {
    exit 1
}
