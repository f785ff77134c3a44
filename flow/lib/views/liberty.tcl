# Timing model of the block at one corner, in a session of its own
source $::env(FLOW_LIB)/views/session.tcl
set corner $::env(CORNER)
set model_sdc $::env(MODEL_SDC)
read_block $corner $model_sdc

set lib $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib.part

# Library comment naming the case analysis and the database
set file [open $model_sdc]
set cases [regexp -all -inline -line {^set_case_analysis (\d) \[get_ports (\w+)\]} [read $file]]
close $file
set settings {}
foreach {line value port} $cases {
    lappend settings "$port $value"
}
if {![llength $settings]} {
    error "$model_sdc sets no case analysis"
}
set file [open $lib.part]
set text [read $file]
close $file
set comment "$design functional mode ([join $settings {, }]), $corner corner, from $flow/final.odb"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text]} {
    error "no library comment in the written model"
}
set file [open $lib.part w]
puts -nonewline $file $text
close $file
file rename -force $lib.part $lib
