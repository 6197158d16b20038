# beam_quad constraints for the modes func and shift, and for the flow

# The flow leaves scan_en free, so shift paths get hold repair too. test_mode is held at 0 in the flow,
# the timing views and func, and at 1 in shift, so no mode times a path from test_mode itself.
# Timing views (mode view) are written without port drivers, which write_timing_model would count into every arc.
set mode flow
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {[info exists ::sdc_mode]} { set mode $::sdc_mode }
set period [expr {$mode eq "shift" ? 40.0 : 7.41}]
set dn_width 69
set up_width 81

proc bundle_bits {port first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits [get_ports "$port\[$bit\]"] }
  return $bits
}

# Clock
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test controls
if {$mode eq "func"} {
  # Functional mode: no shift, reset synchronizer and clock gates in use
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: no shift, reset synchronizer and clock gates in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow" || $mode eq "view"} {
  # Flow and timing views: reset synchronizer and clock gates in use, shift enable free. Without this
  # the views carry an arc from rst_core_n through the bypass to every register of the partition.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: scan flops take the chain input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: reset synchronizer bypassed and clock gates open
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers, loads and derates
if {$mode ne "view"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Own bundle, registered at the west edge: 0.5 ns of wire and buffer inside, plus the register's own
# setup time or clock-to-output of up to 0.4 ns, and the rest of the cycle outside
set own_outside [expr {$period - 0.22 - 0.9}]
set own_in [bundle_bits dn_in 0 [expr {$dn_width - 1}]]
set own_out [bundle_bits up_out 0 [expr {$up_width - 1}]]
set_input_delay {*}$outside -max $own_outside $own_in
set_input_delay {*}$outside -min 0.0 $own_in
set_output_delay {*}$outside -max $own_outside $own_out
set_output_delay {*}$outside -min 0.0 $own_out

# Pass-through bundles: 1.0 ns pin to pin, the rest split evenly between the two sides
set through_outside [expr {($period - 0.22 - 1.0) / 2}]
set through_in [concat \
  [bundle_bits dn_in $dn_width [expr {4 * $dn_width - 1}]] \
  [bundle_bits up_in 0 [expr {3 * $up_width - 1}]]]
set through_out [concat \
  [bundle_bits dn_out 0 [expr {3 * $dn_width - 1}]] \
  [bundle_bits up_out $up_width [expr {4 * $up_width - 1}]]]
set_input_delay {*}$outside -max $through_outside $through_in
set_input_delay {*}$outside -min 0.0 $through_in
set_output_delay {*}$outside -max $through_outside $through_out
set_output_delay {*}$outside -min 0.0 $through_out

# Scan chains
# Each chain leaves through a lockup latch that opens on the falling edge, so scan_out keeps half a cycle less
# outside, and scan_in, which the previous partition's latch drives, arrives after the falling edge
set scan_out_outside [expr {$period / 2 - 0.22 - 0.9}]
set scan_in_outside [expr {$period / 2 + 1.0}]
set_input_delay {*}$outside -max $scan_in_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Scan enable reaches every flop, so it gets half the cycle inside
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# test_mode is set before a test and held, and every mode fixes it by case analysis, so it only needs
# an input delay to be constrained
set_input_delay {*}$outside -max 0.0 [get_ports test_mode]
set_input_delay {*}$outside -min 0.0 [get_ports test_mode]

# Reset
set_input_delay {*}$outside -max 0.0 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]
# rst_core_n is asynchronous and is released through the reset synchronizer, so it is bounded to one cycle instead of timed
set_max_delay $period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n is asynchronous, so it has no hold requirement
set_false_path -hold -from [get_ports rst_core_n]
