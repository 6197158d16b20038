# wheatear_mbg: the trim stage (flow/lib/trim.tcl) on the ECO's routed database

source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/cts.tcl
source flow/lib/eco.tcl
source flow/lib/final.tcl
source flow/wheatear_mbg/setup.tcl
source flow/wheatear_mbg/closure.tcl

source flow/lib/repair.tcl
source flow/lib/trim.tcl

# The ECO's settings
stage_settings flow/wheatear_mbg/eco.tcl eco_level

# Passes numbered after the ECO's clock balance passes (1 to 3), whose steps run only there. A pass is not run once
# setup and hold are met by the guard at all three corners and no pin is over its bar.
set trim_passes {11 12 13}
set trim_met_guard 0.01
# Clock pins: sign-off's limit is 150 ps at typical; in the top of 8e6957b sign-off read 5 clock pins over it, up to
# 221.77 ps at u_combiner.g_lane[1].u_lane.g_store[3].last_q[34]_reg/CLK
set trim_clock_slew 0.135
set trim_split_radius 100
# SRAM inputs: the kit's limit is 0.5952 ns at slow; in the top of 8e6957b sign-off read
# u_combiner.u_assoc.u_table.u_mem/A_DIN[16] at 0.5984 ns
set trim_macro_slew 0.5
set trim_macro_buffer sg13g2_buf_4
# The ECO's steps in each pass move a clock pin on a net that also drives tree buffers to the nearest buffer of that net
# (move_slow_clock_pins) where its slew at slow is over 0.2 ns; the trim's own step moves such a pin where it is over the
# bar above at typical (in the top probe t300p, a pin at 153.4 ps at typical was 0.2 ns or less at slow)
set eco_clock_slew 0.2
# Rounds of antenna repair after the passes, each with a detailed route: the top's ECO runs two, and sign-off of the top
# of 8e6957b read two nets over the ratio, u_combiner.answer_data[1] and [4] on Metal4 (ratios 258.05 and 206.63)
set trim_antenna_rounds 4

trim_level $::env(LEVEL_DIR) [list $sram_master $quad_lib] eco
