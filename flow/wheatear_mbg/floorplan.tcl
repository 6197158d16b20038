# wheatear_mbg floorplan: head size, the row of partitions, head SRAMs, ports and power grid

source flow/lib/common.tcl
source flow/wheatear_mbg/setup.tcl
set level_dir $::env(LEVEL_DIR)

read_kit_lefs $macros
read_kit_libs [list $sram_master $quad_lib]
read_verilog $level_dir/synth.v
link_design $design
read_level_sdc $sdc_file
set_level_rc

# Buffers from synthesis go, and placement repair puts back those that timing needs
remove_buffers

# Scan flops replace plain ones before the head is sized, and before the grid, on which scan_replace crashes on IHP
set_dft_config -max_chains $top_scan_chains -clock_mixing no_mix
scan_replace
set tie_low [lindex [get_lib_cells sg13g2_tielo] 0]
set tie_high [lindex [get_lib_cells sg13g2_tiehi] 0]
repair_tie_fanout [get_name [get_property $tie_low library]]/sg13g2_tielo/L_LO
repair_tie_fanout [get_name [get_property $tie_high library]]/sg13g2_tiehi/L_HI

# Die from the partitions' abstract, the head's width from its own area at its utilization
set block [ord::get_db_block]
set quad [[ord::get_db] findMaster $quad_master]
set quad_width [microns [$quad getWidth]]
set quad_height [microns [$quad getHeight]]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set head_area [expr {[stdcell_area] + 2 * $sram_width * $sram_height}]
set spine_height [expr {ceil($spine / 3.78) * 3.78}]
# A sum of whole rows can come out a hair over, which ceil would round up by a row
set core_height [expr {ceil(($spine_height + $quad_height + $north_margin) / 3.78 - 1e-6) * 3.78}]
set head_width [expr {max($head_min_width, $head_area / $head_utilization / $core_height)}]
set head_width [expr {ceil($head_width / 0.48) * 0.48}]
set channel [snap $channel 0.48]
set core_width [expr {$head_width + 4 * ($channel + $quad_width) + $channel}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "head %.2f um wide for %.0f um2, die %.2f x %.2f um" $head_width $head_area $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_level_tracks
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set head_east [expr {$core_left + $head_width}]
odb::dbDoubleProperty_create $block head_east $head_east

# Partitions in a row east of the head, on the spine
set quad_bottom [expr {$core_bottom + $spine_height}]
set x [expr {$head_east + $channel}]
foreach pattern $quads {
  set inst [find_macro $quad_master $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $quad_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $quad_width + $channel}]
}

# Head SRAMs. The table sits against the head's east edge just above the partitions' bundle pins,
# with its pins facing down to the up stations.
set bundle_top 0.0
foreach mterm [$quad getMTerms] {
  if {![string match {dn_in*} [$mterm getName]] && ![string match {up_out*} [$mterm getName]]} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { set bundle_top [expr {max($bundle_top, [microns [$box yMax]])}] }
  }
}
lassign $sram_halo halo_x halo_y
set fifo [find_macro $sram_master $fifo_pattern]
set fifo_x [expr {$core_left + [snap $fifo_from_west 0.48]}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x [expr {$core_top - $sram_height}]] -orientation R0 -exact
$fifo setPlacementStatus FIRM
set table [find_macro $sram_master $table_pattern]
set table_x [snap [expr {$head_east - $sram_width - 2 * $halo_x}] 0.48]
set table_y [expr {$quad_bottom + ceil(($bundle_top + 40.0) / 3.78) * 3.78}]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0 -exact
$table setPlacementStatus FIRM

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Head cells stay in the head. The channels and the spine are left to the ties, repeaters and hold
# buffers of the partitions' nets and to the clock, reset and test buffers, so their blockages are soft.
set x [expr {$head_east}]
foreach pattern [concat $quads east] {
  create_blockage -soft -region [list $x $quad_bottom [expr {$x + $channel}] $core_top]
  set x [expr {$x + $channel + $quad_width}]
}
if {$north_margin > 0} {
  create_blockage -region [list $head_east [expr {$quad_bottom + $quad_height}] [microns [$core xMax]] $core_top]
}
create_blockage -soft -region [list $head_east $core_bottom [microns [$core xMax]] $quad_bottom]

# Element port on the west edge, level with the middle of the head
set west_names [concat elem_valid elem_first elem_ready [bus_names elem_data 0 95]]
set west_start [snap [expr {($core_bottom + $core_top - [llength $west_names] * $edge_pin_pitch) / 2}] 0.42]
place_pins_along $west_names west $edge_pin_layer $west_start $edge_pin_pitch

# Symbol port west of the FIFO, register port east of it. The FIFO sits flush with the north edge, so pins
# above it leave its read side no room to reach them.
set symbol_names [concat sym_valid sym_ready [bus_names sym_data 0 31]]
set register_names [concat cfg_clk rst_cfg_n reg_req reg_ack reg_write [bus_names reg_addr 0 7] \
  [bus_names reg_wdata 0 31] [bus_names reg_rdata 0 31]]
set north_end [place_pins_along $symbol_names north $north_pin_layer [snap [expr {$core_left + 10.0}] 0.48] $north_pin_pitch]
if {$north_end > $fifo_x} {
  error "symbol port pins reach [format %.1f $north_end] um, past the FIFO's west edge at [format %.1f $fifo_x] um"
}
set north_end [place_pins_along $register_names north $north_pin_layer [snap [expr {$fifo_x + $sram_width + 20.0}] 0.48] $north_pin_pitch]
if {$north_end > $head_east} {
  error "register port pins reach [format %.1f $north_end] um, past the head's east edge at [format %.1f $head_east] um"
}

# Clock and reset at the west corner of the south edge, test ports beside them
place_pins_along {clk_core rst_core_n} south $south_pin_layer [snap $clock_pins_from 0.48] $south_pin_pitch
set test_names [concat scan_en test_mode [bus_names scan_in 0 [expr {$top_scan_chains - 1}]] \
  [bus_names scan_out 0 [expr {$top_scan_chains - 1}]]]
place_pins_along $test_names south $south_pin_layer [snap $scan_pins_from 0.48] $south_pin_pitch

source flow/wheatear_mbg/pdn.tcl

write_floorplan_report $level_dir/reports/floorplan.txt floorplan $report_settings $sram_halo
write_stage $level_dir floorplan
