# The trim stage: the last repair of a level on its routed database. Its passes run the ECO's own steps (eco_pass), each
# routing only the nets that it changed and keeping the other wires, clock wires included, and the session times the
# slow, typical and fast corners, as sign-off does, where the stages before it time the slow and fast corners only.
# Ahead of the ECO's steps, a pass splits each clock-tree leaf that has a clock pin over the clock slew bar at typical,
# and gives a stronger master to each cell whose output takes a macro input over the macro slew bar at slow.
# The level's script sets trim_passes, trim_met_guard, trim_clock_slew, trim_split_radius, trim_macro_slew,
# trim_macro_buffer and trim_antenna_rounds.

# The trim session's corners: slow, typical and fast. trim_level puts this in the place of the flow's own
# read_corner_libs (flow/lib/common.tcl), which reads the slow and fast corners only, for this session alone.
proc read_trim_corner_libs {macros} {
  set ::level_corners {slow slow typ typ fast fast}
  define_corners slow typ fast
  foreach role {slow typ fast} {
    read_liberty -corner $role [kit_cell_lib $role]
    foreach name $macros {
      read_liberty -corner $role [macro_lib $name $role]
    }
  }
}

# The larger of a pin's rise and fall slews at one corner, in ns, or "" where the timer has none
proc corner_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 4]]
      if {![string is double -strict $text]} { error "corner_slew: no slew at [get_full_name $pin] ($edge, $corner): '$text'" }
      if {$worst eq "" || $text > $worst} { set worst $text }
    }
  }
  return $worst
}

# The clock pins of registers and clock gates whose slew at typical is over the bar (ns), as {iterm slew net} lists
proc slow_clock_pins {bar} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} { error "slow_clock_pins: the timer has no pin [$inst getName]/CLK" }
    set slew [corner_slew $pin typ]
    if {$slew > $bar} { lappend found [list $iterm $slew [$iterm getNet]] }
  }
  return $found
}

# The macro input pins whose slew at slow is over the bar (ns), as {iterm slew} pairs
proc slow_macro_inputs {bar} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [corner_slew $pin slow]
      if {$slew > $bar} { lappend found [list $iterm $slew] }
    }
  }
  return $found
}

# The next stronger master of a cell's family (name ending in _N) that the library has, or ""
proc stronger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family strength]} { return "" }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" [$candidate getName] -> value]} continue
      if {$value <= $strength || [lsearch -exact $::kit_dont_use [$candidate getName]] >= 0} continue
      if {$best eq "" || $value < $best_value} { set best $candidate; set best_value $value }
    }
  }
  return $best
}

# A cell takes the next stronger master of its family where it fits within its move radius, and the wires of its nets
# go. Returns 1 where it did, and writes the outcome to the report.
proc strengthen_cell {inst out why} {
  set old [$inst getMaster]
  set master [stronger_master $old]
  if {$master eq ""} {
    puts $out "[$inst getName] ($why): [$old getName] has no stronger master"
    return 0
  }
  set place [place_in_row $inst $master [move_radius $inst]]
  if {$place eq ""} {
    puts $out "[$inst getName] ($why): no room for [$master getName]"
    return 0
  }
  set_master_in_row $inst $master $place
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend ::eco_rewired_nets $net
  }
  puts $out "[$inst getName] ($why): [$old getName] to [$master getName]"
  return 1
}

# Each clock-tree leaf net with a clock pin over the bar at typical is split once (split_leaf with no length, so that
# its registers fall in two groups by place), or, where its parent has no room or the split finds no place, its driver
# takes a stronger master. A pin on a net that also drives tree buffers moves to one of them (move_to_nearest_leaf).
# Returns the number of edits.
proc trim_clock_leaves {bar radius pass report} {
  set out [open $report w]
  set done {}
  set count 0
  foreach entry [slow_clock_pins $bar] {
    lassign $entry iterm slew net
    set name [$net getName]
    puts $out [format "%s/CLK %.1f ps at typical on %s" [[$iterm getInst] getName] [expr {$slew * 1000}] $name]
    # A pin that an earlier split of this pass moved is judged again in the next pass, on its new net's routes
    if {[$iterm getNet] ne $net} {
      puts $out "  moved by an earlier split of this pass"
      continue
    }
    if {[leaf_registers $net] eq ""} {
      incr count [move_to_nearest_leaf $iterm $net $out]
      continue
    }
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set driven [split_leaf $net 0 $radius eco_clktrim_${pass}_$count $out]
    if {$driven ne ""} {
      incr count
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [strengthen_cell $driver $out "drives $name"]} {
      lappend ::eco_rewired_nets [[$driver findITerm A] getNet]
      incr count
    }
  }
  close $out
  puts "trim_clock_leaves: $count edits"
  return $count
}

# A clock pin on a net that also drives tree buffers moves to the net of the nearest of those buffers that drives fewer
# than 8 pins (the kit's fanout limit), and stays there only where worst setup and worst hold at every corner of the
# session stay met or no worse. The pin was judged at typical, where the ECO's move_slow_clock_pins judges at slow: in
# the top probe t300p, u_combiner.g_lane[1].u_lane.operand_uq[5]_reg/CLK read 153.4 ps at typical, on a net that drives
# six leaf buffers and that register, and the ECO's step, at 0.2 ns at slow, left it. Returns 1 where the pin moved.
# The search for the nearest buffer repeats that of move_slow_clock_pins, with the fanout room added; one procedure for
# both would change flow/lib/eco.tcl, and with it the keys of the ECO and fix stages, whose databases it would rebuild.
proc move_to_nearest_leaf {iterm net out} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach load_pin [$net getITerms] {
    if {[$load_pin getIoType] ne "INPUT"} continue
    set load [$load_pin getInst]
    if {$load eq $inst || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    set output [[$load findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 8} continue
    lassign [$load getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $output; set best_distance $distance }
  }
  if {$best eq ""} {
    puts $out "  [$net getName] drives tree buffers, none of which has room under the fanout limit: pin kept"
    return 0
  }
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  $iterm disconnect
  $iterm connect $best
  set new_setup [sta::worst_slack_cmd max]
  set new_hold [sta::worst_slack_cmd min]
  if {$new_setup >= min($setup, 0.0) && $new_hold >= min($hold, 0.0)} {
    lappend ::eco_rewired_nets $net $best
    foreach changed [list $net $best] {
      set wire [$changed getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts $out [format "  moved to %s, %.1f um away; worst setup %.3f ns, hold %.3f ns" [$best getName] \
      [ord::dbu_to_microns $best_distance] [expr {$new_setup * 1e9}] [expr {$new_hold * 1e9}]]
    return 1
  }
  $iterm disconnect
  $iterm connect $net
  puts $out [format "  kept on %s: the move to %s gave setup %.3f ns and hold %.3f ns" [$net getName] [$best getName] \
    [expr {$new_setup * 1e9}] [expr {$new_hold * 1e9}]]
  return 0
}

# A buffer of the master at the nearest row place to the driver of a net, within the radius (um), takes over the net;
# the driver then drives only the buffer. Returns 1 where it did, and writes the outcome to the report.
proc buffer_after_driver {output master_name radius name out why} {
  set driver [$output getInst]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "buffer_after_driver: no master $master_name" }
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$driver getLocation] x y
  set place [row_place_near $buffer $master $x $y $radius]
  if {$place eq ""} {
    odb::dbInst_destroy $buffer
    puts $out "[$driver getName] ($why): no room for $master_name within $radius um"
    return 0
  }
  lassign $place x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set box [$buffer getBBox]
  dict lappend ::eco_row_cells [$box yMin] [list [$box xMin] [$box xMax] $name]
  set net [$output getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  buffer_driven_net $output $buffer ${name}_net
  puts $out [format "%s (%s): %s at %.1f %.1f takes over %s" [$driver getName] $why $name [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [$net getName]]
  return 1
}

# The driver of each macro input over the bar at slow takes a stronger master, or, where its family has none or there is
# no room for it, a buffer of trim_macro_buffer beside it takes over the net (a hold pad's delay cell has no stronger
# master, and the buffer adds to the pin's hold). Returns the number of edits.
proc trim_macro_inputs {bar pass report} {
  set out [open $report w]
  set count 0
  set done {}
  foreach entry [slow_macro_inputs $bar] {
    lassign $entry iterm slew
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set driver [net_driver [$iterm getNet]]
    puts $out [format "%s %.3f ns at slow, driven by %s" $pin_name $slew [expr {$driver eq "" ? "a port" : [$driver getName]}]]
    if {$driver eq "" || [dict exists $done [$driver getName]]} continue
    dict set done [$driver getName] 1
    if {[strengthen_cell $driver $out "drives $pin_name"]} {
      incr count
      continue
    }
    set output ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] eq [$iterm getNet]} { set output $candidate }
    }
    incr count [buffer_after_driver $output $::trim_macro_buffer 50 eco_trim_buffer_${pass}_$count $out \
      "drives $pin_name"]
  }
  close $out
  puts "trim_macro_inputs: $count edits"
  return $count
}

# The passes, from the database of the stage `from`; each extracts, judges and repairs as above, and the stage ends
# with its own extraction, the antenna rounds and the trim database
proc trim_level {level_dir libs from} {
  global trim_passes trim_met_guard trim_clock_slew trim_split_radius trim_macro_slew trim_antenna_rounds
  proc ::read_corner_libs {macros} [info body ::read_trim_corner_libs]
  read_level_state $level_dir $from $libs
  # Antenna diodes hang on clock leaves too, and are no registers there
  set ::fix_diode_masters [list [[ord::get_db] findMaster sg13g2_antennanp]]
  set ::eco_full_reroute 0
  set ::eco_keep_clock_wires 1
  foreach pass $trim_passes {
    pass_reports $level_dir trim_pass$pass
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set clock_pins [llength [slow_clock_pins $trim_clock_slew]]
    set macro_pins [llength [slow_macro_inputs $trim_macro_slew]]
    puts [format "trim pass %s: setup %.3f ns, hold %.3f ns, %d clock pins and %d macro inputs over their bars" $pass \
      $setup $hold $clock_pins $macro_pins]
    if {$setup >= $trim_met_guard && $hold >= $trim_met_guard && $clock_pins == 0 && $macro_pins == 0} break

    remove_fillers
    build_row_space
    set before [instance_places]
    set ::eco_rewired_nets {}
    set own_edits [trim_clock_leaves $trim_clock_slew $trim_split_radius $pass \
      $level_dir/reports/trim_clock_leaves_$pass.txt]
    incr own_edits [trim_macro_inputs $trim_macro_slew $pass $level_dir/reports/trim_macro_inputs_$pass.txt]
    set edits [eco_pass $level_dir $pass]
    # A pass whose ECO steps changed nothing routes its own edits
    if {$edits == 0 && $own_edits > 0} { reroute_changed_cells $level_dir $before }
    if {$edits + $own_edits == 0} break
  }
  extract_level $level_dir trim_end
  write_timing_report $level_dir/reports/trim_end.txt
  repair_routed_antennas $level_dir $trim_antenna_rounds
  write_stage $level_dir trim
}
