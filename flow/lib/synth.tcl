# Synthesis with Yosys, flat, at the slow corner
yosys -import
source $::env(BLOCK_DIR)/setup.tcl
set out $::env(OUT)
set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]

# Cells and macros as black boxes
foreach lib $slow_libs {
    read_liberty -lib -ignore_miss_func $lib
}

# Sources
set slang_args [list --top $design --ignore-assertions --keep-hierarchy]
foreach dir $::env(RTL_INCLUDES) {
    lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Arithmetic units are mapped one at a time
# ABC maps each module for its own critical path and recovers area on every
# shorter one. Flat, it took the carry chains of the adders as slack against
# the deepest path of the block and mapped them as ripple chains. Kept as
# modules until after mapping, they get the fastest structure it finds.
foreach module $arithmetic_modules {
    setattr -mod -set keep_hierarchy 1 $module$*
}

# Generic synthesis
set adder_map $::env(FLOW_LIB)/adder_map.v
synth -flatten -top $design -booth -noabc -extra-map $adder_map -run :fine
synth -top $design -booth -noabc -extra-map $adder_map -run fine:check
opt_clean -purge

# Registers keep the RTL's names, one bit each, for the equivalence check
splitnets
yosys rename -wire t:*DFF*

# Registers, then logic for the clock
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $::env(FLOW_LIB)/abc.script -liberty $cell_lib {*}$dont_use \
    -constr $out/abc.constr -D $clock_period_ps

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Clean-up and ties
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
