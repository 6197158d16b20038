# beam_quad hand-off views: abstract and one timing view per session, since with several corners
# loaded the fast view gets the slow clock-to-output and hides hold misses at the top

source flow/lib/common.tcl
source flow/lib/final.tcl
source flow/beam_quad/setup.tcl
set level_dir $::env(LEVEL_DIR)
set role $::env(VIEW_CORNER)

read_kit_libs $macros $role
read_db $level_dir/$::env(VIEW_STAGE).odb

# The view's constraints carry no port drivers, which write_timing_model would count into every arc
set ::sdc_mode view
set ::clock_tree_built 1
read_level_sdc $sdc_file
set_propagated_clock [all_clocks]
set_level_rc
# Views of an unrouted stage, for early top runs only, rest on placement wires
if {$::env(VIEW_STAGE) eq "final"} {
  read_extracted_corners $level_dir/final
} else {
  estimate_parasitics -placement
}

# The slow and typical views take their inputs at the slews that the assembly gives them at the partition's pins at
# slow, the worst over the four positions (a table that scripts/view_slews.py generates from the top's timing session):
# write_timing_model writes each input constraint as a scalar at the session's input slew, and with an ideal edge the
# slow model read own-slot input setup 0.19 to 0.28 ns more optimistic than flat timing (hand-off check of q29 with
# t14; with the slews, 0.147 ns at most). The fast view, which the top reads for hold, keeps ideal edges: with the
# slews it read hold at u_quad3's own-slot inputs 0.159 ns more optimistic than flat timing, and with ideal edges
# 0.016 ns at most.
if {$role ne "fast"} {
  source constraints/beam_quad_view_slews.tcl
  set applied 0
  dict for {port slew} $view_input_slews {
    # A bus bit is found by its plain name
    set found [get_ports -quiet $port]
    if {[llength $found] != 1 || [get_full_name $found] ne $port} { error "view slews: $design has no single input $port" }
    set_input_transition $slew $found
    incr applied
  }
  puts "view slews: $applied inputs"
}

file mkdir $level_dir/views
write_timing_model -library_name ${design}_$role -cell_name $design $level_dir/views/${design}_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/$design.lef

  # The top balances its spine taps against the registers' mean latency, which the timing view
  # does not give: its clock tree figure is the latest register's
  set out [open $level_dir/views/${design}_clock.txt w]
  puts $out [format "mean_ns %.4f" [mean_clock_arrival clk_core]]
  close $out
}
