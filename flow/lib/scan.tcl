# Scan chain stitching by location, after global placement

# Clock port that reaches a register, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# An output port that the RTL tied low loses its tie cell
proc free_output_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

# A new cell at a port's pin, for the legalizer to move into a row
proc cell_at_port {master name port} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# The register nearest to a port's pin, other than a synchronizer's first stage
proc nearest_register {registers port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set best ""
  set best_distance 0
  foreach register $registers {
    if {[string match *meta_reg* [$register getName]]} continue
    lassign [$register getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register for $port" }
  return $best
}

# A new cell on a register's place. A lockup latch there joins the leaf of the clock tree that clocks
# the chain's last register. Alone at its pin (run q8) it got a long leaf wire and a 480 ps clock edge.
proc cell_beside {master name register} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [$register getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Registers in serpentine order over rows of the given height, from the south
proc serpentine {insts row_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 $keyed] { lappend sorted $item }
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted { lindex $item 2 }]
}

# chains: {clock {chain numbers} ...}. Registers of each clock are cut into equal runs along the serpentine,
# each run from scan_in[K] to scan_out[K]. With lockup set, a latch open while the clock is low ends each chain,
# so the next partition's first register captures half a cycle after the last one launches.
proc stitch_scan_chains {chains lockup report} {
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set domains {}
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }

  set row_height [dbu 60.0]
  set lines {}
  dict for {clock numbers} $chains {
    if {![dict exists $domains $clock]} { error "no scan registers on clock $clock" }
    set registers [serpentine [dict get $domains $clock] $row_height]

    # A chain that ends in a lockup latch ends on the register nearest its scan_out pin, with the latch
    # beside it: the latch then shares that register's clock leaf, and its output has a short way to
    # the pin, which it must reach half a cycle after the falling edge
    set tails {}
    if {$lockup} {
      foreach chain $numbers {
        set tail [nearest_register $registers "scan_out\[$chain\]"]
        set registers [lsearch -all -inline -not -exact $registers $tail]
        dict set tails $chain $tail
      }
    }
    set total [llength $registers]
    set count [llength $numbers]
    set first 0
    foreach chain $numbers index [lsearch -all $numbers *] {
      set last [expr {($index + 1) * $total / $count - 1}]
      set run [lrange $registers $first $last]

      # A chain never ends on a synchronizer's first stage
      if {$lockup} {
        lappend run [dict get $tails $chain]
      } else {
        set end [expr {[llength $run] - 1}]
        while {$end > 0 && [string match *meta_reg* [[lindex $run $end] getName]]} { incr end -1 }
        set run [concat [lrange $run 0 $end-1] [lrange $run $end+1 end] [list [lindex $run $end]]]
      }

      set previous [port_net "scan_in\[$chain\]"]
      foreach inst $run {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
      }
      set port "scan_out\[$chain\]"
      set out [free_output_port $port]
      if {$lockup} {
        set tail [lindex $run end]
        set latch [cell_beside sg13g2_dllrq_1 scan_lockup_$chain $tail]
        set high [cell_beside sg13g2_tiehi scan_lockup_tie_$chain $tail]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [output_net $high L_HI]
        [$latch findITerm Q] connect $out
      } else {
        set buffer [cell_at_port sg13g2_buf_1 scan_out_buffer_$chain $port]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out
      }
      lappend lines "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] clock $clock flops [llength $run] lockup $lockup"
      set first [expr {$last + 1}]
    }
  }
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
