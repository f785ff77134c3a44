# Port slacks of the block in OpenSTA, flat or from its timing model
set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
read_liberty $platform/lib/$cell_lib.lib
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# The standalone SDC, then the parasitics where the netlist is flat
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
}

# Worst setup and hold slack at each port
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
        set side -from
    } else {
        set side -to
    }
    foreach delay {max min} {
        set paths [find_timing_paths $side $port -path_delay $delay]
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            set type [get_property [lindex $paths 0] endpoint_clock]
            puts "SLACK $name $delay $slack"
        } else {
            puts "SLACK $name $delay none"
        }
    }
}
puts "SLACK END"
