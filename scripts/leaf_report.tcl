# Clock leaf of one register: LEAF_REGISTER on LEAF_DB, with the parasitics of LEAF_SPEF
set ::env(VIEW_DIR) [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/sram_libs"}]
source flow/hatysa_eq/setup.tcl
set register $::env(LEAF_REGISTER)
set out [expr {[info exists ::env(LEAF_OUT)] ? $::env(LEAF_OUT) : "build/eco/leaf"}]
set sdc [expr {[info exists ::env(LEAF_SDC)] ? $::env(LEAF_SDC) : "constraints/hatysa_eq.func.sdc"}]
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(LEAF_DB)

# The extraction at each corner's scale, as the flow reads it
dict for {corner scale} $rc_scale {
    set copy $out/leaf.$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::env(LEAF_SPEF) > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
        error "LEAF FAIL: $::env(LEAF_SPEF) has no C_UNIT line of 1 PF"
    }
    read_spef -corner $corner $copy
}
set ::clock_tree_built 1
read_sdc $sdc

# Leaf net, its driver and its registers
set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $register]/CLK]
if {[llength $clock_pin] != 1} {
    error "LEAF FAIL: no register $register with a CLK pin in $::env(LEAF_DB)"
}
set net [get_nets -of_objects $clock_pin]
set driver [get_pins -of_objects $net -filter "direction == output"]
set loads [get_pins -of_objects $net -filter "direction == input"]
set clock_pins {}
set data_pins {}
foreach pin $loads {
    if {![get_property $pin is_register_clock]} continue
    lappend clock_pins $pin
    set inst [get_cells -of_objects $pin]
    foreach data [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $data is_register_clock]} continue
        lappend data_pins $data
    }
}

# Load and slew at the slow corner
set slow [sta::find_scene slow]
set load_pf [expr {[$net capacitance $slow max] * 1e12}]
set worst_slew 0.0
set worst_slew_pin {}
foreach pin $clock_pins {
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list $slow] max 0 4]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [get_full_name $pin]
            }
        }
    }
}

# Hold at the fast corner, over every data input of the leaf's registers
set worst_hold {}
set worst_hold_pin {}
foreach path [find_timing_paths -path_delay min -corner fast -to $data_pins \
        -group_path_count [llength $data_pins] -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
        set worst_hold_pin [get_full_name [$path pin]]
    }
}
if {$worst_hold eq ""} {
    error "LEAF FAIL: no hold path to the registers of [get_full_name $net]"
}

puts "register $register"
puts "leaf_net [get_full_name $net]"
puts "driver [get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
puts "register_loads [llength $clock_pins] of [llength $loads] loads"
puts [format "load_pf %.4f (slow)" $load_pf]
puts [format "worst_slew_ns %.3f (slow, %s)" $worst_slew $worst_slew_pin]
puts [format "worst_hold_slack_ns %.3f (fast, %s)" $worst_hold $worst_hold_pin]
