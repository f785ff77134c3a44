# Floorplan: netlist, scan flops, outline, macros, pins, rows, grid
source $::env(FLOW_LIB)/common.tcl

read_views
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC)
set_parasitics

# Scan flops
# The swap must come before the grid, because scan_replace crashes on IHP once it exists.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Frozen outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
lassign $die_area - - die_width die_height
lassign $core_area core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% used" [cell_area] $macro_area \
    $core_width $core_height [expr {100 * ([cell_area] + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# Banks and pins
source $::env(BLOCK_DIR)/floorplan.tcl

# Rows stop at the halos
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# Grid
source $::env(BLOCK_DIR)/pdn.tcl

# Outline record, with the cell count and area before any repair
file mkdir $build/reports
set summary [open $build/reports/floorplan.summary w]
set cell_count 0
set buffer_count 0
set buffer_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    if {[string match sg13g2_buf_* [$master getName]]} {
        incr buffer_count
        set buffer_area [expr {$buffer_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts $summary "cells $cell_count"
puts $summary "buffers $buffer_count"
puts $summary "buffer_area_um2 [format %.0f $buffer_area]"
puts $summary "cell_area_um2 [format %.0f [cell_area]]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "core_width_um $core_width"
puts $summary "core_height_um $core_height"
puts $summary "start_utilization [format %.4f [expr {([cell_area] + $macro_area) / ($core_width * $core_height)}]]"
close $summary

save_stage floorplan
