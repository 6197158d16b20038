# wheatear_mbg timing repair on the routed database

source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/cts.tcl
source flow/lib/eco.tcl
source flow/lib/final.tcl
source flow/wheatear_mbg/setup.tcl
source flow/wheatear_mbg/closure.tcl

# Repair on the routed database is off, because OpenROAD stops with a segmentation fault in the global
# router's net callback at the first cell that the resizer swaps there
set eco_repair 0

# The spine is balanced again on the routed wires' extraction, with the partition's routed mean latency
set eco_spine_balance 1

# Outputs over 0.8 ns of slew at slow get a stronger cell, and the drivers of the 200 worst setup paths
# are sized up one by one while the shortfall against 0.05 ns of setup slack falls: sign-off of run t12
# read -0.085 ns at slow in a combiner lane (2 endpoints). One pass, since each incremental detailed
# route of the whole assembly takes most of an hour.
set eco_slew_limit 0.8
set eco_setup_paths 200
set eco_sizing_margin 0.05
set eco_passes 1

# The spine's delay chains are trimmed to within 0.03 ns of the median of the partitions' and the head's means, by
# another delay master in place or a cell taken out: in flat timing of t14 with q29 the partitions' means ran from
# 3.918 to 4.073 ns and the head's was 3.957, since the balance's smallest delay cell is about 0.12 ns
set eco_spine_trim 0.03
# The trim may also take the small buffers, whose delays lie between those of buf_4 and no cell: in t15 the only step
# for u_quad0's chain was dlygate4sd1_1 to buf_4, which took it from 0.080 ns late to 0.063 ns early, and flat timing of
# t15 with q31 read the partitions' means 0.120 ns apart. Each chain cell drives only the next cell or its tap beside it.
set eco_spine_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The head's SRAM clock pins more than 0.2 ns ahead of the head registers' median get a delay cell ahead of their tap,
# where their paths keep their slack: flat timing of t14 with q29 read them at 3.541 and 3.567 ns, against the head
# registers' 3.771 to 4.095 ns
set eco_sram_floor 0.2
# In t15 a second delay cell kept neither SRAM's slack: their reads keep 1.17 ns of setup, but hold at their own inputs
# stood at 0.02 to 0.03 ns (A_DIN[16] and A_ADDR[1] of u_combiner.u_assoc.u_table.u_mem, A_ADDR[0] of the symbol FIFO;
# probe of t15's final database), and flat timing of t15 read the SRAMs at 3.781 and 3.844 ns against head registers
# from 3.914 ns. So an SRAM tap is delayed where its setup keeps the margin, and the inputs that then miss hold get a
# pad beside the pin in the same pass, where setup keeps 0.1 ns and the pin's slew at slow stays within 0.42 ns (the
# partition's bar for SRAM inputs).
set eco_sram_hold_padded 1
set eco_hold_pad_margin 0.025
set eco_hold_pad_setup_margin 0.1
set eco_hold_pad_slew 0.42
set eco_hold_pad_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The SRAM inputs keep 0.1 ns of hold, and a pad may stand up to 50 um from its pin: in t16 the ECO read the symbol
# FIFO's A_ADDR[0] at -0.044 ns and found no room for any pad within the move radius of 20 um, and its final report
# read -0.111 ns there once the delayed tap was routed, 0.067 ns worse. The SRAM inputs keep over 4.7 ns of setup.
set eco_hold_pad_sram_margin 0.1
set eco_hold_pad_radius 50

eco_level $::env(LEVEL_DIR) [list $sram_master $quad_lib]
