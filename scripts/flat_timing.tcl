# Flat timing of the assembly at one corner and in one mode, both levels' netlists with their parasitics

source flow/lib/kit.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set results [open $::env(FLAT_RESULTS) w]
puts $results "session corner $corner mode $mode wires $::env(FLAT_WIRES) clocks $::env(FLAT_CLOCKS)"

# Views and netlists
read_liberty [kit_cell_lib $corner]
foreach name {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [kit_macro_view $name lib $corner]
}
read_verilog $::env(FLAT_QUAD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design wheatear_mbg

# Partition instances and the region of a pin, from hierarchical names
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} { lappend partitions [get_full_name $cell] }
}
set partitions [lsort -dictionary $partitions]
puts $results "partitions $partitions"

# A pin's region from its name: a top-level port has no hierarchy, a leaf pin has its instance's
proc region {name {kind pin}} {
  foreach partition $::partitions {
    if {[string first "$partition/" $name] == 0} { return $partition }
  }
  if {$kind eq "pin" && [string first / $name] < 0} { return port }
  return head
}

# Parasitics. The joined file carries every net that crosses a partition edge as one network. With
# one file for each level, OpenSTA keeps the two halves of such a net apart, which the annotation
# report below shows as partially annotated drivers.
proc read_parasitics {} {
  puts "flat_timing: begin parasitics"
  if {$::env(FLAT_WIRES) eq "per_level"} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $::partitions {
      read_spef -path $partition $::env(FLAT_QUAD_SPEF)
    }
  } else {
    read_spef $::env(FLAT_SPEF)
  }
  puts "flat_timing: end parasitics"
}
read_parasitics

# Constraints of the mode. The SDC sets port loads, which OpenSTA times correctly only once the
# parasitics are read after them, so they are read a second time.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
puts "flat_timing: begin constraints"
source constraints/wheatear_mbg.sdc
puts "flat_timing: end constraints"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# Object names taken from reports are matched exactly, not as patterns
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Annotation: a driver without a network fails when its net has loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    # A bus bit is found by its plain name, an escaped name with brackets only in exact form
    set pin [get_pins -quiet [exact $name]]
    if {$pin eq ""} { set pin [get_pins -quiet $name] }
    set port [get_ports -quiet $name]
    set loads -1
    if {$pin ne "" || $port ne ""} {
      set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
      set loads 0
      if {$net ne "" && $net ne "NULL"} {
        sta::redirect_string_begin
        report_net [get_full_name $net]
        regexp {Number of loads: (\d+)} [sta::redirect_string_end] -> loads
      }
    }
    # A driver that can't be found counts as loaded
    puts $results "unannotated [expr {$loads == 0 ? "unloaded" : "loaded"}] $name"
  }
}
puts $results "partially_annotated $partial"

# Constraint check. An endpoint is left out when case analysis holds it, and a scan flop's data input
# when case analysis holds its scan enable, as scan_en does in the functional mode.
proc held {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

sta::redirect_string_begin
check_setup -verbose
set held_endpoints 0
set section ""
foreach line [split [sta::redirect_string_end] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
    if {[string match "unconstrained endpoint*" $section]} continue
  } elseif {[string match "unconstrained endpoint*" $section] && [set pin [get_pins -quiet [exact $line]]] ne ""} {
    set enable [get_pins -quiet [exact [file dirname $line]/SCE]]
    if {[held $pin] || ([file tail $line] eq "SCD" && $enable ne "" && [held $enable])} {
      incr held_endpoints
      continue
    }
  }
  puts $results "check_setup $line"
}
puts $results "held_endpoints $held_endpoints"

# Registers by region
puts "flat_timing: paths"
set registers {}
foreach cell [all_registers] {
  dict lappend registers [region [get_full_name $cell] cell] $cell
}
set groups [dict create port_in [all_inputs] port_out [all_outputs]]
foreach name [concat head $partitions] {
  dict set groups $name [expr {[dict exists $registers $name] ? [dict get $registers $name] : {}}]
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# The first pin of a path past its clock network: the launching output, or an input port
proc start_pin {path_end} {
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} { return $pin }
  }
  return [$path_end pin]
}

# Worst path and the failing endpoints of each pair of regions
set sources [concat port_in head $partitions]
set sinks [concat port_out head $partitions]
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach from $sources {
    foreach to $sinks {
      set from_objects [dict get $groups $from]
      set to_objects [dict get $groups $to]
      if {![llength $from_objects] || ![llength $to_objects]} continue
      puts "flat_timing: $check $from $to"
      set ends [find_timing_paths -from $from_objects -to $to_objects -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} continue
      # Path ends live only until the next search, so the worst path is read out first
      set worst [lindex $ends 0]
      set slack [$worst slack]
      set line [format "path %s %s %s %s %s" $check $from $to [ns $slack] [ns [$worst data_arrival_time]]]
      set points "[get_full_name [start_pin $worst]] [get_full_name [$worst pin]]"
      set failing 0
      set total 0.0
      if {$slack < 0} {
        foreach path_end [find_timing_paths -from $from_objects -to $to_objects -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
          incr failing
          set total [expr {$total + [$path_end slack]}]
        }
      }
      puts $results "$line $failing [ns $total] $points"
      flush $results
    }
  }
}

# Worst overall, unconstrained paths aside
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
  }
  if {$worst eq ""} continue
  set end [get_full_name [$worst pin]]
  puts $results [format "worst %s %s %s %s %s" $check [ns [$worst slack]] [get_full_name [start_pin $worst]] $end [region $end]]
}

puts "flat_timing: clocks"

# Clock arrival of the rising edge of clk_core at every flop and SRAM clock pin, latest and earliest
proc clock_arrival {pin side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk_core \^ \(clock (prop|ideal)\)} [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  return $found
}

foreach pin [sta::all_registers -clock_pins -edge_triggered] {
  set late [clock_arrival $pin max]
  if {$late eq ""} continue
  set early [clock_arrival $pin min]
  set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "flop"}]
  puts $results [format "clock_pin %s %s %.4f %.4f %s" [region [get_full_name $pin]] $kind $late $early [get_full_name $pin]]
}

close $results
puts "flat_timing: done"
