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
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [sta::redirect_string_end]

# Spare flops have no clock. Their pins are left out of each warning's list
# and counted, and a warning that lists only spares is dropped.
set spare_pins 0
set setup_lines {}
set header ""
set items {}
set dropped 0
foreach line [concat [split [string trim $setup_log] \n] [list end]] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s} $line]} {
        if {[regexp {^\s*spare_\S+} $line]} {
            incr spare_pins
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
puts "check_setup: skipped $spare_pins pins of spare cells"
if {[llength $setup_lines]} {
    puts "SDC FAIL: check_setup: [lindex $setup_lines 0]"
    incr failures
}
puts "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# Port delays that the mode's own SDC asks for. Its delay commands are
# replayed here with recording stand-ins, and at_mean_arrival marks a delay
# that counts from the clock arrival, which the standalone SDC adds in.
namespace eval expected {
    variable delays {}

    proc at_mean_arrival {clock} {
        return [list -clock $clock -from_arrival]
    }

    proc set_input_delay {args} {
        record input $args
    }

    proc set_output_delay {args} {
        record output $args
    }

    proc record {direction arguments} {
        variable delays
        set clock ""
        set from_arrival 0
        set sides {}
        set edges {}
        set values {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            switch -- $word {
                -clock { set clock [lindex $arguments [incr index]] }
                -from_arrival { set from_arrival 1 }
                -max - -min { lappend sides [string range $word 1 end] }
                -rise - -fall { lappend edges [string range $word 1 end] }
                -add_delay {}
                default {
                    if {[string match -* $word]} {
                        error "set_${direction}_delay $word has no expected value in the check"
                    }
                    lappend values $word
                }
            }
        }
        if {[llength $values] != 2 || $clock eq ""} {
            error "set_${direction}_delay $arguments: expected a clock, a delay and ports"
        }
        lassign $values delay objects
        if {$sides eq ""} { set sides {max min} }
        if {$edges eq ""} { set edges {rise fall} }
        foreach object $objects {
            foreach side $sides {
                foreach edge $edges {
                    dict set delays [list $direction [get_full_name $object] $clock $side $edge] \
                        [list $delay $from_arrival]
                }
            }
        }
    }

    proc replay {path} {
        set file [open $path]
        set text [read $file]
        close $file
        set command ""
        foreach line [split $text \n] {
            append command $line \n
            if {![info complete $command] || [regexp {\\\n$} $command]} continue
            set command [string trim $command]
            if {[regexp {^set\s+\w+\s+\[(at_mean_arrival|get_ports)\s} $command]
                    || [regexp {^set_(input|output)_delay\s} $command]} {
                eval $command
            } elseif {[regexp {at_mean_arrival|set_(input|output)_delay} $command] && ![string match #* $command]} {
                error "$path: no expected delay for: $command"
            }
            set command ""
        }
    }
}
expected::replay $::env(CHECK_MODE_SDC)
if {![dict size $expected::delays]} {
    puts "SDC FAIL: $::env(CHECK_MODE_SDC) sets no port delay"
    incr failures
}

# Clock arrivals that the standalone SDC states, late for max and early for min
set file [open $::env(CHECK_SDC)]
set standalone [read $file]
close $file
set arrivals {}
foreach line [split $standalone \n] {
    if {[regexp {^# arrival (\S+) \S+ late (-?[0-9.]+) early (-?[0-9.]+)$} $line -> clock max min]} {
        dict set arrivals $clock [dict create max $max min $min]
    }
}

# Port delays as OpenSTA holds them after reading the standalone SDC
set written_channel [file tempfile written_sdc]
close $written_channel
write_sdc -no_timestamp -digits 6 $written_sdc
set file [open $written_sdc]
set written [read $file]
close $file
file delete $written_sdc
set actual {}
foreach line [split $written \n] {
    if {![regexp {^set_(input|output)_delay\s} $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -(?:min|max|rise|fall|add_delay))*) \[get_ports \{([^\}]+)\}\]$} \
            $line -> direction delay clock options ports]} {
        puts "SDC FAIL: unparsed line of write_sdc: $line"
        incr failures
        continue
    }
    set sides [regexp -all -inline {max|min} $options]
    set edges [regexp -all -inline {rise|fall} $options]
    if {$sides eq ""} { set sides {max min} }
    if {$edges eq ""} { set edges {rise fall} }
    foreach port $ports {
        foreach side $sides {
            foreach edge $edges {
                dict set actual [list $direction $port $clock $side $edge] $delay
            }
        }
    }
}

# Standalone delays against the mode's delays plus the stated arrival
proc same_on_both_edges {delays key} {
    set other [lreplace $key 4 4 [expr {[lindex $key 4] eq "rise" ? "fall" : "rise"}]]
    if {[dict exists $delays $key] != [dict exists $delays $other]} {
        return 0
    }
    return [expr {![dict exists $delays $key] || [dict get $delays $key] eq [dict get $delays $other]}]
}

set mismatches 0
set missing_arrival {}
foreach key [lsort -unique [concat [dict keys $expected::delays] [dict keys $actual]]] {
    lassign $key direction port clock side edge
    set where "$direction delay -$side of $port against $clock"
    if {[same_on_both_edges $expected::delays $key] && [same_on_both_edges $actual $key]} {
        if {$edge eq "fall"} continue
    } else {
        set where "$direction delay -$side -$edge of $port against $clock"
    }
    if {![dict exists $expected::delays $key]} {
        set message "$where is [dict get $actual $key] but $::env(CHECK_MODE_SDC) sets none"
    } elseif {![dict exists $actual $key]} {
        set message "$where is missing, $::env(CHECK_MODE_SDC) sets one"
    } else {
        lassign [dict get $expected::delays $key] budget from_arrival
        set arrival 0.0
        if {$from_arrival} {
            if {![dict exists $arrivals $clock]} {
                if {$clock ni $missing_arrival} {
                    puts "SDC FAIL: $::env(CHECK_SDC) states no arrival of $clock"
                    lappend missing_arrival $clock
                    incr failures
                }
                continue
            }
            set arrival [dict get $arrivals $clock $side]
        }
        set sign [expr {$direction eq "input" ? 1 : -1}]
        set target [expr {$budget + $sign * $arrival}]
        set value [dict get $actual $key]
        if {abs($value - $target) <= 0.001 + 1e-9} continue
        set message [format "%s is %.3f, expected %.3f (%s with arrival %s)" $where $value $target $budget $arrival]
    }
    incr mismatches
    if {$mismatches <= 20} {
        puts "SDC FAIL: $message"
    }
}
if {$mismatches > 20} {
    puts "SDC FAIL: [expr {$mismatches - 20}] more port delays differ"
}
incr failures $mismatches
puts "[dict size $actual] port delay values (each side and edge) held to $::env(CHECK_MODE_SDC) and the stated arrivals"

if {$failures} {
    puts "SDC FAIL: $::env(CHECK_SDC)"
    exit 1
}
puts "SDC PASS: $::env(CHECK_SDC)"
