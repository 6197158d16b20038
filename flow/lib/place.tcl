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

  # The placer sees a net across an SRAM strip as the straight line over it. A second round, with the
  # detours held at the strip ends by fixed buffers, pulls such logic to the ends or to one side; the
  # buffers then go, and the nets that still cross get new ones below.
  global detour_buffer_cell detour_placement
  if {[info exists detour_buffer_cell] && [info exists detour_placement] && $detour_placement} {
    set detours [insert_detour_buffers $detour_buffer_cell]
    foreach inst $detours { $inst setPlacementStatus FIRM }
    global_placement -density $place_density -routability_driven -skip_initial_place
    if {[llength $detours]} {
      remove_buffers {*}[lmap inst $detours { $inst getName }]
    }
  }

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

  # An SRAM's outputs are weak (64 fF at slow), so one whose loads lie far off gets a buffer at the pin
  global sram_master
  buffer_macro_outputs $sram_master 100.0 sg13g2_buf_4

  # Nets routed round an SRAM strip get buffers at its ends, so that repair sees their real length
  if {[info exists detour_buffer_cell]} {
    insert_detour_buffers $detour_buffer_cell
  }

  # The flow holds test_mode at 0, and repair leaves a net under case analysis alone, so its tree to
  # the clock gates and reset bypasses is repaired here with the hold lifted
  estimate_parasitics -placement
  unset_case_analysis [get_ports test_mode]
  global max_wire_length
  if {[info exists max_wire_length]} {
    repair_level_design -max_wire_length $max_wire_length
  } else {
    repair_level_design
  }
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement

  # Setup repair on placement wires, ahead of the clock tree
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format end > $level_dir/reports/place_before_repair.txt
  repair_timing -setup -setup_margin 0.05 -repair_tns $repair_tns_percent

  # repair_timing strings long chains of rebuffer cells on some paths and then fails on them, so
  # they are taken out and the paths repaired again by sizing alone, where the level asks for it
  global remove_rebuffer_chains
  set chains [get_cells -quiet rebuffer*]
  if {(![info exists remove_rebuffer_chains] || $remove_rebuffer_chains) && [llength $chains] > 0} {
    remove_buffers {*}$chains
  } else {
    remove_idle_rebuffers 30.0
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


# Each output pin of a macro of the given master whose net reaches further than the given length gets a
# buffer at the pin, which then drives the net
proc buffer_macro_outputs {master reach buffer_cell} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
      lassign [$iterm getAvgXY] ok px py
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        lassign [$load getAvgXY] ok x y
        if {!$ok} continue
        if {abs($x - $px) + abs($y - $py) > $reach_dbu} { set far 1; break }
      }
      if {!$far} continue
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
        -buffer_name macro_out_$count -net_name macro_out_$count
      incr count
    }
  }
  puts "buffer_macro_outputs: $count outputs of $master buffered at the pin"
}

# A net whose pins lie on both sides of an SRAM strip, all within its span in x, is routed round one end
# of the strip, since the partition's layers stop at Metal5 and Metal5 runs along the strips. The placer
# and the wire estimates see the straight line across. Each such net gets, for its loads across the
# strip, a buffer beside its driver and one beside the nearer strip end, level with the loads: the Manhattan
# length from the one to the other, and from there to the loads, is then the length of the route round
# the end, so estimates and repair see the wire as it will be routed, and no weak gate drives it.
proc insert_detour_buffers {buffer_cell {gap 6.0}} {
  set block [ord::get_db_block]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gap_dbu [ord::microns_to_dbu $gap]
  set column_dbu [ord::microns_to_dbu 7.2]
  set count 0
  set detour 0
  set inserted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set points {}
    set skip 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set skip 1; break }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[$iterm isOutputSignal]} { set driver [list $iterm $x $y]; continue }
      lappend points [list $iterm $x $y]
    }
    if {$skip || $driver eq "" || [llength $points] == 0} continue
    lassign $driver diterm dx dy
    set xmin $dx; set xmax $dx
    foreach p $points { lassign $p - x y; set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}] }
    foreach s $strips {
      lassign $s x0 y0 x1 y1
      if {$xmin <= $x0 || $xmax >= $x1} continue
      if {$dy >= $y1} {
        set across [lmap p $points { expr {[lindex $p 2] <= $y0 ? $p : [continue]} }]
        set far_y [expr {$y0 - $gap_dbu}]
      } elseif {$dy <= $y0} {
        set across [lmap p $points { expr {[lindex $p 2] >= $y1 ? $p : [continue]} }]
        set far_y [expr {$y1 + $gap_dbu}]
      } else {
        continue
      }
      if {[llength $across] == 0} continue
      # The nearer end, counted from the driver and the mean of the loads across
      set mean 0
      set mean_y 0
      foreach p $across {
        set mean [expr {$mean + [lindex $p 1]}]
        set mean_y [expr {$mean_y + [lindex $p 2]}]
      }
      set mean [expr {$mean / [llength $across]}]
      set mean_y [expr {$mean_y / [llength $across]}]
      # The far buffer stands beside the strip's end at the loads' mean height, which spreads the buffers
      # of many nets along the end rather than heaping them at its corner
      set far_y [expr {$dy >= $y1 ? min($far_y, $mean_y) : max($far_y, $mean_y)}]
      set west [expr {$dx - $x0 + $mean - $x0}]
      set east [expr {$x1 - $dx + $x1 - $mean}]
      # and in eight columns a global-route cell apart, so that the vertical runs past the end share the
      # tracks of the column beside it (one column gave 68 overflows next to the strips, run q17a)
      set column [expr {($count % 8) * $column_dbu}]
      set end_x [expr {$west <= $east ? $x0 - $gap_dbu - $column : $x1 + $gap_dbu + $column}]
      set detour [expr {$detour + min($west, $east) - abs($dx - $mean)}]
      set pins [lmap p $across { sta::find_pin "[[[lindex $p 0] getInst] getName]/[[[lindex $p 0] getMTerm] getName]" }]
      set name [$net getName]
      set tag "detour${count}"
      set far [insert_buffer -net $name -load_pins $pins -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $far_y]] \
        -buffer_name ${tag}_far -net_name ${tag}_far]
      # insert_buffer appends a number to the names that it is given
      set near [insert_buffer -net $name -load_pins [list [sta::find_pin "[get_full_name $far]/A"]] \
        -buffer_cell $buffer_cell -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
        -buffer_name ${tag}_near -net_name ${tag}_near]
      lappend inserted [$block findInst [get_full_name $far]] [$block findInst [get_full_name $near]]
      incr count
      break
    }
  }
  puts [format "insert_detour_buffers: %d nets cross a strip, %.0f um of detour, buffered at the strip ends" \
    $count [ord::dbu_to_microns $detour]]
  return $inserted
}
