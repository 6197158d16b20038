# beam_quad floorplan: core size, SRAM strips, bundle pins, scan flops and power grid

source flow/lib/common.tcl
source flow/beam_quad/setup.tcl
set level_dir $::env(LEVEL_DIR)

read_kit_lefs $macros
read_kit_libs $macros
read_verilog $level_dir/synth.v
link_design $design
read_level_sdc $sdc_file
set_level_rc

# Buffers from synthesis go, and placement repair puts back those that timing needs
remove_buffers

# Scan flops replace plain ones before the core is sized, and long before the grid, on which scan_replace crashes on IHP
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace
set tie_low [lindex [get_lib_cells sg13g2_tielo] 0]
set tie_high [lindex [get_lib_cells sg13g2_tiehi] 0]
repair_tie_fanout [get_name [get_property $tie_low library]]/sg13g2_tielo/L_LO
repair_tie_fanout [get_name [get_property $tie_high library]]/sg13g2_tiehi/L_HI

# Core size from cell and SRAM area at the starting utilization, at the planned height over width where the
# strips allow: the width keeps a logic column of min_column beside the strips, the height the bands. The height
# is rounded to the row grid first and the width then taken from the area, so rounding adds at most one site.
set block [ord::get_db_block]
set sram_width [microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set sram_height [microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set cell_area [stdcell_area]
set core_target [expr {($cell_area + [macro_area]) / $utilization}]
set core_width [expr {max(sqrt($core_target / $core_aspect), $sram_width + 2 * $min_column)}]
set core_height [expr {max($core_target / $core_width, 4 * $sram_height + 3 * $min_band)}]
set core_height [expr {ceil($core_height / 3.78) * 3.78}]
set core_width [expr {max($core_target / $core_height, $sram_width + 2 * $min_column)}]
set core_width [expr {ceil($core_width / 0.48) * 0.48}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "core %.2f x %.2f um for %.0f um2 of cells, die %.2f x %.2f um (%.0f um2)" \
  $core_width $core_height $cell_area $die_width $die_height [expr {$die_width * $die_height}]]
if {$die_width * $die_height > $max_die_area} {
  error [format "die area %.0f um2 is over the goal of %.0f um2" [expr {$die_width * $die_height}] $max_die_area]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_level_tracks

# SRAM strips, centred in x, the bands between them shared out by weight
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set band_total [expr {$core_height - 4 * $sram_height}]
set weight_sum [tcl::mathop::+ {*}[dict values $band_weights]]
set band_height {}
dict for {band weight} $band_weights {
  dict set band_height $band [snap [expr {$band_total * $weight / $weight_sum}] 3.78]
}
set sram_x [expr {$margin_x + [snap [expr {($core_width - $sram_width) / 2}] 0.48]}]
set sram_y [list \
  [expr {$core_top - $sram_height}] \
  [expr {$core_top - 2 * $sram_height - [dict get $band_height N]}] \
  [expr {$core_bottom + $sram_height + [dict get $band_height S]}] \
  $core_bottom]
foreach {pattern facing} $sram_strips y $sram_y {
  set inst [find_macro $sram_master $pattern]
  set orient [expr {$facing eq "south" ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Rows stop a halo short of each SRAM; IHP needs no tap cells
lassign $sram_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Bundle pins: the own slot beside band S, the pass-through slots above it
set slot_pins [expr {$dn_width + $up_width}]
set slot_height [expr {$slot_pins * $edge_pin_pitch}]
set band_s_middle [expr {$core_bottom + $sram_height + [dict get $band_height S] / 2}]
set slot_start [snap [expr {$band_s_middle - $slot_height / 2}] 0.42]
for {set slot 0} {$slot < 4} {incr slot} {
  set start [expr {$slot_start + $slot * ($slot_height + $slot_gap)}]
  set west [concat \
    [bus_names dn_in [expr {$slot * $dn_width}] [expr {($slot + 1) * $dn_width - 1}]] \
    [bus_names up_out [expr {$slot * $up_width}] [expr {($slot + 1) * $up_width - 1}]]]
  place_pins_along $west west $edge_pin_layer $start $edge_pin_pitch

  # East slot j lies level with west slot j, so neighbours join in straight runs
  if {$slot < 3} {
    set east [concat \
      [bus_names dn_out [expr {$slot * $dn_width}] [expr {($slot + 1) * $dn_width - 1}]] \
      [bus_names up_in [expr {$slot * $up_width}] [expr {($slot + 1) * $up_width - 1}]]]
    place_pins_along $east east $edge_pin_layer $start $edge_pin_pitch
  }
}

set test_names [concat $south_pins [bus_names scan_in 0 [expr {$scan_chains - 1}]] \
  [bus_names scan_out 0 [expr {$scan_chains - 1}]]]
place_pins_along $test_names south $south_pin_layer [snap $south_pins_from 0.48] $south_pin_pitch

source flow/beam_quad/pdn.tcl

write_floorplan_report $level_dir/reports/floorplan.txt floorplan $report_settings $sram_halo
write_stage $level_dir floorplan
