# Stage report: timing, density, global-route congestion
source $::env(FLOW_LIB)/common.tcl
set stage $::env(STAGE)
load_stage $stage
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# Timing, worst paths by group and the worst path through each lane
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $reports/${stage}_endpoints.rpt
report_tns > $reports/${stage}_tns.rpt
report_wns >> $reports/${stage}_tns.rpt

# Density in a grid of tiles, for the core outside the banks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {100 * $dbu}]
set core [$block getCoreArea]
set columns [expr {([$core dx] + $tile - 1) / $tile}]
set rows [expr {([$core dy] + $tile - 1) / $tile}]
array set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set column [expr {([$box xMin] - [$core xMin]) / $tile}]
    set row [expr {([$box yMin] - [$core yMin]) / $tile}]
    set key $column,$row
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used($key) [expr {([info exists used($key)] ? $used($key) : 0) + $area}]
}
array set free {}
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $tile} {
        set column [expr {($x - [$core xMin]) / $tile}]
        set row [expr {([$box yMin] - [$core yMin]) / $tile}]
        set width [expr {min([$box xMax], ([$core xMin] + ($column + 1) * $tile)) - $x}]
        set key $column,$row
        set free($key) [expr {([info exists free($key)] ? $free($key) : 0) + double($width) * [$box dy]}]
    }
}
set density [open $reports/${stage}_density.rpt w]
puts $density "# cell density of 100-um tiles with rows, north row first"
set peak 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
        set key $column,$row
        if {![info exists free($key)] || $free($key) < 0.1 * $tile * $tile} {
            lappend line "  . "
            continue
        }
        set value [expr {([info exists used($key)] ? $used($key) : 0) / $free($key)}]
        set peak [expr {max($peak, $value)}]
        lappend line [format %4.0f [expr {100 * $value}]]
    }
    puts $density [join $line ""]
}
puts $density "peak [format %.0f [expr {100 * $peak}]]%"
close $density

# Global route for congestion only, never saved
global_route -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt -verbose
set summary [open $reports/${stage}_report.summary w]
puts $summary "peak_tile_density_pct [format %.0f [expr {100 * $peak}]]"
close $summary
