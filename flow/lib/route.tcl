# Detailed route
source $::env(FLOW_LIB)/common.tcl
load_stage grt
set_thread_count $route_threads

set route_args [list -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log -verbose 1]
detailed_route {*}$route_args -drc_report_iter_step 5

# Antennas left by the router get diodes and another routing pass, up to three rounds
set round 0
while {[check_antennas -report_file $build/reports/route_antennas.rpt] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}

save_stage route
