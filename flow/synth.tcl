# Synthesis of one level, driven by make
yosys -import
source [file dirname [info script]]/lib/kit.tcl

set design $::env(DESIGN)
set out $::env(LEVEL_DIR)
set slow_lib [kit_cell_lib slow]
set dont_use {}
foreach cell $kit_dont_use { lappend dont_use -dont_use $cell }

# Cells and SRAMs as black boxes
read_liberty -lib $slow_lib
foreach name $::env(MACROS) { read_liberty -lib [kit_macro_view $name lib slow] }

set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach name $::env(BLACKBOXES) { lappend slang_args --blackboxed-module $name }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat inside the level
# Yosys's own ABC pass turns the Brent-Kung adders back into ripple chains, so it is skipped and
# the mapping ABC run below works on the adder trees; multipliers are Booth encoded
synth -top $design -flatten -booth -noabc -run :fine
synth -top $design -noabc -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Flops keep their register names, so equivalence can pair them
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

# Mapping
techmap -map $kit_platform/cells_latch.v
dfflibmap -liberty $slow_lib {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script [file dirname [info script]]/synth.abc -liberty $slow_lib {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf {*}$kit_buffer

tee -o $out/reports/synth_check.txt check -mapped -assert
tee -o $out/reports/synth_stat.txt stat -liberty $slow_lib
tee -q -o $out/reports/synth_stat.json stat -json -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
