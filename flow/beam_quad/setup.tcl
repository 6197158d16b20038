# beam_quad settings, by stage

set design beam_quad
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macros [list $sram_master]
set sdc_file constraints/beam_quad.sdc

# Floorplan
# The specification starts at 52%. The side-lobe drop and the trackers' orders took the cells from 409,372 to
# 430,875 um2, and at 52% the die would pass its goal, so we start at 53.5%, which keeps the outline of release 1.0.
set utilization 0.535
# Core height over width: the partition stands taller than wide, so that four in a row and the head make a
# die of about 4.5:1 (specification, floorplan); the strips keep their logic columns of min_column
set core_aspect 1.25
# Die area goal of the specification at the starting utilization
set max_die_area 1530000.0
set core_margin {4.80 3.78}
set min_band 100.0
set min_column 150.0
set band_weights {N 200 M 300 S 200}

# SRAM strips from north to south, each with the edge its pins face
set sram_strips {
  *u_delay0.* south
  *u_delay1.* north
  *u_buf0.*   south
  *u_buf1.*   north
}
set sram_halo {4.80 3.78}

# Bundle pins on the side edges, south to north; a slot is its down bundle, then its up bundle
set dn_width 69
set up_width 81
set edge_pin_layer Metal3
set edge_pin_pitch 0.84
set slot_gap 4.20

# Clock, reset and test pins in the west logic column of the south edge
set south_pins_from 100.0
set south_pin_layer Metal2
set south_pin_pitch 1.92
set south_pins {clk_core rst_core_n scan_en test_mode}

# Scan: one clock, and every chain leaves the partition through a lockup latch
set scan_chains 4
set scan_chain_map {clk_core {0 1 2 3}}
set scan_lockup 1

# Power
set rail_width 0.44
set strap_width 2.20
set strap_pitch 75.60
set strap_offset 13.60
set sram_strap_width 2.20
set sram_strap_pitch 20.00
set sram_strap_offset 5.00

# Placement
# Own-slot ports, whose registers sit at the west edge
set port_register_ports [concat [bus_names dn_in 0 68] [bus_names up_out 0 80]]

# Share of the violating endpoints that timing repair works on
set repair_tns_percent 100
set place_density 0.60
# Margin in percent on the capacitance limits in every repair_design; the slew limits keep none, as a
# margin of 25% there added 2,600 buffers and crowded global routing (runs q12 and q14)
set cap_margin 10
# Nets across an SRAM strip get a buffer at each corner of its nearer end
set detour_buffer_cell sg13g2_buf_4
# A second global placement with those buffers fixed, to pull such logic to one side
set detour_placement 0
# Rebuffer chains stay: taking them out cost 0.45 to 0.75 ns of slack at placement (runs q10 and q11)
set remove_rebuffer_chains 0
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# Settings that the floorplan check reads back from the stage reports
set report_settings {utilization core_aspect sram_halo edge_pin_layer south_pin_layer top_signal_layer signal_layers scan_chains}
