# beam_quad: the trim stage (flow/lib/trim.tcl) on the fix stage's routed database

source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/cts.tcl
source flow/lib/eco.tcl
source flow/lib/final.tcl
source flow/beam_quad/setup.tcl
source flow/beam_quad/closure.tcl

source flow/lib/repair.tcl
source flow/lib/trim.tcl

# The fix stage's settings and procedures, with the ECO's
stage_settings flow/beam_quad/fix.tcl fix_level

# Passes numbered on from the fix stage's, so that the cells and reports they add keep names of their own. A pass is
# not run once setup and hold are met by the guard at all three corners and no pin is over its bar.
set trim_passes {11 12 13}
set trim_met_guard 0.01
# Clock pins: sign-off's limit is 150 ps at typical. In the fix stage of 8e6957b, sign-off read
# u_peaks.g_stream[5].stored_mag[28]_reg/CLK at 166.04 ps, on a leaf within 200 um of its driver, which the fix stage's
# split by distance leaves alone. The bar leaves 15 ps for the difference between this stage's extraction and
# sign-off's.
set trim_clock_slew 0.135
set trim_split_radius 100
# SRAM inputs: the kit's limit is 0.5952 ns at slow (0.476 ns at typical); the partition's flow holds them to 0.42 ns
# (macro_input_slew), and this stage strengthens the driver of any over 0.5 ns
set trim_macro_slew 0.5
set trim_macro_buffer sg13g2_buf_4
# Rounds of antenna repair after the passes, as in the stages before
set trim_antenna_rounds $antenna_rounds

trim_level $::env(LEVEL_DIR) $macros fix
