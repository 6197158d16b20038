# Timing repair on the routed database against extracted parasitics, then an incremental route of the
# nets it touched

proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Wires of every net on a new, moved or resized cell go, so the router connects them again
proc destroy_changed_wires {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "destroy_changed_wires: [dict size $nets] nets to route again"
}

proc eco_level {level_dir libs} {
  global eco_setup_margin eco_hold_margin eco_repair
  read_level_state $level_dir route $libs
  read_corner_spefs $level_dir/route
  write_timing_report $level_dir/reports/eco_before.txt
  report_checks -path_delay max -group_path_count 10 -format end > $level_dir/reports/eco_before_paths.txt
  report_checks -path_delay min -group_path_count 10 -format end > $level_dir/reports/eco_before_hold_paths.txt

  # With repair off the routed database passes unchanged
  if {!$eco_repair} {
    write_stage $level_dir eco
    return
  }

  set before [instance_places]
  remove_fillers

  # The spine was balanced on estimated wires; the routed wires move each tap, so the partitions and
  # the head are balanced again on the extracted ones
  global clock_spine_master clock_spine_latency
  if {[info exists clock_spine_master]} {
    source /opt/signoff/sdc.tcl
    balance_clock_spine clk_core [spine_taps] [head_clock_root clk_core] [block_clock_latency $clock_spine_latency] 0.10 \
      $level_dir/reports/eco_spine.txt extracted eco
  }

  # Repair reads the extracted parasitics, and estimates the nets it changes from placement. Incremental
  # global routing is left out, since the resizer then builds those nets from global routes and stops
  # with RSZ-0074. Every net that a repair touched loses its wires, and a new global route guides them.
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 40
  detailed_placement
  destroy_changed_wires $before
  set_route_adjustments
  global_route -congestion_iterations 100 -verbose

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $level_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $level_dir/reports/eco_antenna.txt
  write_stage $level_dir eco
}
