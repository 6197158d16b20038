====================================================
wheatear_mbg: layer shares and detailed routing (t9)
====================================================

Run ``t8`` stopped in detailed routing with 12,995 violations after three iterations, 80 minutes in. Run ``t9``
builds the top again from its floorplan, on the same routed views of the partition (``q8``), with the partition's
build held as it was (``make top-gds -o`` on the partition's views and GDS).

Layer shares
============

``t8`` kept only 10% of Metal3 free in global routing, so that the bundles could cross the 20 um channels. Its
detailed routing put 2.45 mm of wire on Metal3 and 1.56 mm on Metal2 per mm of Metal5 and more, while Metal5 carried
3% of its capacity and TopMetal1 none. The first iteration ended with 9,662 shorts on Metal3 and 10,280 on Metal2.

The channel overflow of ``t7`` had two causes, and the diode rule (only nets longer than 100 um) and the symbol pins
beside the FIFO had removed both since. Global routes of the clock-tree database of ``t8`` with other shares, each
with the diodes inserted as the stage does (two threads each, same database):

==============================================================  =========  =========  =========  ========
Metal2 / Metal3 kept free (Metal4, Metal5, TopMetal1 at 0.15)   Metal2     Metal3     Metal5     overflow
==============================================================  =========  =========  =========  ========
0.50 / 0.10 (``t8``)                                            58.6%      41.8%      3.4%       0
0.65 / 0.50                                                     63.2%      56.9%      16.9%      0
0.65 / 0.30                                                     64.4%      50.5%      9.8%       0
0.65 / 0.20                                                     64.7%      47.0%      6.2%       0
0.55 / 0.30                                                     60.9%      50.3%      9.8%       0
==============================================================  =========  =========  =========  ========

The top now keeps 65% of Metal2 and 50% of Metal3 free, as the partition does.

Hold repair at global route
===========================

With a hold margin of 0.08 ns at global route, 297 endpoints went into repair. Each hold buffer rerouted its nets
incrementally over the whole grid of the die (``FastRouteCore::check2DEdgesUsage`` under
``RepairHold::makeHoldDelay``, seen in the stack of the running process), and the repair had not left its first pass
after 23 minutes. It was stopped; the top now repairs hold to 0.03 ns at global route (0.08 ns after the tree, where
wires are estimated from placement). 39 endpoints then took 39 buffers.

Results
=======

=================  ========  ========  =========  ========
stage              WNS (ns)  TNS (ns)  hold (ns)  overflow
=================  ========  ========  =========  ========
clock tree         -0.300    -1.26     +0.045     n/r
global route       -0.263    -0.56     +0.017     0
final (nominal)    -0.097    -0.41     +0.016     0
sign-off           -0.539    -7.34     +0.010     n/r
=================  ========  ========  =========  ========

Detailed routing, iteration by iteration (``t8`` for comparison):

=========  ===========  ===========
iteration  ``t8``       ``t9``
=========  ===========  ===========
0          44,608       26,463
1          14,673       4,548
2          12,995       3,640
3          stopped      130
4 to 7                  43, 4, 4, 0
=========  ===========  ===========

Detailed routing ended with no violation after 64 minutes on 8 threads (``t8`` had taken 80 minutes for three
iterations). The check after it found 15 nets over the antenna ratio; the first round of repair on the routed wires
left 1, the second none, each round followed by a detailed route of about 25 minutes (774 and 222 violations at its
first iteration, 0 at its last). The route stage took 2 h 33 min in all.

Sign-off
========

Sign-off ran on the final database and GDS of ``t9`` as two runs: every check but ``drc`` (``t9-signoff.txt``), and
``drc`` alone, which had not finished when the session landed. Of the first, the checks that failed only because
their pending row named a miss that is gone (placement, macros, grid, routing, antenna, power, IR, equivalence,
RTL match, structure, gatesim, corners, parasitics, clocks) now pass, and their rows are removed. What stays open:

- slack: setup -0.539 ns at slow on 30 endpoints (``u_combiner.u_fetch.running_reg`` to ``u_fetch.pending``); the
  flow's own figure was -0.097 ns on nominal wires. Hold +0.010 ns.
- electrical: 251 pins over the slew limit, the worst 10.3 ns on ``test_mode``'s tree, which repair never buffered
  because the net is under case analysis; SRAM outputs over 64 fF; three clock buffers with fanout 16.
- crossings: the register port's and the resets' crossings had no entries; they are now listed, and the rerun had
  not finished at landing.
- lvs and levels: the partition counts as clean only after a passing whole run of its own.
- size and record as before.

Power of the assembly at the workload was 252.5 mW, each partition counted with its own run's 42.07 mW.

All slack of the flow's own reports here is on nominal wire capacitance, as the flow stood when ``t9`` started;
sign-off scales it by 1.12 at the slow corner (record ``q-corner-rc``).

Run t10
=======

``t10`` is the flow of commit ``8e97514`` on the routed views of ``q9d``, built in a scratch folder from the
floorplan. What changed against ``t9``: the wire estimates scale each corner's capacitance as sign-off does;
``test_mode``'s tree is repaired at placement with its case analysis lifted; each SRAM output whose loads lie over
100 um off gets a buffer at the pin (40); and three clock roots that drove 16 loads (``cfg_clk``, the element
receiver's beat clock and a lane's answer clock) now drive two buffers of eight. Detailed routing went from 26,728
violations to none in eight iterations (4,520, 3,724, 154, 11, 1, 1, 0 after the first), then two rounds of antenna repair (12 nets, then none); the route stage ran from 13:45 to 15:32.

Sign-off (``t10-signoff.txt``), every check in one run, with ``q9d``'s run standing as the partition's:

- electrical, crossings, DRC (the kit's main rules; the extra rules left out, as sign-off's release run leaves them
  out above 10,000 cells) and LVS pass; their pending rows are removed;
- setup -0.309 ns at slow on 7 endpoints, all from ``sym_ready`` into ``u_combiner.u_symfifo`` (``full_reg``):
  the input budget counts from the mean clock arrival, which the gated context registers set, and the ungated
  FIFO registers are clocked 0.44 ns ahead of it. Hold +0.012 ns;
- size (54,967 synthesized cells against 48,000), levels (the partition has no passing run) and record stay open;
- power 253.6 mW at the workload, each partition counted with ``q9d``'s 42.3 mW.

Flat timing of ``t10`` with ``q9d`` (``own-checks.txt``), with the join of the SPEFs mended: 113 checks pass and 3
fail. Every crossing between the head and each partition position meets setup and hold at both corners and in both
modes (the up crossing at ``u_quad0``, -0.071 ns with ``t9``, is now +0.718 ns at slow); setup inside ``u_quad0``
fails by -1.632 ns on ``q9d``'s strip detour, and skew is 1.413 ns at slow (0.531 ns at fast), from ``u_quad3``'s
delay-line SRAM to the latest head context registers. Insertion is 4.812 ns at slow against 5.1.
