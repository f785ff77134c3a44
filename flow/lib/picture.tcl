# Layout picture of a stage, run in the GUI without a display
source $::env(FLOW_LIB)/common.tcl
read_views
read_db $build/$::env(STAGE).odb

# Cells and banks, without the grid above them
set status [catch {
    foreach layer {Metal1 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Tracks/*" visible false
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
        -width 900 $::env(PICTURE)
} message]
if {$status} {
    puts "picture failed: $message"
    exit 1
}
exit
