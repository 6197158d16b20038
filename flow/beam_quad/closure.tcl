# beam_quad settings after placement, by stage

# Clock tree: the kit's fanout limit of 8 caps the leaf clusters, and the registers of the own-slot
# ports are kept near the mean clock arrival
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_obstruction_aware 1
# The reset's fanout tree gets buffers of this strength: built of small ones, it was nine levels and
# 5.9 ns deep at run q17, and recovery missed by 0.344 ns
set reset_tree_buffer sg13g2_buf_8
set clock_aligned_ports [dict create clk_core $port_register_ports]
# Own-input registers short of this hold slack at global route get a small buffer ahead of their data pin
set port_hold_margin 0.06
set setup_margin 0.05

# SRAMs are clocked from their own taps, this far ahead of the registers' mean arrival. At 0.3 the taps
# came out 0.5 to 0.6 ns ahead (run q8), since the tree's levels are 0.12 ns apart and a near buffer wins,
# and that alone took the skew across the levels past its limit.
set sram_masters [list $sram_master]
set sram_clock_lead 0.2
# SRAM inputs whose slew at slow passes this get a buffer at the pin, so that they meet 0.476 ns at typical
set macro_input_slew 0.42
set hold_margin 0.08

# Routing may also use TopMetal1, whose upright tracks between the supply straps are the only ones over
# an SRAM strip. Without them every net between two bands squeezes through the 156 um columns: the first
# global route of run q19 had 956 vertical overflows there and over the strips after 250 rounds, and
# with TopMetal1 a route of 30 rounds left 38. Placement and the clock tree estimate wires on Metal2 to
# Metal5 as set for the floorplan.
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1

# Routing: global-route shares of each layer kept free, and antenna repair margin in percent
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# On the taller outline the columns beside the strips are 156 um wide, and the first global route of run
# q19 overflowed by 956 vertical tracks there and over the strip between bands S and M
set column_adjustments {Metal2 0.3 Metal4 0.05}
set antenna_margin 20

# Rounds of antenna repair on the routed wires, each followed by a detailed route
set antenna_rounds 3

# Repair on the routed database, against extracted parasitics
set eco_setup_margin 0.0
set eco_hold_margin 0.03
