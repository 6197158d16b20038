# Procedures of the repair stages after the ECO (the partition's fix stage, each level's trim stage): an earlier stage's
# settings, the reports at a pass's start, row places near a point and clock-tree leaf splits

# The settings of another stage's script: the script without its last line, which runs that stage (a call of `call`),
# evaluated at the global level
proc stage_settings {file call} {
  set script [open $file]
  set text [read $script]
  close $script
  if {![regsub "\n$call \[^\n\]*\n*\$" $text "\n" text]} { error "stage_settings: $file does not end in $call" }
  uplevel #0 $text
}

# A pass's start: its own extraction (NAME.spef and one a corner), the timing summary and the 20 worst setup and hold
# endpoints, as reports/NAME_before.txt, NAME_paths.txt and NAME_hold_paths.txt
proc pass_reports {level_dir name} {
  extract_level $level_dir $name
  write_timing_report $level_dir/reports/${name}_before.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    > $level_dir/reports/${name}_paths.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
    > $level_dir/reports/${name}_hold_paths.txt
}

# leaf_registers passes over the cells whose masters the global fix_diode_masters lists.

# The nearest row place to the point x y (database units) at which the master fits, within the radius (um), as
# {x y orient}, or "". The instance stands at the point while its place is sought, off the rows.
proc row_place_near {inst master x y radius} {
  $inst setLocation $x $y
  return [place_in_row $inst $master $radius]
}

# The registers that a clock leaf net drives, as a list of iterms, or "" where the net is no leaf of registers
proc leaf_registers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] in $::fix_diode_masters} continue
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    if {![[[$iterm getInst] getMaster] isSequential]} { return "" }
    lappend loads $iterm
  }
  return $loads
}

# Two groups of places by two-means, from the two farthest apart: a list of two lists of indices and their centres
proc two_means {places} {
  set best -1
  foreach a $places {
    foreach b $places {
      set d [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$d > $best} { set best $d; set centres [list $a $b] }
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    set groups [list {} {}]
    set index 0
    foreach place $places {
      set d0 [expr {abs([lindex $place 0] - [lindex $centres 0 0]) + abs([lindex $place 1] - [lindex $centres 0 1])}]
      set d1 [expr {abs([lindex $place 0] - [lindex $centres 1 0]) + abs([lindex $place 1] - [lindex $centres 1 1])}]
      lset groups [expr {$d1 < $d0}] [concat [lindex $groups [expr {$d1 < $d0}]] $index]
      incr index
    }
    set centres {}
    foreach group $groups {
      set sx 0; set sy 0
      foreach i $group { incr sx [lindex $places $i 0]; incr sy [lindex $places $i 1] }
      set n [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
  return [list $groups $centres]
}

# One split of a leaf net, as above; returns the new net, or "" where the net is not split
proc split_leaf {net reach radius name out} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} { return "" }
  set loads [leaf_registers $net]
  if {[llength $loads] < 2} { return "" }
  set places {}
  set far 0
  lassign [$driver getLocation] dx dy
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend places [list $x $y]
    if {abs($x - $dx) + abs($y - $dy) > $reach} { set far 1 }
  }
  if {!$far} { return "" }
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL" || [net_loads $parent] >= 8} {
    puts $out "[$net getName]: parent net full or missing, left alone"
    return ""
  }
  lassign [two_means $places] groups centres
  if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} { return "" }
  set d0 [expr {abs([lindex $centres 0 0] - $dx) + abs([lindex $centres 0 1] - $dy)}]
  set d1 [expr {abs([lindex $centres 1 0] - $dx) + abs([lindex $centres 1 1] - $dy)}]
  set moved [expr {$d1 > $d0 ? 1 : 0}]
  lassign [lindex $centres $moved] cx cy

  set master [$driver getMaster]
  set buffer [odb::dbInst_create $block $master $name]
  set place [row_place_near $buffer $master $cx $cy $radius]
  if {$place eq ""} {
    odb::dbInst_destroy $buffer
    puts $out "[$net getName]: no room within $radius um of [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]"
    return ""
  }
  lassign $place x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set box [$buffer getBBox]
  dict lappend ::eco_row_cells [$box yMin] [list [$box xMin] [$box xMax] $name]
  set driven [odb::dbNet_create $block ${name}_clock]
  $driven setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $driven
  set names {}
  foreach i [lindex $groups $moved] {
    set iterm [lindex $loads $i]
    $iterm disconnect
    $iterm connect $driven
    lappend names [[$iterm getInst] getName]
  }
  lappend ::eco_rewired_nets $net $driven $parent
  foreach changed [list $net $parent] {
    set wire [$changed getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $out [format "%s (%s at %.1f %.1f): %s at %.1f %.1f drives %s" [$net getName] [$driver getName] \
    [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [join $names " "]]
  return $driven
}
