=================================
wheatear_mbg placement (t1 to t3)
=================================

The top level is placed on an abstract of the placed partition (its LEF and a slow-corner timing view written from the
``view`` mode of its SDC), with the four partitions as macros in a row east of the head.

The head is far larger than planned
===================================

Synthesis of the head gives 54,958 logic cells (run ``t3``) against the plan's 16,000, and 55,399 with the combiner
before the pair rule (``t1``). About 15,000 of the cells are flops: 5,800 in the packet contexts (4,320 of them hold the
weight and neighbour weight of every copy), about 2,300 in each combining lane, 2,300 in the element receiver's three
snapshot buffers and 1,024 in the calibration table. At 55% utilization the head is 2,074 um wide, so the die is
7,120 x 1,266 um instead of about 5,800 x 1,250 um. The locked size limit (1.5 x 32,000 = 48,000 cells) is missed by 14%,
and ``signoff/pending`` lists it.

From -13.3 ns to met
====================

``t1`` ran ``repair_design`` only and missed by 13.26 ns, mostly in the weight fetcher of the old combiner
(``window_cycle`` to ``u_fetch.current_ref_bin``). The combiner was rewritten for the pair rule with registered selects,
and the place stage gained timing repair. In ``t2`` the clock ``clk_core`` closed to -0.41 ns, but the reset paths into
the partitions missed by up to 3.70 ns::

   u_quad3/rst_core_n (beam_quad)          1.02    4.89   -3.86 (VIOLATED)

The partition's timing view had been written with ``test_mode`` free, so it carried an arc from ``rst_core_n`` through
the synchronizer's test bypass to every register inside, and the top saw only 1.02 ns for 4.6 mm of spine. The view is
now written with ``test_mode`` held at 0, as in both sign-off modes, and the raw reset only has to reach the two
synchronizer flops. ``t3`` then met every path group at placement.

=====  ======================================  ========  =========  ===========  ================
run    change                                  WNS (ns)  TNS (ns)   logic cells  head utilization
=====  ======================================  ========  =========  ===========  ================
t1     first placement, ``repair_design``      -13.26    -41,160    55,399       57.3%
t2     new combiner, timing repair             -3.70     -12.4      54,923       57.3%
t3     partition view with ``test_mode`` at 0  +0.01     0          54,958       57.3%
t4     same netlist, view of the ``q6`` block  -0.16     -0.37      54,958       57.3%
=====  ======================================  ========  =========  ===========  ================

All figures are estimates on placement wires with ideal clocks and a placed (not routed) partition view. The run that
placed the partition for ``t3`` (``q5``) reached -0.43 ns there, against -0.41 ns in ``q4``; the difference is the held
``test_mode``, which changes what the repair works on. The spine carries no buffers yet, and the abstract LEF's macro is
drawn as a plain box in the layout picture.

Run ``t4`` placed the same head netlist against the view of the partition from ``q6``. The placement came out
differently, and the worst path is now a lane's 8x8 product stage (``operand_vq`` to ``product_wvq``, -0.16 ns, 2% of
the period), which the clock-tree run is expected to absorb.
