======================================================
Partition ECO: sizing on the routed database (``q20``)
======================================================

``q20`` routed on Metal2 to Metal5 with no overflow, but the routed database read far worse than its global route.
The ECO stage's first timing report, on the routing session's extraction at slow:

::

    global route:   wns_ns -0.154   tns_ns -0.739
    routed (ECO in): wns_ns -1.113   tns_ns -9.763   hold_wns_ns 0.007
    rec_bin[5]_reg/D (sg13g2_sdfrbpq_1)             8.82    9.93   -1.11 (VIOLATED)
    u_trackers.match_near[6]_reg/D (sg13g2_sdfrbpq_1)  9.14    9.98   -0.84 (VIOLATED)

The failing paths run through the trackers and the record selection, whose nets the detailed router took round the
strips. Many of their drivers are single-strength gates: the slew report of the stage lists outputs at 1 to 3 ns
(``_25655_``, an ``a21oi_1``, at 3.1 ns). The resizer can't repair the routed database: ``repair_timing`` stops in the
global router's callback (signal 11 in ``GlobalRouter::addDirtyNet``) without an incremental global route, and with
one it stops on ``RSZ-0074`` (a net whose tree it can't rebuild from the global routes). Both were seen again on
``q20`` in a scratch session.

The ECO therefore sizes cells itself, by odb, with the timer following each swap:

- every output over 0.8 ns of slew at slow gets the next strength of its family, in rounds until none is left that
  can be sized (77 swaps in 3 rounds; 316 outputs of gates with no stronger master stay, the worst ``nand4_1`` and
  ``o21ai_1`` cells at 1.5 to 2.1 ns);
- then the drivers of the 200 worst setup paths are tried one at a time, and a swap stays only where it reduces the
  sum of setup slack short of 0.05 ns, with hold no worse (90 cells in 4 rounds, first ``fanout2405`` from ``buf_2``
  to ``buf_4``).

Sized cells are legalized with every other cell locked, their nets lose their wires, and a global route of those nets
with every layer whole guides the detailed router. With the flow's layer shares, 3 gcells beside the west pins stayed
over after 100 rounds and the antenna round's detailed route refused the guides (``DRT-0352``), so the ECO's route
gives those nets the whole layer.

Timing of the sizing alone, on the routing session's extraction (scratch session on ``q20``'s routed database):

====================  ==============  ==============  ==============
figure (slow)         routed          slew sizing     setup sizing
====================  ==============  ==============  ==============
setup WNS (ns)        -1.113          -0.522          -0.012
setup TNS (ns)        -9.763          -2.295          -0.031
hold WNS (ns)         +0.007          +0.007          +0.007
cells swapped         0               77              167
====================  ==============  ==============  ==============

After the sized cells were routed again (416 nets, no overflow with the layers whole, two antenna rounds), sign-off
of ``q20`` read:

=========================  ==============  ==============
figure (sign-off, slow)    ``q19``         ``q20``
=========================  ==============  ==============
setup WNS (ns)             -0.376          -0.083
failing endpoints          39              2
own-slot outputs (ns)      -0.232          -0.128
shift (ns)                 -0.307          met
hold at fast (ns)          -0.003          +0.004
slew pins over the limit   16              10
=========================  ==============  ==============

The flow's own final report first read -0.012 ns, on the routing session's SPEF, which the final stage kept. That SPEF
had no or partial parasitics for the nets that the ECO routed again, so the final stage now extracts the final
database itself, which reads -0.159 ns (commit ``72a26b0``).

Still open: the 10 slew pins sit behind gates whose family has no stronger cell (``_28487_`` drives
``up_out[44]_reg/D`` at 3.3 ns), so only a buffer would mend them, which the routed database can't take by the resizer;
the own-slot output ``up_out[12]`` misses by 0.128 ns; and one clock gate's register sees 172.7 ps of clock slew at
typical. Not checked here: whether buffering the 316 weak drivers would do better than sizing their loads' drivers.

``q21``: a second pass on a fresh extraction, buffers and a clock pin
=====================================================================

Sign-off of ``q20`` read three things that the ECO had not judged right:

- ``up_out[12]`` at -0.128 ns: its register's output net read 36.9 fF of wire in the routing session's SPEF and
  57.9 fF in sign-off's extraction, since sizing ``output912`` from ``buf_2`` to ``buf_8`` had moved it and its net was
  routed again after the ECO had judged it;
- 10 pins over the Liberty slew limit, each behind a gate with no stronger cell (``_28487_``, an ``o21ai_1`` driving
  ``rd_data[43]`` 700 um across the strips to ``up_out[44]_reg``, 3.3 ns);
- ``u_fft.g_stage[5].u_out_gate.enable_reg/CLK`` at 172.7 ps at typical: the register hangs on an upper branch of the
  tree (``clknet_6_39_0_clk_core_regs``, 211 ps at slow), beside three leaf buffers.

The ECO of ``q21`` runs in passes. Each pass sizes slow drivers, puts a ``buf_4`` after each driver still over 1.5 ns
at slow that has no stronger cell, moves a register whose clock slew at slow is over 0.17 ns to the nearest buffer of
its branch (kept only where worst setup and hold stay met or no worse), sizes the worst setup paths, and routes the
changed nets again. The second pass first extracts the rerouted database, with each cut at the kit's resistance as
sign-off sets it (the flow's database keeps a tenth of it), and judges that. The final stage extracts the same way.

Flow figures of ``q21`` (slow, its own extraction):

==========================  =============  =============  =============
figure                      ECO in         after pass 1   final
==========================  =============  =============  =============
setup WNS (ns)              -1.113         -0.108         -0.149
setup TNS (ns)              -9.763         -0.403         -0.486
hold WNS (ns)               +0.007         -0.009         -0.008
edits                       0              206            14
nets routed again           0              492            30
==========================  =============  =============  =============

Pass 1: 77 swaps for slew, 39 buffers, 1 clock pin moved (to ``clknet_leaf_148_clk_core_regs``, 47.5 um away), 89
setup swaps. Pass 2: 1 swap, 2 buffers, 11 setup swaps, from -0.063 ns after sizing. The reroute of pass 2 took setup
from -0.063 to -0.149 ns, so the same effect that ``q20`` showed remains: a sized cell that moves gets a new route,
which the pass does not see. Hold fell below zero for the first time in the ECO, by 8 ps; the moved clock pin is the
suspect, not yet traced. Sign-off of ``q21`` (``signoff run -j 8``) was still running at this landing. The groups that had reported:

::

    PASS  electrical   19 of 20 items passed   (the one failure: the pending row, now removed)
    OPEN  slack        37 of 39 items passed
            fail output_setup/func/slow_1p08V_125C: -0.10812 ns (at least 0), up_out[21]_reg/Q to up_out[21];
                 6 of 535 endpoints miss, by 0.2136 ns in all
    PASS  clocks       10 of 11 items passed   (the one failure: the pending row, now removed)
    PASS  routing, lvs, crossings, exceptions, constrained, sdc, macros, bench, coverage, corners, power, ir,
          gatesim, rtl

(drc and mutants had not reported.)

So every slew pin, the clock pin and register-to-register setup are met at sign-off, and hold too, although the flow
read -8 ps. The own-slot outputs remain (-0.108 ns, against -0.128 in ``q20``). The likely cause, seen in ``q20`` and not yet
measured in ``q21``: the legalizer packs a slot's 81 output and 69 input registers beside a dense pin stack, and
``up_out[12]_reg`` stood 120 um from its output buffer.

``t13``: the top's ECO on ``t12``'s routed database (scratch build, ``q20``'s views). The spine was balanced on
extracted wires with the partition's routed mean latency (1.684 ns): three rounds of delay cells ahead of the taps and
the head tree's root took the partitions' register means from 3.58 to 4.03 ns to 3.87 to 4.03 ns, and the head's from
3.75 to 3.96 ns (the report ``eco_spine.txt``, estimates from the top's timing views of the partition). Then 154 slew
swaps and 11 setup swaps; the flow's final report reads setup +0.075 ns and hold +0.023 ns, against -0.085 and +0.021 at
the ECO's start. Flat timing and sign-off of ``t13`` were not run.


``q22`` to ``q24``: registers sized, and cells kept near their place
====================================================================

``q21``'s ECO never sized a register. The setup sizing looked each path cell up by its full name, which misses every
cell whose name holds a bus index (``up_out[21]_reg``), so the port registers stayed ``sdfrbpq_1`` driving 73 fF. On
``q21``'s final database, ``up_out[21]_reg`` as ``sdfrbpq_2`` read +0.01 ns against -0.149 ns. The ECO now takes each
cell from the timer's own pin.

``q22`` (same routed database, that fix, a sizing margin of 0.1 ns) sized 215 cells in pass 1, 33 of them port
registers, and judged +0.046 ns. The rerouted database then read -0.365 ns, and the final report -0.335 ns, all on
own-slot outputs. The legalizer had put each stronger register in the nearest gap that held it, up to 245 um away
(``up_out[60]_reg`` from (4.8, 253.3) to (52.8, 56.7)), since the rows in front of the slot pin stack are full. A count
of filler width in 20 um squares of ``q20``'s routed database finds 0 to 5 um of free row in each square for the first
100 um from the west edge, between y = 160 and 300 um. The output buffers stand there too, up to 222 um from their
pins (``output914`` for ``up_out[14]``), 77 of the 81 more than 50 um away.

A probe on ``q20``'s routed database read the same SPEF from its routing session and from a fresh extraction with the
kit's cut resistances (the files differ only in their date). So the claim in the ``q21`` record above that the
database's tenth of the cut resistance reaches extraction does not hold: the extractor evidently takes its cut
resistance from the rules file. The loss after each pass came from the moved cells.

Two changes followed:

- A stronger master is taken only where a gap within ``eco_move_radius`` holds it, from the ECO's own map of the rows.
  The cell moves there itself, so the legalizer leaves it alone. In a test on 150 cells of the routed database, none
  moved in legalization and ``check_placement`` passed.
- A register that launches an output port short of the margin takes its clock from an earlier buffer of its own
  branch within 150 um. The root of each branch (gate or port) is traced through its buffers, so that a register never
  moves under another clock gate. A move stays where the register's worst setup, in and out, gets better, and its hold
  keeps 0.05 ns or gets no worse. On ``q22``'s final database this took the outputs from -0.335 to -0.109 ns, with hold
  unchanged, in 60 s.

``q23`` ran with a radius of 20 um. Pass 1 reached -0.390 ns, and the rerouted database read -0.422 ns, so the reroute
cost 0.03 ns against 0.41 ns in ``q22``. Pass 2 sized only 4 cells and stayed at -0.422 ns. Its detailed route then
stopped with ``DRT-0222`` (``clkbuf_leaf_13_clk_core_regs/X`` visited by no guide): the clock moves had taken every
sink off that leaf. A register that is the last sink of its leaf now keeps its clock.

The worst path of the routed database (``u_trackers.pending[18]_reg`` to ``rec_bin[5]_reg``, -1.11 ns) has 17 gates.
Ten of them can take a stronger cell within 20 um, six only within 40 to 60 um, and three are the strongest of their
family. ``q24`` uses a radius of 40 um.

``q24`` (radius 40 um) judged -0.051 ns at the end of pass 1, and the rerouted database read -0.111 ns, so the reroute
cost 0.06 ns. Pass 2 sized 10 cells and moved 24 clock pins, and judged -0.087 ns. The final report reads setup
-0.117 ns (``up_out[35]``), hold -0.024 ns (``dn_in[3]`` to ``own_dn[3]_reg/D`` at fast) and no DRC.

==========================  ========  ========  ========  ========
figure (flow, slow)         ``q21``   ``q22``   ``q23``   ``q24``
==========================  ========  ========  ========  ========
pass 1 judged (ns)          n/r       +0.046    -0.390    -0.051
after pass 1 reroute (ns)   -0.108    -0.365    -0.422    -0.111
final setup WNS (ns)        -0.149    -0.335    n/r       -0.117
final hold WNS (ns)         -0.008    -0.008    n/r       -0.024
==========================  ========  ========  ========  ========

Sign-off of ``q24`` (``signoff run -j 8``):

::

    FAIL  electrical   15 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst own_dn[39]_reg/Q 346.8 fF (at most 300)
    FAIL  slack        35 of 39 items passed
            fail output_setup/func/slow_1p08V_125C: -0.087399 ns (at least 0), up_out[35]_reg/Q to up_out[35];
                 6 of 535 endpoints miss, by 0.1626 ns in all
            fail hold/func/fast_1p32V_m40C: -0.008291 ns (at least 0), dn_in[3] to own_dn[3]_reg/D;
                 7 of 7850 endpoints miss, by 0.02335 ns in all

The outputs improved (-0.087 against -0.108 ns in ``q21``), but two classes came back. ``own_dn[38]_reg`` and
``own_dn[39]_reg`` found no room for ``sdfrbpq_2`` within 40 um (``eco_sized.txt``: slew 2.15 ns, no room), and the
buffer step skips registers, so their output nets, with 16 antenna diodes each, stayed at 347 fF. In ``q21`` the
legalizer had moved them once sized. The input hold at ``own_dn[3]_reg`` read +0.01 ns at the ECO's start and fell
by 0.02 ns. Its cause is not traced; the clock moves of the port registers are the suspect, since they load upper
branches of the tree.

``up_out[35]_reg`` has no room for a stronger cell within 150 um, and its output buffer none within 40 um. It was the
last sink of its leaf in pass 2 and so kept its clock. The own-slot outputs have now missed in three different
attempts (``q20`` sizing the output drivers, ``q21`` buffers and a second pass, ``q22`` to ``q24`` register sizing and
clock moves), always at the registers and buffers packed in front of the slot pin stack. The cause lies in placement:
the rows beside the stack are full before the port registers and buffers are legalized. The fix is to reserve those
rows for the port cells in placement (or place them first and hold them), which means a new partition run from
placement. That run did not fit in this session.

``q25p``: port cells placed first (placement only, not adopted)
----------------------------------------------------------------

To test the placement fix named above, a scratch placement of the same floorplan (4 threads) legalized the 1,061 port
cells (150 port registers, 160 port buffers, 900 pass-through buffers) alone, at their pins, with every other cell
unplaced, then held them while the rest spread round them by incremental global placement. Judged at placement
against ``q20``'s placed database:

===============================================  =========  =========
figure (placement)                               ``q20``    ``q25p``
===============================================  =========  =========
own-slot output buffers over 50 um from the pin  74 of 81   74 of 81
own-slot output buffers over 100 um              9          8
input buffers over 100 um                        69 of 276  60 of 276
setup WNS (ns, placement wires)                  -0.008     -0.007
===============================================  =========  =========

It changed nothing that matters. Legalized alone, the port cells already stood up to 117 um from their pins (106,575 um
of displacement in all). The cause is the pin stack itself: 600 pins on 516 um of the west edge (186 to 702 um), so
each 3.78 um row beside the stack carries about four and a half pins, each with a buffer and, for an own-slot pin, a
register. The rows fill about 100 um deep before the first logic cell. The next attempt must thin the stack, by
spreading the slot pins over more of the 1,380 um edge, which changes the pin plan of both levels. The experiment's
code was not committed.
