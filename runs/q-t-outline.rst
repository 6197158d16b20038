============================================================
The taller outline: partition q19 and top t11 (global route)
============================================================

The assembly of runs up to ``t10`` was 7.12 x 1.27 mm (5.62:1), since the square partition (1236 x 1236 um) set its
height and the head had grown to about 55,000 cells. The requirements ask for about 4.5:1. The partition now stands
taller than wide at the same area (core height 1.25 times its width), and the head keeps its utilization of 55%.

========================  ===================  ===================
figure                    before (``q17``,     after (``q19``,
                          ``t10``)             ``t11``)
========================  ===================  ===================
partition die (um)        1236.00 x 1236.06    1105.92 x 1379.70
partition die area (um2)  1,527,787            1,525,838
logic column beside a     220.96               155.92
strip (um)
head width (um)           2065.92              1854.24
top die (um)              7117.92 x 1266.30    6385.92 x 1409.94
aspect                    5.62:1               4.53:1
========================  ===================  ===================

Both runs were made on the flow of commit ``a82d240`` (``q19`` in the build folder, 8 threads; ``t11`` in a scratch
build at 4 threads to global route and 8 from there, on ``q19``'s views written from its clock-tree stage, since the
top must not wait for the partition's route). Their floorplan checks pass with the new aspect targets.

Partition: the columns beside the strips
========================================

The first global route of ``q19`` did not converge. After about 250 extra iterations it still had vertical overflow,
and a separate route of 5 iterations on the same database, with its congestion report, showed where:

::

    Vertical 956, Horizontal 52 (overflow, 840 gcells)
    ('Vertical', x 700-800, y 400-500) 168    over u_binbuf/u_buf0 (y 375.8 to 494.6)
    ('Vertical', x 0-100,   y 400-500) 43     west column beside it
    ('Vertical', x 600-700, y 900-1000) 70    over u_fft/u_delay1

The SRAMs block Metal1 to Metal4, and Metal5 runs along them, so on Metal2 to Metal5 every net between two bands must
pass a strip's end. On the narrower outline the two 156 um columns carried that traffic (the detour nets, the trackers'
gated clocks, ``final_select`` and the pass-through steps), and the router left the rest over the strip, where the
vertical capacity is zero. Review finding T1 had predicted this for the east column.

=====================================================  ========================================================
route                                                  result
=====================================================  ========================================================
Metal2 to Metal5 (as ``q17``)                          overflow after about 250 extra iterations; stopped
and Metal2 and Metal4 kept 70% and 95% free in the     1,455 vertical and 224 horizontal after 5 iterations
columns                                                (against 956 and 52), so capacity there was not the cure
and TopMetal1, whose upright tracks between the         34 horizontal and 4 vertical after 30 iterations
supply straps cross the strips
the flow with TopMetal1 (``q19`` global route stage)   converged in 33 extra iterations, 0 overflow; TopMetal1
                                                       carries 8.6% of its capacity
=====================================================  ========================================================

The partition's routes therefore use TopMetal1 as well. Placement and the clock tree still estimate wires on Metal2 to
Metal5, and the placement report that the floorplan check reads says so; the routing stages set the wider range in
their own settings. The column adjustments stay.

The first repair at global route then stopped with ``GRT-0183`` (heap underflow) on a gated clock net of the trackers.
Taking the clock nets' non-default rules off before the global route, as the kit's notes advise, cured it.

Timing at global route, slow corner, flow reports:

=====================  ==============  ==============
figure                 ``q17``         ``q19``
=====================  ==============  ==============
setup WNS (ns)         -1.142          -0.993
setup TNS (ns)         -32.99          -6.03
hold WNS (ns)          -0.467          -0.035
recovery (ns)          +0.76           +3.51
overflow               0               0
=====================  ==============  ==============

Recovery rose because the reset tree's buffers are now ``sg13g2_buf_8`` (682 buffers sized up at the clock tree
stage). The SRAM clock taps came out 0.38 to 0.63 ns ahead of the registers' mean with a lead of 0.2 asked; delay
cells ahead of each tap now bring them to 0.04 to 0.13 ns of the wanted arrival on placement wires.

The worst setup path left ``final_select[4]_reg`` (``sg13g2_sdfrbpq_1``), whose output net spans three places
beside and between the strips: 0.41 pF, 2.6 ns of slew and 1.9 ns from clock to output. Repair at global route did
not size the register. The routed database's ECO stage now sizes every output over 1.2 ns of slew at slow up to the
next master of its family (``eco_sized.txt`` lists them).

Top: first placement and global route on the new outline
========================================================

====================  ==============  ==============
figure                ``t10``         ``t11``
====================  ==============  ==============
place WNS (ns)        -0.183          -0.108
place TNS (ns)        -1.333          -0.640
grt WNS (ns)          (not kept)      -0.301
grt TNS (ns)          (not kept)      -0.438
grt hold (ns)         (not kept)      +0.030
overflow              0               0
====================  ==============  ==============

The spine is now balanced to the partition's mean register latency (1.781 ns at slow from its clock pin, written by
its views stage) rather than to the latest register's, first on placement wires and then on the global routes. On
the global routes the four taps stood at 4.30 to 4.42 ns against the head's mean of 4.47 ns, all within the
tolerance, so no delay cell was added there. In ``t10`` the taps had been balanced on placement wires alone, and
flat timing of the routed design found the partitions' means 0.6 ns apart; whether the global routes predict the
routed spine better is for the flat timing of ``t11`` to show. Two port registers of the head were early on the
global routes and got a delay buffer.

Not checked here: detailed routing, extraction and sign-off of either run, which follow in the run table.

Partition: back to Metal2 to Metal5 (run ``q20``)
================================================

Sign-off of ``q19`` failed ``routing``: 362 nets on TopMetal1, above the locked top layer Metal5. The partition had to
route on Metal2 to Metal5 again. Two wider outlines (core height 1.20 and 1.15 times the width, columns of 167 and
180 um, head utilization 58% to keep the assembly within 4.3 to 4.7:1) were built to the clock tree at 8 threads, and
each clock-tree database was routed globally in a scratch session for 5 rounds, congestion allowed, with its report
summed by 100 um tiles. In the flow's own global route, with the settings of ``q19`` less TopMetal1, both stopped
without converging:

======================================  ===========================================
outline, settings                       flow's global route (100 rounds at most)
======================================  ===========================================
1.20, ``q19`` shares (``q20a``)         stopped after 62 rounds, 2,141 overflows
1.15, ``q19`` shares (``q20b``)         stopped after 69 rounds, 2,864 overflows
======================================  ===========================================

A wider column made things worse, not better, so capacity there was not the whole story. The congestion report of the
1.20 outline (5 rounds) showed every gcell of the west column at the strip's height with 14 upright tracks and 15
used, and the rest left over the strip. The routing resource table gave the reason: with the column shares (Metal2
0.3, Metal4 0.05) Metal2 had 172,765 tracks after derating, without them 207,639, at the same layer share of 0.3. A
region adjustment takes its share off on top of the layer's, so the columns, which were meant to keep more tracks,
had kept fewer. Scratch routes of the 1.20 database, 5 rounds each:

==================================================  ==========  ============  ==========
shares (Metal2, Metal4), column shares              vertical    horizontal    total
==================================================  ==========  ============  ==========
0.65, 0.15, with column shares (``q19``)            1,656       372           2,028
0.65, 0.15, none                                    (n/k)       (n/k)         1,226
0.30, 0.15, with column shares                      (n/k)       (n/k)         1,277
0.30, 0.15, none                                    407         41            448
0.30, 0.05, none                                    (n/k)       (n/k)         381
==================================================  ==========  ============  ==========

(n/k: only the total was read.) A third idea, all four slots stacked in band S at a pin pitch of 0.42 um so that the
pass-through shift happens inside the band (``q20c``), moved the congestion to the pin stack (6,491 overflows after 5 rounds at
the clock tree stage of the 1.20 outline, most of it within 300 um of the west edge in band S) and was dropped.

With Metal2 keeping 70% of its tracks, Metal4 95%, and no column shares, the flow's global route converged on both
outlines: the 1.20 database after 15 rounds (``q20d``) and the taller outline of ``q19`` (core height 1.25 times the width)
after 10, each with no overflow. The outline therefore stays as it was (die 1105.92 x 1379.70 um, assembly 4.53:1),
and the routes stay on Metal2 to Metal5. The first run so built is ``q20`` (commit ``76b04a9``, build folder, 8
threads):

=====================  ==============  ==============
figure (flow, slow)    ``q19``         ``q20``
=====================  ==============  ==============
routing layers         Metal2 to       Metal2 to
                       TopMetal1       Metal5
global route rounds    33              10
grt WNS (ns)           -0.993          -0.154
grt TNS (ns)           -6.03           -0.739
grt hold (ns)          -0.035          +0.040
overflow               0               0
=====================  ==============  ==============

Metal2 now carries more of the routing than it did, which the kit's notes say slows detailed routing; the route time
of ``q20`` is in the run table.

Top ``t12`` on ``q20`` and flat timing
======================================

``t12`` was built on ``q20``'s clock-tree views (floorplan to route) and finished on its routed views and GDS. Its
spine was balanced to a partition latency of 1.533 ns, ``q19``'s routed figure, since the clock-tree views of ``q20``
gave 1.785 ns and those of ``q19`` had read 0.25 ns over its routed ones. On the global routes the taps came to 4.10 to
4.22 ns against a target of 4.27 ns, within the tolerance. ``q20``'s routed views then gave 1.690 ns.

Flat timing of the routed layouts (``make flat-timing``, both levels' netlists and SPEF) met every crossing in all four
positions, both modes, slow and fast (88 of 88 items), and the insertion limit, but not the skew:

======================  ===========  ===========  ===========
clock region (slow)     max (ns)     min (ns)     mean (ns)
======================  ===========  ===========  ===========
head                    4.082        3.491        3.932
``u_quad0``             4.597        3.823        4.271
``u_quad1``             4.408        3.633        4.082
``u_quad2``             4.234        3.459        3.908
``u_quad3``             4.126        3.351        3.799
======================  ===========  ===========  ===========

::

    PASS clock insertion slow func: 4.597 ns at u_quad0/rd_exp[1]_reg/CLK (limit 5.1)
    FAIL clock skew slow func: 1.246 ns from u_quad3/u_fft.u_delay0.u_mem/A_CLK to u_quad0/rd_exp[1]_reg/CLK (limit 0.6)
    FAIL clock skew fast func: 0.603 ns from u_combiner.u_symfifo.u_fifo.u_mem/A_CLK to u_quad0/rd_exp[1]_reg/CLK (limit 0.6)

Against ``t10`` (1.413 ns) the skew fell by 0.17 ns, but the partitions' means still fall by 0.47 ns from ``u_quad0``
to ``u_quad3``, as they did there: the global routes did not predict the routed spine any better than placement wires,
and each partition spreads by 0.78 ns within itself, its SRAMs 0.2 ns ahead by design. The next step is to balance the
taps once more on the routed top's extraction, with the partition's routed latency, in the top's ECO stage (its
procedure exists, but runs only with repair, which is off on routed databases), and to narrow the spread inside the
partition. Not done in this session.

A second flat timing, with ``q20``'s views and SPEF written again by the final stage of commit ``72a26b0`` (every driver
annotated, against 44 partly annotated before), gave 111 passed and 5 failed: insertion 4.600 ns, skew 1.263 ns at slow
and 0.619 ns at fast, setup -0.085 ns in the head, every crossing met and the pass-through estimate within 1.0 ns in all
24 cases. The crossing table of the bus plan comes from this run. Sign-off of ``t12`` (``t12-signoff.txt``) failed on
DRC (16,384 Metal1 pin shapes off grid inside ``u_quad3``'s area, not yet diagnosed) and on LVS, which can't judge the
partition before it has a passing run of its own.
