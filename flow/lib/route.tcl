# Detailed route
source $::env(FLOW_LIB)/common.tcl
load_stage grt
set_thread_count $route_threads

detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
    -drc_report_iter_step 5 -verbose 1

# Antennas left by the router get diodes and one more routing pass
if {[check_antennas -report_file $build/reports/route_antennas.rpt]} {
    repair_antennas
    detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
        -verbose 1
    check_antennas -report_file $build/reports/route_antennas.rpt
}

save_stage route
