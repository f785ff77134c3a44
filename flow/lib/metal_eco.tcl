# Metal-only ECO on the routed, filled database of a base run
source $::env(FLOW_LIB)/common.tcl
set base $::env(ECO_BASE)
set patch $::env(ECO_PATCH)
file mkdir $build/reports

read_views
read_db $base/fill.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SDC object queries on the base
# The SDC itself is read after the patch, because a constraint keeps the
# objects that its queries found at the read.
source $::env(FLOW_LIB)/metal_eco_sdc.tcl
eco_sdc::read_base $::env(SDC)

# Masters and places
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr places [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

proc describe_place {key} {
    global dbu
    lassign $key x y orient master
    return [format "%s at (%.2f, %.2f) %s" $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

proc check_places {step} {
    global places_before count_before block
    set places [cell_places]
    set count [llength [$block getInsts]]
    set differences {}
    dict for {key number} $places_before {
        set now [expr {[dict exists $places $key] ? [dict get $places $key] : 0}]
        if {$now < $number} {
            lappend differences "[describe_place $key] removed"
        }
    }
    dict for {key number} $places {
        set before [expr {[dict exists $places_before $key] ? [dict get $places_before $key] : 0}]
        if {$number > $before} {
            lappend differences "[describe_place $key] added"
        }
    }
    if {$count != $count_before || [llength $differences]} {
        error "ECO FAIL: masters and places differ from the base after $step:\
            $count instances against $count_before, [llength $differences] places changed: [join [lrange $differences 0 9] {; }]"
    }
    puts "ECO: $count instances, every master and place as in the base, after $step"
}

set places_before [cell_places]
set count_before [llength [$block getInsts]]

# Patch commands
# Each prints one line to the log and to patch.rpt, except the lookup
# eco_net, and stops the session on a misuse. Nets whose pins change are
# routed again.
set patch_report [open $build/reports/patch.rpt w]
set touched_nets {}
set renamed_cells {}
set created_nets {}

proc note {line} {
    global patch_report
    puts "ECO patch: $line"
    puts $patch_report $line
    flush $patch_report
}

proc misuse {command message} {
    error "ECO FAIL: $command: $message"
}

proc find_inst {command name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        misuse $command "no instance $name"
    }
    return $inst
}

proc find_iterm {command name} {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
        misuse $command "$name is not INSTANCE/PIN"
    }
    set inst [find_inst $command $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        misuse $command "[[$inst getMaster] getName] has no pin $pin_name"
    }
    return $iterm
}

proc find_pin {command name} {
    set iterm [find_iterm $command $name]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        misuse $command "$name is a supply pin"
    }
    if {[[$iterm getInst] isDoNotTouch]} {
        misuse $command "[[$iterm getInst] getName] is dont_touch (eco_use it first)"
    }
    return $iterm
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc touch {net} {
    global touched_nets
    if {[$net getName] ni $touched_nets} {
        lappend touched_nets [$net getName]
    }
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

# The spares' tie nets are dont_touch, which the database enforces on a
# disconnect, so the mark is lifted around each change and put back.
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
}

proc disconnect_pin {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
    touch $net
    return $net
}

proc is_tie_net {net} {
    return [regexp {^spare_c\d+_tielo_\d+_net$} [$net getName]]
}

proc eco_use {spare} {
    if {![string match spare_* $spare]} {
        misuse eco_use "$spare is not a spare cell"
    }
    set inst [find_inst eco_use $spare]
    $inst setDoNotTouch 0
    note "use $spare ([[$inst getMaster] getName])"
}

proc eco_cut {pin} {
    set iterm [find_pin eco_cut $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_tie_net $net]} {
        misuse eco_cut "$pin is not on a spare tie net"
    }
    disconnect_pin $iterm
    note "cut $pin from [$net getName], [load_count $net] loads left"
}

proc eco_move {from to} {
    set source [find_pin eco_move $from]
    set target [find_pin eco_move $to]
    set net [$source getNet]
    if {$net eq "NULL"} {
        misuse eco_move "$from is open"
    }
    if {[$target getNet] ne "NULL"} {
        misuse eco_move "$to is on [[$target getNet] getName], not open"
    }
    set direction [[$source getMTerm] getIoType]
    if {$direction ne [[$target getMTerm] getIoType]} {
        misuse eco_move "$from is $direction and $to is [[$target getMTerm] getIoType]"
    }
    if {[is_tie_net $net]} {
        misuse eco_move "$from is on the tie net [$net getName] (eco_cut and eco_tie it)"
    }
    disconnect_pin $source
    connect_pin $target $net
    note "move [$net getName]: connect $to, remove $from"
}

# A tie may take one load more than the clusters give it.
set tie_load_limit 8

proc eco_tie {pin tie} {
    global tie_low tie_high tie_load_limit created_nets
    set iterm [find_pin eco_tie $pin]
    if {[$iterm getNet] ne "NULL"} {
        misuse eco_tie "$pin is on [[$iterm getNet] getName], not open"
    }
    if {![$iterm isInputSignal]} {
        misuse eco_tie "$pin is not an input"
    }
    if {![string match spare_* $tie]} {
        misuse eco_tie "$tie is not a spare cell"
    }
    set inst [find_inst eco_tie $tie]
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $tie_low 0]} {
        set output [$inst findITerm [lindex $tie_low 1]]
    } elseif {$master eq [lindex $tie_high 0]} {
        set output [$inst findITerm [lindex $tie_high 1]]
    } else {
        misuse eco_tie "$tie is a $master, not a tie cell"
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        if {[$inst isDoNotTouch]} {
            misuse eco_tie "$tie has no output net and is dont_touch (eco_use it first)"
        }
        set net [odb::dbNet_create [ord::get_db_block] ${tie}_net]
        $output connect $net
        lappend created_nets ${tie}_net
    }
    if {[load_count $net] >= $tie_load_limit} {
        misuse eco_tie "[$net getName] already has [load_count $net] loads"
    }
    connect_pin $iterm $net
    note "tie $pin to [$net getName], [load_count $net] loads"
}

proc eco_diode {pin diode} {
    set iterm [find_pin eco_diode $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        misuse eco_diode "$pin is open"
    }
    if {![string match spare_* $diode]} {
        misuse eco_diode "$diode is not a spare cell"
    }
    set anode [find_pin eco_diode $diode/A]
    if {[[[$anode getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        misuse eco_diode "$diode is not a diode"
    }
    if {[$anode getNet] ne "NULL"} {
        misuse eco_diode "$diode/A is on [[$anode getNet] getName], not open"
    }
    connect_pin $anode $net
    note "diode $diode on [$net getName] at $pin"
}

# A patch names a net by one of its pins, since net names change whenever
# the base is rebuilt.
proc eco_net {pin} {
    set net [[find_iterm eco_net $pin] getNet]
    if {$net eq "NULL"} {
        misuse eco_net "$pin is open"
    }
    return [$net getName]
}

proc has_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    return 0
}

proc eco_connect {pin name} {
    set iterm [find_pin eco_connect $pin]
    if {[$iterm getNet] ne "NULL"} {
        misuse eco_connect "$pin is on [[$iterm getNet] getName], not open"
    }
    if {![$iterm isInputSignal]} {
        misuse eco_connect "$pin is not an input"
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        misuse eco_connect "no net $name"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        misuse eco_connect "$name is a supply net"
    }
    if {[is_tie_net $net]} {
        misuse eco_connect "$name is a spare tie net (eco_tie the pin instead)"
    }
    if {![has_driver $net]} {
        misuse eco_connect "$name has no driver"
    }
    connect_pin $iterm $net
    note "connect $pin to $name, [load_count $net] loads"
}

proc eco_drive {pin name} {
    global created_nets
    set iterm [find_pin eco_drive $pin]
    if {![$iterm isOutputSignal]} {
        misuse eco_drive "$pin is not an output"
    }
    if {[$iterm getNet] ne "NULL"} {
        misuse eco_drive "$pin is on [[$iterm getNet] getName], not open"
    }
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        misuse eco_drive "$name is taken"
    }
    connect_pin $iterm [odb::dbNet_create $block $name]
    lappend created_nets $name
    note "drive $name from $pin"
}

proc eco_rename {name new_name} {
    global renamed_cells
    set inst [find_inst eco_rename $name]
    if {[[ord::get_db_block] findInst $new_name] ne "NULL"} {
        misuse eco_rename "$new_name is taken"
    }
    $inst rename $new_name
    lappend renamed_cells $new_name
    # A retired cell is a spare again, and keeps out of repair as the others
    # do. Flops stay free of dont_touch, as in the base.
    set retired [expr {[string match spare_* $new_name] && [[$inst getMaster] findMTerm SCD] eq "NULL"}]
    if {$retired} {
        $inst setDoNotTouch 1
    }
    note "rename $name to $new_name[expr {$retired ? ", dont_touch" : ""}]"
}

# Incremental routing is opened ahead of the patch, because the global
# router's callbacks note changed pins only while it is open.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

note "patch $patch on $base/fill.odb"
eco_sdc::start
source $patch
close $patch_report
check_places patch

# Constraints on the patched netlist
# Every object query since the start of the patch is run again, and the run
# stops where a held result differs or a pattern of the base went empty.
read_sdc $::env(SDC)
eco_sdc::stop
eco_sdc::check $build/reports/sdc_queries.rpt $renamed_cells $created_nets
set_propagated_clock [all_clocks]
set_parasitics

# Fill out, then new wires for the nets whose pins changed
set fill_layers [dict create]
foreach fill [$block getFills] {
    dict incr fill_layers [[$fill getTechLayer] getName]
    odb::dbFill_destroy $fill
}
puts "ECO: removed the base's fill, shapes by layer: $fill_layers"

set unrouted {}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $net
    }
}
puts "ECO: routing [llength $unrouted] of [llength $touched_nets] touched nets again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# ECO_THREADS overrides the router's thread count, so that runs can share
# the machine.
if {[info exists ::env(ECO_THREADS)]} {
    set route_threads $::env(ECO_THREADS)
}
set_thread_count $route_threads
# ECO_ROUTE_ITERATIONS cuts the router's search short. Only the failing case
# of the router stop sets it.
set route_limit {}
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    set route_limit [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
}
detailed_route -output_drc $build/reports/eco_drc.rpt -output_maze $build/reports/eco_maze.log -verbose 1 {*}$route_limit
set_thread_count $threads

# Router violations, opens and antennas
set violations [detailed_route_num_drvs]
if {$violations} {
    error "ECO FAIL: $violations router violations, listed in $build/reports/eco_drc.rpt"
}
source $::env(FLOW_LIB)/metal_eco_checks.tcl
check_wires $unrouted

# A diode or a change of the patch mends an antenna. repair_antennas
# would add cells.
if {[check_antennas -report_file $build/reports/eco_antennas.rpt]} {
    set file [open $build/reports/eco_antennas.rpt]
    set nets {}
    set net {}
    foreach line [split [read $file] \n] {
        regexp {^Net:\s+(\S+)} $line -> net
        if {[string match *VIOLATED* $line] && $net ni $nets} {
            lappend nets $net
        }
    }
    close $file
    error "ECO FAIL: antenna violations on nets: $nets"
}
check_places routing

# Routed database without fill, then the fill with the base's rules
# The unfilled database keeps its temporary name until the fill is checked,
# so that a failed fill leaves no database behind.
write_db $build/final.odb.part

set rules $::env(FILL_RULES)
density_fill -rules $rules -area $core_area
set refilled [dict create]
foreach fill [$block getFills] {
    dict incr refilled [[$fill getTechLayer] getName]
}
dict for {layer count} $fill_layers {
    if {![dict exists $refilled $layer]} {
        file delete $build/final.odb.part
        error "ECO FAIL: no fill on $layer from $rules, where the base had $count shapes"
    }
}
puts "ECO: new fill, shapes by layer: [lsort -stride 2 $refilled]"
file rename -force $build/final.odb.part $build/final.odb
save_stage fill
write_def $build/fill.def

# OpenRCX leaves the fill out, so this extraction is that of final.odb.
extract_corners final
report_stage final
