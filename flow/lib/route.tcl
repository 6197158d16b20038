# Global route, repair on routed wires, antennas, fill cells and detailed route

proc read_level_state {level_dir stage libs} {
  global sdc_file signal_layers
  read_corner_libs $libs
  read_db $level_dir/$stage.odb
  set ::clock_tree_built 1
  read_level_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_level_rc
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Each layer keeps a share of its tracks free for the detailed router
proc set_route_adjustments {} {
  global route_adjustments
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

proc global_route_level {level_dir libs} {
  global setup_margin hold_margin grt_hold_margin antenna_margin protected_blocks
  read_level_state $level_dir cts $libs
  if {[info exists protected_blocks]} {
    foreach master $protected_blocks { protect_block_pins $master }
  }
  set_route_adjustments

  # Buffers inserted in this stage are placed through the detailed placer, which must have run in the session first:
  # without it, the port registers' clock delays stopped OpenROAD with a floating-point exception in
  # Opendp::pointOffMacro (run q42). The placement from the clock-tree stage is legal, so this moves nothing.
  detailed_placement

  # The clock nets' non-default rules can stop the incremental routes of repair with GRT-0183
  global clock_ndr
  if {[info exists clock_ndr] && !$clock_ndr} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
  }
  global_route -congestion_iterations 100 -congestion_report_file $level_dir/reports/congestion.rpt -verbose

  estimate_parasitics -global_routing

  # The spine again, on the global routes
  global clock_spine_master clock_spine_latency
  if {[info exists clock_spine_master]} {
    unset_dont_touch [get_nets spine_*]
    balance_clock_spine clk_core [spine_taps] [head_clock_root clk_core] [block_clock_latency $clock_spine_latency] 0.10 \
      $level_dir/reports/grt_spine.txt global grt
    set_dont_touch [get_nets spine_*]
  }

  # Port registers again, on the global routes: in run t10 the symbol FIFO's registers came out 0.4 ns
  # ahead of the mean once routed, though none was early on placement wires
  global clock_aligned_ports
  if {[info exists clock_aligned_ports]} {
    dict for {clock ports} $clock_aligned_ports {
      align_port_registers [get_ports $ports] $clock 0.10 $level_dir/reports/grt_align_$clock.txt global_routing grt
    }
    estimate_parasitics -global_routing
  }

  report_checks -path_delay max -group_path_count 10 -format end > $level_dir/reports/grt_before_repair.txt
  repair_level_design
  global sram_masters macro_input_slew
  if {[info exists macro_input_slew]} {
    foreach master $sram_masters { repair_macro_input_slews $master $macro_input_slew sg13g2_buf_8 }
    estimate_parasitics -global_routing
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  # Each hold buffer here reroutes its nets globally, which takes seconds on a large grid, so a level can
  # repair hold to a smaller margin than after the tree
  if {![info exists grt_hold_margin]} { set grt_hold_margin $hold_margin }
  repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent 30
  # The resizer leaves some own-input registers short of hold, since their setup window is narrow
  global port_hold_margin port_register_ports
  if {[info exists port_hold_margin]} {
    repair_input_hold [get_ports $port_register_ports] $port_hold_margin 0.15 sg13g2_buf_2 3
  }
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_repair.rpt

  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
  detailed_placement
  check_placement -verbose

  # Plain fill cells only, since the kit's decap cells break Metal1 spacing
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_supplies

  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $level_dir/reports/grt_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $level_dir/reports/grt_hold_paths.txt
  write_timing_report $level_dir/reports/grt_timing.txt
  write_stage $level_dir grt
}

proc detailed_route_level {level_dir libs} {
  global signal_layers
  read_level_state $level_dir grt $libs
  detailed_route -output_drc $level_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

  global antenna_rounds
  repair_routed_antennas $level_dir $antenna_rounds
  write_stage $level_dir route

  # Extraction drops the router's patches, so it follows the database and only its SPEF is kept
  global kit_platform
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $level_dir/route.spef
  write_corner_spefs $level_dir/route
}

# Antenna repair at global routing works on estimated wires, and some nets come out of detailed
# routing over the ratio. Those get diodes on their routed wires, with the fill cells taken out
# for room and put back, and a second detailed route connects them.
proc repair_routed_antennas {level_dir antenna_rounds} {
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $level_dir/reports/route_antenna_$round.txt]
    puts "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 0
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    release_congested_guides
    detailed_route -output_drc $level_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $level_dir/reports/route_antenna.txt
}

# The detailed router refuses every guide that the global router marked congested (DRT-0352), while a guide over by
# a track in a gcell is a task that it can take on. The ECO's incremental global routes, and the antenna repair's,
# end with such gcells west of the strip u_buf0's end (run q42: one gcell of no spare vertical track, after 100 rounds
# and the congestion relief), so each net with a congested guide gets its guides again, unmarked, and the detailed
# router's own count of violations judges the result. Returns the number of guides unmarked.
proc release_congested_guides {} {
  set released 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    set congested 0
    foreach guide $guides {
      if {[$guide isCongested]} { incr congested }
    }
    if {!$congested} continue
    set kept [lmap guide $guides {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]
    }]
    $net clearGuides
    foreach entry $kept {
      lassign $entry layer via_layer box to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
    incr released $congested
    incr nets
  }
  puts "release_congested_guides: $released congested guides on $nets nets unmarked"
  return $released
}

# Each register that takes an input port, and misses hold by the margin while keeping the given setup
# slack, gets a small buffer ahead of its data pin, one round at a time on the global-route estimates
proc repair_input_hold {ports margin setup_reserve buffer_cell rounds} {
  set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set fixed 0
    foreach port $inputs {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq "" || $hold >= $margin || $setup < $setup_reserve} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        insert_buffer -net $net -load_pins [list $pin] -buffer_cell $buffer_cell \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name input_hold_${round}_$fixed -net_name input_hold_${round}_$fixed
        incr fixed
      }
    }
    puts "repair_input_hold: round $round, $fixed input registers got a buffer"
    incr total $fixed
    if {$fixed == 0} break
  }
  return $total
}
