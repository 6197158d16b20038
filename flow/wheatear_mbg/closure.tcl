# wheatear_mbg settings after placement, by stage

# Clock tree: the kit's fanout limit of 8 caps the leaf clusters, and the registers of each port are
# kept near the mean clock arrival of their clock
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set clock_aligned_ports [dict create clk_core {elem_* sym_*} cfg_clk {reg_*}]
set setup_margin 0.05

# SRAMs are clocked from their own taps, this far ahead of the registers' mean arrival
set sram_masters [list $sram_master]
set sram_clock_lead 0.3
set hold_margin 0.08

# Hold repair at global route: with a margin of 0.08 ns, 297 endpoints of run t9 each took an
# incremental global route of the whole die per buffer, and the repair had not ended 23 minutes in
set grt_hold_margin 0.03

# Clock spine: repeaters along the south spine and a tap at each partition's clock pin, balanced
# against the head's tree with the partition's mean register latency from its views stage, first on
# placement wires and again on the global routes. Balanced on placement alone, the taps of run t10
# came out 0.6 ns apart once routed (u_quad0 latest, u_quad3 earliest, flat timing of t10 with q9d).
set clock_spine_master $quad_master
set clock_spine_pitch 700.0
set clock_spine_y [expr {[lindex $core_margin 1] + 2 * 3.78}]
set clock_spine_latency $::env(QUAD_DIR)/views/beam_quad_clock.txt

# Routing: global-route shares of each layer kept free, antenna repair margin in percent, and the
# partitions whose pins get antenna diodes. With diodes only on long nets and the symbol pins beside the
# FIFO, the channels route with half of Metal3 free, as the partition does. Keeping only 10% free there
# (run t8) crowded Metal2 and Metal3 in the head, and detailed routing still had 12,995 violations after
# three iterations, 80 minutes in, while Metal5 carried 3% of its capacity.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_margin 20

# Rounds of antenna repair on the routed wires, each followed by a detailed route
set antenna_rounds 2
set protected_blocks [list $quad_master]

# Repair on the routed database, against extracted parasitics
set eco_setup_margin 0.0
set eco_hold_margin 0.03
