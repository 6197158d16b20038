# Timing repair on the routed database against extracted parasitics, then an incremental route of the
# nets it touched

proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# The signal and clock nets on a new, moved or resized cell, and those that an edit rewired, as a dict by name
proc changed_nets {before} {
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
  # Nets whose pins an edit moved without changing a cell
  if {[info exists ::eco_rewired_nets]} {
    foreach net $::eco_rewired_nets { dict set nets [$net getName] $net }
  }
  return $nets
}

# Wires of every net on a new, moved or resized cell go, so the router connects them again
proc destroy_changed_wires {before} {
  set nets [changed_nets $before]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "destroy_changed_wires: [dict size $nets] nets to route again"
}

# Row space beside each placed cell, so that a stronger master is taken only where it fits within
# eco_move_radius (20 um by default) of its place. In run q22 the legalizer moved 33 port registers that
# had been sized up by up to 245 um, since the rows in front of the slot pin stack are full, and the
# own-slot outputs lost 0.2 ns.
proc build_row_space {} {
  set block [ord::get_db_block]
  set ::eco_rows {}
  set ::eco_row_cells {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::eco_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::eco_site_width [[$row getSite] getWidth]
  }
  set row_bottoms [dict keys $::eco_rows]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      foreach y $row_bottoms {
        if {$y + 1 > [$box yMin] - 2000 && $y < [$box yMax] + 2000} { dict lappend ::eco_row_cells $y $entry }
      }
    } else {
      dict lappend ::eco_row_cells [$box yMin] $entry
    }
  }
}

# The other ends of a cell's signal nets, as one list of {x y} points a net (instance origins and port boxes), for
# net_growth; clock and supply nets, and nets of over 64 terminals, are left out, since one cell's move barely
# changes their extent
proc net_ends {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 64} continue
    set points {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lappend points [[$other getInst] getLocation]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    if {[llength $points]} { lappend nets $points }
  }
  return $nets
}

# How much the half perimeters of the nets that net_ends gave grow, in database units, with the cell's origin moved
# from x0 y0 to x y
proc net_growth {nets x0 y0 x y} {
  set growth 0
  foreach points $nets {
    foreach {cx cy} [list $x0 $y0 $x $y] {
      set xs [list $cx]
      set ys [list $cy]
      foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
      set half [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]}]
      if {$cx == $x0 && $cy == $y0} { set before $half } else { set after $half }
    }
    if {$x == $x0 && $y == $y0} continue
    incr growth [expr {$after - $before}]
  }
  return $growth
}

# The nearest origin, within the radius, at which the cell holds the master without overlap, as
# {x y orient}, or "" where there is none. With a growth limit (um), only places at which the half perimeters of the
# cell's signal nets grow by no more than the limit count.
proc place_in_row {inst master {radius ""} {growth ""}} {
  if {$radius eq ""} { set radius [expr {[info exists ::eco_move_radius] ? $::eco_move_radius : 20.0}] }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  if {$growth ne ""} {
    set nets [net_ends $inst]
    set growth_limit [ord::microns_to_dbu $growth]
    lassign [$inst getLocation] origin_x origin_y
  }
  set reach [ord::microns_to_dbu $radius]
  set name [$inst getName]
  set best ""
  set best_distance [expr {$reach + 1}]
  dict for {y segments} $::eco_rows {
    set dy [expr {abs($y - $y0)}]
    if {$dy > $reach} continue
    set cells {}
    if {[dict exists $::eco_row_cells $y]} {
      foreach entry [dict get $::eco_row_cells $y] {
        if {[lindex $entry 2] ne $name} { lappend cells $entry }
      }
    }
    set cells [lsort -integer -index 0 $cells]
    foreach segment $segments {
      lassign $segment start end orient
      set left $start
      foreach entry [concat $cells [list [list $end $end ""]]] {
        lassign $entry cell_x0 cell_x1
        if {$cell_x1 <= $start} continue
        set right [expr {min($cell_x0, $end)}]
        if {$right - $left >= $width} {
          set x [expr {min(max($x0, $left), $right - $width)}]
          set x [expr {$start + (($x - $start) / $::eco_site_width) * $::eco_site_width}]
          if {$x < $left} { incr x $::eco_site_width }
          set distance [expr {abs($x - $x0) + $dy}]
          if {$x + $width <= $right && $distance < $best_distance && ($growth eq "" || \
              [net_growth $nets $origin_x $origin_y [expr {$origin_x + $x - $x0}] [expr {$origin_y + $y - $y0}]] \
                <= $growth_limit)} {
            set best [list $x $y $orient]
            set best_distance $distance
          }
        }
        set left [expr {max($left, $cell_x1)}]
        if {$left >= $end} break
      }
    }
  }
  return $best
}

# How far a sized cell may move: eco_move_radius, or a share (eco_move_share) of the half perimeter of the
# net that it drives, where that is more, up to eco_move_radius_max. A pass-through input buffer of run q26
# drove 1,050 um across the partition (dn_in[175] to dn_out[106], -0.031 ns in the flow) and found room for
# a stronger cell only 80 um away, which lengthens that net by a tenth at most.
proc move_radius {inst} {
  set radius [expr {[info exists ::eco_move_radius] ? $::eco_move_radius : 20.0}]
  if {![info exists ::eco_move_share]} { return $radius }
  set reach 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set half [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
      [tcl::mathfunc::min {*}$ys]}]
    set reach [expr {max($reach, [ord::dbu_to_microns $half])}]
  }
  return [expr {min($::eco_move_radius_max, max($radius, $::eco_move_share * $reach))}]
}

# Sets the master at a place that place_in_row gave, books the new extent and returns the old place
proc set_master_in_row {inst master place} {
  set box [$inst getBBox]
  set name [$inst getName]
  set old [list [$box xMin] [$box yMin] [$inst getOrient]]
  # A cell that this pass inserted at another cell's place, or that the spine balance placed, is not in a row yet
  if {[dict exists $::eco_row_cells [$box yMin]]} {
    set cells [dict get $::eco_row_cells [$box yMin]]
    dict set ::eco_row_cells [$box yMin] [lreplace $cells [set at [lsearch -index 2 -exact $cells $name]] $at]
  } else {
    puts "set_master_in_row: $name stands off the rows at y [ord::dbu_to_microns [$box yMin]] um"
  }

  lassign $place x y orient
  $inst swapMaster $master
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  dict lappend ::eco_row_cells [$box yMin] [list [$box xMin] [$box xMax] $name]
  return $old
}

proc eco_level {level_dir libs} {
  global eco_setup_margin eco_hold_margin eco_repair
  read_level_state $level_dir route $libs
  read_extracted_corners $level_dir/route
  write_timing_report $level_dir/reports/eco_before.txt
  report_checks -path_delay max -group_path_count 10 -format end > $level_dir/reports/eco_before_paths.txt
  report_checks -path_delay min -group_path_count 10 -format end > $level_dir/reports/eco_before_hold_paths.txt

  # Drivers whose slew at slow passes the limit are sized up by odb alone, since the resizer stops on
  # the routed database; only the changed cells move, and their nets are routed again. A pass after the
  # first judges the rerouted database on its own extraction: in run q20 the ECO judged the routing
  # session's parasitics, and a net that it had routed again read 0.13 ns slower at sign-off.
  global eco_slew_limit eco_passes
  if {[info exists eco_slew_limit]} {
    if {![info exists eco_passes]} { set eco_passes 1 }
    # Each pass ends with a checkpoint of its database and the balance's state, for probes. A session that read the
    # second pass's checkpoint of run q35 and ran its third pass stopped in detailed routing (DRT-1010, non-orthogonal
    # wires on 31 nets at the west edge's pins, which the continuous runs never met), and q62, which read q60a's third
    # checkpoint with the nets at the SRAM and edge pins unrouted, began its detailed route at 423,120 violations (87,435
    # of them minimum area on Metal2). So the ECO always starts from the routed database.
    for {set pass 1} {$pass <= $eco_passes} {incr pass} {
      if {$pass > 1} {
        extract_level $level_dir eco_pass$pass
        write_timing_report $level_dir/reports/eco_pass${pass}_before.txt
      }
      set edits [eco_pass $level_dir $pass]
      write_eco_checkpoint $level_dir $pass
      if {$edits == 0} break
    }
    # Antennas are repaired once, after the last pass: each round places diodes, legalizes and routes again, and in
    # run q42's second pass the antenna round's detailed route (1,784 violations at its first iteration, 0 at its
    # eighth) took as many iterations as the pass's own reroute, while a net that a later pass routes again needs its
    # check again anyway
    global antenna_rounds
    repair_routed_antennas $level_dir $antenna_rounds
  }

  # With repair off the database passes on as it stands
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

# The database after a pass, and the clock balance's state that the next pass would read
proc write_eco_checkpoint {level_dir pass} {
  write_db $level_dir/eco_pass${pass}_done.odb
  set out [open $level_dir/eco_pass${pass}_done.tcl w]
  foreach name {eco_branches eco_branch_index eco_clock_cells} {
    if {[info exists ::$name]} { puts $out [list set ::$name [set ::$name]] }
  }
  close $out
}

# The hold margin that a delayed SRAM tap must keep at the SRAM's pins, or "" where the pass's hold pads mend them
proc sram_hold_margin {} {
  if {[info exists ::eco_sram_hold_padded] && $::eco_sram_hold_padded} {
    if {![info exists ::eco_hold_pad_margin]} { error "eco_sram_hold_padded needs eco_hold_pad_margin" }
    return ""
  }
  return 0.03
}

# One pass of odb edits: sizing of slow drivers, buffers after the slow drivers that have no stronger
# master, clock pins moved off slow branches, and sizing of the worst setup paths; then the changed cells
# are legalized and their nets routed again. Returns the number of edits.
proc eco_pass {level_dir pass} {
  global eco_slew_limit eco_setup_paths eco_sizing_margin eco_buffer_slew eco_buffer_cell eco_clock_slew
  global eco_advance_radius eco_advance_hold_margin eco_port_buffer_ports eco_buffer_cap eco_hold_pad_margin
  global eco_hold_pad_cells eco_hold_pad_setup_margin
  set tag [expr {$pass == 1 ? "" : "_$pass"}]
  set ::eco_rewired_nets {}
  set before [instance_places]
  remove_fillers
  build_row_space
  set changed 0

  # The spine was balanced on estimated wires, which moved each tap once routed (flat timing of t12 with
  # q20: the partitions' means from 3.79 ns at u_quad3 to 4.26 ns at u_quad0); on the first pass the
  # partitions and the head are balanced again on the extracted wires, with the partition's routed latency
  global eco_spine_balance clock_spine_master clock_spine_latency
  if {$pass == 1 && [info exists eco_spine_balance] && $eco_spine_balance && [info exists clock_spine_master]} {
    set cells [llength [[ord::get_db_block] getInsts]]
    unset_dont_touch [get_nets spine_*]
    balance_clock_spine clk_core [spine_taps] [head_clock_root clk_core] [block_clock_latency $clock_spine_latency] \
      0.10 $level_dir/reports/eco_spine.txt extracted eco
    set_dont_touch [get_nets spine_*]
    incr changed [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
  }

  # Clock balance on this pass's extraction: new branches for late leaves and delay for early SRAM taps on the
  # first pass, their trim on the second, the spine's trim on both
  global eco_leaf_balance eco_sram_floor eco_spine_trim
  if {[info exists eco_leaf_balance] && $pass <= 3} {
    set report $level_dir/reports/eco_clock_balance.txt
    if {$pass == 1} {
      close [open $report w]
      dict with eco_leaf_balance {
        incr changed [rebranch_late_leaves clk_core $leaves $nodes $late $radius $branch_cell $report 0]
      }
      if {[info exists eco_sram_floor]} {
        incr changed [delay_early_srams clk_core $::sram_masters $eco_sram_floor $eco_sizing_margin $report \
          [sram_hold_margin]]
      }
      # The first pass only balances the clock: the new branches are routed, and timing is repaired on their
      # extraction in the passes after
      puts "eco pass $pass: $changed clock edits"
      reroute_changed_cells $level_dir $before
      return [expr {max($changed, 1)}]
    } elseif {$pass == 2} {
      # Leaves still late on the routes get a new feed, and the branches of the first pass, now routed, a trim where
      # they are early or late by more than the tolerance. A branch built in this pass is trimmed only in the next, on
      # its routes: in q32 three branches of the second pass read 1.79 to 1.91 ns unrouted and took 0.24 to 0.28 ns of
      # delay at once, where the first pass's branches came 0.0 to 0.18 ns later on their routes than unrouted.
      set routed $::eco_branches
      dict with eco_leaf_balance {
        incr changed [rebranch_late_leaves clk_core $leaves $nodes $late $radius $branch_cell $report 0]
      }
      incr changed [trim_branches clk_core [dict get $eco_leaf_balance tolerance] $report $routed]
    } else {
      incr changed [trim_branches clk_core [dict get $eco_leaf_balance tolerance] $report $::eco_branches]
    }
  }
  if {![info exists eco_leaf_balance] && $pass == 1} { close [open $level_dir/reports/eco_clock_balance.txt w] }
  if {[info exists eco_spine_trim] && $pass <= 2 && [info exists clock_spine_master]} {
    set masters {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    if {[info exists ::eco_spine_masters]} { set masters $::eco_spine_masters }
    incr changed [trim_clock_spine clk_core [block_clock_latency $clock_spine_latency] $eco_spine_trim $masters \
      $level_dir/reports/eco_clock_balance.txt]
  }
  if {[info exists eco_sram_floor] && $pass <= 2 && !([info exists eco_leaf_balance] && $pass == 1)} {
    incr changed [delay_early_srams clk_core $::sram_masters $eco_sram_floor $eco_sizing_margin \
      $level_dir/reports/eco_clock_balance.txt [sram_hold_margin]]
  }

  # Port buffers move in every pass that repairs timing, from the second where the first only balances the clock: from
  # run q30 to q35 the first pass returned before this step, so the own-slot output buffers stayed where the flow put
  # them (q35: output914 at 140 um from up_out[14]_reg, whose port missed setup by 0.062 ns at sign-off; release 1.0's
  # ECO had moved it to 134 um from register to pin in all, 362 um before). The later passes bring back a buffer that
  # has drifted: in q36, output923, sized up in the third pass, stood 111 um east of its earlier place after that pass
  # (up_out[22]: +0.064 ns of setup before the pass, -0.125 ns after; the cause is not found, since the sizing's own
  # place and a legalization of it alone, replayed on the pass's starting database, kept it within 2 um).
  set first_repair [expr {[info exists eco_leaf_balance] ? 2 : 1}]
  if {$pass >= $first_repair && [info exists eco_port_buffer_ports]} {
    set buffers_tag [expr {$pass == $first_repair ? "" : "_$pass"}]
    incr changed [move_port_buffers $eco_port_buffer_ports $level_dir/reports/eco_port_buffers$buffers_tag.txt]
  }
  incr changed [size_slow_drivers $eco_slew_limit $level_dir/reports/eco_sized$tag.txt]
  if {[info exists eco_buffer_slew]} {
    set cap_limit [expr {[info exists eco_buffer_cap] ? $eco_buffer_cap : ""}]
    incr changed [buffer_slow_nets $eco_buffer_slew $eco_buffer_cell $pass $level_dir/reports/eco_buffered$tag.txt \
      $cap_limit]
  }
  if {[info exists eco_clock_slew]} {
    incr changed [move_slow_clock_pins $eco_clock_slew $level_dir/reports/eco_clock_moved$tag.txt]
  }
  if {[info exists eco_advance_radius]} {
    set floor [expr {[info exists ::eco_advance_floor] ? $::eco_advance_floor : ""}]
    incr changed [advance_port_registers $eco_sizing_margin $eco_advance_hold_margin $eco_advance_radius \
      $level_dir/reports/eco_advanced$tag.txt $floor]
  }
  if {[info exists ::eco_advance_hold] && $::eco_advance_hold && $pass >= $first_repair} {
    set floor [expr {[info exists ::eco_advance_floor] ? $::eco_advance_floor : ""}]
    incr changed [advance_hold_registers $eco_hold_pad_margin $eco_sizing_margin $eco_advance_radius \
      $level_dir/reports/eco_hold_advanced$tag.txt $floor]
  }
  if {[info exists eco_setup_paths]} {
    set sizing_hold [expr {[info exists ::eco_sizing_hold_margin] ? $::eco_sizing_hold_margin : ""}]
    incr changed [size_setup_paths $eco_sizing_margin 6 $eco_setup_paths $level_dir/reports/eco_setup_sized$tag.txt \
      $sizing_hold]
  }
  if {[info exists eco_hold_pad_margin]} {
    set swap_cells [expr {[info exists ::eco_hold_swap_cells] ? $::eco_hold_swap_cells : {}}]
    incr changed [pad_hold_endpoints $eco_hold_pad_margin $eco_hold_pad_setup_margin $eco_hold_pad_cells $pass \
      $level_dir/reports/eco_hold_padded$tag.txt $swap_cells]
  }
  puts "eco pass $pass: $changed edits"
  if {$changed > 0} {
    reroute_changed_cells $level_dir $before
  } else {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
  }
  return $changed
}

# The buffer takes over the net that the output iterm drove, and the output drives the buffer through a new net of
# the given name; both nets are booked for the reroute
proc buffer_driven_net {iterm buffer name} {
  set net [$iterm getNet]
  set driven [odb::dbNet_create [ord::get_db_block] $name]
  $iterm disconnect
  $iterm connect $driven
  [$buffer findITerm A] connect $driven
  [$buffer findITerm X] connect $net
  lappend ::eco_rewired_nets $net $driven
}

# A driver whose output slew at slow stays over the limit after sizing, on a signal net, gets a buffer
# beside it that drives the whole net: its family has no stronger cell (run q20: o21ai_1 across 700 um
# of strips at 3.3 ns, against the Liberty limit of 2.507 ns). So does a driver of strength 1 or 2,
# register or gate, whose net at slow holds more than cap_limit pF, where given. The legalizer puts the
# buffer in the nearest free site. Returns the number of buffers.
proc buffer_slow_nets {limit master_name pass report {cap_limit ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "buffer_slow_nets: no master $master_name" }
  set out [open $report w]
  set slow {}
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {[$inst_master isBlock] || [$inst_master isFiller]} continue
    set sequential [$inst_master isSequential]
    set weak [expr {[regexp {_([0-9]+)$} [$inst_master getName] -> strength] && $strength <= 2}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {!$sequential && $slew ne "" && $slew > $limit} {
        lappend slow [list $iterm $slew [[get_nets -of_objects $pin] capacitance [sta::find_scene slow] max]]
      } elseif {$weak && $cap_limit ne ""} {
        # A weak driver over the capacitance share, a register among them, since a register with no room
        # for a stronger master keeps its load (run q24: own_dn[39]_reg/Q at 346.8 fF against 300)
        set cap [[get_nets -of_objects $pin] capacitance [sta::find_scene slow] max]
        if {$cap > $cap_limit * 1e-12} { lappend slow [list $iterm $slew $cap] }
      }
    }
  }
  set count 0
  foreach entry $slow {
    lassign $entry iterm slew cap
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set name eco_slew_buffer_${pass}_$count
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setOrient [$inst getOrient]
    $buffer setPlacementStatus PLACED
    buffer_driven_net $iterm $buffer eco_slew_net_${pass}_$count
    puts $out [format "%s/%s %s slew %s ns, %.1f fF: %s drives %s" [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [expr {$slew eq "" ? "?" : [format %.3f $slew]}] [expr {$cap * 1e15}] $name \
      [$net getName]]
    incr count
  }
  close $out
  puts "buffer_slow_nets: $count nets over $limit ns got a $master_name"
  return $count
}

# A register whose clock pin hangs on an upper branch of the tree, and whose clock slew at slow is over the
# limit, moves to the nearest buffer of that branch, so that it is clocked beside the other registers (run
# q20: u_fft.g_stage[5].u_out_gate.enable_reg at 211 ps at slow and 172.7 ps at typical, against 150). A
# move stays only where worst setup and worst hold stay met or no worse. Clock gates stay where they are.
proc move_slow_clock_pins {limit report} {
  set block [ord::get_db_block]
  set out [open $report w]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *lgcp* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew eq "" || $slew <= $limit} continue

    # The nearest buffer on the same net that drives a clock net. The net's own driver is no such buffer: taken for one,
    # it "moved" a pin to the net that it was on, which only sent the net to be routed again (run q44: 79 of 81 moves in
    # the second pass, and all 215 in passes 3 to 5)
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {$load eq $inst || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
      set output [[$load findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      lassign [$load getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} { set best $output; set best_distance $distance }
    }
    if {$best eq ""} {
      puts $out [format "%s/CLK slew %.3f ns on %s: no buffer on the net" [$inst getName] $slew [$net getName]]
      continue
    }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    $clock_pin disconnect
    $clock_pin connect $best
    set new_setup [sta::worst_slack_cmd max]
    set new_hold [sta::worst_slack_cmd min]
    if {$new_setup >= min($setup, 0.0) && $new_hold >= min($hold, 0.0)} {
      lappend ::eco_rewired_nets $net $best
      puts $out [format "%s/CLK slew %.3f ns: %s to %s, %.1f um away; worst setup %.3f ns, hold %.3f ns" \
        [$inst getName] $slew [$net getName] [$best getName] [expr {[ord::dbu_to_microns $best_distance]}] \
        [expr {$new_setup * 1e9}] [expr {$new_hold * 1e9}]]
      incr moved
    } else {
      $clock_pin disconnect
      $clock_pin connect $net
      puts $out [format "%s/CLK slew %.3f ns: kept on %s, the move gave setup %.3f ns and hold %.3f ns" \
        [$inst getName] $slew [$net getName] [expr {$new_setup * 1e9}] [expr {$new_hold * 1e9}]]
    }
  }
  close $out
  puts "move_slow_clock_pins: $moved clock pins moved"
  return $moved
}

# Registers that launch an output port short of the margin take their clock from an earlier leaf buffer
# nearby. The rows in front of the slot pin stack are full, so the output buffers stand up to 220 um from
# their pins (run q20) and a stronger register could only be had 200 um away (run q22). A move stays where
# the register's worst setup, in and out, gets better and its hold stays over the margin or no worse.
proc advance_port_registers {margin hold_margin radius report {floor ""}} {
  set block [ord::get_db_block]
  set out [open $report w]
  set earliest [advance_earliest $floor $out]
  set leaves [advance_clock_nets]

  set registers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $margin -to [all_outputs]] {
    foreach pin [[$path_end path] pins] {
      lassign [sta::sta_to_db_pin $pin] iterm
      if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      # The scan lockup latches lie on the paths to scan_out and have no CLK pin (run q59's second pass stopped on
      # scan_lockup_2 and 3, sg13g2_dllrq_1)
      if {![[$inst getMaster] isSequential]} continue
      if {[$inst findITerm CLK] eq "NULL"} break
      if {[lsearch -exact $registers $inst] < 0} { lappend registers $inst }
      break
    }
  }

  set moved [advance_each $registers $leaves $radius $earliest setup [list $hold_margin] $out]
  close $out
  puts "advance_port_registers: $moved of [llength $registers] registers moved to an earlier leaf"
  return $moved
}

# Clock nets with room under the fanout limit of 8, each as {net x y arrival root driver}, with the gate or port at the
# root of its buffers, since a register may only move within the branch of its own clock gate
proc advance_clock_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    if {$loads >= 8} continue
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y $arrival [clock_root $net] $inst]
  }
  return $leaves
}

# The earliest clock arrival an advance may give a register, `floor` ns ahead of the registers' median, written to the
# report; "" without a floor
proc advance_earliest {floor out} {
  if {$floor eq ""} { return "" }
  set earliest [expr {[median_of [dict values [register_arrivals clk_core]]] - $floor}]
  puts $out [format "no clock earlier than %.3f ns, %.3f ns ahead of the registers' median" $earliest $floor]
  return $earliest
}

# The clock nets a register may take: of its own root, within the radius, arriving `gain` ns or more before its clock
# pin and not before `earliest`. Returns {count nets}: how many are within reach, and those with room under the fanout
# limit and eco_advance_internal_max, nearest first. Every one is to be tried: from q29 to q35 only the six nearest
# were, and in q35 four of those six for up_out[34]_reg were level-6 nets already at the limit, so the nets further out
# (clknet_5_8_0 at 138 um, 0.18 ns earlier) were never judged. A net that drives tree buffers takes at most
# eco_advance_internal_max registers: in q34 the advance put 6 or 7 registers on each of clknet_5_0_0 to 5_3_0 and 3
# more on clknet_6_6_0, whose wires slowed every subtree below them, the west edge's own-slot input registers among
# them (clkbuf_6_6_0 to its leaf: 0.140 ns in q29, 0.159 ns in q34). Returns "" where the register is the last sink of
# its net, which stays, since a buffer that drives nothing has no route guide (DRT-0222, run q23).
proc advance_candidates {inst leaves radius earliest gain} {
  set net [[$inst findITerm CLK] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { incr sinks }
  }
  if {$sinks < 2} { return "" }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lassign [$inst getLocation] x y
  set root [clock_root $net]
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_x leaf_y leaf_arrival leaf_root leaf_inst
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_net eq $net || $leaf_root ne $root || $distance > [ord::microns_to_dbu $radius]} continue
    # The timer's arrival properties are in ns
    if {$leaf_arrival > $arrival - $gain} continue
    if {$earliest ne "" && [inst_pin_arrival $leaf_inst X] < $earliest} continue
    lappend candidates [list $distance $leaf_net]
  }
  set internal_max [expr {[info exists ::eco_advance_internal_max] ? $::eco_advance_internal_max : ""}]
  set nets {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    set leaf_net [lindex $candidate 1]
    if {[llength [$leaf_net getITerms]] >= 9} continue
    if {$internal_max ne "" && [internal_register_loads $leaf_net] >= $internal_max} continue
    lappend nets $leaf_net
  }
  return [list [llength $candidates] $nets]
}

# Registers whose data inputs fall short of the hold margin take their clock from an earlier net of their own branch
# within the radius, where their setup keeps the setup margin (or what it had, if less) and no path from them falls
# short of the hold margin: own-slot input registers whose rows hold no room for a pad (q36: u_regs.cfg_valid_reg/D;
# q37: own_dn[5]_reg/D; every pad "no room") or whose input buffer, made weaker, leaves setup short (own_dn[62]_reg/D,
# 0.047 ns). The net that brings hold nearest above the margin is taken, else the one with the most hold. Each move is
# judged without the new clock wire, which the next pass reads. Returns the number of registers moved.
proc advance_hold_registers {hold_margin setup_margin radius report {floor ""}} {
  set block [ord::get_db_block]
  set out [open $report w]
  set earliest [advance_earliest $floor $out]
  set leaves [advance_clock_nets]

  set registers {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr {$hold_margin * 1e-9}]] {
    lassign [sta::sta_to_db_pin [lindex [[$path_end path] pins] 0]] iterm
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    if {[lsearch -exact $registers $inst] < 0} { lappend registers $inst }
  }

  set moved [advance_each $registers $leaves $radius $earliest hold [list $hold_margin $setup_margin] $out]
  close $out
  puts "advance_hold_registers: $moved of [llength $registers] registers moved to an earlier net"
  return $moved
}

# Each register takes the candidate net that serves it best, judged on the timer's view without the new clock wire.
# For setup (margins {hold_margin}): the most setup, where it gains over 0.005 ns and hold keeps the margin or what it
# had. For hold (margins {hold_margin setup_margin}): where setup keeps its margin, or what it had if less, and hold
# gains at least eco_advance_hold_gain (0.002 ns where unset), the net that brings hold nearest above the margin, else
# the one with the most hold. Returns the number of registers moved.
proc advance_each {registers leaves radius earliest mode margins out} {
  lassign $margins hold_margin setup_margin
  set gain [expr {$mode eq "setup" ? 0.03 : 0.005}]
  # The judged hold gain that a hold advance needs (eco_advance_hold_gain, else 0.002 ns), since the new clock wire is
  # judged only in the next pass
  set hold_gain [expr {[info exists ::eco_advance_hold_gain] ? $::eco_advance_hold_gain : 0.002}]
  set moved 0
  foreach inst $registers {
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set found [advance_candidates $inst $leaves $radius $earliest $gain]
    if {$found eq ""} {
      puts $out [format "%s: kept as the last sink of %s" $name [$net getName]]
      continue
    }
    lassign $found count nets
    lassign [register_slacks $name] setup hold
    if {$mode eq "hold"} { set setup_floor [expr {min($setup, $setup_margin * 1e-9)}] }
    set best ""
    set best_setup $setup
    set best_hold $hold
    set best_met 0
    set tried 0
    foreach leaf_net $nets {
      incr tried
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      lassign [register_slacks $name] new_setup new_hold
      $clock_pin disconnect
      $clock_pin connect $net
      if {$mode eq "setup"} {
        set take [expr {$new_setup > $best_setup + 0.005e-9 && $new_hold >= min($hold, $hold_margin * 1e-9)}]
        set met 0
      } else {
        if {$new_setup < $setup_floor || $new_hold < $hold + $hold_gain * 1e-9} continue
        set met [expr {$new_hold >= $hold_margin * 1e-9}]
        set take [expr {($met && (!$best_met || $new_hold < $best_hold)) || (!$met && !$best_met && $new_hold > $best_hold)}]
      }
      if {$take} {
        set best $leaf_net
        set best_setup $new_setup
        set best_hold $new_hold
        set best_met $met
      }
    }
    if {$best eq "" && $mode eq "setup"} {
      puts $out [format "%s setup %.3f ns: kept on %s, %d of %d nets tried" $name [expr {$setup * 1e9}] [$net getName] \
        $tried $count]
      continue
    } elseif {$best eq ""} {
      puts $out [format "%s hold %.3f ns, setup %.3f ns: kept on %s, %d of %d nets tried" $name [expr {$hold * 1e9}] \
        [expr {$setup * 1e9}] [$net getName] $tried $count]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    lappend ::eco_rewired_nets $net $best
    if {$mode eq "setup"} {
      puts $out [format "%s setup %.3f to %.3f ns, hold %.3f ns: %s to %s" $name [expr {$setup * 1e9}] \
        [expr {$best_setup * 1e9}] [expr {$best_hold * 1e9}] [$net getName] [$best getName]]
    } else {
      puts $out [format "%s hold %.3f to %.3f ns, setup %.3f to %.3f ns: %s to %s" $name [expr {$hold * 1e9}] \
        [expr {$best_hold * 1e9}] [expr {$setup * 1e9}] [expr {$best_setup * 1e9}] [$net getName] [$best getName]]
    }
    incr moved
  }
  return $moved
}

# The registers on a clock net that also drives buffers of the tree, or 0 where it drives none
proc internal_register_loads {net} {
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] isSequential]} { incr registers } else { incr buffers }
  }
  return [expr {$buffers ? $registers : 0}]
}

# The one cell that a net drives, or "" where it drives none or several
proc sole_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# Own-slot port buffers move next to the register that drives or takes their port, or between it and the pin,
# where the rows have room: in run q24 the legalizer had put output buffers up to 220 um from both (up_out[35]:
# register 74 um from its pin, buffer 100 um east of it, 290 um of wire in all, -0.087 ns at sign-off). Sign-off
# wants a buffer between each port and its logic, so the buffer stays (run q26 removed it and failed port_buffers).
# A move is kept where it shortens the wire from register to buffer to pin. Returns the number of moves.
proc move_port_buffers {ports report} {
  set block [ord::get_db_block]
  set out [open $report w]
  set count 0
  # The worst output first, since the first ones take the room beside the stack
  set order {}
  foreach port $ports {
    set found [get_ports -quiet $port]
    if {$found eq ""} { error "move_port_buffers: no port $port" }
    if {[get_property $found direction] eq "input"} {
      lappend order [list [get_property $found slack_max] $port]
    } else {
      lappend order [list [endpoint_slack $found max] $port]
    }
  }
  foreach entry [lsort -real -index 0 $order] {
    set port [lindex $entry 1]
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [sole_load [$bterm getNet]]
      if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        puts $out "$port: not taken by a buffer alone, kept"
        continue
      }
      set register [sole_load [[$buffer findITerm X] getNet]]
      if {$register eq "" || ![[$register getMaster] isSequential]} {
        puts $out "$port: [$buffer getName] does not drive a register alone, kept"
        continue
      }
    } else {
      set drivers {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
      }
      set buffer [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : ""}]
      if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        puts $out "$port: not driven by a buffer, kept"
        continue
      }
      set register ""
      foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set register [$iterm getInst] }
      }
      if {$register eq ""} {
        puts $out "$port: [$buffer getName] is not driven by a register, kept"
        continue
      }
    }
    set pin_box [$bterm getBBox]
    set pin [list [$pin_box xMin] [$pin_box yMin]]
    set reg [$register getLocation]
    set here [$buffer getLocation]
    set length [wire_through $reg $here $pin]
    set best ""
    set best_length $length
    foreach centre [list $reg [list [expr {([lindex $reg 0] + [lindex $pin 0]) / 2}] \
                                     [expr {([lindex $reg 1] + [lindex $pin 1]) / 2}]] $pin] {
      $buffer setLocation {*}$centre
      set place [place_in_row $buffer [$buffer getMaster]]
      $buffer setLocation {*}$here
      if {$place eq ""} continue
      set new_length [wire_through $reg [lrange $place 0 1] $pin]
      if {$new_length < $best_length} {
        set best $place
        set best_length $new_length
      }
    }
    if {$best eq ""} {
      # No free room: the buffer trades places with a logic cell beside the register that has slack to spare
      set swap [swap_partner $buffer $reg $pin $length]
      if {$swap eq ""} {
        puts $out [format "%s: %s kept, %.1f um from register to pin, no closer room and no cell to trade with" \
          $port [$buffer getName] [ord::dbu_to_microns $length]]
        continue
      }
      lassign $swap gate gate_place new_length
      puts $out [format "%s: %s traded places with %s (%s), %.1f to %.1f um from register to pin" $port \
        [$buffer getName] [$gate getName] [[$gate getMaster] getName] [ord::dbu_to_microns $length] \
        [ord::dbu_to_microns $new_length]]
      incr count
      continue
    }
    set_master_in_row $buffer [$buffer getMaster] $best
    puts $out [format "%s: %s moved, %.1f to %.1f um from register to pin" $port [$buffer getName] \
      [ord::dbu_to_microns $length] [ord::dbu_to_microns $best_length]]
    incr count
  }
  close $out
  puts "move_port_buffers: $count of [llength $ports] port buffers moved"
  return $count
}

# A logic cell within eco_move_radius of the register, at least as wide as the buffer, on signal nets
# without ports, whose setup slack at slow is over eco_swap_slack, trades places with the buffer: the
# buffer takes its place, and the cell the nearest room to that place, within eco_swap_radius.
# The cell that gives the shortest wire from register to buffer to pin is taken, where that is shorter than
# now. Returns {cell place length}, or "" where none serves, with nothing changed.
proc swap_partner {buffer reg pin length} {
  set radius [ord::microns_to_dbu $::eco_move_radius]
  lassign $reg rx ry
  set width [[$buffer getMaster] getWidth]
  set block [ord::get_db_block]
  set candidates {}
  dict for {y cells} $::eco_row_cells {
    if {abs($y - $ry) > $radius} continue
    foreach entry $cells {
      lassign $entry x0 x1 name
      if {abs($x0 - $rx) > $radius || $x1 - $x0 < $width} continue
      set new_length [wire_through $reg [list $x0 $y] $pin]
      if {$new_length >= $length} continue
      lappend candidates [list $new_length $name]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate new_length name
    set gate [$block findInst $name]
    if {$gate eq "NULL" || [$gate getPlacementStatus] ne "PLACED"} continue
    set master [$gate getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    set free 1
    set output ""
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} { set free 0; break }
      if {[$iterm isOutputSignal]} { set output [$iterm getMTerm] }
    }
    if {!$free || $output eq ""} continue
    set slack [get_property [get_pins [$gate getName]/[$output getName]] slack_max]
    if {$slack eq "" || $slack < $::eco_swap_slack} continue

    # The buffer takes the cell's place; the cell takes the nearest room to its own place
    set gate_box [$gate getBBox]
    set gate_place [list [$gate_box xMin] [$gate_box yMin] [$gate getOrient]]
    set old_buffer [set_master_in_row $buffer [$buffer getMaster] $gate_place]
    set place [place_in_row $gate $master $::eco_swap_radius]
    if {$place eq ""} {
      set_master_in_row $buffer [$buffer getMaster] $old_buffer
      continue
    }
    set_master_in_row $gate $master $place
    return [list $gate $place $new_length]
  }
  return ""
}

# Manhattan length from a point through a second point to a third, in database units
proc wire_through {from via to} {
  lassign $from x0 y0
  lassign $via x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x0) + abs($y1 - $y0) + abs($x2 - $x1) + abs($y2 - $y1)}]
}

# A new cell at the nearest free row place to a point, within eco_move_radius, booked in the row map.
# Returns the instance, or "" where there is no room.
proc create_in_row {master name x y {radius ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  set place [place_in_row $inst $master $radius]
  if {$place eq ""} {
    odb::dbInst_destroy $inst
    return ""
  }
  lassign $place px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  dict lappend ::eco_row_cells [$box yMin] [list [$box xMin] [$box xMax] $name]
  return $inst
}

# Endpoints whose hold slack at fast is short of the margin get a delay cell in front of their data pin,
# beside the endpoint. The first cell that lifts hold
# to the margin while the endpoint's setup keeps the setup margin (or what it had, where it had less) is
# kept; where none reaches the margin, the one that lifts hold most within the setup margin. Run q24 missed
# hold by 8 ps at sign-off on own-slot inputs (dn_in[3] to own_dn[3]_reg/D, 7 endpoints), whose registers
# are clocked 0.12 ns after the mean arrival at fast while the input arrives at it. Returns the number of
# cells.
# Before any pad, an endpoint whose data pin is the only load of a buffer has that buffer swapped in place for a
# weaker buffer or a delay cell of no greater width (the cells of swap_cells, in that order): the rows beside
# 21 of the own-slot input registers of run q28 had no room for a pad, and 6 of them missed hold at sign-off
# (own_dn[60]_reg/D -0.009 ns), while their input buffers (sg13g2_buf_4) have a delay cell's width.
proc pad_hold_endpoints {margin setup_margin cells pass report {swap_cells {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set out [open $report w]
  set endpoints {}
  # SRAM inputs may keep a margin of their own (eco_hold_pad_sram_margin), and pads may stand up to
  # eco_hold_pad_radius um from the pin (the move radius where unset)
  set sram_margin [expr {[info exists ::eco_hold_pad_sram_margin] ? $::eco_hold_pad_sram_margin : $margin}]
  set radius [expr {[info exists ::eco_hold_pad_radius] ? $::eco_hold_pad_radius : ""}]
  set all_margin $margin
  set margin_any [expr {max($margin, $sram_margin)}]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin_any] {
    lassign [sta::sta_to_db_pin [lindex [[$path_end path] pins] 0]] iterm
    if {$iterm eq "" || $iterm eq "NULL"} continue
    lappend endpoints $iterm
  }
  set count 0
  foreach iterm $endpoints {
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $pin_name]
    set setup [endpoint_slack $pin max]
    set hold [endpoint_slack $pin min]
    set margin [expr {[[$inst getMaster] getName] in $::sram_masters ? $sram_margin : $all_margin}]
    if {$hold >= $margin * 1e-9} continue
    set setup_floor [expr {min($setup, $setup_margin * 1e-9)}]
    set net [$iterm getNet]
    # Only beside the endpoint: a pad beside the driver drives the whole wire, which the ECO judges without its
    # wires (run q27: a buf_1 beside an input buffer took 0.31 ns, and own_dn[33]_reg/D fell to -0.16 ns)
    # At the pin itself: an SRAM's origin stands up to 190 um from its address pins (run q28: a buf_1 pad at the
    # origin of u_binbuf.u_buf0.u_mem drove A_ADDR[6] at 0.941 ns of slew)
    set pin_box [$iterm getBBox]
    set spots [list [list [$pin_box xMin] [$pin_box yMin]]]
    set best ""
    set best_hold $hold
    set tried {}
    set floor_broken 0
    set driver [sole_buffer_driver $iterm]
    # A swap keeps the cell's place and wires, so the timer reads its setup as sign-off does, and it may keep a
    # smaller margin (eco_hold_swap_setup_margin) than a pad, whose new net is judged without wires
    set swap_margin [expr {[info exists ::eco_hold_swap_setup_margin] ? $::eco_hold_swap_setup_margin : $setup_margin}]
    set swap_floor [expr {min($setup, $swap_margin * 1e-9)}]
    if {$driver ne ""} {
      set driver_master [$driver getMaster]
      foreach cell [weaker_masters $driver_master $swap_cells] {
        set master [$db findMaster $cell]
        set place [place_in_row $driver $master 0.0]
        if {$place eq ""} {
          lappend tried "[$driver getName] to $cell no room"
          continue
        }
        set old_place [set_master_in_row $driver $master $place]
        set new_setup [endpoint_slack $pin max]
        set new_hold [endpoint_slack $pin min]
        set new_slew [get_property $pin slew_max]
        set_master_in_row $driver $driver_master $old_place
        lappend tried [format "%s to %s hold %.3f setup %.3f slew %.3f" [$driver getName] $cell \
          [expr {$new_hold * 1e9}] [expr {$new_setup * 1e9}] $new_slew]
        if {$new_setup < $swap_floor || ([info exists ::eco_hold_pad_slew] && $new_slew > $::eco_hold_pad_slew)} {
          set floor_broken 1
          break
        }
        if {$new_hold > $best_hold + 0.002e-9} {
          set best [list swap $master $place]
          set best_hold $new_hold
          set best_setup $new_setup
        }
        if {$new_hold >= $margin * 1e-9} break
      }
    }
    # A pad costs more setup than a weaker driver, so none is tried where a swap already broke the setup floor
    # or reached the margin
    set pad_cells [expr {$floor_broken || $best_hold >= $margin * 1e-9 ? {} : $cells}]
    foreach cell $pad_cells {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} { error "pad_hold_endpoints: no master $cell" }
      set name eco_hold_${pass}_$count
      set pad ""
      foreach spot $spots {
        set pad [create_in_row $master $name {*}$spot $radius]
        if {$pad ne ""} break
      }
      if {$pad eq ""} {
        lappend tried "$cell no room"
        continue
      }
      set driven [odb::dbNet_create $block eco_hold_net_${pass}_$count]
      $iterm disconnect
      $iterm connect $driven
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $driven
      pad_wire_load $pad $iterm $driven
      set new_setup [endpoint_slack $pin max]
      set new_hold [endpoint_slack $pin min]
      set new_slew [get_property $pin slew_max]
      lappend tried [format "%s hold %.3f setup %.3f slew %.3f" $cell [expr {$new_hold * 1e9}] [expr {$new_setup * 1e9}] \
        $new_slew]
      # Undone for now: the data pin goes back on its net, the cell and its net go
      $iterm disconnect
      $iterm connect $net
      set row_y [[$pad getBBox] yMin]
      dict set ::eco_row_cells $row_y [lrange [dict get $::eco_row_cells $row_y] 0 end-1]
      set pad_place [$pad getLocation]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $driven
      # The delay cells' outputs are slow: a pad that takes the pin past the slew limit is no fix (run q28:
      # dlygate4sd3_1 pads on u_binbuf.u_buf0.u_mem/A_ADDR[6] gave 0.941 ns at slow against the SRAM's 0.595)
      if {$new_setup < $setup_floor || ([info exists ::eco_hold_pad_slew] && $new_slew > $::eco_hold_pad_slew)} break
      if {$new_hold > $best_hold + 0.002e-9} {
        set best [list pad $master $pad_place]
        set best_hold $new_hold
        set best_setup $new_setup
      }
      if {$new_hold >= $margin * 1e-9} break
    }
    if {$best eq ""} {
      puts $out [format "%s hold %.3f ns, setup %.3f ns: kept (%s)" $pin_name [expr {$hold * 1e9}] \
        [expr {$setup * 1e9}] [join $tried ", "]]
      continue
    }
    lassign $best kind master place
    if {$kind eq "swap"} {
      set from [[$driver getMaster] getName]
      set_master_in_row $driver $master $place
      puts $out [format "%s hold %.3f to %.3f ns, setup %.3f to %.3f ns: %s %s to %s (%s)" $pin_name \
        [expr {$hold * 1e9}] [expr {$best_hold * 1e9}] [expr {$setup * 1e9}] [expr {$best_setup * 1e9}] \
        [$driver getName] $from [$master getName] [join $tried ", "]]
      incr count
      continue
    }
    set pad [create_in_row $master eco_hold_${pass}_$count {*}$place $radius]
    set driven [odb::dbNet_create $block eco_hold_net_${pass}_$count]
    $iterm disconnect
    $iterm connect $driven
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $driven
    pad_wire_load $pad $iterm $driven
    lappend ::eco_rewired_nets $net $driven
    puts $out [format "%s hold %.3f to %.3f ns, setup %.3f to %.3f ns: %s (%s)" $pin_name [expr {$hold * 1e9}] \
      [expr {$best_hold * 1e9}] [expr {$setup * 1e9}] [expr {$best_setup * 1e9}] [$master getName] [join $tried ", "]]
    incr count
  }
  close $out
  puts "pad_hold_endpoints: $count of [llength $endpoints] endpoints padded"
  return $count
}

# A pad's new net has no wires until the pass's reroute, so the timer reads it with only its pin's load; with
# eco_pad_wire_cap (pF per um) set, it takes the capacitance of a wire of the Manhattan distance from the pad to the
# pin. In run q40's third pass, pads of sg13g2_buf_1 that stood 71 to 97 um from their pins, judged at 0.053 to 0.066 ns
# of setup, read -0.07 to -0.01 ns at the next pass's start; a probe on that pass's database read 60 um of such a wire
# (10.4 fF) as 0.072 ns of setup.
proc pad_wire_load {pad iterm net} {
  if {![info exists ::eco_pad_wire_cap]} return
  lassign [$pad getLocation] px py
  set box [$iterm getBBox]
  set length [ord::dbu_to_microns [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]]
  set_load [expr {$length * $::eco_pad_wire_cap}] [get_nets [$net getName]]
}

# The buffer (sg13g2_buf_*) that drives a data pin and nothing else, or ""
proc sole_buffer_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} { return "" }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "" }
  return $driver
}

# The masters of a list that are slower than a buffer and no wider: weaker buffers, and delay cells
proc weaker_masters {master names} {
  set db [ord::get_db]
  regexp {_([0-9]+)$} [$master getName] -> strength
  set weaker {}
  foreach name $names {
    set candidate [$db findMaster $name]
    if {$candidate eq "NULL"} { error "weaker_masters: no master $name" }
    if {[$candidate getWidth] > [$master getWidth]} continue
    if {[regexp {^sg13g2_buf_([0-9]+)$} $name -> other] && $other >= $strength} continue
    lappend weaker $name
  }
  return $weaker
}

# Worst slack of the paths that end at one pin, in seconds
proc endpoint_slack {pin delay} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

# The cell or port that drives a clock net through its buffers
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst]; break }
    }
    if {$driver eq ""} { return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0] }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] &&
        ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Worst setup and hold slack of the paths into and out of one register
proc register_slacks {name} {
  set pins {}
  foreach pin {D SCD SCE} {
    set found [get_pins -quiet $name/$pin]
    if {$found ne ""} { lappend pins $found }
  }
  # Each search frees the path ends of the one before, so each is read at once
  set slacks {}
  foreach delay {max min} {
    set worst 1.0
    foreach path_end [find_timing_paths -path_delay $delay -from [get_cells $name]] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
    foreach path_end [find_timing_paths -path_delay $delay -to $pins -group_path_count 3 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
    lappend slacks $worst
  }
  return $slacks
}

# Each cell output whose slew at slow is over the limit gets the next stronger master of its family,
# where the kit has one. The timer sees each swap, so the rounds repeat until no output is over the limit
# or none can be sized further; one step alone left 16 pins over the Liberty limit at sign-off of run q19.
# Returns the number of swaps and lists them in the report, round by round.
proc size_slow_drivers {limit report {rounds 4}} {
  set out [open $report w]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    puts $out "round $round"
    set sized [size_slow_round $limit $out]
    incr total $sized
    if {$sized == 0} break
  }
  close $out
  puts "size_slow_drivers: $total swaps in [expr {min($round, $rounds)}] rounds"
  return $total
}

proc size_slow_round {limit out} {
  set db [ord::get_db]
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family strength]} continue
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $limit} continue
    set stronger ""
    foreach candidate {2 4 8 16} {
      if {$candidate <= $strength} continue
      set stronger [$db findMaster ${family}_$candidate]
      if {$stronger ne "NULL"} break
      set stronger ""
    }
    if {$stronger eq ""} {
      puts $out [format "%s %s slew %.3f ns, no stronger master" [$inst getName] [$master getName] $worst]
      continue
    }
    set place [place_in_row $inst $stronger]
    if {$place eq ""} {
      puts $out [format "%s %s slew %.3f ns, no room for %s" [$inst getName] [$master getName] $worst \
        [$stronger getName]]
      continue
    }
    set_master_in_row $inst $stronger $place
    puts $out [format "%s %s to %s, slew %.3f ns" [$inst getName] [$master getName] [$stronger getName] $worst]
    incr sized
  }
  return $sized
}

# Setup slack short of the margin, summed over the endpoints, in ns
proc setup_shortfall {margin} {
  set sum 0.0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set sum [expr {$sum + min(0.0, [$path_end slack] * 1e9 - $margin)}]
  }
  return $sum
}

# Cells that drive the worst setup paths get the next stronger master of their family, one at a time, and
# a swap stays only where it cuts the setup shortfall at slow, keeps the worst hold where it was, and, given
# hold_margin, keeps the hold of the paths through the cell at hold_margin ns, or where it was if less. The resizer cannot do this on
# the routed database (RSZ-0074, or a crash in the global router's callback). Without the last test, run q35's
# fourth pass took 27 own-slot input buffers one size up for their setup margin (input888 and input844 among
# them, which the third pass had weakened for hold), since the worst hold stood elsewhere at -0.005 ns; its
# final report read -0.009 ns of hold at own_dn[22]_reg/D behind input844.
proc size_setup_paths {margin rounds paths report {hold_margin ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set out [open $report w]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set tns [setup_shortfall $margin]
    set hold [expr {min(0.0, [sta::worst_slack_cmd min])}]
    puts $out [format "round %d: worst setup %.3f ns, shortfall %.3f ns" $round \
      [expr {[sta::worst_slack_cmd max] * 1e9}] $tns]

    # Drivers along the paths, worst path first
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                        -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        # By the timer's own pin: findITerm on the pin's full name misses every cell whose name holds a
        # bus index, which left every register of run q21 unsized (up_out[21]_reg, sdfrbpq_1 into 73 fF)
        lassign [sta::sta_to_db_pin $pin] iterm
        if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
      }
    }

    set kept 0
    foreach inst $drivers {
      # Cells that a later stage sized to their place in a chain keep their master (eco_sizing_skip, a pattern)
      if {[info exists ::eco_sizing_skip] && [regexp -- $::eco_sizing_skip [$inst getName]]} continue
      set master [$inst getMaster]
      if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family strength]} continue
      set stronger ""
      foreach candidate {2 4 8 16} {
        if {$candidate <= $strength} continue
        set stronger [$db findMaster ${family}_$candidate]
        if {$stronger ne "NULL"} break
        set stronger ""
      }
      if {$stronger eq ""} continue
      set growth [expr {[info exists ::eco_sizing_wire_growth] ? $::eco_sizing_wire_growth : ""}]
      set place [place_in_row $inst $stronger [move_radius $inst] $growth]
      if {$place eq ""} continue
      if {$hold_margin ne ""} { set own_hold [hold_through $inst] }
      set old_place [set_master_in_row $inst $stronger $place]
      set new_tns [setup_shortfall $margin]
      set new_hold [sta::worst_slack_cmd min]
      set keeps_own 1
      if {$hold_margin ne ""} {
        set keeps_own [expr {[hold_through $inst] >= min($own_hold, $hold_margin * 1e-9) - 1e-12}]
      }
      if {$new_tns > $tns + 1e-4 && $new_hold >= $hold && $keeps_own} {
        puts $out [format "%s %s to %s, shortfall %.3f ns" [$inst getName] [$master getName] [$stronger getName] \
          $new_tns]
        set tns $new_tns
        incr kept
      } else {
        set_master_in_row $inst $master $old_place
      }
    }
    incr total $kept
    if {$kept == 0} break
  }
  puts $out [format "end: worst setup %.3f ns, shortfall %.3f ns, %d cells sized" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [setup_shortfall $margin] $total]
  close $out
  puts "size_setup_paths: $total cells sized up"
  return $total
}

# The worst hold slack, in seconds, of the paths through the outputs of an instance, or 1.0 where none
proc hold_through {inst} {
  set worst 1.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    foreach path_end [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return $worst
}

# Cells that changed are legalized with every other cell held, and their nets routed again
proc reroute_changed_cells {level_dir before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 2 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  if {[info exists ::eco_full_reroute] && $::eco_full_reroute} {
    reroute_all $level_dir $before
    return
  }
  destroy_changed_wires $before

  # The routed nets already hold their tracks, so the nets to route again get each layer less the share
  # eco_route_share of the flow's adjustment, or every layer whole where the level sets none. With the flow's
  # shares, 3 gcells beside the west pins stayed over after 100 rounds (run q20), and the antenna rounds'
  # detailed route then refused the congested guides (DRT-0352).
  set scale [expr {[info exists ::eco_route_share] ? $::eco_route_share : 0.0}]
  foreach {layer share} $::route_adjustments {
    set_global_routing_layer_adjustment $layer [expr {$share * $scale}]
  }
  block_sram_crossings
  # Where the global route leaves congestion, the nets of the cells within 10 um of each congested gcell lose their
  # wires too and are routed again with it: run q35's third pass stopped with one track over on Metal5 in one gcell
  # after 100 rounds on 112 nets (GRT-0116), where a sized register's net met routed nets that held every other track.
  # Once is all: a second global route in the session writes the first one's gcells to its report again, though its
  # own overflow reads 0 (q35's second start of its third pass), so the detailed router judges the guides and refuses
  # congested ones (DRT-0352).
  set report $level_dir/reports/eco_congestion.rpt
  file delete -force $report
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $report -verbose
  set boxes [congestion_boxes $report]
  if {[llength $boxes]} {
    relieve_congestion $boxes 10.0
    global_route -congestion_iterations 100 -allow_congestion -verbose
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  release_congested_guides
  route_eco_nets $level_dir
}

# Every net loses its wires and is routed again as in the flow's own stages, with the flow's layer adjustments: the
# incremental global route of q60a's to q65's passes overflowed over the SRAMs and in the west column, against routed
# nets that hold their tracks, while probe p5 routed the database of q60a's second pass whole with no overflow
# With eco_keep_clock_wires set, a clock net keeps its wires unless a cell on it changed (before: the places of
# instance_places at the pass's start): in probe p7 the whole reroute of run q66's fifth pass moved the registers'
# clock arrivals by +0.13 ns on average (-0.29 to +0.36 ns), so that the own-slot inputs, timed from the register
# nearest the mean arrival, went from -0.055 ns to -0.15 ns of setup and internal hold to -0.065 ns
# A clock net at a port or a macro pin is routed again too: its wires join those pins off the grid, and the detailed
# router refused them once read back from a stage's database (probe p8, the first pass of the partition's fix stage
# on q66's database: DRT-1010, non-orthogonal wires on Metal3 at the SRAM clock taps
# sram_clock_tap_u_fft_u_delay0_u_mem_clock and sram_clock_tap_u_fft_u_delay1_u_mem_clock)
proc clock_net_at_fixed_pin {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

proc reroute_all {level_dir {before ""}} {
  set keep_clocks [expr {[info exists ::eco_keep_clock_wires] && $::eco_keep_clock_wires}]
  if {$keep_clocks && $before eq ""} { error "reroute_all: eco_keep_clock_wires needs the pass's starting places" }
  set changed [expr {$keep_clocks ? [changed_nets $before] : {}}]
  set destroyed 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {$keep_clocks && [$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]] &&
        ![clock_net_at_fixed_pin $net]} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {$keep_clocks} { puts "reroute_all: $kept clock nets keep their wires" }
  puts "reroute_all: $destroyed nets lose their wires"
  set_route_adjustments
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $level_dir/reports/eco_congestion.rpt \
    -verbose
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  release_congested_guides
  route_eco_nets $level_dir
}

# Detailed route of the nets without wires. Where markers stay after the level's iteration limit, the nets that they
# name and the nets of the cells beside them lose their wires, take a new global route and are routed again: in run
# q60a's third pass the router stood at 12 violations from its 45th iteration on, and v52's ECO had ended with 12
# shorts of one signal net against the Metal5 supply straps
proc route_eco_nets {level_dir} {
  set report $level_dir/reports/eco_drc.rpt
  set iterations [expr {[info exists ::eco_droute_iterations] ? $::eco_droute_iterations : 64}]
  set rounds [expr {[info exists ::eco_marker_rounds] ? $::eco_marker_rounds : 0}]
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  for {set round 1} {$round <= $rounds} {incr round} {
    set markers [drc_markers $report]
    if {![llength $markers]} return
    set boxes [lmap marker $markers { lindex $marker 1 }]
    set named 0
    foreach marker $markers {
      foreach name [lindex $marker 0] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr named }
      }
    }
    puts "route_eco_nets: round $round, [llength $markers] markers, $named named nets lose their wires"
    relieve_congestion $boxes 5.0
    global_route -congestion_iterations 100 -allow_congestion -verbose
    release_congested_guides
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  }
}

# The markers of a detailed route's report: the names of their nets and their box in microns
proc drc_markers {report} {
  if {![file exists $report]} { return {} }
  set in [open $report]
  set markers {}
  set nets {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $nets [list $x0 $y0 $x1 $y1]]
      set nets {}
    }
  }
  close $in
  return $markers
}

# The layers of eco_sram_crossing_layers get no tracks over the SRAMs in the ECO's global routes. The gaps between an
# SRAM's Metal4 obstructions count as tracks there, but no wire follows them across the SRAM: in q60a's third pass
# two nets took Metal4 guides over u_binbuf.u_buf0, and one of them (_00126_) ended in 12 shorts against the
# Metal5 supply straps there. The flow's own global route, with its full adjustments, took no such guide. The
# adjustment is 0.99, since this OpenROAD leaves the resources unchanged at 1.0 (its resource table reads the same).
proc block_sram_crossings {} {
  if {![info exists ::eco_sram_crossing_layers]} return
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    foreach layer $::eco_sram_crossing_layers {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 0.99
    }
  }
}

# The congested gcells of a global route's report, in microns; none where it has none or is missing
proc congestion_boxes {report} {
  if {![file exists $report]} { return {} }
  set in [open $report]
  set boxes {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $in
  return $boxes
}

# The signal nets of every cell within `reach` um of a congested gcell lose their wires, so that the global router
# may move them. Returns the number of nets.
proc relieve_congestion {boxes reach} {
  set nets {}
  set boxes_dbu [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [ord::microns_to_dbu [expr {$x0 - $reach}]] [ord::microns_to_dbu [expr {$y0 - $reach}]] \
      [ord::microns_to_dbu [expr {$x1 + $reach}]] [ord::microns_to_dbu [expr {$y1 + $reach}]]
  }]
  foreach inst [[ord::get_db_block] getInsts] {
    set bbox [$inst getBBox]
    foreach box $boxes_dbu {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
      }
      break
    }
  }
  # A congested gcell over an SRAM has no cells beside it, and the nets whose guides cross it lose their wires: in q63's
  # third pass detour83_near2149 kept its guide over u_binbuf.u_buf0, where Metal4 has no tracks, and ended in 12
  # shorts against the Metal5 supply straps
  set over {}
  foreach box $boxes_dbu {
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set bbox [$inst getBBox]
      if {$cx > [$bbox xMin] && $cx < [$bbox xMax] && $cy > [$bbox yMin] && $cy < [$bbox yMax]} { lappend over $box; break }
    }
  }
  if {[llength $over]} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach guide [$net getGuides] {
        set gbox [$guide getBox]
        set crossed 0
        foreach box $over {
          lassign $box x0 y0 x1 y1
          if {[$gbox xMax] > $x0 && [$gbox xMin] < $x1 && [$gbox yMax] > $y0 && [$gbox yMin] < $y1} { set crossed 1; break }
        }
        if {$crossed} { dict set nets [$net getName] $net; break }
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "relieve_congestion: [llength $boxes] gcells ([llength $over] over SRAMs), $destroyed nets lose their wires (reach $reach um)"
  return $destroyed
}

# Clock balance on the routed extraction
set ::eco_clock_cells 0
set ::eco_branch_index 0
#
# The tree builder balances its branches on placement wires, and the routes unbalance them: in q29's routed
# database the partition's registers arrive from 1.805 to 2.405 ns at slow (median 2.083), and the 198 registers
# over 2.25 ns hang on 31 leaves whose level-6 buffers stand 150 to 350 um away, south of the leaves, so that one
# routed stage takes 0.27 to 0.32 ns (probe of q29's final database). Flat timing of t14 with q29 reads 0.933 ns of
# skew across the levels against the limit of 0.6. These edits work on the extraction that the ECO reads, and a
# later pass judges them on the extraction of their own routes.

# The registers' clock arrivals at slow, in ns, as the port budgets count them, by pin object
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins { dict set times $pin [expr {[dict get $corners slow] * 1e9}] }
  return $times
}

# Mid arrival at slow, in ns, of the rising clock at a pin object, as the port budgets measure it
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get [lindex [dict values $times] 0] slow] * 1e9}]
}

proc inst_pin_arrival {inst pin} {
  return [pin_arrival [get_pins [$inst getName]/$pin]]
}

proc median_of {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { incr loads }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# A cell of the master ahead of one input pin, at the pin's cell (the legalizer moves it), on a clock net of its
# own. Returns the instance.
proc insert_ahead {iterm master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "insert_ahead: no master $master_name" }
  set net [$iterm getNet]
  set owner [$iterm getInst]
  set inst [odb::dbInst_create $block $master $name]
  lassign [$owner getLocation] x y
  $inst setLocation $x $y
  $inst setOrient [$owner getOrient]
  $inst setPlacementStatus PLACED
  set driven [odb::dbNet_create $block ${name}_clock]
  $driven setSigType CLOCK
  $iterm disconnect
  $iterm connect $driven
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $driven
  lappend ::eco_rewired_nets $net $driven
  return $inst
}

# Undoes insert_ahead
proc remove_ahead {inst iterm} {
  set driven [[$inst findITerm X] getNet]
  set net [[$inst findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  $iterm connect $net
  set ::eco_rewired_nets [lsearch -all -inline -not -exact $::eco_rewired_nets $driven]
  odb::dbNet_destroy $driven
}

# Worst setup and hold slack, in seconds, of the paths into and out of a set of cells (registers or SRAMs), named as
# the database names them
proc cells_slacks {names} {
  set setup 1.0
  set hold 1.0
  foreach name $names {
    set pins [get_pins -quiet -filter "direction == input" $name/*]
    foreach delay {max min} {
      set worst 1.0
      foreach path_end [find_timing_paths -path_delay $delay -from [get_cells $name] -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack])}]
      }
      if {[llength $pins]} {
        foreach path_end [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1] {
          set worst [expr {min($worst, [$path_end slack])}]
        }
      }
      if {$delay eq "max"} { set setup [expr {min($setup, $worst)}] } else { set hold [expr {min($hold, $worst)}] }
    }
  }
  return [list $setup $hold]
}

# An edit stands where the cells it touches keep their setup and hold slack, or the margin where they had more
proc edit_keeps_slack {before after setup_margin hold_margin} {
  lassign $before setup hold
  lassign $after new_setup new_hold
  return [expr {$new_setup >= min($setup, $setup_margin * 1e-9) - 1e-12 && $new_hold >= min($hold, $hold_margin * 1e-9) - 1e-12}]
}

# Slow-corner delay of each delay master, in ns, ahead of a branch buffer, as the mid arrival reads it: q30's branches
# came out on their routes 0.11 to 0.24 ns earlier than predicted from the kit's slow tables at 0.1 ns and 0.03 pF
# (dlygate4sd1_1 0.37, dlygate4sd2_1 0.45, dlygate4sd3_1 0.75 ns), and those without a delay cell 0.05 to 0.09 ns
# later than with 0.15 ns for the branch buffer and its wires. The first guess, which the next pass corrects.
set ::eco_delay_estimates {sg13g2_buf_4 0.10 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.28 sg13g2_dlygate4sd3_1 0.55}
# A new branch buffer and its wires to the leaves, at slow
set ::eco_branch_stage 0.22

# Late leaves of the register tree get a new branch: the leaves of one parent whose registers arrive more than
# `late` ns after the registers' median are driven by a new buffer at their centroid, which takes its clock
# from the tree buffer within `radius` um (with room under the fanout limit) whose arrival, with a delay cell
# where one is needed, brings them nearest the median. With guard set, a branch stands only where the registers of
# its leaves keep their slack or the margins on the timer's view, in which the new nets have no wires yet: on q29's
# final database that view put five branches 0.2 to 0.5 ns ahead of their predicted arrival and undid them for hold
# (probe), so the partition's ECO builds the branches without it, routes them and repairs timing on their
# extraction. Leaves and tree buffers are named by the patterns. Returns the number of branches.
proc rebranch_late_leaves {clock leaf_pattern node_pattern late radius branch_cell report {guard 1}} {
  set block [ord::get_db_block]
  set out [open $report a]
  set times [register_arrivals $clock]
  set target [median_of [dict values $times]]
  puts $out [format "registers %d, median %.3f ns, late over %.3f ns" [dict size $times] $target [expr {$target + $late}]]

  # Leaves and the arrivals of their registers
  set leaf_times {}
  set leaf_registers {}
  dict for {pin time} $times {
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![regexp $leaf_pattern [$driver getName]]} continue
    dict lappend leaf_times [$driver getName] $time
    dict lappend leaf_registers [$driver getName] [[$iterm getInst] getName]
  }

  # Late leaves by parent
  set groups {}
  dict for {name list} $leaf_times {
    set mean [mean_of $list]
    if {$mean <= $target + $late} continue
    set leaf [$block findInst $name]
    set parent [net_driver [[$leaf findITerm A] getNet]]
    if {$parent eq ""} continue
    dict lappend groups [$parent getName] [list $leaf $mean]
  }

  # Tree buffers that can feed a branch
  set nodes {}
  foreach inst [$block getInsts] {
    if {![regexp $node_pattern [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [net_loads $net] > 6} continue
    lappend nodes $inst
  }

  set branches 0
  set fed {}
  if {![info exists ::eco_branches]} { set ::eco_branches {} }
  # With a feed cell, each feed takes the clock through a buffer of its own beside the tree buffer, which then drives
  # only that buffer's short wire. In q34 clkbuf_3_0_0_clk_core_regs fed three branches of 280 to 296 um directly, and
  # its own stage to clkbuf_4_1_0_clk_core_regs rose from 0.130 ns (q29) to 0.273 ns: the west edge's own-slot input
  # registers below it came 0.257 ns later (own_dn[58]_reg, 2.129 to 2.386 ns; probe of the final databases) and set the
  # late end of the flat skew. The feed cell's own stage is taken into the prediction.
  set feed_cell [expr {[info exists ::eco_feed_cell] ? $::eco_feed_cell : ""}]
  set feed_stage [expr {$feed_cell ne "" ? $::eco_feed_stage : 0.0}]
  dict for {parent_name entries} $groups {
    set xs {}
    set ys {}
    set leaf_delay {}
    set registers {}
    set means {}
    foreach entry $entries {
      lassign $entry leaf mean
      lassign [$leaf getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend means $mean
      lappend leaf_delay [expr {[inst_pin_arrival $leaf X] - [inst_pin_arrival $leaf A]}]
      lappend registers {*}[dict get $leaf_registers [$leaf getName]]
    }
    set cx [expr {round([mean_of $xs])}]
    set cy [expr {round([mean_of $ys])}]
    # Branch buffer and its short wires to the leaves, as a level of the tree takes (q29: 0.12 to 0.13 ns), and the
    # leaves' own buffers as they are
    set downstream [expr {$::eco_branch_stage + [mean_of $leaf_delay]}]
    # Where every load of the parent is late, the parent itself takes the feed, since a buffer left without loads has
    # no route guide (DRT-0222 at clkbuf_6_30_0_clk_core_regs in q30's first run) and taking it out of the database
    # crashed the timer. It moves to free room within 60 um of the leaves' centroid; where there is none, it stays
    # and its stage to the leaves is taken as routed (in q30, which left every such parent in place, the parent of
    # 2.36 ns leaves still drove them at 2.37 ns over its 200 um wire).
    set parent [$block findInst $parent_name]
    set reuse [expr {[net_loads [[$parent findITerm X] getNet]] == [llength $entries]}]
    # A branch of an earlier pass behind its own delay cell keeps its feed, which the trim corrects: a new feed would
    # leave the delay cell without a load
    set feeder [net_driver [[$parent findITerm A] getNet]]
    if {$reuse && $feeder ne "" && ([string match *_delay* [$feeder getName]] || [string match *_feed [$feeder getName]])} {
      puts $out [format "%s: %d late leaves at %.3f ns, behind the delay cell %s: left to the trim" $parent_name \
        [llength $entries] [mean_of $means] [$feeder getName]]
      continue
    }
    set parent_place ""
    if {$reuse} {
      set here [$parent getLocation]
      $parent setLocation $cx $cy
      set parent_place [place_in_row $parent [$parent getMaster] 60]
      $parent setLocation {*}$here
      if {$parent_place eq ""} {
        lassign [$parent getLocation] cx cy
        set downstream [expr {[mean_of [lmap entry $entries { inst_pin_arrival [lindex $entry 0] X }]] - \
          [inst_pin_arrival $parent A]}]
      }
    }

    # The feed: a tree buffer and a delay cell (or none), the pair that lands nearest the median, with the wire
    # from the feed to the centroid at 0.6 ns a millimetre (q29: a routed clock stage of 280 um took 0.22 ns)
    set best ""
    set best_cost 1e9
    foreach node $nodes {
      if {[net_loads [[$node findITerm X] getNet]] > 6} continue
      # Two new branches at most on one tree buffer, whose own subtree takes the load of their wires; a parent that
      # took a new feed in this round feeds no other, since its arrival is not yet known
      if {[dict exists $fed [$node getName]] && [dict get $fed [$node getName]] >= 2} continue
      if {[lsearch -exact $::eco_branches [$node getName]] >= 0} continue
      lassign [$node getLocation] nx ny
      set distance [expr {[ord::dbu_to_microns [expr {abs($nx - $cx) + abs($ny - $cy)}]] / 1000.0}]
      if {$distance * 1000.0 > $radius} continue
      set arrival [expr {[inst_pin_arrival $node X] + $feed_stage}]
      foreach {master delay} [concat {none 0.0} $::eco_delay_estimates] {
        set predicted [expr {$arrival + 0.6 * $distance + $delay + $downstream}]
        set cost [expr {abs($predicted - $target) + 0.1 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $node $master $predicted $distance]
        }
      }
    }
    if {$best eq ""} {
      puts $out [format "%s: %d late leaves, no tree buffer within %.0f um" $parent_name [llength $entries] $radius]
      continue
    }
    lassign $best node master predicted distance
    # A feed that lands within half the tolerance of the median stands, and so does one that brings the leaves at
    # least 0.06 ns nearer while staying inside it: in q31 three groups (clkbuf_6_17_0, 6_18_0, 6_20_0) kept 2.26 ns
    # where their best feed gave 2.19 ns, against the median of 2.098 ns
    if {$predicted > $target + $late / 2 && ($predicted > $target + $late || $predicted > [mean_of $means] - 0.06)} {
      puts $out [format "%s: %d late leaves at %.3f ns, the best feed %s gives %.3f ns" $parent_name [llength $entries] \
        [mean_of $means] [$node getName] $predicted]
      continue
    }

    set before [cells_slacks $registers]
    set feed_net [[$node findITerm X] getNet]
    set tree_net $feed_net
    set tap ""
    if {$feed_cell ne ""} {
      set tap_name [expr {$reuse ? "${parent_name}_feed" : "eco_branch_[expr {$::eco_branch_index + 1}]_feed"}]
      set tap [odb::dbInst_create $block [[ord::get_db] findMaster $feed_cell] $tap_name]
      $tap setLocation {*}[$node getLocation]
      $tap setOrient [$node getOrient]
      $tap setPlacementStatus PLACED
      set feed_net [odb::dbNet_create $block ${tap_name}_clock]
      $feed_net setSigType CLOCK
      [$tap findITerm A] connect $tree_net
      [$tap findITerm X] connect $feed_net
    }
    set parent_net [[$parent findITerm X] getNet]
    set moved {}
    set old_input ""
    if {$reuse} {
      set name $parent_name
      set buffer $parent
      set branch_net $parent_net
      set old_input [[$parent findITerm A] getNet]
      [$parent findITerm A] disconnect
      [$parent findITerm A] connect $feed_net
      if {$parent_place ne ""} { set old_place [set_master_in_row $parent [$parent getMaster] $parent_place] }
    } else {
      set name eco_branch_[incr ::eco_branch_index]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] $name]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set branch_net [odb::dbNet_create $block ${name}_clock]
      $branch_net setSigType CLOCK
      [$buffer findITerm X] connect $branch_net
      [$buffer findITerm A] connect $feed_net
      foreach entry $entries {
        set leaf [lindex $entry 0]
        set input [$leaf findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $branch_net
        lappend moved [list $input $old]
      }
    }
    set delay_cell ""
    if {$master ne "none"} {
      set delay_cell [insert_ahead [$buffer findITerm A] $master ${name}_delay]
    }
    set after [cells_slacks $registers]
    set now [mean_of [lmap entry $entries { inst_pin_arrival [lindex $entry 0] X }]]
    if {$guard && ![edit_keeps_slack $before $after 0.05 0.03]} {
      if {$delay_cell ne ""} { remove_ahead $delay_cell [$buffer findITerm A] }
      if {$old_input ne ""} {
        [$parent findITerm A] disconnect
        [$parent findITerm A] connect $old_input
        if {$parent_place ne ""} { set_master_in_row $parent [$parent getMaster] $old_place }
      } else {
        foreach item $moved {
          lassign $item input old
          $input disconnect
          $input connect $old
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch_net
      }
      if {$tap ne ""} {
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $feed_net
      }
      puts $out [format "%s: %d leaves from %.3f to %.3f ns on %s via %s, undone: setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
        $parent_name [llength $entries] [mean_of $means] $now [$node getName] $master \
        [expr {[lindex $before 0] * 1e9}] [expr {[lindex $after 0] * 1e9}] [expr {[lindex $before 1] * 1e9}] [expr {[lindex $after 1] * 1e9}]]
      continue
    }
    foreach item $moved { lappend ::eco_rewired_nets [lindex $item 1] }
    if {$old_input ne ""} { lappend ::eco_rewired_nets $old_input }
    lappend ::eco_branches $name
    dict incr fed [$node getName]
    lappend ::eco_rewired_nets $tree_net $feed_net $branch_net
    puts $out [format "%s: %d leaves (%d registers) from %.3f ns to %s, fed by %s%s (%.0f um) via %s: predicted %.3f ns, \
      unrouted %.3f ns; setup %.3f to %.3f ns, hold %.3f to %.3f ns" $parent_name [llength $entries] [llength $registers] \
      [mean_of $means] $name [$node getName] [expr {$tap ne "" ? " through [$tap getName]" : ""}] \
      [expr {$distance * 1000.0}] $master $predicted $now \
      [expr {[lindex $before 0] * 1e9}] [expr {[lindex $after 0] * 1e9}] [expr {[lindex $before 1] * 1e9}] [expr {[lindex $after 1] * 1e9}]]
    incr branches
  }
  close $out
  puts "rebranch_late_leaves: $branches new branches"
  return $branches
}

# Branches that an earlier pass of this session built (their buffers listed in ::eco_branches) are judged on their
# routes: a branch whose registers arrive more than
# `tolerance` from the median gets the delay master nearest the delay still missing (one of the same width or
# narrower, in place) or one more delay cell. Returns the number of changes.
proc trim_branches {clock tolerance report {names ""}} {
  set block [ord::get_db_block]
  set out [open $report a]
  set times [register_arrivals $clock]
  set target [median_of [dict values $times]]
  set changes 0
  if {![info exists ::eco_branches]} { set ::eco_branches {} }
  if {$names eq ""} { set names $::eco_branches }
  foreach branch_name $names {
    set buffer [$block findInst $branch_name]
    set leaves {}
    set registers {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set leaf [$iterm getInst]
      # A register that an advance hung on the branch's own net counts as one of its registers: in q38 the hold advance
      # of the second pass put bin_valid_reg on clkbuf_6_30_0's net and u_binbuf.rounded_i[15]_reg on eco_branch_6's,
      # and the third pass stopped here ("invalid command name NULL", a register has no X pin)
      set output [$leaf findITerm X]
      if {$output eq "NULL"} {
        lappend registers [$leaf getName]
        continue
      }
      lappend leaves $leaf
      foreach sink [[$output getNet] getITerms] {
        if {[$sink getIoType] eq "INPUT"} { lappend registers [[$sink getInst] getName] }
      }
    }
    set arrivals {}
    foreach name $registers {
      set pin [get_pins -quiet $name/CLK]
      if {$pin ne ""} { lappend arrivals [pin_arrival $pin] }
    }
    if {![llength $arrivals]} continue
    set now [mean_of $arrivals]
    set error [expr {$now - $target}]
    set delay_cell [$block findInst [$buffer getName]_delay]
    if {abs($error) <= $tolerance} {
      puts $out [format "%s: %d registers at %.3f ns, median %.3f ns: kept" [$buffer getName] [llength $registers] $now $target]
      continue
    }
    # The options: another master for the delay cell (of no greater width) or one more delay cell ahead of the
    # branch, each judged by the kit's estimate of its delay. No cell is taken out: destroying a cell whose nets carry
    # extracted parasitics crashed the timer (q30's second run).
    set current 0.0
    set width 1e9
    if {$delay_cell ne "NULL"} {
      set current [dict get $::eco_delay_estimates [[$delay_cell getMaster] getName]]
      set width [[$delay_cell getMaster] getWidth]
    }
    set old [expr {$delay_cell eq "NULL" ? "none" : [[$delay_cell getMaster] getName]}]
    set best ""
    set best_gap [expr {abs($error)}]
    foreach {master delay} $::eco_delay_estimates {
      if {$delay_cell ne "NULL" && [[[ord::get_db] findMaster $master] getWidth] <= $width && $master ne $old} {
        set gap [expr {abs($error + $delay - $current)}]
        if {$gap < $best_gap} { set best [list swap $master]; set best_gap $gap }
      }
      set gap [expr {abs($error + $delay)}]
      if {$gap < $best_gap} { set best [list add $master]; set best_gap $gap }
    }
    if {$best eq ""} {
      puts $out [format "%s: %d registers at %.3f ns, median %.3f ns: no nearer delay than %s" [$buffer getName] \
        [llength $registers] $now $target $old]
      continue
    }
    set before [cells_slacks $registers]
    set input [$buffer findITerm A]
    lassign $best action master
    if {$action eq "add"} {
      set ahead [expr {$delay_cell eq "NULL" ? $input : [$delay_cell findITerm A]}]
      insert_ahead $ahead $master [$buffer getName]_delay[expr {$delay_cell eq "NULL" ? "" : "_[incr ::eco_clock_cells]"}]
    } else {
      $delay_cell swapMaster [[ord::get_db] findMaster $master]
      lappend ::eco_rewired_nets [[$delay_cell findITerm A] getNet] [$input getNet]
    }
    set best "$action $master"
    set after [cells_slacks $registers]
    puts $out [format "%s: %d registers at %.3f ns, median %.3f ns: delay %s, %s; setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
      [$buffer getName] [llength $registers] $now $target $old $best [expr {[lindex $before 0] * 1e9}] \
      [expr {[lindex $after 0] * 1e9}] [expr {[lindex $before 1] * 1e9}] [expr {[lindex $after 1] * 1e9}]]
    incr changes
  }
  close $out
  puts "trim_branches: $changes changes"
  return $changes
}

# SRAM clock pins that arrive more than `floor` ns ahead of the registers' median get a delay cell ahead of their
# tap buffer, the longest that passes the floor by at most 0.1 ns, where the SRAM keeps its slack or the margins (q29's SRAM
# taps came 0.16 to 0.43 ns ahead of the partition's mean in flat timing of t14, u_fft.u_delay0 the earliest).
# Returns the number of cells.
proc delay_early_srams {clock masters floor setup_margin report {hold_margin 0.03}} {
  set block [ord::get_db_block]
  set out [open $report a]
  set target [median_of [dict values [register_arrivals $clock]]]
  set wanted [expr {$target - $floor}]
  # A tap acts once it is eco_sram_step ns short of the floor (0.1 where unset): q34 left u_fft.u_delay1.u_mem 0.28 ns
  # ahead of its partition's mean in flat timing of t16, short of its floor by less than 0.1 ns, and it set the early end
  set step [expr {[info exists ::eco_sram_step] ? $::eco_sram_step : 0.1}]
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set name [$inst getName]
    set clock_pin [$inst findITerm A_CLK]
    for {set round 1} {$round <= 3} {incr round} {
      set arrival [inst_pin_arrival $inst A_CLK]
      set missing [expr {$wanted - $arrival}]
      if {$missing < $step} break
      set tap [net_driver [$clock_pin getNet]]
      if {$tap eq ""} break
      set before [cells_slacks [list $name]]
      set placed ""
      set longest_first [lsort -real -decreasing -index 1 [lmap {master delay} $::eco_delay_estimates { list $master $delay }]]
      foreach pair $longest_first {
        lassign $pair master delay
        if {$delay > $missing + 0.1} continue
        set cell [insert_ahead [$tap findITerm A] $master eco_sram_delay_[incr ::eco_clock_cells]]
        set after [cells_slacks [list $name]]
        if {$hold_margin eq "" ? [edit_keeps_slack [list [lindex $before 0] 1.0] [list [lindex $after 0] 1.0] $setup_margin 0] \
              : [edit_keeps_slack $before $after $setup_margin $hold_margin]} { set placed $master; break }
        remove_ahead $cell [$tap findITerm A]
      }
      if {$placed eq ""} {
        puts $out [format "%s at %.3f ns, floor %.3f ns: no delay cell keeps its slack" $name $arrival $wanted]
        break
      }
      puts $out [format "%s at %.3f ns, floor %.3f ns: %s ahead of %s, now %.3f ns" $name $arrival $wanted $placed \
        [$tap getName] [inst_pin_arrival $inst A_CLK]]
      incr cells
    }
  }
  close $out
  puts "delay_early_srams: $cells delay cells"
  return $cells
}

# The spine's taps and the head's root are balanced with delay cells of about 0.12 ns at the least (q29 with t14:
# the partitions' means 3.918 to 4.073 ns and the head's 3.957 in flat timing, after the ECO's balance left
# u_quad2 0.167 ns early). Each chain of delay cells is trimmed towards the median of the five means by giving
# one of its cells another delay master of no greater width, in place, while that brings its mean nearer by over
# 0.01 ns. Returns the number of changes.
proc trim_clock_spine {clock block_latency tolerance masters report} {
  set block [ord::get_db_block]
  set out [open $report a]
  set chains {}
  foreach tap [spine_taps] {
    dict set chains [$tap getName] [list tap $tap "^[$tap getName]_delay_"]
  }
  dict set chains head [list head "" {^head_clock_delay_}]

  proc chain_value {kind tap clock block_latency} {
    if {$kind eq "head"} { return [expr {[mean_clock_arrival $clock slow]}] }
    return [expr {[inst_pin_arrival $tap X] + $block_latency}]
  }
  set values {}
  dict for {name chain} $chains {
    lassign $chain kind tap pattern
    dict set values $name [chain_value $kind $tap $clock $block_latency]
  }
  set target [median_of [dict values $values]]
  puts $out [format "target %.3f ns: %s" $target [join [lmap {name value} $values { format "%s %.3f" $name $value }]]]

  set changes 0
  dict for {name chain} $chains {
    lassign $chain kind tap pattern
    for {set step 1} {$step <= 4} {incr step} {
      set value [chain_value $kind $tap $clock $block_latency]
      set error [expr {$value - $target}]
      if {abs($error) <= $tolerance} break
      set cells {}
      foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend cells $inst }
      }
      set best ""
      set best_error [expr {abs($error) - 0.01}]
      foreach cell $cells {
        set master [$cell getMaster]
        # No cell is taken out: destroying a cell whose nets carry extracted parasitics crashed the timer (q30's
        # second run, in the partition's clock balance)
        foreach other $masters {
          set candidate [[ord::get_db] findMaster $other]
          if {$other eq [$master getName] || [$candidate getWidth] > [$master getWidth]} continue
          $cell swapMaster $candidate
          set trial [expr {[chain_value $kind $tap $clock $block_latency] - $target}]
          $cell swapMaster $master
          if {abs($trial) < $best_error} {
            set best [list swap $cell $other]
            set best_error [expr {abs($trial)}]
          }
        }
      }
      if {$best eq ""} break
      lassign $best action cell other
      set cell_name [$cell getName]
      set old [[$cell getMaster] getName]
      $cell swapMaster [[ord::get_db] findMaster $other]
      puts $out [format "%s at %.3f ns: %s %s (%s)%s, now %.3f ns" $name $value $action $cell_name $old \
        [expr {$action eq "swap" ? " to $other" : ""}] [chain_value $kind $tap $clock $block_latency]]
      incr changes
    }
  }
  close $out
  puts "trim_clock_spine: $changes changes"
  return $changes
}
