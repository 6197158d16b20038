# beam_quad settings after placement, by stage

# Clock tree: the kit's fanout limit of 8 caps the leaf clusters, and the registers of the own-slot
# ports are kept near the mean clock arrival
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_obstruction_aware 1
# Leaf buffers more than 60 um from the middle of their registers go to those registers. The tree had put
# the peak search's leaf buffers below the bin-buffer SRAM for registers above it (run q44: 73 clock pins
# over the slew limit), and the move took the routed slow clock pins over 0.17 ns from 88 to 16 (run q50).
set cts_leaf_reach 60.0
# The reset's fanout tree gets buffers of this strength: built of small ones, it was nine levels and
# 5.9 ns deep at run q17, and recovery missed by 0.344 ns
set reset_tree_buffer sg13g2_buf_8
set clock_aligned_ports [dict create clk_core $port_register_ports]
# Own-slot port buffers go back between pin and register at the end of the clock-tree stage. Where the rows
# have no room, a buffer trades places with a logic cell within 40 um of the register that has over 1 ns of
# setup slack at slow, and that cell takes the nearest room within 110 um of its place: the rows within 100 um of
# the own-slot registers held 171 logic gates and 55 fanout buffers in q24. The ECO moves the output buffers again.
set port_buffer_ports $port_register_ports
set eco_swap_slack 1.0
set eco_swap_radius 110
# A stronger cell, or a moved port buffer, is taken only where it fits within 40 um of its place: the worst
# path of q20's routed database (u_trackers.pending[18]_reg to rec_bin[5]_reg, -1.11 ns) has six gates with room
# only at 21 to 60 um, while the legalizer had moved the sized port registers of run q22 up to 245 um
set eco_move_radius 40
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

# Routing stays on Metal2 to Metal5, as the specification's limits ask. Every net between two bands passes a
# strip's end, where only Metal2 and Metal4 run upright, so Metal2 keeps 75% of its tracks and Metal4 95%.
# With Metal2 at 35% and a region adjustment over each column, the routes of this outline did not converge
# (run q19: 956 vertical overflows after 250 rounds). A region adjustment takes its share off on top of the
# layer's, so the column settings had cut the columns' tracks further. At 30% the local-maximum peak search
# overflowed by one or two tracks a cell in the west column beside u_binbuf.u_buf0, and 14 nets then went
# over the strip (run q53: 253 overflows); at 25% it routed with none (q54, q58a).
set route_adjustments {Metal2 0.25 Metal3 0.5 Metal4 0.05 Metal5 0.15}
set antenna_margin 20

# Rounds of antenna repair on the routed wires, each followed by a detailed route
set antenna_rounds 3

# Repair on the routed database, against extracted parasitics
set eco_setup_margin 0.0
set eco_hold_margin 0.03
