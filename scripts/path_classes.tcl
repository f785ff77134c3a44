# Worst setup path of each class of the core clock's paths at one stage
# STAGE names the database (place, cts, grt); MODE_SDC another mode's SDC.
source $::env(FLOW_LIB)/common.tcl
set stage $::env(STAGE)
load_stage $stage
if {$stage ne "place" && $stage ne "floorplan"} {
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : $::env(SDC)}]
    set_propagated_clock [all_clocks]
}
if {$stage in {grt route eco final}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Objects of the classes
set lane_cells [get_cells -quiet {u_lane_0.* gen_lane_1.u_lane_1.*}]
set banks [get_cells -quiet u_bank_*.u_sram.u_macro]
set bank_inputs [get_pins -quiet -of_objects $banks -filter "direction == input"]
set gate_enables [get_pins -quiet {*u_cell/GATE}]
set snap_ports [get_ports {snap_valid snap_first snap_elem* snap_sum*}]
set core_outputs [get_ports {snap_ready tap_*}]

set classes [list \
    "lane stages" [list -from $lane_cells -to $lane_cells] \
    "SRAM read" [list -from $banks] \
    "SRAM address, data, enable" [list -to $bank_inputs] \
    "write word (bank_write_data, write_tap)" [list -to [get_cells -quiet {bank_write_data* *write_tap_*_9*}]] \
    "snapshot port into clock-gate enables" [list -from $snap_ports -to $gate_enables] \
    "snapshot port into registers" [list -from $snap_ports] \
    "tap port and snap_ready" [list -to $core_outputs] \
    "control fan-out" [list -from [get_cells -quiet u_control.*]] \
    "beam power" [list -to [get_cells -quiet u_beam_power.*]] \
    "clock-gate enables" [list -to $gate_enables] \
    "ring crossing into clk" [list -from [get_cells {config_image* image_toggle* status_ack*}]] \
    "ring clock" [list -to [get_clocks ring_clk]] \
]

set report [open $build/reports/${stage}_classes.rpt w]
puts $report [format "%-40s %8s %6s  %s" class slack_ns failing "worst path"]
foreach {label selection} $classes {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0 {*}$selection]
    set worst [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack {*}$selection]
    if {[llength $worst] == 0} {
        puts $report [format "%-40s %8s %6s  %s" $label - - "no path"]
        continue
    }
    set path [lindex $worst 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-40s %8.3f %6d  %s -> %s" $label [get_property $path slack] [llength $ends] $start $end]
}
close $report
puts [exec cat $build/reports/${stage}_classes.rpt]
