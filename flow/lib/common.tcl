# Procedures shared by the OpenROAD stages of both levels

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/scan.tcl

# Runs repeat only at a fixed thread count
set_thread_count $::env(THREADS)

# Physical views of the cells and of macros, by kit name or by file
proc read_kit_lefs {macros} {
  global kit_tech_lef kit_cell_lef
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach name $macros {
    read_lef [expr {[file exists $name] ? $name : [kit_macro_view $name lef]}]
  }
}

# Timing views of one corner; a view of the partition is named by its slow file
proc macro_lib {name role} {
  if {[file exists $name]} {
    return [regsub {_slow\.lib$} $name "_${role}.lib"]
  }
  return [kit_macro_view $name lib $role]
}

# Corners of the session, by name, with the kit corner of each
set level_corners {default slow}

proc read_kit_libs {macros {role slow}} {
  set ::level_corners [list default $role]
  read_liberty [kit_cell_lib $role]
  foreach name $macros {
    read_liberty [macro_lib $name $role]
  }
}

# Slow and fast corners in one session, for hold repair after the clock tree
proc read_corner_libs {macros} {
  set ::level_corners {slow slow fast fast}
  define_corners slow fast
  foreach role {slow fast} {
    read_liberty -corner $role [kit_cell_lib $role]
    foreach name $macros {
      read_liberty -corner $role [macro_lib $name $role]
    }
  }
}

# The platform's pitches miss the cell grid on Metal1 to Metal5
proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Sign-off times the slow corner at maximum RC and the fast corner at minimum RC: it scales the capacitance
# of the kit's nominal extraction by these factors (its SPEF of each corner gives *C_UNIT 1.12 PF and 0.88 PF).
# The flow's estimates and its SPEF of each corner use the same factors.
set kit_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Wire estimates from the platform's layer figures, with the capacitance of each corner scaled as sign-off
# scales its extraction. The platform's script also sets each cut to a tenth of the kit's resistance
# (2 ohm for 20), and that value stays in every database written after it; the estimates use the
# cut resistances of the kit's technology LEF.
set kit_cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_level_rc {} {
  global kit_platform kit_cut_ohms kit_dont_use kit_cap_scale level_corners
  source $kit_platform/setRC.tcl
  set channel [open $kit_platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  dict for {corner role} $level_corners {
    set scale [dict get $kit_cap_scale $role]
    foreach line $lines {
      set words [regexp -inline -all {\S+} $line]
      if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} continue
      set at [lsearch -exact $words -capacitance]
      if {$at < 0} continue
      lset words [expr {$at + 1}] [expr {[lindex $words $at+1] * $scale}]
      if {$corner ne "default"} { lappend words -corner $corner }
      {*}$words
    }
  }
  foreach {via ohms} $kit_cut_ohms {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }

  # Repair uses neither the cells that synthesis leaves out nor the weakest buffer, of which plain
  # fanout repair built ten-stage chains on the partition's reset
  set_dont_use [concat $kit_dont_use sg13g2_buf_1]
}

# The routing session extracts once with the kit's nominal rules, and each corner's SPEF is that file
# with its capacitance unit scaled, as sign-off scales its own
proc write_corner_spefs {base} {
  global kit_cap_scale
  set channel [open $base.spef]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { error "$base.spef: no *C_UNIT 1 PF line to scale" }
  dict for {role scale} $kit_cap_scale {
    set channel [open ${base}_$role.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $channel
  }
}

# Each corner of the session reads its own SPEF
proc read_corner_spefs {base} {
  global level_corners
  dict for {corner role} $level_corners {
    if {$corner eq "default"} {
      read_spef ${base}_$role.spef
    } else {
      read_spef -corner $corner ${base}_$role.spef
    }
  }
}

# The SDC is read with its messages captured, and a name that matches nothing stops the stage
proc read_level_sdc {file} {
  utl::teeStringBegin
  set failed [catch { uplevel #0 [list source $file] } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$file: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(?:not found|matches nothing|no .* matched).*$} $log]
  if {[llength $unmatched]} {
    error "$file names objects that do not exist:\n[join $unmatched \n]"
  }
  set_operating_conditions -analysis_type on_chip_variation
}

# Instances of a master whose name matches a pattern, by query, so a renamed hierarchy costs nothing
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {master pattern} {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Snap a length in microns down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc stdcell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Pins in a row along one edge, the first name nearest the start position
proc place_pins_along {names edge layer start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set length 1.0
  set width 0.2
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list [expr {[microns [$die xMin]] + $length / 2}] $position]; set size [list $length $width] }
      east  { set location [list [expr {[microns [$die xMax]] - $length / 2}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {[microns [$die yMin]] + $length / 2}]]; set size [list $width $length] }
      north { set location [list $position [expr {[microns [$die yMax]] - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Centre of a port's first pin, in microns
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bus_names {port first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$port\[$bit\]" }
  return $names
}

proc write_stage {level_dir stage} {
  write_def $level_dir/$stage.def
  write_verilog $level_dir/$stage.v
  write_db $level_dir/$stage.odb
}

# repair_design with the level's margins on the slew and capacitance limits, where it sets them. The
# flow times the slow and fast corners only, and an SRAM's input slew limit is tighter at typical
# (0.476 ns) than the slow corner's slews suggest.
proc repair_level_design {args} {
  global slew_margin cap_margin
  set margins {}
  if {[info exists slew_margin]} { lappend margins -slew_margin $slew_margin }
  if {[info exists cap_margin]} { lappend margins -cap_margin $cap_margin }
  repair_design {*}$margins {*}$args
}

# repair_timing sometimes strings a dozen rebuffer cells in series, each driving only the next one a few
# microns away, on a path that it then cannot mend. A rebuffer cell whose one load sits within the
# given reach adds only delay, and goes; sizing then works on the path.
proc remove_idle_rebuffers {reach} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    lassign [$inst getLocation] x y
    lassign [[[lindex $loads 0] getInst] getLocation] lx ly
    if {abs($lx - $x) + abs($ly - $y) <= $reach_dbu} { lappend idle [$inst getName] }
  }
  if {[llength $idle]} {
    remove_buffers {*}$idle
  }
  puts "remove_idle_rebuffers: [llength $idle] rebuffer cells with one load within $reach um removed"
  return [llength $idle]
}

# The flow times the slow and fast corners, but an SRAM's input slew limit binds at typical (0.476 ns,
# against 0.595 ns at slow), and slews there run at 0.8 to 0.9 times the slow ones. Each input pin of the
# master whose slow slew passes the given limit gets a buffer of its own at the pin.
proc repair_macro_input_slews {master limit buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[sta::pin_logic_value $pin] in {0 1}} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name macro_in_$count -net_name macro_in_$count
      incr count
    }
  }
  puts "repair_macro_input_slews: $count inputs of $master over $limit ns at slow got a buffer"
}
