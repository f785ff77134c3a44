# Flow checks on a placed database: constraints, macros, supplies
source $::env(FLOW_LIB)/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_views
read_db $build/$stage.odb
set_parasitics
set failures {}

proc fail {message} {
    global failures
    puts "CHECK FAIL: $message"
    lappend failures $message
}

# The mode's constraints match objects and leave no endpoint unconstrained
set sdc $::env(CHECK_SDC)
tee -quiet -variable sdc_log "read_sdc $sdc"
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|no valid objects|ERROR} $line]} {
        fail "$sdc: $line"
    }
}
tee -quiet -variable setup_log "check_setup -verbose -unconstrained_endpoints -no_clock \
    -no_output_delay -multiple_clock -generated_clocks -loops"
# Spare flops have no clock. Their pins are left out of each warning's list
# and counted, and a warning that lists only spares is dropped.
set spare_lines 0
set setup_lines {}
set header ""
set items {}
set dropped 0
foreach line [concat [split [string trim $setup_log] "\n"] [list "end"]] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s} $line]} {
        if {[regexp {^\s*spare_\S+} $line]} {
            incr spare_lines
            incr dropped
        } else {
            lappend items $line
        }
        continue
    }
    if {$header ne "" && ([llength $items] || !$dropped)} {
        lappend setup_lines $header {*}$items
    }
    set header $line
    set items {}
    set dropped 0
}
puts "check_setup: skipped $spare_lines pins of spare cells"
foreach line [lrange $setup_lines 0 20] {
    fail "$sdc: check_setup: $line"
}

# Macros placed, fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [ord::get_db_core]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name origin ($x, $y) is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] == 0} {
    fail "no macros found"
}

# Legal placement of the standard cells
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Every supply pin on its net, and each net's grid connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/reports/grid_$net.rpt} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "FLOW CHECK FAILED: [llength $failures] problems"
    exit 1
}
puts "FLOW CHECK PASSED: constraints, macros, placement and supplies"
