# Clock tree, then setup and hold repair against the built tree at the slow and fast corners

proc clock_level {level_dir libs} {
  global sdc_file signal_layers cts_cluster_size cts_cluster_diameter cts_buffer_distance
  global setup_margin hold_margin

  read_corner_libs $libs
  read_db $level_dir/place.odb
  read_level_sdc $sdc_file
  set_level_rc
  set_routing_layers -signal $signal_layers -clock $signal_layers
  estimate_parasitics -placement

  # Partitions are clocked from the spine, built after the head's tree
  global clock_spine_master sram_masters sram_clock_lead
  if {[info exists clock_spine_master]} {
    set detached [detach_block_clocks $clock_spine_master clk_core]
  }
  set srams {}
  foreach master $sram_masters {
    lappend srams {*}[detach_sram_clocks $master A_CLK]
  }

  # The kit's fanout limit of 8 binds the tree's leaves too. A level with SRAM strips has the builder
  # keep its buffers off them, where the legalizer would move them far from the sinks they were placed for.
  global cts_obstruction_aware
  set obstruction {}
  if {[info exists cts_obstruction_aware] && $cts_obstruction_aware} { set obstruction -obstruction_aware }
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets {*}$obstruction
  # The tree builder gives some roots more loads than the kit's fanout limit allows
  split_clock_fanout 8 sg13g2_buf_16
  global cts_leaf_reach
  if {[info exists cts_leaf_reach]} {
    move_leaf_buffers $cts_leaf_reach $level_dir/reports/cts_leaf_moves.txt
  }
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  source /opt/signoff/sdc.tcl
  attach_sram_clocks clk_core $srams $sram_clock_lead $level_dir/reports/cts_sram_clocks.txt
  detailed_placement
  estimate_parasitics -placement

  if {[info exists clock_spine_master]} {
    global clock_spine_pitch clock_spine_y clock_spine_latency
    set head_root_pin [head_clock_root clk_core]
    set taps [build_clock_spine clk_core $detached $clock_spine_y $clock_spine_pitch]
    detailed_placement
    balance_clock_spine clk_core $taps $head_root_pin [block_clock_latency $clock_spine_latency] 0.10 \
      $level_dir/reports/cts_spine.txt
    set_dont_touch [get_nets spine_* ]
  }

  # Port budgets count from the tree's mean arrival, and the registers of a port must sit near it
  global clock_aligned_ports
  dict for {clock ports} $clock_aligned_ports {
    align_port_registers [get_ports $ports] $clock 0.10 $level_dir/reports/cts_align_$clock.txt
  }
  detailed_placement
  estimate_parasitics -placement

  # The constraints are read again, now against the built tree
  set ::clock_tree_built 1
  read_level_sdc $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_skew > $level_dir/reports/cts_skew.txt
  report_checks -path_delay max -group_path_count 10 -format end > $level_dir/reports/cts_before_repair.txt

  # The reset reaches every register through a fanout tree that placement repair builds of small
  # buffers, nine levels deep at the partition (run q17: 5.9 ns from the synchronizer, recovery
  # -0.344 ns); its buffers are sized up before repair
  global reset_tree_buffer
  if {[info exists reset_tree_buffer]} {
    upsize_reset_tree $reset_tree_buffer $level_dir/reports/cts_reset_tree.txt
    detailed_placement
    estimate_parasitics -placement
  }

  repair_level_design
  global macro_input_slew
  if {[info exists macro_input_slew]} {
    foreach master $sram_masters { repair_macro_input_slews $master $macro_input_slew sg13g2_buf_8 }
    estimate_parasitics -placement
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  detailed_placement

  # Hold buffers lengthen some setup paths, which get a second round; series rebuffer cells left by the
  # rounds go first, and the paths they held are sized
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  if {[remove_idle_rebuffers 30.0]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
  }
  detailed_placement

  # Own-slot port buffers go back between pin and register before routing: in run q41 this stage had moved the
  # input buffers a median 44 um, up to 121 um, from their placed spots, and the nets from pin to register ran
  # 171 to 390 um, over which the ECO's hold swaps misjudged setup by 0.1 to 0.2 ns
  global port_buffer_ports
  if {[info exists port_buffer_ports]} {
    build_row_space
    move_port_buffers $port_buffer_ports $level_dir/reports/cts_port_buffers.txt
    detailed_placement
  }
  optimize_mirroring
  check_placement -verbose
  global_connect
  check_supplies

  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $level_dir/reports/cts_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $level_dir/reports/cts_hold_paths.txt
  report_clock_skew >> $level_dir/reports/cts_skew.txt
  report_design_area
  write_timing_report $level_dir/reports/cts_timing.txt
  write_stage $level_dir cts
}

# Registers of the given ports whose clock comes earlier than the mean by more than the tolerance get
# a delay buffer on their own branch of the leaf net, one round at a time. The tree builder balances
# the gated branches only coarsely, so the ungated port registers arrive early.
proc port_registers {ports} {
  set registers {}
  foreach port $ports {
    set pins [expr {[get_property $port direction] eq "input"
      ? [get_fanout -from $port -endpoints_only -flat] : [get_fanin -to $port -startpoints_only -flat]}]
    foreach pin $pins {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne "" && [string match sg13g2_sdf* [get_property $inst ref_name]]} {
        dict set registers [get_full_name $inst] 1
      }
    }
  }
  return [dict keys $registers]
}

proc align_port_registers {ports clock tolerance report {wires placement} {tag ""}} {
  set registers [port_registers $ports]
  set out [open $report w]
  for {set round 1} {$round <= 3} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    set late {}
    dict for {pin corners} $pins { dict set late [get_full_name [$pin instance]] [dict get $corners slow] }
    set early {}
    foreach register $registers {
      if {![dict exists $late $register]} continue
      set offset [expr {[dict get $late $register] - $mean}]
      if {$offset < -$tolerance * 1e-9} {
        set pin [get_pins $register/CLK]
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts $out [format "round %d mean %.3f ns, %d of %d port registers early" $round [expr {$mean * 1e9}] \
      [llength [concat {*}[dict values $early]]] [llength $registers]]
    if {![dict size $early]} break
    set index 0
    dict for {net loads} $early {
      insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_4 -buffer_name port_clock_delay_$tag${round}_$index
      incr index
    }
    estimate_parasitics -$wires
  }
  close $out
}

# Partition clock pins are taken off the net before the tree is built, so that the tree builder
# balances the head alone; the spine then drives them
proc detach_block_clocks {master pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    lappend detached $iterm
  }
  return $detached
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# A chain of repeaters along the south spine from the clock pin, with a tap buffer at each partition's
# clock pin. Returns the tap buffers, west to east.
proc build_clock_spine {clock_port pins spine_y pitch} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock_port]
  lassign [pin_centre $port] x y
  set root [place_cell sg13g2_buf_16 spine_root $x $spine_y]
  [$root findITerm A] connect [$port getNet]
  set net [new_net spine_0]
  [$root findITerm X] connect $net

  set ordered {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend ordered [list [microns $pin_x] $iterm]
  }
  set taps {}
  set repeater 0
  foreach item [lsort -real -index 0 $ordered] {
    lassign $item pin_x iterm
    while {$pin_x - $x > $pitch} {
      set x [expr {$x + $pitch}]
      incr repeater
      set cell [place_cell sg13g2_buf_16 spine_repeater_$repeater $x $spine_y]
      [$cell findITerm A] connect $net
      set net [new_net spine_$repeater]
      [$cell findITerm X] connect $net
    }
    set name [[$iterm getInst] getName]
    set tap [place_cell sg13g2_buf_16 spine_tap_$name $pin_x $spine_y]
    [$tap findITerm A] connect $net
    set tap_net [new_net ${name}_clock]
    [$tap findITerm X] connect $tap_net
    $iterm connect $tap_net
    lappend taps $tap
  }
  puts "build_clock_spine: $repeater repeaters and [llength $taps] taps"
  return $taps
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
  # Arrivals stand only after a timing update, which a new cell or wire estimate leaves pending
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get [lindex [dict values $times] 0] slow] * 1e9}]
}

# A delay cell ahead of a pin, the largest that fits the delay still missing
proc insert_clock_delay {pin missing name} {
  foreach {master delay} {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_4 0.12} {
    if {$missing >= $delay} {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      insert_buffer -net $net -load_pins [get_pins $pin] -buffer_cell $master -buffer_name $name
      return $delay
    }
  }
  return 0
}

# Each partition's registers (tap arrival plus the partition's mean latency) and the head's mean are
# brought to the latest of them, by delay cells ahead of each tap and ahead of the head tree's root.
# Wires are estimated from placement, from the global routes, or taken as read from extraction, and
# the tag keeps the names of each stage's delay cells apart.
proc balance_clock_spine {clock taps head_root block_latency tolerance report {wires placement} {tag ""}} {
  set out [open $report w]
  for {set round 1} {$round <= 12} {incr round} {
    if {$wires eq "placement"} { estimate_parasitics -placement }
    if {$wires eq "global"} { estimate_parasitics -global_routing }
    set head [mean_clock_arrival $clock slow]
    set arrivals {}
    foreach tap $taps {
      dict set arrivals [$tap getName] [expr {[slow_arrival [$tap getName]/X] + $block_latency}]
    }
    set target [tcl::mathfunc::max $head {*}[dict values $arrivals]]
    puts $out [format "round %d target %.3f head %.3f %s" $round $target $head \
      [join [lmap {name time} $arrivals { format "%s %.3f" $name $time }]]]
    set inserted 0
    dict for {name time} $arrivals {
      incr inserted [expr {[insert_clock_delay $name/A [expr {$target - $time - $tolerance / 2}] ${name}_delay_$tag$round] > 0}]
    }
    incr inserted [expr {[insert_clock_delay $head_root [expr {$target - $head - $tolerance / 2}] head_clock_delay_$tag$round] > 0}]
    if {!$inserted} break
    if {$wires eq "placement"} { detailed_placement }
  }
  close $out
}

# A partition's mean register latency at the slow corner, which its views stage writes
proc block_clock_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {^mean_ns ([0-9.]+)\s*$} $text -> latency]} {
    error "no mean_ns line in $file"
  }
  return $latency
}

# The first cell of the head's tree: the clock port's only load before the spine is built, and the
# load that is not the spine's root after
proc head_clock_root {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] getName] ne "spine_root"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { error "$port should drive one head tree root, found [llength $loads] loads" }
  set root [lindex $loads 0]
  return [[$root getInst] getName]/[[$root getMTerm] getName]
}

# SRAMs are taken off the net before the tree is built, since the tree builder balances them against
# the registers with a chain of delay buffers and clocks them later than the registers that capture
# their read data. Each gets its own tap off the built tree instead.
proc detach_sram_clocks {master pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    if {[llength [[$iterm getNet] getBTerms]] != 1} {
      error "[$inst getName] is not clocked straight from a clock port"
    }
    lappend detached [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

# Each SRAM's tap hangs off the tree buffer that best combines an arrival the given lead ahead of the
# registers' mean with nearness to the SRAM's clock pin; leaf nets, at the fanout limit, are left out
proc attach_sram_clocks {clock detached lead report} {
  set mean [mean_clock_arrival $clock slow]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^clkbuf_\[0-9_\]+${clock}(_regs)?\$" [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > 6} continue
    lappend candidates [list $inst [slow_arrival [$inst getName]/X]]
  }
  set out [open $report w]
  set taps {}
  foreach item $detached {
    lassign $item iterm old_net
    set sram [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate inst arrival
      lassign [$inst getLocation] cx cy
      set distance [expr {([microns [expr {abs($cx - $x)}]] + [microns [expr {abs($cy - $y)}]]) / 1000.0}]
      set cost [expr {abs($arrival + 0.15 + 0.4 * $distance - ($mean - $lead)) + 0.2 * $distance}]
      if {$cost < $best_cost} { set best_cost $cost; set best $candidate }
    }
    lassign $best inst arrival
    set tap [place_cell sg13g2_buf_16 sram_clock_tap_[regsub -all {[^A-Za-z0-9]} [$sram getName] _] [microns $x] [microns $y]]
    [$tap findITerm A] connect [[$inst findITerm X] getNet]
    set net [new_net [$tap getName]_clock]
    [$tap findITerm X] connect $net
    $iterm connect $net
    puts $out [format "%s from %s (arrival %.3f ns, mean %.3f ns)" [$sram getName] [$inst getName] $arrival $mean]
    lappend taps [list $tap $iterm]
  }

  # No tree buffer sits at the wanted arrival near every SRAM, and the taps came out 0.4 to 0.6 ns ahead
  # of the mean (run q19) against a lead of 0.2, so delay cells go ahead of each tap buffer, which
  # still drives the SRAM pin itself from beside it
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    foreach item $taps {
      lassign $item tap iterm
      set missing [expr {$mean - $lead - [slow_arrival [$tap getName]/X] - 0.06}]
      incr inserted [expr {[insert_clock_delay [$tap getName]/A $missing [$tap getName]_delay_$round] > 0}]
    }
    if {!$inserted} break
  }
  estimate_parasitics -placement
  foreach item $taps {
    lassign $item tap iterm
    puts $out [format "%s tap arrival after trim %.3f ns, wanted %.3f ns" [[$iterm getInst] getName] \
      [slow_arrival [$tap getName]/X] [expr {$mean - $lead}]]
  }
  close $out
}

# A clock buffer with more loads than the limit drives, in their place, one buffer for each group of
# loads at most the limit in size, taken in order of x and put at the group's centre. Each load of the
# net gets the same added stage, so the split keeps the net's loads balanced among themselves.
proc split_clock_fanout {limit buffer_cell} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          set box [[$iterm getInst] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        lappend loads [list $x $y [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} continue
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      set n [llength $group]
      insert_buffer -net [$net getName] -load_pins [lmap load $group { lindex $load 2 }] \
        -buffer_cell $buffer_cell -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
        -buffer_name clksplit_${split}_$g -net_name clksplit_${split}_$g
    }
    puts "split_clock_fanout: [$inst getName] drove $count loads, now $groups buffers"
    incr split
  }
  puts "split_clock_fanout: $split clock nets split"
}

# Every buffer between a register's asynchronous reset pin and the first cell that is not a buffer is
# swapped for the given master where it is smaller, and that first cell, where it is an inverter, for
# the inverter of the same strength. The count of each goes to the report.
proc upsize_reset_tree {buffer_cell report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer [$db findMaster $buffer_cell]
  set strength [regsub {^.*_} $buffer_cell {}]
  set inverter [$db findMaster sg13g2_inv_$strength]
  set seen [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set net [$reset getNet]
    if {$net ne "NULL"} { lappend queue $net }
  }
  set buffers 0
  set roots 0
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        if {[regsub {^.*_} $master {}] < $strength} {
          $driver swapMaster $buffer
          incr buffers
        }
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} { lappend queue $input }
      } elseif {[string match sg13g2_inv_* $master] && [regsub {^.*_} $master {}] < $strength} {
        $driver swapMaster $inverter
        incr roots
      }
    }
  }
  set out [open $report w]
  puts $out "reset_tree_nets [dict size $seen]"
  puts $out "reset_tree_buffers_resized $buffers"
  puts $out "reset_tree_inverters_resized $roots"
  close $out
  puts "upsize_reset_tree: $buffers buffers and $roots inverters sized to strength $strength"
}

# The spine's tap buffers, without the delay cells ahead of them
proc spine_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spine_tap_.*$} [$inst getName]] && ![regexp {_delay_[a-z]*[0-9]+$} [$inst getName]]} {
      lappend taps $inst
    }
  }
  return $taps
}

# A clock buffer that drives only registers (a leaf) and stands more than `reach` um from the middle of their extent goes
# to the register nearest that middle, and the legalizer then gives it the nearest free place. Returns the number moved.
proc move_leaf_buffers {reach report} {
  set block [ord::get_db_block]
  set out [open $report w]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend loads [$iterm getInst]
    }
    if {![llength $loads]} continue
    set leaf 1
    foreach load $loads {
      if {![[$load getMaster] isSequential]} { set leaf 0; break }
    }
    if {!$leaf} continue
    set xs [lmap load $loads { lindex [$load getLocation] 0 }]
    set ys [lmap load $loads { lindex [$load getLocation] 1 }]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$inst getLocation] bx by
    set distance [ord::dbu_to_microns [expr {abs($bx - $cx) + abs($by - $cy)}]]
    if {$distance <= $reach} continue
    set best ""
    set best_distance 0
    foreach load $loads {
      lassign [$load getLocation] lx ly
      set d [expr {abs($lx - $cx) + abs($ly - $cy)}]
      if {$best eq "" || $d < $best_distance} { set best $load; set best_distance $d }
    }
    lassign [$best getLocation] nx ny
    $inst setLocation $nx $ny
    puts $out [format "%s: %.1f um from its %d registers' middle, to %s" [$inst getName] $distance [llength $loads] \
      [$best getName]]
    incr moved
  }
  close $out
  puts "move_leaf_buffers: $moved leaf buffers moved"
  return $moved
}
