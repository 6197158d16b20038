================================================
beam_quad first routed pass: SRAM clocks (q7-q8)
================================================

Run ``q7`` took the partition through scan stitching, the clock tree, global and detailed routing for the first time.
It routed with no violation in 24.6 minutes on 8 threads, and setup met on the extracted wires, but hold failed by
0.73 ns at the slow corner on 285 endpoints, nearly all of them SRAM data inputs.

Ports and budgets before the tree
=================================

The first clock tree of the run showed two faults of the constraints rather than of the layout. Input ports had no
buffer (sign-off requires one at every switching port), and the hold repair could not pad a path that starts at a pin
and ends at the first register. The place stage now buffers every port, gives ``test_mode`` its own buffer (under case
analysis ``buffer_ports`` skips it) and buffers each pass-through at both of its pins.

The own slot's 0.5 ns inside the partition left no room for the register: a scan register needs 0.36 ns of setup, and
from its clock it takes 0.48 ns to its port buffer. The budget is now 0.9 ns (floorplan document, section Port
budgets). With the lockup latch at the end of each chain, ``scan_out`` counts from the falling edge::

   3.70    3.70   clock clk_core (fall edge)
   0.15    5.82 v scan_lockup_1/GATE_N (sg13g2_dllrq_1)
   0.47    6.29 ^ scan_lockup_1/Q (sg13g2_dllrq_1)
  -0.21   slack (VIOLATED)

and keeps half a cycle less outside. The repair then stopped on that path instead of working on the FFT.

Hold on the SRAM inputs
=======================

After extraction the worst hold paths ran from a register straight into a bin buffer SRAM::

   0.00    1.21 ^ bin_q[4]_reg/CLK (sg13g2_sdfrbpq_1)
   0.17    1.79 ^ _23070_/Y (sg13g2_o21ai_1)
   0.10    1.48 ^ delaybuf_24_clk_core/X (sg13g2_buf_16)
   0.00    1.48 ^ u_binbuf.u_buf0.u_mem/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.98    2.52   library hold time
  -0.73   slack (VIOLATED)

The tree builder had put the four SRAMs on a tree of their own and balanced it against the registers with ten
``sg13g2_buf_16`` delay buffers. Those delays are mostly cell delay, while the register tree got faster once its wires
were routed, so every SRAM ended 0.27 ns later than its registers. That breaks the rule that an SRAM is clocked no later
than the registers that capture its read data, and it adds the offset to the SRAM's 0.98 ns hold time.

The clock stage now takes the SRAMs off the clock net before the tree is built, and gives each a tap buffer beside its
clock pin, fed from the tree buffer whose arrival is closest to 0.3 ns ahead of the registers' mean (weighed against
the distance to the pin). In run ``q8`` the SRAMs are clocked 0.5 to 0.6 ns ahead of the mean, and hold repair after
the tree needed 579 buffers instead of 889.

The ECO stage of ``q7`` also stopped with DRT-1010 (non-orthogonal wires), because it extracted parasitics in the same
session before routing. The route stage now writes its SPEF after the database, and the ECO stage reads that file.

========  ===================  ========  =========  ==========  ==========  =======
run       stage                WNS (ns)  TNS (ns)   hold (ns)   DRC         note
========  ===================  ========  =========  ==========  ==========  =======
q7        clock tree           -0.067    -0.19      -0.008      n/r         placement wires
q7        global route         -0.534    -18.5      -0.054      n/r         0 overflow
q7        detailed route       +0.287    0          -0.731      0           extracted, slow
q8        clock tree           -0.032    -0.25      -0.018      n/r         SRAM taps
========  ===================  ========  =========  ==========  ==========  =======

The later stages of ``q8`` are in the run table.
