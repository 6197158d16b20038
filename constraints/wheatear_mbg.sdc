# wheatear_mbg constraints for the modes func and shift, and for the flow

# The flow leaves scan_en free, so shift paths get hold repair too. test_mode is held at 0 in the flow
# and in func, and at 1 in shift, so no mode times a path from test_mode itself.
set mode flow
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {[info exists ::sdc_mode]} { set mode $::sdc_mode }
set core_period [expr {$mode eq "shift" ? 40.0 : 7.41}]
set cfg_period [expr {$mode eq "shift" ? 40.0 : 50.0}]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$mode eq "func"} {
  # Functional mode: no shift, reset synchronizers and clock gates in use
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: no shift, reset synchronizers and clock gates in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow"} {
  # Flow: reset synchronizers and clock gates in use, shift enable free
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: scan flops take the chain input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: reset synchronizers bypassed and clock gates open
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival cfg_clk]

# Element port, from the adjacent channelizer; elem_ready takes the port's budget too
set_input_delay {*}$core_outside -max 2.9 [get_ports {elem_valid elem_first elem_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {elem_valid elem_first elem_data*}]
set_output_delay {*}$core_outside -max 2.9 [get_ports elem_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports elem_ready]

# Symbol port; sym_ready takes the port's budget too
set_output_delay {*}$core_outside -max 3.7 [get_ports {sym_valid sym_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {sym_valid sym_data*}]
set_input_delay {*}$core_outside -max 3.7 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]

# Register port, all in cfg_clk flops at the north edge
set_input_delay {*}$cfg_outside -max 20.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_outside -max 20.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Register port crossings. The request and acknowledge levels pass two-flop synchronizers, and the
# address, write data and read data are held for the whole handshake and sampled under it. The held
# request has no reset and loads only when a new request starts, after the core has let go of the old
# one, so rst_cfg_n never changes it under a capture. Every path between the clocks is therefore bounded
# to one core cycle instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# Same crossings as above, from the core side back to cfg_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
# Crossings have no hold requirement between the asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# Crossings have no hold requirement between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]

# Scan chains
# The tester drives scan_in on the falling edge. Chains 0 to 3 leave u_quad3's lockup latch, which opens
# on the falling edge, and run back west to the pins, so every scan_out keeps 3.6 ns of the last half
# cycle inside. Chain 7 holds the cfg_clk registers, so its ports count from cfg_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 2 - 3.6}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$cfg_outside -max [expr {$cfg_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max [expr {$cfg_period / 2 - 3.6}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# scan_en is set ahead of a shift and held, and it runs the length of the spine, so it gets the whole cycle
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# test_mode is set before a test and held, and every mode fixes it by case analysis, so it only needs
# an input delay to be constrained
set_input_delay {*}$core_outside -max 0.0 [get_ports test_mode]
set_input_delay {*}$core_outside -min 0.0 [get_ports test_mode]

# Resets
set_input_delay {*}$core_outside -max 0.0 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside -max 0.0 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports rst_cfg_n]
# The resets are asynchronous and are released through reset synchronizers in both clocks, so they are bounded to one core cycle instead of timed
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# The resets are asynchronous, so they have no hold requirement
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
