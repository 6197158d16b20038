=========================================================
Clock skew across the levels: where the spread comes from
=========================================================

Flat timing of ``t14`` with ``q24`` (``make flat-timing``, slow corner, both levels' routed extraction) read an
insertion of 4.621 ns (limit 5.1, met) and a skew of 0.945 ns over every register and SRAM clock pin of the assembly
(limit 0.6, missed):

==========  ======  =====  ========  ========  =========
region      pins    SRAMs  max (ns)  min (ns)  mean (ns)
==========  ======  =====  ========  ========  =========
head        14,975  2      4.300     3.718     4.155
u_quad0     3,754   4      4.621     3.839     4.291
u_quad1     3,754   4      4.564     3.781     4.234
u_quad2     3,754   4      4.458     3.676     4.128
u_quad3     3,754   4      4.513     3.731     4.183
==========  ======  =====  ========  ========  =========

The spine after the top's ECO puts the partitions' means within 0.163 ns of each other and of the head's. What is left
is the spread inside each level: 0.78 ns in every partition and 0.58 ns in the head. A probe read the clock arrival at
slow of every clock pin of ``q24``'s final database on the flow's final extraction (partition alone, from its clock
port):

==============================================  =====  ========  =========  ========
clock pins of ``q24``                           count  min (ns)  mean (ns)  max (ns)
==============================================  =====  ========  =========  ========
registers behind the 48 clock gates             2,195  2.023     2.176      2.346
registers on the ungated tree                   1,555  1.928     2.302      2.568
all registers                                   3,750  1.928     2.228      2.568
SRAM clock pins                                 4      1.786     1.948      2.075
==============================================  =====  ========  =========  ========

- The ungated registers hang on a tree of its own, 12 buffer levels deep for 1,488 of them (the gated branches have
  the gate and 2 to 5 levels below it). It ends 0.13 ns later on the mean than the gated branches and spreads over
  0.40 ns by itself. The 144 registers over 2.45 ns sit in two leaves of that tree in band M
  (``clknet_leaf_55_clk_core_regs`` and ``clknet_leaf_56_clk_core_regs``, x 370 to 426 um, y 498 to 545 um): 84 of
  them in ``u_binbuf`` (``exponent[*]``, ``request_stream[*]``).
- The SRAM taps are set 0.2 ns ahead of the mean, but ``u_fft.u_delay0`` came 0.44 ns ahead (1.786 ns), since the
  tree's levels are about 0.12 ns apart and the nearest tap wins.
- The head's own spread, 0.58 ns, is by itself close to the whole limit.

So the limit cannot be met by balancing the spine. It needs the partition's ungated tree rebuilt shallower and
balanced against the gated branches, the SRAM taps set within about 0.1 ns of the mean, and the head's spread
narrowed as well; each is a new clock tree and route of its level. This was not run: no such run fitted beside the
sign-off work, and the item stays open in the pending list.

The same probe on ``q29``'s final database (sign-off's extraction method, SDC read after the parasitics; slow corner,
partition alone, from its clock port) reads:

==================================  =====  ========  =========  ========
clock pins of ``q29``               count  min (ns)  mean (ns)  max (ns)
==================================  =====  ========  =========  ========
registers (``sdfrbpq``)             3,750  1.895     2.198      2.525
registers, 1st and 99th percentile  --     1.997     --         2.511
SRAM clock pins                     4      1.754     1.916      2.042
==================================  =====  ========  =========  ========

- The early end of the registers is now the own-slot output registers that the ECO moved to level-5 branches of the
  tree for output setup (``up_out[28]_reg`` at 1.895 ns, and 14 more under 1.93 ns).
- The late end is unchanged from ``q24``: 144 registers over 2.42 ns on 18 leaves of the ungated tree, 84 of them in
  ``u_binbuf``.
- ``u_fft.u_delay0`` still comes 0.44 ns ahead of the mean. Delaying it in an ECO would cost its read paths the same
  time, and those paths are the reason the taps lead.

Flat timing of ``t14`` with ``q29`` reads 0.933 ns at slow, from ``u_quad2/u_fft.u_delay0.u_mem/A_CLK`` to
``u_quad0/rd_exp[1]_reg/CLK``. The head alone spreads 0.58 ns, so every partition's registers and SRAM taps would
have to fall inside the head's window, in all four positions. Even cut to its registers' middle 98% (0.51 ns), a
partition plus the 0.16 ns between the partitions' means (``t14``'s spine) is 0.67 ns. So an ECO of either level alone
cannot meet the limit. The trees of both
levels have to be rebuilt to one arrival target. No such run has been made yet.

A probe of the partition's own stages (``q20``'s clock-tree and routed databases, which ``q29`` starts from; slow,
registers only, partition alone) shows where the spread comes from:

=========================================  ========  ========  =========  ======================
stage and wires                            min (ns)  max (ns)  spread     latest leaves
=========================================  ========  ========  =========  ======================
clock tree, placement wires                1.863     2.144     0.280 ns   leaves 51 to 147      
detailed route, extracted                  1.912     2.429     0.517 ns   ``u_binbuf`` (leaves 47 to 66)
=========================================  ========  ========  =========  ======================

Along the clock path to ``u_binbuf.exponent[0]_reg`` (leaf 50), two routed nets carry twice the capacitance that
placement estimated: the net into ``clkbuf_2_1_0_clk_core_regs`` (0.068 to 0.218 pF) and the leaf's parent net out of
``clkbuf_6_25_0_clk_core_regs`` (0.154 to 0.302 pF). Those two stages take 0.23 ns more once routed. So the tree that
the builder balanced on placement wires is unbalanced by its routes, and a rebuild balanced on placement wires alone
would miss again.

The next run rebuilds both trees to one target:

1. The partition's insertion target is fixed at its registers' median arrival from the clock pin at slow. The leaf
   balancing runs at the clock-tree stage, and again in the ECO on the extracted routed database, where the
   misbalance shows. Each leaf buffer whose loads arrive more than 0.1 ns late takes its input from the
   branch one level up, where that driver is under the fanout limit. Each leaf that arrives more than 0.1 ns early
   gets a delay buffer ahead of its loads. Both rounds repeat until no leaf moves. ``align_port_registers`` makes
   the same kind of edit for port registers today. A first probe of the clock-tree stage stopped with EST-0104
   after its first delay buffers were inserted unplaced, so it gave no figure.
2. ``attach_sram_clocks`` sets each SRAM tap to its lead, 0.2 ns ahead of the target, with a delay buffer where the
   nearest tap comes earlier, in place of taking the nearest tap as it is (``u_fft.u_delay0`` came 0.44 ns ahead).
3. The head's tree gets the same leaf rounds, with the partition's target plus the spine's tap delay as its own target.
   The spine is then balanced per position as it is now.

Each level is judged at its clock-tree stage by the spread of all its clock pins (registers and SRAMs), and then by
flat timing at global route, before it is routed.

Clock balance on the routed extraction (``q30``, ``t15``)
=========================================================

A probe read every register clock pin of ``q29``'s final database on its final extraction (slow corner, partition
alone, sign-off's clock-arrival measure, which takes the middle of the early and late arrival): 1.805 to 2.405 ns,
median 2.083 ns. Sign-off's ``clock_skew_ns`` of ``q29`` is the same spread, 0.600 ns. The registers over 2.25 ns
(198 of them) hang on 31 leaves under eight level-6 buffers of the ungated register tree:

===============================  ===========  ===============  ===================  ============================
level-6 buffer                   output (ns)  its late leaves  leaves' output (ns)  leaves from the buffer
===============================  ===========  ===============  ===================  ============================
``clkbuf_6_25_0_clk_core_regs``  2.080        4 of 4           2.399 to 2.402       250 to 350 um north
``clkbuf_6_24_0_clk_core_regs``  2.072        5 of 6           2.376 to 2.388       170 to 200 um north
``clkbuf_6_26_0_clk_core_regs``  2.230        5 of 6           2.357 to 2.364       beside it; its input is long
``clkbuf_6_30_0_clk_core_regs``  2.082        5 of 6           2.337 to 2.351       160 to 240 um north
===============================  ===========  ===============  ===================  ============================

One routed stage, from the level-6 buffer to leaves 150 to 350 um away, takes 0.27 to 0.32 ns, where a stage of the
tree takes 0.12 ns. The early end is the own-slot output registers that the ECO clocks from level-5 buffers for their
setup (1.805 to 1.836 ns, 18 registers), and the SRAMs, which the measure leaves out: ``u_fft.u_delay0`` at
1.671 ns.

The ECO now balances the clock before it repairs timing (``flow/lib/eco.tcl``, settings in ``flow/beam_quad/eco.tcl``
and ``flow/wheatear_mbg/eco.tcl``):

- Partition, first pass, on the routed extraction: the late leaves of each parent (over 0.15 ns after the median)
  get a new buffer at their centroid, fed from the tree buffer within 200 um, and a delay cell where one is needed,
  that brings them nearest the median; the wire from the feed is taken at 0.6 ns a millimetre. Where every load of
  the parent is late, the parent itself takes the feed. The SRAM pins more than 0.27 ns ahead of the median get a
  delay cell ahead of their tap where their paths keep their slack. The pass routes these edits and does nothing
  else: on the timer's view before routing, where the new nets have no wires, a probe put the branches 0.05 to 0.29 ns
  ahead of their prediction.
- Partition, second pass, on the first pass's extraction: each branch more than 0.06 ns from the median gets another
  delay master in place or one more delay cell; then the timing repairs of ``q29``'s ECO run, in this pass and two
  more.
- Top: the spine's delay chains are trimmed towards the median of the partitions' and the head's means, by another
  delay master of no greater width in place; the head's SRAM pins more than 0.2 ns ahead of the head registers'
  median get a delay cell where their paths keep their slack.

Two runs of the partition's first pass stopped before a result. In the first, a parent left without loads had no route
guide (``DRT-0222`` at ``clkbuf_6_30_0_clk_core_regs``). In the second, taking that parent out of the database stopped
OpenROAD with an assertion as the timer read the next branch; the parent now takes the feed itself, and no step takes
a cell out of a database whose nets carry extracted parasitics.

Run ``q30`` (the first form, commit ``15ad752``; ``q20``'s routed database, main build folder, 4 threads) built 15
branches and re-fed 5 parents in its first pass, and one delay cell went ahead of ``u_fft.u_delay0``'s tap (1.691 to
1.746 ns unrouted). On the first pass's routes (second pass, slow, partition alone), the branches landed as follows
(``eco_clock_balance.txt``; median 2.093 ns):

- on the median within 0.06 ns: 5 branches;
- early: 7 branches at 1.848 to 1.980 ns, the delay cells giving 0.11 to 0.24 ns less than the kit's tables at 0.1 ns
  and 0.03 pF predicted;
- still late: 5 branches at 2.234 to 2.373 ns. Two were fed with no delay cell from tree buffers 49 to 83 um away, and
  came out 0.05 to 0.09 ns later than predicted. The worst, ``clkbuf_6_30_0_clk_core_regs`` (2.373 ns), was a re-fed
  parent left where it stood, 160 to 240 um south of its leaves.

So the late end would have moved only from 2.405 to about 2.37 ns. The run was stopped in its third pass, to free its
cores for the second form.

Run ``q31`` (the second form, commit ``342a1f6``; the same database, a scratch build, 4 threads) calibrates the delays on
``q30``'s routes (0.10 ns for ``sg13g2_buf_4``, 0.24 for ``dlygate4sd1_1``, 0.28 for ``dlygate4sd2_1``, 0.55 for
``dlygate4sd3_1``, and 0.22 ns for a branch buffer and its wires), moves a re-fed parent to room within 60 um of its
leaves' centroid, builds a branch only where it is predicted within 0.075 ns of the median, and gives leaves still
late on the first pass's routes a new feed in the second pass. On the first pass's routes the two moved parents of
``q30``'s worst groups came to 2.068 and 2.059 ns (from 2.403 and 2.359 ns). Three groups found no feed within
200 um that met the bar and stayed at 2.257 to 2.283 ns, and one re-fed parent behind its delay cell came to
2.204 ns.

Run ``t15`` is the release's routed top (``r1.0``'s route stage, copied into a scratch build) with the top ECO of
``020fd57`` at 3 threads, on ``q29``'s views. Its spine trim swapped two delay cells in place (``u_quad0``'s chain 4.010
to 3.867 ns, ``u_quad1``'s 3.867 to 3.946 ns, against a median of 3.930 ns), and a delay cell went ahead of each head
SRAM's tap (3.526 to 3.602 ns and 3.486 to 3.583 ns); a second cell kept neither SRAM's slack. Its flow's final
report reads setup +0.070 ns and hold +0.019 ns. Flat timing of ``t15`` with ``q29`` reads 0.891 ns of skew at slow
(release 1.0: 0.914 ns), 0.500 ns at fast, insertion 4.518 ns, and every crossing met:

==========  ======  ========  =========  ========
region      pins    min (ns)  mean (ns)  max (ns)
==========  ======  ========  =========  ========
head        14,975  3.781     4.101      4.248
u_quad0     3,754   3.627     4.078      4.398
u_quad1     3,754   3.721     4.172      4.492
u_quad2     3,754   3.704     4.155      4.475
u_quad3     3,754   3.747     4.198      4.518
==========  ======  ========  =========  ========

The head's early end moved from its SRAMs (3.661 ns in the release) to 3.781 ns, and the partitions' means lie
0.120 ns apart (release: 0.144 ns). The skew is now each partition's own spread of 0.77 ns, from ``u_fft.u_delay0`` to
the latest registers, which ``q29``'s partition keeps.

``q31`` ended its four passes with the flow's final report at setup -0.153 ns and hold -0.040 ns (``q29``: +0.022 and
+0.007 at sign-off). The worst setup paths are own-slot ports: the output ``up_out[14]`` at -0.153 ns, whose register
a later pass had clocked from ``clkbuf_6_0_0_clk_core_regs`` and judged at -0.028 ns before the last reroute, and the
inputs ``dn_in[28]`` and ``dn_in[39]`` at -0.07 and -0.05 ns. (An earlier form of this record named reset recovery here;
the report's first path is a recovery check, but it is met by 3.54 ns, and the five violated paths are the ports.) The
probe of its final database
(slow, partition alone, sign-off's measure) reads:

=========  ========  ========  ========  ========  ========  ========
registers  min (ns)  1st pct.  median    99th pct  max (ns)  spread
=========  ========  ========  ========  ========  ========  ========
``q29``    1.805     1.902     2.083     2.391     2.405     0.600
``q31``    1.727     1.901     2.079     2.346     2.402     0.675
=========  ========  ========  ========  ========  ========  ========

The body of the distribution narrowed (1st to 99th percentile 0.489 to 0.445 ns), but both ends stayed:

- the late end is the group of ``clkbuf_6_31_0_clk_core_regs`` (2.394 ns, ``fft_position[*]``, ``bin_last``), which
  found no feed within 200 um that met the bar, and two registers that the ECO's later passes moved onto the net of
  ``clkbuf_6_27_0_clk_core_regs`` (2.402 ns);
- the early end is own-slot output registers that the ECO's later passes clocked from level-4 and level-5 buffers for
  their setup (``up_out[53]_reg`` at 1.727 ns).

Flat timing of ``t15`` with ``q31`` reads 0.830 ns of skew at slow (release 1.0: 0.914 ns), from
``u_quad0/up_out[53]_reg`` to ``u_quad3/u_binbuf.rounded_i[15]_reg``. It also misses hold at fast by 0.003 ns on that
register's up crossing (``u_quad0/up_out[53]_reg/Q`` to ``u_combiner.u_xbar.up_word[53]_reg/D``): 110 passed, 6 failed.

=======  ======  ========  =========  ========
region   pins    min (ns)  mean (ns)  max (ns)
=======  ======  ========  =========  ========
head     14,975  3.781     4.101      4.248
u_quad0  3,754   3.686     4.064      4.396
u_quad1  3,754   3.780     4.158      4.490
u_quad2  3,754   3.763     4.141      4.473
u_quad3  3,754   3.806     4.183      4.516
=======  ======  ========  =========  ========

So a balance in the ECO alone does not reach 0.6 ns. The ECO's own register moves for port setup undo it at the early
end, groups far from any tree buffer keep the late end, and the own-slot port paths that the moved clocks cost are
judged before the last reroute and miss after it. Neither ``q30`` nor ``q31`` was signed off. The plan that followed was
to balance the register tree at the clock-tree stage, on routed estimates of its long stages, to hold the ECO's
register moves inside the balanced window, and to align the top's spine to the partition's window.

Balance at global route: a probe
================================

A probe tried the balance at the start of the partition's global-route stage, on ``q20``'s clock-tree database (the
tree of ``q29``): global route with the flow's layer adjustments and no repair, then the ECO's branch procedure on the
global-route estimates (late bar 0.12 ns, feeds within 300 um) and a delay ahead of each SRAM tap more than 0.22 ns
ahead of the median, each followed by an incremental global route. Slow corner, partition alone:

==========================================  ========  ========  ========  ========  ==================
wires                                       min (ns)  median    99th pct  max (ns)  SRAM taps (ns)
==========================================  ========  ========  ========  ========  ==================
placement estimate                          1.863     2.000     2.131     2.144     1.658 to 1.753
global route, before the balance            1.938     2.125     2.584     2.686     1.648 to 1.951
global route, 19 branches and 3 SRAM cells  1.982     2.185     2.525     2.598     1.963 to 2.496
global route, 7 more branches and a trim    1.982     2.207     2.515     2.668     2.030 to 2.521
==========================================  ========  ========  ========  ========  ==================

- Global routing sees the detours that placement wires miss: of the 176 registers more than 0.2 ns after the median,
  141 sit in the lower part of band M (y 500 to 700 um) and 32 in band N, whose leaves are fed across the strips. It reads them later than the routed
  extraction does (2.686 ns against 2.429 ns for the same tree, routed and extracted in ``q20``).
- The branches moved the late end by only 0.02 to 0.09 ns. Most feeds within 300 um are trunk buffers of levels 1 to 4,
  and a long branch on a trunk buffer slows its whole subtree: two SRAM taps under such buffers went from 1.95 to
  2.50 ns.

So the tree cannot be mended at global route with this procedure, and the balance stays in the ECO on the routed
extraction. The fourth form below changes the ECO instead.

Fourth form
===========

The ECO of commit ``b673e72`` (runs ``q32`` and ``t16``) and ``c3d113f`` (run ``q34``) changes the following:

- No own-slot output register is clocked more than 0.2 ns ahead of the registers' median (``eco_advance_floor``).
  Without the floor the ECO took them to level-4 and level-5 buffers, 0.27 to 0.35 ns ahead.
- SRAM taps are delayed up to the same floor, 0.2 ns ahead of the median (``q31``: 0.27 ns).
- Late leaves take feeds within 300 um (``q31``: 200 um), and a feed stands where it brings the leaves at least
  0.06 ns nearer, within the late bar; ``q31``'s bar (within half the bar of the median) left three groups at
  2.26 ns where their best feed gave 2.19 ns.
- The advance's step of 0.03 ns was compared with arrivals in ns as 0.03e-9, so any earlier leaf counted; it is now
  0.03 ns.
- In the top, the spine trim may take ``sg13g2_buf_1`` and ``sg13g2_buf_2`` as well: in ``t15`` the only step for
  ``u_quad0``'s chain was ``dlygate4sd1_1`` to ``buf_4``, from 0.080 ns late to 0.063 ns early, and flat timing then
  read the partitions' means 0.120 ns apart.
- In the top, an SRAM tap is delayed where its setup keeps the margin, and the SRAM inputs that then miss hold get a
  pad beside the pin in the same pass. A probe of ``t15``'s final database read the head SRAMs' reads at 1.17 ns of
  setup and their inputs' hold at 0.02 to 0.03 ns (``A_DIN[16]`` and ``A_ADDR[1]`` of the association table's SRAM),
  which is what stopped a second delay cell in ``t15``. On that database a second cell took the table's SRAM from
  3.601 to 3.717 ns, its inputs fell to -0.033 ns of hold, and 25 pads brought the worst hold back to +0.024 ns
  (probe).
- From ``c3d113f``, a branch built in the partition's second pass is trimmed in the third, on its routes. ``q32``
  (``b673e72``) built three branches in its second pass and trimmed them at once on their unrouted arrivals (1.79 to
  1.91 ns), where the first pass's branches came 0.0 to 0.18 ns later on their routes than unrouted.

Run ``q32`` (commit ``b673e72``; ``q20``'s routed database, route stage held, in a scratch build at 8 threads) made 15
branches and one SRAM delay in its first pass and 3 more branches in its second, and moved 55 own-slot output
registers to earlier leaves within the floor in its second pass. The flow's final report after four passes reads setup
-0.289 ns and hold -0.074 ns:

=============  ========  ========  ========  ========
pass           WNS (ns)  TNS (ns)  hold      hold TNS
=============  ========  ========  ========  ========
2, before      -1.112    -11.96    -0.070    -3.65
3, before      -0.416    -5.81     -0.340    -2.36
4, before      -0.295    -1.11     -0.203    -1.68
final report   -0.289    -0.95     -0.074    -1.66
=============  ========  ========  ========  ========

- The setup misses are own-slot outputs: ``up_out[27]`` at -0.289 ns, whose register is the last sink of its leaf and
  was not moved, and ``up_out[14]``, ``[12]``, ``[26]`` and ``[38]`` at -0.08 to -0.11 ns, which the floor held back.
- The hold misses are own-slot inputs (``own_dn[11]``, ``[39]``, ``[7]``, ``[35]`` at -0.07 ns) with no room for a
  pad beside the register, and ``peak_min[7]_reg`` behind the branch below.

The probe of its final database (slow, partition alone, registers and lockup latches) reads:

=========  ========  ========  ========  ========  ========  ===================
registers  min (ns)  1st pct.  median    99th pct  max (ns)  own-slot registers
=========  ========  ========  ========  ========  ========  ===================
``q29``    1.805     1.902     2.083     2.391     2.405     1.805 to 2.146
``q31``    1.727     1.901     2.079     2.346     2.402     1.727 to 2.265
``q32``    1.892     1.907     2.090     2.363     2.607     1.938 to 2.596
=========  ========  ========  ========  ========  ========  ===================

- The early end is now the gated FFT registers of stage 1 (1.892 ns), where they always were; no port register is
  ahead of the floor.
- The late end is one branch: ``eco_branch_10``, built in the second pass for the late leaves of
  ``clkbuf_6_7_0_clk_core_regs`` and at once given a delay cell on its unrouted arrival of 1.871 ns, drives five leaves
  at 2.59 to 2.61 ns on its routes (``up_out[27]``, ``own_dn[67]``, ``peak_min[*]``, ``u_binbuf.request_valid``).
  This is the case that commit ``c3d113f`` mends (run ``q34``).

Run ``q34`` (commit ``c3d113f``, whose partition ECO ``c3b6769`` keeps; the same database, a scratch build at 4
threads) trims the second pass's branches in the third pass on their routes: ``eco_branch_10`` read 1.998 ns there
(against 1.871 ns unrouted in ``q32``) and took a ``buf_4``, ``eco_branch_11`` 1.844 ns and a ``dlygate4sd1_1``. The
flow's final report reads setup -0.212 ns and hold -0.108 ns (pass 3 had started from -0.093 and -0.080 ns, pass 4
from -0.224 and -0.102 ns): the setup misses are own-slot outputs (``up_out[11]``, ``[12]``, ``[13]`` at -0.20 to
-0.21 ns, ``up_out[44]`` and ``[47]`` at -0.15 ns) and the hold misses own-slot inputs (``own_dn[44]`` at -0.11 ns,
``[42]``, ``[18]``, ``[66]`` at -0.09 to -0.10 ns). It was not signed off. Its probe reads:

=========  ========  ========  ========  ========  ========  ===================
registers  min (ns)  1st pct.  median    99th pct  max (ns)  own-slot registers
=========  ========  ========  ========  ========  ========  ===================
``q34``    1.892     1.907     2.086     2.365     2.386     1.990 to 2.386
=========  ========  ========  ========  ========  ========  ===================

- The registers spread 0.494 ns (``q29``: 0.600), the narrowest of these runs; the 1st to 99th percentile is 0.458 ns.
- The late end is now the subtree of ``clkbuf_6_6_0_clk_core_regs`` (2.224 ns at its output, leaves 0, 2 and 12 at
  2.38 ns), which holds own-slot input registers (``own_dn[*]``) at the west edge. The second pass found no feed for
  it that brought it 0.06 ns nearer (best 2.296 ns against 2.267 ns), and the advance then moved output registers
  onto the nets of ``clkbuf_5_3_0`` and ``clkbuf_6_6_0`` themselves (``eco_advanced_*.txt``), whose extra load made
  the subtree's leaves later still. Those input registers are the ones that miss hold: a later capture clock costs the
  inputs' hold what it gives the outputs' setup.

The port-budget script on ``q34``'s final extraction (``scripts/port_budgets.py --stage final``: 78 met, 10 missed)
shows why both port classes miss: the 150 own-slot port registers arrive from 1.990 to 2.386 ns with a mean of
2.237 ns, 0.148 ns after the mean of all registers (2.089 ns), from which the port budgets count. A late port register
costs its input hold (``own_dn[44]`` -0.107 ns at fast) and its output setup (``up_out[11]`` -0.213 ns at slow) at
once. In ``q29`` the ECO met the outputs by clocking single output registers early, which the floor now limits; the
cause is that the west edge's port-register subtrees (``clkbuf_6_6_0`` and its neighbours in band S) are fed late and
have no early trunk buffer within 300 um.

Run ``t16`` is release 1.0's routed top again (``r1.0``'s route stage in a scratch build) with the top ECO of
``c3b6769`` at 7 threads, on ``q32``'s views (their clock mean 1.744 ns; ``q34``'s views read 1.740 ns). Its first start,
on ``c3d113f``, stopped at the SRAM delay, whose report and hold margin that commit passed in the wrong order. In its
one pass:

- the spine trim took three chains and the head's root with the small buffers: ``u_quad0`` 4.063 to 3.961 ns
  (``dlygate4sd1_1`` to ``buf_1``), ``u_quad1`` 3.920 to 3.999 ns, ``u_quad3`` 4.019 to 3.979 ns, the head 3.907 to
  3.986 ns, against a median of 3.983 ns (``t15``: 0.099 ns between its chains after the trim, here 0.038 ns);
- a ``dlygate4sd2_1`` went ahead of each head SRAM's tap, which took them from 3.606 and 3.565 ns to 3.915 and
  3.896 ns (floor 3.787 ns), and 36 of the 39 inputs then under 0.025 ns of hold got a pad beside the pin. Three had
  no room, among them the symbol FIFO SRAM's ``A_ADDR[0]`` at -0.044 ns.

The flow's final report reads setup +0.070 ns and hold -0.111 ns, at that pin (``u_combiner.u_symfifo.read_pointer[0]_reg``
to ``u_fifo.u_mem/A_ADDR[0]``). It was not signed off.

Flat timing of ``t16`` (``make flat-timing``'s script on the scratch builds; slow corner, both levels' routed
extraction):

==========  ======================  ======================
region      with ``q32``: min/max   with ``q34``: min/max
==========  ======================  ======================
head        3.998 / 4.332           3.998 / 4.332
u_quad0     3.842 / 4.655           3.834 / 4.422
u_quad1     3.890 / 4.704           3.883 / 4.471
u_quad2     3.874 / 4.687           3.866 / 4.454
u_quad3     3.876 / 4.689           3.868 / 4.456
skew        0.862 ns                0.637 ns
insertion   4.704 ns                4.471 ns
==========  ======================  ======================

``t16`` with ``q34`` reads 0.637 ns of skew at slow (limit 0.6; release 1.0: 0.914 ns, the best before: 0.830 ns), 0.340
ns at fast, and 110 passed, 6 failed: the skew in both modes, and hold at the symbol FIFO SRAM's ``A_ADDR[0]`` (-0.111 ns
at slow, -0.066 ns at fast) in both modes. Every crossing is met in all four positions. The partitions' means lie
0.049 ns apart (4.118 to 4.167 ns; ``t15`` with ``q31``: 0.120 ns), and the head's registers and SRAMs now span
3.998 to 4.332 ns (0.334 ns; ``t15``: 0.467 ns).

What is left of the 0.637 ns:

- the early end is each partition's ``u_fft.u_delay1`` SRAM (3.834 ns in ``u_quad0``, 0.28 ns ahead of its mean).
  The SRAM delay acts only where a tap is more than 0.1 ns short of its floor (0.2 ns ahead of the median), so a tap
  0.28 ns ahead stays;
- the late end is the own-slot input registers under ``clkbuf_6_6_0_clk_core_regs`` (``u_quad1/own_dn[58]_reg`` at
  4.471 ns), the subtree that also costs the port budgets (above).

Were the ``u_fft.u_delay1`` taps at the floor, the early end would be ``u_quad0``'s ``u_binbuf.u_buf1`` at 3.888 ns,
0.583 ns from the late end: an estimate from these figures, not a run. The late end is also the cause of the
partition's port misses. Both are changes to the partition's ECO, followed by a top ECO on its views, which did not
fit in this landing. The head SRAM delay needs a guard that keeps a delay only where every input it pushes under the
hold margin gets a pad.

A probe on ``q34``'s final database (its extraction, slow, partition alone; registers' median 2.086 ns) tried one delay
cell ahead of each SRAM tap and read the SRAM's own worst setup and hold before and with it (the ECO's guard asks
hold to keep 0.03 ns, or what it had if less):

========================  ==============  ===================================  ===================================
SRAM                      arrival (ns)    with ``buf_4``                       with ``dlygate4sd1_1``
========================  ==============  ===================================  ===================================
``u_binbuf.u_buf0``       1.946, 0.141    2.079; setup 1.105, hold 0.058       2.236; setup 0.940, hold -0.010
``u_binbuf.u_buf1``       1.877, 0.209    1.990; setup 1.227, hold 0.124       2.144; setup 1.064, hold 0.058
``u_fft.u_delay0``        2.067, 0.020    2.091; setup 1.163, hold 0.012       2.241; setup 1.003, hold -0.141
``u_fft.u_delay1``        1.825, 0.261    1.955; setup 1.195, hold 0.026       2.110; setup 1.030, hold -0.098
========================  ==============  ===================================  ===================================

(The second column gives the arrival and how far it stands ahead of the median; before the probe's cells the SRAMs
kept setup 1.186 to 1.346 ns and hold 0.025 to 0.160 ns.) So a ``buf_4`` ahead of ``u_fft.u_delay1`` takes it to 0.131
ns ahead of the median and misses the guard by 0.004 ns of hold, which pads at its inputs would mend as in ``t16``'s head;
with ``u_binbuf.u_buf1`` given a ``buf_4`` as well, the flat figures of ``t16`` with ``q34`` would put the early end at
the registers (about 3.92 ns) and the skew near 0.55 ns. That is an estimate from a probe, not a run.

Fifth form (commit ``d2c948a``)
-------------------------------

The probes of ``q29``, ``q31``, ``q32`` and ``q34``'s final databases (every clock sink's slow arrival with its chain of
clock drivers) show where ``q34``'s late end came from. The west edge's own-slot input register ``own_dn[58]_reg``
hangs on the same eight tree buffers in each run, and its arrival rose from 2.129 ns (``q29``) to 2.386 ns (``q34``):

==============================================  ===========  ===========
stage (output of)                               ``q29`` ns   ``q34`` ns
==============================================  ===========  ===========
``clkbuf_3_0_0_clk_core_regs`` (pins on net)    1.548 (3)    1.609 (6)
``clkbuf_4_1_0_clk_core_regs``                  1.678        1.882
``clkbuf_5_3_0_clk_core_regs``                  1.822        2.057
``clkbuf_6_6_0_clk_core_regs`` (pins on net)    1.982 (6)    2.224 (9)
``clkbuf_leaf_12_clk_core_regs``                2.124        2.384
==============================================  ===========  ===========

The stage from ``clkbuf_3_0_0`` to ``clkbuf_4_1_0`` took 0.130 ns in ``q29`` and 0.273 ns in ``q34``: the balance had
fed three new branches of 280 to 296 um straight from ``clkbuf_3_0_0`` (``eco_branch_5``, ``eco_branch_10`` and the
re-fed ``clkbuf_6_4_0``), and each feed's wire loads the tree buffer's other subtrees. The advance then put six or seven
output registers on each of ``clknet_5_0_0`` to ``5_3_0`` and three on ``clknet_6_6_0`` (``eco_advanced_*.txt``), which
slowed the stages below them again. So the balance's own edits made the late end that it then could not feed.

The fifth form changes three things in the partition and one in the top:

- each feed takes the clock through a ``buf_16`` of its own beside the tree buffer, which then drives one short wire
  more; the prediction takes 0.10 ns for that stage, an estimate that errs early, since the trim can only add delay;
- a tree net that drives tree buffers takes at most two advanced registers;
- an SRAM tap acts once it is 0.03 ns short of its floor, now 0.15 ns ahead of the median (was 0.1 ns short of
  0.2 ns), and is judged on setup alone: the SRAM inputs that then miss hold get pads in the passes after, as in the top;
- at the top, the SRAM inputs keep 0.1 ns of hold and their pads may stand up to 50 um from the pin.

Run ``t17`` (commit ``d2c948a``, release 1.0's routed top in a scratch build, 7 threads, on ``q34``'s views) tests the
top's change alone. Its ECO delayed both head SRAM taps by a ``dlygate4sd2_1`` as in ``t16`` (3.594 to 3.904 ns and
3.554 to 3.884 ns) and padded 66 endpoints, 51 of them SRAM inputs; none was left without room. The symbol FIFO's
``A_ADDR[0]`` went from -0.044 to +0.160 ns of hold with a ``dlygate4sd3_1``. The flow's final report reads setup
+0.070 ns and hold +0.025 ns (``t16``: hold -0.111 ns at that pin). Flat timing of ``t17`` with ``q34`` reads 112
passed, 4 failed: the skew, still 0.637 ns at slow in both modes since its ends lie in ``q34``, and hold at fast inside
``u_quad3`` (``u_trackers.g_stream[7].stored_count[5]_reg`` to ``continue_count[6]_reg/SCD``, -0.046 ns), a path of
``q34``'s own that ``t16``'s worse head miss had hidden. The head's registers and SRAMs span 3.996 to 4.330 ns.

Run ``q35`` is the fifth form's partition ECO on the same routed database (route stage of ``q20``, as ``q32`` and ``q34``)
in a scratch build at 8 threads. It took five starts:

- the first (commit ``d2c948a``) ran its first two passes and stopped in the third pass's global route, with one track
  over on Metal5 in one gcell after 100 rounds on 112 nets (GRT-0116). The net was ``u_peaks.measured_mag[2]``, whose
  register the third pass had sized up (slew 0.822 ns against the ECO's 0.8 ns bar); the congestion report reads
  capacity 0 and usage 1 on Metal5 in that gcell;
- the second (``26b68fc``, which lets the global route end with congestion and writes a checkpoint after each pass) ran
  the same first two passes, edit for edit, and its detailed router then refused the congested guides (DRT-0352);
- the third (``6a8dd86``) read the second pass's checkpoint and ran the third pass again, with up to three rounds in
  which the nets of the cells near each congested gcell lose their wires. After the first round the global route read
  no overflow, but its report listed the first route's gcell again, and the script stopped on it;
- the fourth (``210c4cd``, one round) got past the global route the same way, and its detailed router stopped on
  non-orthogonal wires at 31 nets of the west edge's pins (DRT-1010), which no continuous run has met, so the ECO no
  longer resumes from a checkpoint (``bdb95a1``);
- the fifth started again from the routed database at ``bdb95a1``, with the relief in the session.

The fifth start ran all four passes (its first three with the same edit counts as the first start's: 16, 349 and
112) and the final stage. In its third
pass the global route again left the one gcell over, the relief took the wires of 131 nets, and the detailed route
then ran clean. The flow's final report reads setup -0.061 ns and hold -0.009 ns:

=============  ========  ========  ========  ========
``q35``        WNS ns    TNS ns    hold ns   hold TNS
=============  ========  ========  ========  ========
pass 3 before  -0.057    -0.45     -0.009    -0.02
pass 4 before  -0.060    -0.38     -0.005    -0.02
final report   -0.061    -0.37     -0.009    -0.03
=============  ========  ========  ========  ========

(``q34``: pass 4 started from -0.224 and -0.102 ns, and its final report read -0.212 and -0.108 ns.) The setup misses
are five own-slot outputs (``up_out[14]`` and ``[34]`` at -0.06 ns, ``[49]``, ``[47]``, ``[39]`` at -0.03 to
-0.05 ns); the hold misses are own-slot inputs (``own_dn[22]``, ``[54]``, ``[66]`` at -0.01 ns), which had no pad that
kept 0.1 ns of setup: their window is about 0.13 ns wide, and the setup sizing of the fourth pass took back some of the
input buffers that the hold swaps of earlier passes had made weaker (``eco_setup_sized_4.txt``). The SRAM inputs took
40 pads over the passes, none left without one.

The probe of its final database (slow, partition alone, registers and lockup latches):

=========  ========  ========  ========  ========  ========  ===================
registers  min (ns)  1st pct.  median    99th pct  max (ns)  own-slot registers
=========  ========  ========  ========  ========  ========  ===================
``q34``    1.892     1.907     2.086     2.365     2.386     1.990 to 2.386
``q35``    1.901     1.908     2.093     2.231     2.368     1.984 to 2.189
=========  ========  ========  ========  ========  ========  ===================

- The west edge's subtree is back: ``own_dn[58]_reg`` arrives at 2.189 ns (``q34``: 2.386), with
  ``clkbuf_3_0_0_clk_core_regs`` at 1.597 ns and 3 pins on its net, and ``clkbuf_5_3_0`` with 3 (``q34``: 9).
- The own-slot port registers (144 in the probe) spread 0.206 ns, their mean 0.057 ns after that of all registers
  (``q34``: 0.396 ns and 0.148 ns).
- Only 2 registers arrive after 2.26 ns: ``bin_valid_reg`` and one more hang straight on ``clkbuf_6_27_0_clk_core_regs``
  (2.364 ns), 330 um from its parent. The balance looks only at leaves, so a register on a level-6 net is not seen.

Sign-off of ``q35`` (``signoff run -j 8``, not recorded; ``runs/q35-signoff.txt``) reads FAIL, 29 passed, with slack
alone failing: own-slot output setup -0.062 ns at slow (14 of 535 endpoints, 0.373 ns in all) and hold -0.009 ns at
fast (``own_dn[22]``, 7 of 7,850 endpoints), each in both modes. Its ``port_skew`` reads 0.162 ns (limit 0.5;
``q29``: 0.288, ``q32``: 0.503), and every other check passes, ``clocks``, ``drc``, ``lvs`` and ``mutants`` among them.

The port-budget script on ``q35``'s final extraction (``scripts/port_budgets.py --stage final``) reads 84 met, 4 missed:
the 150 own-slot port registers arrive 0.206 ns apart at slow (limit 0.3; ``q34``: 0.396, ``q29``: 0.341 at
sign-off), from 1.984 ns at ``up_out[30]_reg`` to 2.189 ns at ``up_out[16]_reg``, with a mean of 2.143 ns against
2.086 ns over all registers; the misses are own-slot output setup (-0.062 ns, 14 endpoints) and own-slot input hold
(-0.009 ns at fast, 7 endpoints), each in both modes.

Flat timing of ``t17`` with ``q35`` (``make flat-timing``'s script on the scratch builds; ``runs/t17-q35-flat.txt``)
reads **116 passed, 0 failed**: skew 0.526 ns at slow (limit 0.6) and 0.362 ns at fast, insertion 4.450 ns, hold
met everywhere (worst 0.081 ns at slow, 0.025 ns at fast in the head), every crossing met.

==========  ======================
region      min / max / mean (ns)
==========  ======================
head        3.996 / 4.330 / 4.183
u_quad0     3.924 / 4.401 / 4.113
u_quad1     3.973 / 4.450 / 4.162
u_quad2     3.956 / 4.433 / 4.145
u_quad3     3.958 / 4.435 / 4.146
==========  ======================

The early end is now ``u_quad0``'s ``u_dechirp.held_phase[7]_reg`` (3.924 ns), a register of the dechirp's gated
tree, and the late end ``u_quad1/bin_valid_reg`` (4.450 ns), the register on ``clkbuf_6_27_0`` above. No SRAM is at
either end. This pair of runs is not the design yet: ``t17``'s ECO balanced its spine on ``q34``'s views (clock mean
1.740 ns), not ``q35``'s, neither level is signed off, and ``q35`` misses its own-slot ports in the flow's report by
0.061 ns of setup and 0.009 ns of hold.

Own-slot ports after the fifth form (``q36`` to ``q38``)
--------------------------------------------------------

``q35``'s misses had three causes, found in its ECO reports and by probes of its final database (2 threads):

- **The port buffers never moved.** Since the first form of the balance (commit ``020fd57``, run ``q30``), the ECO's
  first pass only balances the clock and returns before ``move_port_buffers``, which ran in that pass alone. So from
  ``q30`` to ``q35`` every own-slot output buffer stayed where the flow had put it: ``q35``'s ``output914`` stood at
  (99, 132) um, 140 um from ``up_out[14]_reg`` at (4, 177) um, and ``up_out[14]`` missed by 0.062 ns at sign-off.
  Release 1.0's ECO had moved the same buffer to 134 um from register to pin in all (362 um before).
- **Setup sizing undid the hold swaps.** For its 0.1 ns margin, the fourth pass's setup sizing took 27 own-slot input
  buffers one size up (``input888`` and ``input844`` among them), which the third pass had made weaker for hold. A
  sizing stood where the worst hold of the whole block did not fall, and that stood at -0.005 ns elsewhere, so each
  input could fall to it: the final report read -0.009 ns behind ``input844`` (``own_dn[22]``).
- **The advance judged only the six nearest nets.** For ``up_out[34]_reg`` four of those six were level-6 nets that
  already held the limit of two advanced registers, and ``clknet_5_8_0`` at 138 um, 0.18 ns earlier, was never tried.
  The report called them "12 leaves tried".

The fixes, one run each, all at 8 threads on the routed database of release 1.0 (the route DEF byte-identical to the one
``q32`` to ``q35`` started from), built by ``make quad-gds quad-views`` in a clone whose build folder began as a copy of
release 1.0's, so that the stage keys rerun the ECO and the stages after it:

- ``q36`` (commit ``15a421f``): port buffers move in the first pass that repairs timing; setup sizing keeps 0.025 ns
  of hold on the paths through the sized cell, or the hold it had where less (``eco_sizing_hold_margin``); the advance
  tries every net in its radius, three registers to a tree net.
- ``q37`` (``ca3007c``): port buffers move in every repair pass, and hold pads keep 0.05 ns of setup, as swaps do.
  ``q36`` had left ``output923`` 111 um east of its place after the third pass (the sizing's own place and a
  legalization of it alone, replayed on the pass's starting database, kept it within 2 um, so the cause is not
  found), and ``up_out[22]`` fell from +0.064 to -0.125 ns. The 14 own-slot pads of ``q35``'s second pass, judged at
  0.103 to 0.177 ns of setup, read 0.087 to 0.154 ns in its final extraction (-0.045 to +0.027 ns apart), and
  ``q36`` left ``own_dn[23]_reg/D`` at -0.008 ns where a pad read +0.024 ns of hold at 0.088 ns of setup.
- ``q38`` (``bbfa8e2``): registers whose data inputs fall short of the pads' hold margin take an earlier clock of their
  own branch, where their setup keeps 0.1 ns. A probe of the new step on ``q36``'s final database moved
  ``own_dn[23]_reg``, ``own_dn[66]_reg`` and ``u_regs.cfg_valid_reg`` each to a leaf 0.02 to 0.03 ns earlier: hold
  +0.017 ns, setup 0.121 to 0.135 ns, judged without the new clock wires.

The flow's figures at each pass (WNS and worst hold in ns, on the ECO's own extraction of each pass):

===============  ===============  ===============  ===============
run              pass 3 before    pass 4 before    final report
===============  ===============  ===============  ===============
``q35``          -0.057 / -0.009  -0.060 / -0.005  -0.061 / -0.009
``q36``          -0.028 / -0.013  -0.125 / -0.008  -0.081 / -0.004
``q37``          -0.040 / -0.006  stopped          stopped
``q38``          -0.045 / -0.017  stopped          stopped
===============  ===============  ===============  ===============

``q36``'s only setup miss at the end is ``up_out[22]`` (-0.081 ns, the buffer that drifted), and its hold misses are
``own_dn[23]``, ``own_dn[66]`` and ``u_regs.cfg_valid_reg`` (-0.004 to 0.000 ns), each with no room for a pad or a pad
that left setup under 0.1 ns. It moved 48 of the 81 own-slot output buffers in its second pass. ``q37`` was stopped in
its third pass's reroute to start ``q38`` sooner: after its third pass's sizing the ECO read -0.012 ns of setup
(``up_out[34]``) and ``own_dn[5]_reg/D`` at -0.006 ns with no room for a pad within 40 um.

The port-budget script on ``q36``'s final extraction (``scripts/port_budgets.py --stage final``) reads 84 met, 4
missed: the 150 own-slot port registers arrive 0.191 ns apart at slow (limit 0.3; ``q35``: 0.206), from 1.978 ns at
``up_out[80]_reg`` to 2.169 ns at ``own_dn[58]_reg``, their mean 2.123 ns against 2.064 ns over all registers; the
misses are ``up_out[22]``'s setup (-0.081 ns) and own-slot input hold at fast (-0.004 ns, 3 endpoints), each in both
modes.

``q38`` stopped at the start of its third pass with ``invalid command name "NULL"``: its second pass's hold advance
had moved 17 of 39 registers, two of them onto nets of the balance's branches (``u_binbuf.rounded_i[15]_reg`` onto
``eco_branch_6``'s, ``bin_valid_reg`` onto ``clkbuf_6_30_0``'s), and the branch trim took every load of a branch's net
for a leaf buffer. Commit ``b6600ca`` counts such a register as one of the branch's registers. A replay of the third
pass with that fix, from ``q38``'s second-pass checkpoint and its third extraction (a probe at 4 threads, stopped
before the pass's reroute, since a session that resumes from a checkpoint cannot route: DRT-1010 above), ran through
every edit: the hold advance moved 7 of 7 registers (``own_dn[25]_reg`` from -0.017 to +0.013 ns), and the pass left,
as the ECO judged it before the reroute, setup at -0.017 ns and ``own_dn[5]_reg/D`` at -0.003 ns of hold with no room
for a pad. ``bin_valid_reg``, the late end of every flat run since ``t17``, took ``clkbuf_6_30_0``'s clock in the
second pass (hold -0.041 to +0.093 ns, setup 1.259 to 0.884 ns, as judged there). No run of ``b6600ca`` or of ``5c29a8f`` (the two clock advances in a shared form, whose replay of the same pass wrote the same reports) has been made.

Flat timing of ``t19`` with ``q36`` (``t19``: release 1.0's routed top with the top ECO of ``15a421f`` on ``q36``'s
views; ``runs/t19-q36-flat.txt``) reads **116 passed, 0 failed**: skew 0.555 ns at slow (limit 0.6) and 0.381 ns at
fast, insertion 4.458 ns, every crossing and hold met. The ends are those of ``t17`` with ``q35``: ``u_quad0``'s
``u_dechirp.held_phase[7]_reg`` (3.902 ns) and ``u_quad1/bin_valid_reg`` (4.458 ns). ``t19``'s own final report reads
setup +0.105 ns and hold +0.025 ns.

Sign-off of ``t19`` with ``q36``'s GDS (``signoff run -j 6``, not recorded; ``runs/t19-q36-signoff.txt``) reads FAIL,
27 passed: ``slack`` (setup +0.105 ns, hold +0.025 ns), ``clocks``, ``electrical``, ``ir``, ``routing``, ``gatesim``
and ``mutants`` pass. The four failures each follow from ``q36`` having no passing sign-off of its own: ``levels`` says
so; ``lvs`` can't judge inside ``beam_quad``; ``record`` reads 85.9 mW of power against 255.4 mW, about the four
partitions' 42.35 mW each that release 1.0 counted; and ``drc`` reads the same 16,384 ``metal1_pin_Offgrid`` markers,
from (6181.40, 1317.20) on, that ``t12``'s sign-off read on ``q20`` (record ``q-t-outline.rst``), and that did not appear in
the sign-offs on a partition with a passing run of its own (``t14`` on ``q29``, release 1.0). The markers lie 1 nm off the grid (6181.399), across
the four partitions' area; no instance of ``q36``'s or ``t19``'s DEF stands off the 5 nm grid, and the sign-off DRC of
``q36``'s GDS alone (``signoff run --only drc -j 8``, not recorded) passes, 3 of 3 items. So the markers come from
the top's check of a partition that has no passing run of its own; their cause is still not diagnosed.
