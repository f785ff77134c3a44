# Global route, antenna repair
source $::env(FLOW_LIB)/common.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Antenna diodes at the banks
# The banks' abstract carries no antenna area, so the router's checks never
# see the gates behind their inputs or the long nets that their outputs
# drive. A diode goes beside each bank input and beside each gate that a
# bank drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master "bank_diode_$diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diode_count
}
set halo [expr {int($bank_halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set facing [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$iterm isInputSignal]} {
            add_diode $net $x [expr {[$box yMin] + $facing * ($halo + 3780)}]
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [$load getAvgXY] - load_x load_y
            add_diode $net $load_x $load_y
        }
    }
}
puts "Placed $diode_count diodes at the banks"
global_connect
detailed_placement
check_placement -verbose

# Layer capacity
# Metal2 is held back the most, because crowding it slows detailed routing.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route
file mkdir $build/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first

# Repair
# Each round moves cells, so the block is routed again after it. Electrical
# repair works on placement estimates here: on global-route parasitics it
# routes each net it buffers at once, and that aborted with GRT-0183 on one
# of its new nets in run 39. The ECO stage repairs again on extracted wires.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin 25 -cap_margin 25
route_again $build/reports/grt_congestion_design.rpt

# Setup repair here is one round, and its buffer chains stay. Removing them
# crashed the router's net removal (signal 11 in GlobalRouter::removeNet)
# twice in run 41, and a second round after routing the block again stopped
# with RSZ-0074 on nets whose guides no longer covered their moved pins. The
# new buffers' nets have no routes until the block is routed again, so hold
# is repaired on placement estimates. The ECO stage repairs both again on
# extracted wires.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
route_again $build/reports/grt_congestion_timing.rpt
report_stage grt_repaired

# Antennas
# Jumpers only here. The diode step reroutes the nets around the diodes that
# it places, and in this OpenROAD version that stopped with GRT-0183 (heap
# underflow in the 3D maze router) with no overflow anywhere (run 42), after
# which the router could not route the block again (GRT-0187). The route
# stage gives diodes to the antennas that remain on the detailed routes.
repair_antennas -iterations 5 -ratio_margin 20 -jumper_only
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.rpt

global_connect
estimate_parasitics -global_routing
report_stage grt
save_stage grt
