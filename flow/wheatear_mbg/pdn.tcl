# wheatear_mbg power grid: the head's grid up to TopMetal1, TopMetal2 straps over the whole block

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rows in a channel are too narrow for pdngen to bridge, so the TopMetal1 pitch divides the
# partition pitch and a VDD and VSS pair runs down the middle of every channel
set quad_pitch [expr {$quad_width + $channel}]
set pair_pitch [expr {round(200 * $quad_pitch / round($quad_pitch / $strap_pitch)) / 200.0}]
set pair_spacing 1.64
set pair_width [expr {2 * $strap_width + $pair_spacing}]
set pair_offset [expr {round(200 * fmod($head_east - $core_left + ($channel - $pair_width) / 2, $pair_pitch)) / 200.0}]

# Core grid: rails and TopMetal1 straps stop at the partitions, TopMetal2 straps run over them
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $pair_pitch -offset $pair_offset -spacing $pair_spacing
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions bring their own grid up to TopMetal1 pins, which the TopMetal2 straps join
define_pdn_grid -name partition -macro -cells $quad_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Head SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list {*}$sram_halo {*}$sram_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
