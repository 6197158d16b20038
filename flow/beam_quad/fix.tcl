# beam_quad: the last repair passes, on the ECO's routed database, with repeaters on long pass-through nets

source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/cts.tcl
source flow/lib/eco.tcl
source flow/lib/final.tcl
source flow/beam_quad/setup.tcl
source flow/beam_quad/closure.tcl

source flow/lib/repair.tcl

# The ECO's own settings
stage_settings flow/beam_quad/eco.tcl eco_level

# Passes of this stage, numbered on from the ECO's so that the cells and reports they add keep names of their own.
# Each judges the database on its own extraction and repairs it as an ECO pass does. In a pass that routes the whole
# partition again, from the second pass on, a clock net keeps its wires unless a cell on it changed (eco_keep_clock_wires in
# flow/lib/eco.tcl, reroute_all). The first pass routes the clock nets again as well, since the wires read back from
# the ECO's database do not serve: kept there, in probe p8 on q66's database, the detailed route went from 52,998 to
# 37,717 violations in three iterations, where the ECO's own passes went from 18,195 to 6,892, and stopped with broken
# connections on 20 clock nets (DRT-0206, checkConnectivity), clknet_0_clk_core among them.
# Only the first pass routes the whole partition: the later ones route the nets that they changed and keep the others'
# wires (eco_full_reroute 0, the ECO's incremental route with its marker rounds). In p8 the whole reroute of the second
# pass, with the clock nets kept, took the partition from -0.086 ns as judged (TNS -0.33 ns, hold met) to -0.285 ns
# (TNS -4.21 ns) at the third pass's start, worst at final_peak_valid[0]_reg/D and own_dn[56]_reg/D, so the routes of
# unchanged nets are kept once the edits are few (326 in p8's first pass, 45 in its second).
# Up to five passes: the second judges the first's repeaters on their routes, and each later one the edits before it.
set fix_passes {6 7 8 9 10}
set fix_full_passes 1
# A pass after the first is not run once the layout meets setup at slow and hold at fast by this much (ns) on the
# stage's own extraction: every pass routes again, and in q71 and q74 the later passes moved the worst setup by up to
# 0.35 ns either way. The flow's final report read within 0.008 ns of sign-off's slack in q73 (-0.264 against
# -0.264 ns of setup, -0.019 against -0.012 ns of hold).
set fix_met_guard 0.01

# A pass-through net whose path falls short of the sizing margin at slow, and whose pins lie more than 400 um apart,
# gets a repeater between its two buffers. The pass-through budget is 1.0 ns from pin to pin; in probe p7 (the
# fifth pass of run q66's ECO, from its fourth pass's checkpoint) dn_in[194] to dn_out[125] missed it by 0.145 ns: its
# input buffer (sg13g2_buf_4) drove 0.395 pF over 1,240 um from the west edge to the east edge, 0.412 ns, the wire
# took 0.324 ns and the output buffer 0.345 ns at an input slew of 0.846 ns. The ECO's sizing cannot shorten the wire.
# Split in two, each part has about a quarter of the wire's delay and its share of the load (an estimate, since a new
# net has no extraction until the next pass).
set fix_repeater_cell sg13g2_buf_8
set eco_sizing_skip {^eco_repeater_}
set fix_repeater_length 400
set fix_repeater_radius 150
set fix_diode_masters [list [[ord::get_db] findMaster sg13g2_antennanp]]

# The input buffer of a pass-through net that ends in a repeater gets the repeater's master where it is weaker and
# there is room; the repeater then stands where each drives a share of the wire in proportion to its strength. In q73
# dn_in[189] to dn_out[120] missed by 0.264 ns at sign-off, where the ECO had sized the repeater eco_repeater_6_10 up to
# sg13g2_buf_16 halfway along, behind the sg13g2_buf_4 input buffer through_in_dn_in_189_, which then drove 344 fF.
# The edge columns are full: in probe smoke on q80's clock-tree stage no input buffer had room for an sg13g2_buf_8
# within its move radius, so the repeaters stand a third of the way along. The ECO's sizing leaves the repeaters alone
# in this stage (eco_sizing_skip below). Only a pass that routes the whole partition again resizes an input buffer: in
# q81 an input buffer resized in the second pass, whose route takes only the changed nets, left its input pin's net
# unconnected (DRT checkConnectivity break on up_in[132], then a crash of the router).
proc strength {master} {
  if {![regexp {_([0-9]+)$} [$master getName] -> value]} { error "strength: no drive strength in [$master getName]" }
  return $value
}

proc match_input_buffer {driver master out} {
  set old [$driver getMaster]
  if {[strength $old] >= [strength $master]} return
  set place [place_in_row $driver $master [move_radius $driver]]
  if {$place eq ""} {
    puts $out [format "%s: no room for %s" [$driver getName] [$master getName]]
    return
  }
  set_master_in_row $driver $master $place
  puts $out [format "%s: %s to %s" [$driver getName] [$old getName] [$master getName]]
}

# Repeaters along the pass-through nets that are short of the margin (ns). Returns the number of repeaters.
proc repeat_through_nets {margin master_name length radius pass report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "repeat_through_nets: no master $master_name" }
  set reach [ord::microns_to_dbu $length]
  set out [open $report w]
  set count 0
  foreach driver [$block getInsts] {
    if {![string match through_in_* [$driver getName]]} continue
    set output [$driver findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    # Antenna diodes on the net are no loads here: they stay on the net that the repeater drives (in q68 two hung on the
    # worst pass-through net, dn_in[202] to dn_out[133], at -0.22 ns, which therefore got no repeater)
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || [[$iterm getInst] getMaster] in $::fix_diode_masters} continue
      lappend loads $iterm
    }
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    # A net that already ends in a repeater keeps it, and its input buffer is made as strong as the repeater
    if {[string match eco_repeater_* [$load getName]]} {
      if {$::eco_full_reroute} { match_input_buffer $driver [$load getMaster] $out }
      continue
    }
    lassign [$driver getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$span <= $reach} continue
    set pin [get_pins -quiet [$driver getName]/X]
    if {$pin eq ""} { error "repeat_through_nets: the timer has no pin [$driver getName]/X" }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack]} {
      error "repeat_through_nets: no setup slack at [$driver getName]/X"
    }
    if {$slack >= $margin} continue

    # The repeater stands where the input buffer and it drive equal shares of the wire for their strengths: halfway
    # behind a buffer as strong as itself, a third of the way behind one of half its strength
    if {$::eco_full_reroute} { match_input_buffer $driver $master $out }
    set share [expr {double([strength [$driver getMaster]]) / ([strength [$driver getMaster]] + [strength $master])}]
    set name eco_repeater_${pass}_$count
    set repeater [odb::dbInst_create $block $master $name]
    set place [row_place_near $repeater $master [expr {round($x0 + $share * ($x1 - $x0))}] \
      [expr {round($y0 + $share * ($y1 - $y0))}] $radius]
    if {$place eq ""} {
      odb::dbInst_destroy $repeater
      puts $out [format "%s: slack %.3f ns, %.0f um, no room within %s um of its middle" [$net getName] $slack \
        [ord::dbu_to_microns $span] $radius]
      continue
    }
    lassign $place x y orient
    $repeater setOrient $orient
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set box [$repeater getBBox]
    dict lappend ::eco_row_cells [$box yMin] [list [$box xMin] [$box xMax] $name]
    buffer_driven_net $output $repeater eco_repeater_net_${pass}_$count
    # The old wires ran past the repeater's pins; a pass that routes only changed nets routes the net again
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $out [format "%s: slack %.3f ns, %.0f um from %s to %s: %s at %.1f %.1f" [$net getName] $slack \
      [ord::dbu_to_microns $span] [$driver getName] [$load getName] $name [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y]]
    incr count
  }
  close $out
  puts "repeat_through_nets: $count repeaters"
  return $count
}

# A clock-tree leaf net with a register more than fix_split_length from its driver is split: the registers fall in two
# groups (two-means on their places, from the two farthest apart), the group nearer the driver keeps it, and the other
# gets a buffer of the driver's master at its centre, fed from the driver's own input net, so that it stays at the
# same depth of the tree. Both nets are judged again, until every register of a leaf lies within the length of its
# driver or the leaf has one register left. The peak search's gated clocks get level-4 leaves of 4 or 5 registers that
# lie up to 362 um from their driver (probe leafspan on the clock-tree stage of q80), since each stream's stored_mag,
# stored_bin and stored_valid registers lie apart; in q68's sign-off 14 register clock pins on such leaves were over
# the 150 ps typical slew limit, up to 278.8 ps. One split per leaf left 4 leaves at 230 to 262 um (probe leafspan),
# and in q73 one pin at 221.17 ps. The tree builder's dummy loads (clkload*) stay with the driver. A parent net that
# would exceed the fanout of 8 is left alone. Only a pass that routes the clock nets again splits.
# Returns the number of buffers.
set fix_split_length 200
set fix_split_radius 100

proc split_clock_leaves {length radius pass report} {
  set reach [ord::microns_to_dbu $length]
  set out [open $report w]
  set count 0
  set queue {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clknet_* [$net getName]]} { lappend queue $net }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driven [split_leaf $net $reach $radius eco_clksplit_${pass}_$count $out]
    if {$driven eq ""} continue
    incr count
    lappend queue $net $driven
  }
  close $out
  puts "split_clock_leaves: $count buffers"
  return $count
}

# An endpoint short of the sizing margin at slow whose hold at fast has room for it loses one hold buffer on its path,
# the one nearest to it: the flow's input hold buffers (repair_input_hold, input_hold_*) were sized on global-route
# estimates, and the ECO's pads (eco_hold_*) on earlier routes. On q68's ECO database (probe on the fix stage's first
# extraction) own_dn[56], [55], [65], [50], [24], [22] and [68] missed setup by 0.11 to 0.20 ns at slow with 0.11 to
# 0.12 ns of hold at fast, and own_dn[56]'s path held two such buffers (input_hold_1_567541, sg13g2_buf_2, and
# input_hold_2_167570, sg13g2_buf_4) at 0.051 and 0.048 ns at fast, about 0.15 ns each at slow. A buffer goes only where
# the endpoint's hold is at least the floor plus fix_unpad_delay, a buffer's delay at fast with room to spare, so that
# hold keeps the floor. Returns the number of buffers taken out. fix_unpad 0 keeps every hold buffer.
set fix_unpad_delay 0.08
set fix_unpad 1
proc unpad_setup_endpoints {margin hold_floor report} {
  # The paths are read first and the slacks after, since a path of the timer does not outlive a new search
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set pad ""
    foreach pin [[$path_end path] pins] {
      lassign [sta::sta_to_db_pin $pin] iterm
      if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(input_hold|eco_hold)_} [$inst getName]] || [$inst findITerm A] eq "NULL"} continue
      if {[llength [[$iterm getNet] getBTerms]] > 0} continue
      set pad [$inst getName]
    }
    if {$pad ne ""} { lappend found [get_full_name [$path_end pin]] $pad }
  }
  set chosen {}
  foreach {name pad} $found {
    set endpoint [get_pins $name]
    set hold [get_property $endpoint slack_min]
    set setup [get_property $endpoint slack_max]
    if {$hold eq "" || $setup eq "" || $hold < $hold_floor + $::fix_unpad_delay || [dict exists $chosen $pad]} continue
    dict set chosen $pad [list $name $setup $hold]
  }

  set block [ord::get_db_block]
  set out [open $report w]
  dict for {pad_name entry} $chosen {
    lassign $entry name setup hold
    set pad [$block findInst $pad_name]
    set master [[$pad getMaster] getName]
    set in_net [[$pad findITerm A] getNet]
    set out_net [[$pad findITerm X] getNet]
    foreach load [$out_net getITerms] {
      if {[$load getInst] eq $pad} continue
      $load disconnect
      $load connect $in_net
    }
    [$pad findITerm A] disconnect
    [$pad findITerm X] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out_net
    set wire [$in_net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set endpoint [get_pins $name]
    puts $out [format "%s setup %.3f ns, hold %.3f ns: %s (%s) out; then setup %.3f ns, hold %.3f ns, unrouted" $name \
      $setup $hold $pad_name $master [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
  }
  close $out
  puts "unpad_setup_endpoints: [dict size $chosen] hold buffers out"
  return [dict size $chosen]
}

proc fix_level {level_dir libs} {
  global fix_passes fix_repeater_cell fix_repeater_length fix_repeater_radius eco_sizing_margin antenna_rounds
  global eco_hold_pad_margin
  read_level_state $level_dir eco $libs
  set index 0
  foreach pass $fix_passes {
    set ::eco_full_reroute [expr {$index < $::fix_full_passes}]
    set ::eco_keep_clock_wires [expr {$index > 0}]
    incr index
    pass_reports $level_dir fix_pass$pass
    # Once a pass after the first starts with setup and hold met by the guard, the layout is kept as it is
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$index > 1 && $setup >= $::fix_met_guard && $hold >= $::fix_met_guard} {
      puts [format "fix pass %s: setup %.3f ns and hold %.3f ns met, no more passes" $pass $setup $hold]
      break
    }
    remove_fillers
    build_row_space
    set before [instance_places]
    set own_edits [repeat_through_nets $eco_sizing_margin $fix_repeater_cell $fix_repeater_length \
      $fix_repeater_radius $pass $level_dir/reports/fix_repeaters_$pass.txt]
    # The registers' clock arrivals move when the clock nets are routed again, by +0.13 ns on average in probe p7, so a
    # hold buffer comes out only in a pass that keeps the clock wires: in q70 the first pass took out 18 on its
    # estimate, and its whole reroute then left own_dn[59], [65] and [43] 0.04 to 0.05 ns short of hold at fast
    if {$::eco_full_reroute} {
      incr own_edits [split_clock_leaves $::fix_split_length $::fix_split_radius $pass \
        $level_dir/reports/fix_clock_splits_$pass.txt]
    } elseif {$::fix_unpad} {
      incr own_edits [unpad_setup_endpoints $eco_sizing_margin $eco_hold_pad_margin \
        $level_dir/reports/fix_unpadded_$pass.txt]
    }
    set edits [eco_pass $level_dir $pass]
    # A pass whose other steps changed nothing leaves its repeaters and unpadded nets unrouted
    if {$edits == 0 && $own_edits > 0} { reroute_changed_cells $level_dir $before }
    if {$edits + $own_edits == 0} break
  }
  extract_level $level_dir fix_end
  write_timing_report $level_dir/reports/fix_end.txt
  repair_routed_antennas $level_dir $antenna_rounds
  write_stage $level_dir fix
}

fix_level $::env(LEVEL_DIR) $macros
