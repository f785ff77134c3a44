# Standalone SDC of one mode read by plain OpenSTA on the routed netlist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(CHECK_SRAM_LIB)
read_verilog $::env(CHECK_NETLIST)
link_design hatysa_eq

sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_log [sta::redirect_string_end]
set failures 0
foreach line [split $sdc_log \n] {
    if {[regexp {Warning|Error} $line]} {
        puts "SDC FAIL: $line"
        incr failures
    }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [sta::redirect_string_end]
if {[string trim $setup_log] ne ""} {
    puts "SDC FAIL: check_setup: [lindex [split [string trim $setup_log] \n] 0]"
    incr failures
}
puts "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
if {$failures} {
    puts "SDC FAIL: $::env(CHECK_SDC)"
    exit 1
}
puts "SDC PASS: $::env(CHECK_SDC)"
