yosys -import
source flow/settings.tcl
set build $::env(BUILD)
set reports $build/reports

# libraries as black boxes
foreach lib $kit(slow_libs) {
    read_liberty -lib $lib
}

# design
read_slang --top $synth(top) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $synth(top)

# generic gates, with Booth multipliers and parallel-prefix adders
synth -flatten -top $synth(top) -booth -extra-map +/choices/kogge-stone.v
opt -purge

# flip-flops, named after their registers, and logic
set dont_use {}
foreach cell $kit(dont_use) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $kit(stdcell_slow_lib) {*}$dont_use
opt
yosys rename -wire -suffix _reg t:sg13g2_*
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $synth(driver_cell)"
puts $constraints "set_load $synth(load_ff)"
close $constraints
abc -script $synth(abc_script) -liberty $kit(stdcell_slow_lib) {*}$dont_use -constr $build/abc.constr -D $synth(period_ps)
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(buffer)

# checks and reports
check -assert -mapped
set liberty_args {}
foreach lib $kit(slow_libs) {
    lappend liberty_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args
tee -q -o $reports/synth_stat.json stat -json {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
