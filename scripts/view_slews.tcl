# Slew at every input pin of each partition in the top's own timing session (one corner): the top's routed netlist and
# SPEF with the partitions as their timing views. Writes "slew PARTITION PORT NS" lines to VIEW_SLEWS_RESULTS.
source flow/lib/kit.tcl
set corner $::env(VIEW_SLEWS_CORNER)
set results [open $::env(VIEW_SLEWS_RESULTS) w]
read_liberty [kit_cell_lib $corner]
foreach name {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [kit_macro_view $name lib $corner]
}
read_liberty $::env(VIEW_SLEWS_QUAD_LIB)
read_verilog $::env(VIEW_SLEWS_TOP_NETLIST)
link_design wheatear_mbg
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source constraints/wheatear_mbg.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SLEWS_TOP_SPEF)
foreach cell [get_cells -quiet u_quad*] {
  foreach pin [get_pins -quiet [get_full_name $cell]/*] {
    # Supply pins of the view carry no signal
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] in {VDD VSS}} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { error "view slews: no slew at [get_full_name $pin]" }
    puts $results [format "slew %s %s %.4f" [get_full_name $cell] [get_property $pin lib_pin_name] $slew]
  }
}
close $results
puts "view_slews: done"
