# Placement shared by both levels: global placement, repair, legal positions and the stage checks

proc place_level {level_dir libs} {
  global sdc_file signal_layers place_density report_settings sram_halo repair_tns_percent

  read_kit_libs $libs
  read_db $level_dir/floorplan.odb
  read_level_sdc $sdc_file
  set_level_rc
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set_global_routing_layer_adjustment $signal_layers 0.05

  # Timing-driven placement stays off, as scan flops on IHP need it off
  global_placement -density $place_density -routability_driven

  # Port registers go next to their pins before legalization, since their budget is 0.5 ns
  # from the register to the pin
  global port_register_ports
  if {[info exists port_register_ports]} {
    place_port_registers $port_register_ports
  }

  # Chains follow the placement, so they are stitched now and legalized with everything else
  global scan_chain_map scan_lockup
  stitch_scan_chains $scan_chain_map $scan_lockup $level_dir/reports/scan_chains.txt

  # Every switching port gets a buffer. buffer_ports skips inputs under case analysis, so test_mode
  # gets its own.
  buffer_ports -inputs -outputs
  buffer_feedthroughs
  set test_net [[[ord::get_db_block] findBTerm test_mode] getNet]
  insert_buffer -net [$test_net getName] -buffer_cell sg13g2_buf_2 -buffer_name test_mode_buffer

  estimate_parasitics -placement
  global max_wire_length
  if {[info exists max_wire_length]} {
    repair_design -max_wire_length $max_wire_length
  } else {
    repair_design
  }
  detailed_placement

  # Setup repair on placement wires, ahead of the clock tree
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format end > $level_dir/reports/place_before_repair.txt
  repair_timing -setup -setup_margin 0.05 -repair_tns $repair_tns_percent

  # repair_timing strings long chains of rebuffer cells on some paths and then fails on them, so
  # they are taken out and the paths repaired again by sizing alone
  set chains [get_cells -quiet rebuffer*]
  if {[llength $chains] > 0} {
    remove_buffers {*}$chains
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns $repair_tns_percent -skip_buffering
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  # Repair buffers join the supplies here
  global_connect

  # A stage that reaches here with an untimed endpoint, a bad macro or a loose supply fails
  check_constraints
  check_macros
  check_supplies

  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $level_dir/reports/place_paths.txt
  report_design_area
  write_timing_report $level_dir/reports/place_timing.txt
  write_floorplan_report $level_dir/reports/place.txt place $report_settings $sram_halo
  write_stage $level_dir place
}

# Each register that drives an output port, or is the only load of an input port, is moved to its
# pin; the legalizer then packs them into the rows beside the edge
proc place_port_registers {ports} {
  set block [ord::get_db_block]
  set moved 0
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "place_port_registers: $moved registers moved to their pins"
}

# A pass-through net joins an input pin to an output pin, which buffer_ports leaves alone. It gets a
# buffer at each pin, so every position of the partition drives its neighbour the same way.
proc buffer_feedthroughs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 0} continue
    set outputs [lsearch -all -inline -not [$net getBTerms] $bterm]
    if {[llength $outputs] != 1} continue
    set output [lindex $outputs 0]
    lassign [pin_centre $bterm] x0 y0
    lassign [pin_centre $output] x1 y1
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list $x0 $y0] \
      -buffer_name through_in_$name -net_name through_$name
    insert_buffer -net [[$output getNet] getName] -buffer_cell sg13g2_buf_2 -location [list $x1 $y1] \
      -buffer_name through_out_$name -net_name through_out_$name
    incr count
  }
  puts "buffer_feedthroughs: $count pass-through nets buffered at both pins"
}
