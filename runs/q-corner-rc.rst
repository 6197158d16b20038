=================================================================
beam_quad: corner parasitics, reset trees and lockup latches (q9)
=================================================================

Run ``q8`` signed off with setup -1.90 ns, while the flow's own report on the SPEF of its routing session read
-1.28 ns. Run ``q9`` looks for the cause of that gap and of the other misses of ``q8`` (recovery, clock slew at the
lockup latches, antennas). It was made in a scratch build on the partition alone, in four passes (``q9a`` to
``q9d``), each started again from placement when its first stages showed a fault of the change before it.

Corner parasitics
=================

Sign-off extracts once with the kit's nominal rules and times each corner on a copy of that SPEF whose capacitance
unit is scaled: ``*C_UNIT 1.12 PF`` at the slow corner (maximum RC) and ``*C_UNIT 0.88 PF`` at the fast one
(minimum RC). The rest of its file equals the flow's ``route.spef`` line for line. The flow read the nominal file at
both corners. On the routed database of ``q8``, a session of the flow that reads scaled copies gives setup -1.90 ns
and hold +0.01 ns, the figures of sign-off; the nominal file gives -1.28 ns.

The flow now writes a SPEF per corner from the routing session's extraction (``route_slow.spef``, ``route_typ.spef``,
``route_fast.spef``, the nominal file with its capacitance unit scaled), reads the slow and fast ones in the ECO and
final stages, and writes each partition view from its own corner's file. Its wire estimates at placement and global
route scale each layer's capacitance the same way per corner. The flat timing of the assembly scales its joined SPEF
per corner too.

The platform's RC script also sets every cut to 2 ohm, a tenth of the kit's technology LEF, and that value stays in
every database after the floorplan. It does not change the extraction (a routed database with 20 ohm cuts gives the
same SPEF and the same -1.28 ns), so it touched only the estimates, which now use the LEF's cut resistances.

Reset and fanout trees
======================

The recovery miss of ``q8`` (-1.02 ns) ran from the reset synchronizer through ten ``sg13g2_buf_1`` buffers in
series, each driving 60 to 120 fF, from 2.60 ns to 9.85 ns::

   4  115.0854    0.7290    0.7477    5.3791 ^ fanout2683/X (sg13g2_buf_1)
   ...
   8  109.9174    0.6966    0.7548    9.8329 ^ fanout2416/X (sg13g2_buf_1)

Plain fanout repair builds those trees with the smallest buffer, and no later repair resized them. The worst setup
path of ``q8`` had the same form on ``final_select[7]``. The resizer now leaves ``sg13g2_buf_1`` alone (with the
cells that synthesis leaves out), and the same repair builds trees of ``sg13g2_buf_2``: recovery at global route
went to +1.50 ns in ``q9a``. ``repair_design -buffer_gain`` was tried first; this OpenROAD marks it deprecated and
stops with EST-0104.

Lockup latches
==============

In ``q8`` each latch stood alone at its ``scan_out`` pin on the south edge, the tree builder reached it with one
long leaf wire, and its clock pin saw 480 ps of slew at typical against the 150 ps limit.

- ``q9a`` placed the latch beside the register nearest its pin. That register sat behind another clock gate, so
  the latch's clock came 3.9 ns after the edge, and ``scan_out[1]`` missed by 0.78 ns at global route.
- ``q9b`` placed it beside the chain's own last register. Its clock was sharp, but its output crossed up to a
  millimetre to the pin, and ``scan_out[2]`` missed by 1.61 ns after the tree: the latch opens on the falling edge
  and has about 0.9 ns to reach the pin.
- ``q9c`` ends each chain on the register nearest its pin, taken out of the serpentine order, with the latch
  beside it. ``scan_out`` met after the tree.

Placement margin
================

``q9c`` also aimed placement repair 0.4 ns past the clock, because ``q9a`` read 1.5 ns worse at global route than
after the tree. Global route came out worse (-1.43 ns against -0.78 ns), with more cells resized and the same weak
gate on long nets in the FFT's operand selection (``sg13g2_o21ai_1``, 1.28 ns), so ``q9d`` went back to 0.05 ns.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after the tree
     - global route, after repair
   * - ``q8``
     - 
     - -0.032 ns
     - -0.876 ns, hold +0.011 ns
   * - ``q9a``
     - kit cut resistance in estimates, no ``sg13g2_buf_1``, latch at the nearest register
     - 
     - -0.784 ns (``scan_out[1]``; -0.53 ns in the FFT), hold -0.070 ns, recovery +1.50 ns
   * - ``q9c``
     - chain tail nearest its pin, latch beside it; placement margin 0.4 ns
     - +0.009 ns
     - -1.434 ns, TNS -209 ns, hold -0.352 ns, recovery +1.42 ns
   * - ``q9d``
     - corner capacitance in estimates and SPEFs, placement margin back to 0.05 ns
     - +0.013 ns
     - -1.106 ns (slow, 1.12 times the capacitance), hold -0.075 ns

``q9d`` went on to GDS and a whole sign-off run (``q9-signoff.txt``, without ``--record``): 24 checks passed,
among them DRC, LVS, routing, IR, equivalence, RTL match, crossings, gatesim (24 of 24), power (42.3 mW) and mutants.
Open, against ``q8``:

=============================  ===================================  ====================================
item                           ``q8``                               ``q9d``
=============================  ===================================  ====================================
setup at slow                  -1.90 ns, 356 endpoints              -1.63 ns, 178 endpoints
recovery                       -1.02 ns                             met
own-slot outputs               -0.81 ns                             -0.27 ns
hold at fast                   +0.010 ns                            -0.021 ns (13 endpoints at ``dn_in``)
slew / capacitance at slow     186 / 17 pins                        118 / 7 pins
clock-pin slew at typical      480 ps at the lockup latches         179 ps on 2 registers
antenna                        13 nets                              1 net (ratio 323 on Metal3)
=============================  ===================================  ====================================

The flow's final report of ``q9d`` read setup -1.632 ns, equal to sign-off's, now that both scale the capacitance.
The worst setup paths of ``q9d`` run from ``u_fft.delay1_select_a_reg`` through an ``sg13g2_a221oi_1`` at
(697.9, 922.3) um whose one load sits at (689.8, 771.1) um, on the other side of the delay-line SRAM strip
``u_fft.u_delay1`` (y 783 to 902 um, x 225 to 1010 um): the route goes round the strip's end, and the gate takes
1.53 ns at global route. The placer sees 150 um of wire there. That placement across a strip is the next fault to
take up; the other figures of ``q9d`` are the next partition run's starting point.

