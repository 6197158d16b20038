=====================================================================
beam_quad: the local-maximum peak search laid out (q52 to q59)
=====================================================================

The peak search now takes a bin for a peak only when it is a local maximum of its window's magnitudes (Wheatear-MBG
design, section Peak search). The neighbours come from the bin buffer being filled, read back in the free cycles of
each odd bin's frame, and a working set of the stream's entries takes the judged bins before it is written back. The
RTL (``b76e2f3``) adds no storage: 24,079 logic cells at synthesis against 23,980, and the floorplan sized the die at
1,528,690 um2 against the goal of 1,530,000 um2. The bench passed 12 of 12 runs with the new case ``side_lobes``.

Global route overflowed
=======================

``q53`` is ``make quad-gds quad-views`` of that RTL at 7 threads from an empty build folder. Placement read -0.012 ns
and the clock tree -0.195 ns, but global routing gave up after 62 extra rounds::

    Metal2          207595         91429           44.04%             0 /  2 / 65
    Metal4          291134         51124           17.56%             0 /  2 / 168
    Total           977208        347954           35.61%             2 /  4 / 253
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 253, 62 lay in the west logic column next to the strip ``u_binbuf.u_buf0``, most of them upright at
x = 0 to 158 um and y = 460 to 496 um, where every global-route cell was over its 24 upright tracks by one or two.
The other 191 were 14 nets that found no room there and went straight over the strip, where no track is free: five
clock nets, five nets whose far detour buffer the repair had taken out, the enables of two clock gates and two more. The number of nets
that cross the strip did not grow (84 with both ends inside the strip's span, against 122 in ``q44``), but more of the
peak search and the trackers sat above the strip (334 and 771 named cells in band M and its west column, against 207
and 562).

From ``q53``'s clock-tree database, with Metal2 keeping 75% or 80% of its tracks instead of 70%:

=====  ===================  ========  =========  ======  ========
run    Metal2 kept          WNS (ns)  TNS (ns)   hold    overflow
=====  ===================  ========  =========  ======  ========
q53    70%                  n/r       n/r        n/r     253
q54    75%                  -1.972    -36.0      -0.134  0
q55    80%                  -1.582    -88.8      -0.021  0
=====  ===================  ========  =========  ======  ========

The overflow was gone, but both read far worse than the clock tree. The worst path started at the working set,
which now drove ``final_*``, took a strip detour of 1.47 ns round the west end of ``u_buf0`` and ran through the side-lobe
comparisons to ``u_trackers.match_peak_valid``::

    0.32    4.12 ^ detour188_near2362/X (sg13g2_buf_4)
    1.47    5.58 ^ detour188_far2361/X (sg13g2_buf_4)
    ...
    0.27   11.22 ^ _26388_/Y (sg13g2_nor2_2)
          -1.97   slack (VIOLATED)

The working set lies among the eight streams' entries, above the strip, while the trackers' match stage lies below it.
The second global placement that sees the strip detours (``q56`` at 75%, ``q57`` at 70%, both from the floorplan)
routed with no overflow at first, and repair took the same path from -1.282 to -0.160 ns, but its 347 buffers and 749
upsized cells overflowed the incremental route that follows repair in both runs.

Fix
===

- The side lobes among a window's final peaks are judged in a step of their own in the peak search, in the cycle
  after the last candidate, and end in four flops beside the working set (``8e1bc5c``). ``final_valid`` comes one cycle
  later, and the trackers' update holds from cycle 43 after the last sample, 107 cycles inside the specification's 150.
- That put the die 18 um2 over its goal (1,530,018 um2 for 434,289 um2 of cells). The odd bin's index, stream,
  exponent and last flag are now read from the bin stream, which holds them for 8 cycles, so 16 flops go
  (``a524b15``): 433,039 um2 of cells and a die of 1,527,825 um2.
- Metal2 keeps 75% of its tracks in the partition's global route (``4bbe5a8``).

``q58a`` ran that RTL from synthesis with 75% at 4 threads, and ``q58b`` the same with the second global placement:

=====  ====================  ==============  ==============  ========================================
run    second placement      clock tree      global route    overflow
=====  ====================  ==============  ==============  ========================================
q58a   off                   -0.167 / -1.70  -0.423 / -20.4  0
q58b   on                    -0.076 / -0.10  n/r             0 at first, overflow after repair
=====  ====================  ==============  ==============  ========================================

Setup WNS and TNS in ns. ``q58a``'s worst paths at global route are the FFT's SRAM select into its operand registers
(-0.42 ns) and ``scan_en`` into the peak search's entries (-0.37 ns). The second placement stays off.

``q59`` is ``make quad-gds quad-views`` of ``4bbe5a8`` at 7 threads from an empty build folder. Its stages up to global
route came out as ``q58a``'s, and its placement is in ``q59-beam_quad_place.png`` (the flow's placement image: SRAM
strips purple, cells green). The logic crowds the west column and the west half of each band, near the bundle pins,
while the east half of band S, between the two lower strips, stays nearly empty.

=================  ========  =========  ========  =========================================
stage              WNS (ns)  TNS (ns)   hold      notes
=================  ========  =========  ========  =========================================
placement          +0.010    0          -0.703    hold repaired in the next stage
clock tree         -0.167    -1.70      -0.068    108 leaf buffers moved
global route       -0.423    -20.4      -0.021    no overflow
detailed route     -0.954    -53.3      -0.031    no DRC marker
ECO, pass 2 start  -0.964    -50.9      -0.155    after the clock balance
=================  ========  =========  ========  =========================================

The worst routed paths::

    u_peaks.step[5]_reg -> final_peak_mag[26]_reg     -0.95 ns  judgement, entry choice, a 0.82 ns hold pad
    final_select[1]_reg -> u_trackers.match_near[6]    -0.78 ns  the trackers' stream select and bin compare
    u_peaks.write_back_reg -> g_stream[4] clock gate   -0.74 ns  o21ai_1 driving 0.25 pF at 3.79 ns of slew

Its ECO stopped in the second pass::

    move_slow_clock_pins: 0 clock pins moved
    Error: eco.tcl, 175 invalid command name "NULL"

The port-register advance took every sequential cell that launches a path to an output within its margin, and two of
them were the scan lockup latches ``scan_lockup_2`` and ``scan_lockup_3`` (``sg13g2_dllrq_1``), which have no
``CLK`` pin. It now passes over such a path (``93ffa0a``), as the hold advance already did, and the ECO was started
again from the routed database. Its second pass made 538 edits (29 port buffers moved, 90 slow drivers sized up, 61
slow nets buffered, 27 registers advanced to earlier leaves, 291 cells sized up on setup paths and 32 hold endpoints
padded), and the detailed
route of those edits began at 12,927 violations. After 14 iterations it stood at 97, the last two of them taking 8
and 18 minutes on one thread, and it was still in that route when this record was written, so the ECO has no
figure after its second pass's start.

The ECO's reroute
=================

Each ECO pass routes again the nets of the cells that it changed. In ``q59``'s second pass that route stalled, and
the runs below, all from ``q59``'s routed database at 7 threads in scratch worktrees, look for the cause.

The global route of a pass had every layer whole, since the routed nets already hold their tracks. On 2,290 nets it
gave guides that the detailed router could not follow: ``q59``'s second pass began at 12,927 violations (2,973 of them
shorts on Metal3 and 3,372 on Metal5, the layers where the flow keeps 50% and 15% of the tracks) and stood at 20 after
21 iterations. ``q60a`` kept half of the flow's adjustments and ``q60b`` all of them (``4d0be5d``):

======  =====================  ==============================  ==============================================
run     share of adjustments   second pass (edits, route)      third pass
======  =====================  ==============================  ==============================================
q59     none                   538 edits; 20 after 21 iter.    n/r
q60a    half                   555 edits; 0 after 12 iter.     103 edits; 12 from iteration 31 to 64
q60b    all                    562 edits; 147 after 11 iter.   n/r (stopped)
======  =====================  ==============================  ==============================================

``q60a``'s passes started at -1.048 ns (second, TNS -54.5 ns, hold -0.115 ns), -0.483 ns (third, TNS -1.46 ns, hold
-0.074 ns) and -0.526 ns (fourth, TNS -3.19 ns, hold -0.062 ns). The 12 markers of its third pass were all shorts of
one net, ``_00126_``, against the Metal5 supply straps over ``u_binbuf.u_buf0``::

    violation type: Short
        srcs: net:_00126_ net:VDD
        bbox = (213.4000, 429.7200) - (213.6000, 431.9200) on Layer Metal5

That net is the enable of ``u_peaks.g_stream[0]``'s clock gate, from a slow-net buffer of the second pass at
(332, 701) um to the gate at (377, 365) um, across the strip. Its guides ran on Metal4 straight over the SRAM, whose
Metal4 obstructions leave gaps that the global router counts as tracks and no wire can follow. In the flow's own global
route no net takes such a guide; in ``q60a``'s third pass two did. ``053d139`` gives the ECO's global routes no Metal4
over the SRAMs (an adjustment of 0.99: this OpenROAD leaves the resources unchanged at 1.0, as its resource table
shows), stops each detailed route after 32 iterations, and routes the nets at any markers left again from a new global
route, for up to two rounds. v52's ECO had ended with the same kind of marker, 12 shorts of ``net4149`` against the
straps.

``q62`` tried to start at the fourth pass from ``q60a``'s checkpoint of the third. The detailed router refused
non-orthogonal wires at the SRAM and edge pins of the database read back (DRT-1010, 33 signal nets and then 3 SRAM
clock nets); with those nets unrouted its route began at 423,120 violations (87,435 of them minimum area on Metal2),
so the checkpoint's wires come back without their patches, and it was stopped. The resume entry went again
(``ba5c90f``).

``q63`` is the ECO of ``053d139`` from ``q59``'s routed database. Its second pass (566 edits) routed clean in 11
iterations, and its third (100 edits) started at -0.572 ns (TNS -2.44 ns, hold -0.039 ns). That pass again ended with
12 shorts of one net against the straps over ``u_buf0``, ``detour83_near2149``, through both rounds of marker routing:
the congestion relief takes the nets of cells beside a congested gcell, and over an SRAM there are none, so the net
kept its guide. Its fourth pass started at -0.255 ns (TNS -1.92 ns, hold -0.026 ns) with 49 edits, and its detailed
route stood at 422 violations after 11 iterations, 332 of them shorts on Metal4, so it was stopped. With the SRAMs'
Metal4 at 0.99, the ECO's global route, which allows congestion, still sends nets over them, and the overflow lands
there.

``0fe604a`` lets the relief also take the nets whose guides cross a congested gcell over an SRAM. ``q64`` is the ECO of
that commit, and ``q65`` the same without the Metal4 adjustment over the SRAMs, both from ``q59``'s routed database.
In ``q64``'s second pass 310 of the 371 congested gcells lay over SRAMs, and in ``q65``'s as well, so the overflow
over the SRAMs does not come from the Metal4 adjustment alone. ``q64``'s second pass routed clean after 21 iterations
(two markers from its 14th to its 20th), and its third started at -0.731 ns (TNS -3.09 ns, hold -0.112 ns) with 160
edits. ``q65``'s second pass stood at 116 violations after 9 iterations. Both were stopped for the probes below.

Routing the whole partition again
---------------------------------

Probe ``p5`` read ``q60a``'s checkpoint after its second pass, took the wires of every signal and clock net away, and
routed it as the flow's own stages do, with the flow's layer adjustments, at 7 threads. Its global route had no
overflow after 26 seconds, and its detailed route went from 17,927 violations to 0 in 10 iterations, 22 minutes in
all, as the flow's own detailed route of ``q59`` did (19,273 to 0 in 9). On its extraction:

=========================================  ========  =========  ========
database of q60a's second pass             WNS (ns)  TNS (ns)   hold
=========================================  ========  =========  ========
nets of the pass routed again (q60a)       -0.483    -1.46      -0.074
whole partition routed again (p5)          -0.107    -0.93      -0.077
=========================================  ========  =========  ========

So the routes around the wires that a pass keeps cost about 0.4 ns, besides the stalls. From ``750396f`` each pass of the
partition's ECO routes the whole partition again (``reroute_all``). ``q66`` is the ECO of that commit from ``q59``'s
routed database, and probe ``p6`` runs the third to fifth passes of that commit on ``q60a``'s second checkpoint, which
a whole reroute can read, since the checkpoint's wires go before the detailed route.

=====  ========================================  ========  =========  ========  =====================================
run    pass start                                WNS (ns)  TNS (ns)   hold      the pass before
=====  ========================================  ========  =========  ========  =====================================
q66    second (after pass 1's 9 clock edits)     -0.881    -49.8      -0.179    whole reroute clean in 14 iterations
q66    third                                     -0.337    -1.35      -0.028    582 edits; clean in 9 iterations
p6     fourth                                    -0.229    -1.34      -0.064    103 edits; clean in 10 iterations
=====  ========================================  ========  =========  ========  =====================================

``q66``'s third pass started 0.146 ns better than ``q60a``'s. In ``p6`` the third pass's edits were judged on
``q60a``'s routes of the second pass, and after the whole reroute the fourth pass started at -0.229 ns, against -0.107
ns for the same database without those edits (``p5``). So a pass judged on one set of routes can read worse on the
next, and whether the passes reach met timing is not shown yet. Both runs were stopped by this landing, ``q66`` in its
third pass's reroute and ``p6`` in its fourth's.

The ECO's own passes do not converge: ``q67`` (``make quad-gds quad-views`` of ``f1e6c9d`` on ``q59``'s stages up to
detailed route) repeats ``q66``'s first four passes figure for figure, and its fifth started at -0.184 ns (TNS -5.08
ns, hold -0.070 ns) after the fourth's 69 edits. Probe ``p7`` ran the fourth and fifth passes on ``q66``'s third
checkpoint, whose wires a whole reroute does not need: its fifth pass started at -0.145 ns (TNS -1.11 ns, hold -0.032
ns) and ended at -0.274 ns (TNS -4.69 ns, hold -0.065 ns). Its paths gave two causes.

* The whole reroute also routes the clock nets again. Between the start and the end of ``p7``'s fifth pass the clock
  arrivals of 3,828 register clock pins moved by +0.13 ns on average, from -0.29 to +0.36 ns. The own-slot inputs,
  timed from the register nearest the mean arrival, went from -0.055 ns to -0.15 ns at ``own_dn[56]_reg/D``, and
  internal paths missed hold by up to 0.065 ns (``u_fft`` stage registers).
* At that pass's start the worst paths were pass-through nets, ``dn_in[194]`` to ``dn_out[125]`` at -0.145 ns: its input
  buffer (``sg13g2_buf_4``) drove 0.395 pF over 1,240 um from the west edge to the east edge (0.412 ns), the wire took
  0.324 ns and the output buffer 0.345 ns at an input slew of 0.846 ns, against a budget of 1.0 ns from pin to pin.
  Sizing does not shorten such a wire, and ``through_in_dn_in_194_1178`` was not sized in that pass.

The fix stage (``9542888``, ``e0839b8``) follows the ECO. Each pass first puts an ``sg13g2_buf_8`` halfway along every
pass-through net whose pins lie over 400 um apart and whose slack is short of the sizing margin (within 150 um of the
middle; at 50 um 13 of 38 such nets found no room), then runs an ECO pass. Probe ``p8`` ran it on ``p7``'s fifth-pass
database:

* Kept in a pass that started from the ECO's database on disk, the clock wires failed: DRT-1010 at two SRAM clock taps,
  then, with those taps routed again, 52,998 and 37,717 violations in the first iterations (the ECO's own passes:
  18,195 and 7,355) and broken connections on 20 clock nets (DRT-0206). So the stage's first pass routes the clock
  nets again too.
* The first pass placed 32 repeaters and made 326 other edits; after its whole reroute the second pass started at
  -0.086 ns (TNS -0.33 ns), with hold met (+0.006 ns), where ``p7`` had ended at -0.274 ns.
* The second pass (45 edits) kept the clock nets' wires in its whole reroute, which went from 5,707 violations to 0, and
  the third pass started at -0.285 ns (TNS -4.21 ns, hold +0.016 ns), worst at ``final_peak_valid[0]_reg/D`` and at the
  own-slot inputs (``own_dn[56]_reg/D`` -0.17 ns). A whole reroute of the signal nets alone moves the critical paths by
  0.2 ns as well.

So from ``e0839b8`` only the fix stage's first pass routes the whole partition; its later three route the nets that
they change and keep the others' wires, with the ECO's marker rounds. The setup sizing of ``p8``'s second pass ended at
-0.086 ns judged: it does not shorten ``own_dn[56]``'s path (an input buffer and two hold buffers from earlier
passes), and none of the passes retimes the own-slot input registers.

``q68`` is ``make quad-gds quad-views`` of ``e0839b8`` on ``q67``'s stages up to the ECO (7 threads, scratch worktree).
Its first fix pass (31 repeaters, 224 other edits, whole reroute) gave -0.222 ns (TNS -1.26 ns, hold +0.010 ns) at the
second pass's start. The later passes routed only their nets: the second (25 repeaters, 23 edits, 48 nets routed
again) went from 920 violations to 0, and the third started at -0.141 ns (TNS -0.65 ns, hold +0.018 ns), so the
incremental route no longer moved the critical paths by 0.2 ns. The third and fourth passes gained nothing more, and the
final report reads -0.141 ns (TNS -0.61 ns, hold +0.014 ns). Two faults of the stage showed in it:

* The worst path, ``dn_in[202]`` to ``dn_out[133]`` (-0.141 ns), got no repeater, because two antenna diodes of the
  ECO's antenna rounds hang on its net and the stage counted them as loads (mended in ``6810a99``).
* The own-slot inputs missed setup by up to 0.10 ns at slow with 0.11 to 0.12 ns of hold at fast, behind input hold
  buffers that the flow had put in on global-route estimates (``own_dn[56]``: two, 0.051 and 0.048 ns at fast). No step
  of the ECO takes a pad out, so ``115f920`` takes out the one nearest such an endpoint where hold keeps the pad margin
  plus 0.08 ns. A dry run on ``q67``'s ECO database took out 18, and the timer, without wires for the joined nets, read
  those endpoints at -0.078 to +0.091 ns of setup and +0.042 to +0.075 ns of hold.

Sign-off of ``q68`` (``signoff run signoff/beam_quad.toml -j 6``, not recorded; excerpt in ``q68-signoff.txt``) passes
26 checks, ``drc``, ``lvs``, ``antenna``, ``ir``, ``gatesim`` and ``mutants`` among them, and fails three:

* ``slack``: setup -0.083 ns at ``own_dn[56]_reg/D`` (15 endpoints, 0.365 ns in all) and output setup -0.141 ns at
  ``dn_out[133]``, in both modes at slow. Hold is met.
* ``clocks``: 14 register clock pins over 150 ps at typical, worst ``u_peaks.g_stream[6].stored_bin[0]_reg/CLK`` at
  278.8 ps. A probe of ``q68``'s final database read 29 clock pins over 0.14 ns at slow, 21 of them on the level-4
  leaves of the peak search's gated clocks (``clknet_4_12_0`` to ``clknet_4_15_0`` of ``u_peaks.g_stream[N].gated_clk``,
  4 to 7 pins each, up to 0.346 ns). Probe ``cnet2`` on ``q70``'s final database read the cause: each of those
  leaves (an ``sg13g2_buf_16``) drives registers 270 to 500 um apart, since one stream's ``stored_mag``,
  ``stored_bin`` and ``stored_valid`` registers lie apart; ``clknet_4_12_0_u_peaks.g_stream[2].gated_clk``, for
  example, runs from its buffer at 429, 193 um to ``stored_valid[0]_reg`` at 430, 521 um.
* ``record``: the figures differ from release 1.0's record, as the new RTL's must (cell area 604,210 um2, power 44.97 mW,
  24,551 cells at synthesis).

``q70`` is the fix stage of ``115f920`` on the same ECO database. Its passes started at -0.200 ns (TNS -4.05 ns, hold
-0.076 ns), then -0.069 ns (TNS -0.42 ns, hold -0.068 ns), -0.245 ns (TNS -0.78 ns, hold -0.054 ns) and -0.062 ns (TNS
-0.28 ns, hold -0.051 ns). Setup came closer than in ``q68``, but hold now misses: the first pass took the buffers out at a judged +0.04 ns of hold
or more, and the second pass read hold at -0.068 ns, against +0.010 ns in ``q68``. Its worst hold endpoints at that
start, ``own_dn[59]``, ``[65]``, ``[51]``, ``[43]`` and ``[22]`` and ``u_dechirp.smp_valid_reg`` (-0.07 to -0.05 ns),
are among those that lost a buffer, and the dry run had judged them at +0.042 to +0.063 ns. The first pass judged them
before its whole reroute, which routes the clock nets again and moves the registers' clock arrivals (by +0.13 ns on
average in ``p7``); in the final report the launch reference of ``own_dn[59]``'s input delay reads 0.94 ns at fast and
the register's clock 1.13 ns. Its final stage reported -0.057 ns (TNS -0.28 ns) and hold -0.051 ns (TNS -0.67 ns).

``q71`` is ``make quad-gds quad-views`` of ``9221d24`` on ``q67``'s stages up to the ECO (7 threads, scratch
worktree). Its first pass split 21 clock-tree leaves (20 of the peak search's streams, one of ``u_work_gate``) and put
31 repeaters on pass-through nets; its later passes took out no hold buffer, since no endpoint short of setup had the
room. The passes started at -0.200 ns (TNS -4.05 ns, hold -0.076 ns), -0.118 ns (TNS -0.68 ns, hold -0.114 ns, at the
scan inputs of ``u_peaks.g_stream[6]``), -0.305 ns (TNS -1.18 ns, hold +0.017 ns) and -0.450 ns (TNS -1.80 ns, hold
-0.006 ns); the final report read -0.423 ns (TNS -1.79 ns) and hold -0.048 ns. The third pass's route, for 23 edits,
began at 5,749 violations against 262 in ``q70``'s. ``signoff run signoff/beam_quad.toml --only clocks,slack -j 6``
(not a sign-off, not recorded; excerpt in ``q71-signoff-clocks-slack.txt``) on its final database:

* ``clocks``: 2 clock pins over 150 ps at typical, against 14 in ``q68``, the worst ``final_peak_mag[28]_reg/CLK`` at
  237.97 ps, on a leaf of ``u_peaks.u_work_gate`` that the split left whole.
* ``slack``: output setup -0.423 ns from ``dn_in[199]`` to ``dn_out[130]`` (3 endpoints), setup -0.153 ns into
  ``final_peak_valid[3]_reg/D`` (10 endpoints), own-slot input setup -0.060 ns at ``own_dn[56]`` (shift mode) and hold
  -0.048 ns into ``final_peak_mag[29]_reg/D`` (2 endpoints). The pass-through path runs through a repeater of the
  second pass, ``eco_repeater_7_6``, which the ECO's sizing had made an ``sg13g2_buf_16``: the input buffer
  (``sg13g2_buf_4``) drives 421 fF to it at a slew of 0.634 ns, and the repeater then takes 0.786 ns. A repeater added
  in a pass that routes only its own nets is worse than none on that net; in ``q70`` the same step gave no such path.

``q73`` is ``make quad-gds quad-views`` of ``646729a`` on the same stages, with the dummy-load leaves split too (26
leaves). Its passes started at -0.200, -0.083 (TNS -0.47 ns, hold -0.049 ns), -0.281 and -0.281 ns; the final report
read -0.264 ns (TNS -0.49 ns) and hold -0.019 ns. ``signoff run --only clocks,slack -j 4`` (not a sign-off, not
recorded; excerpt in ``q73-signoff-clocks-slack.txt``):

* ``clocks``: 1 pin over 150 ps at typical, ``u_peaks.g_stream[5].stored_mag[28]_reg/CLK`` at 221.17 ps.
* ``slack``: output setup -0.264 ns from ``dn_in[189]`` to ``dn_out[120]`` (the only output miss), setup -0.015 ns
  into ``final_peak_mag[18]_reg/D`` (2 endpoints), own-slot setup -0.011 ns in shift mode and hold -0.012 ns at
  ``own_dn[63]`` (11 endpoints, 0.058 ns in all). The output path has the pattern of ``q71``'s: the first pass's
  repeater ``eco_repeater_6_10``, sized to ``sg13g2_buf_16``, loads the ``sg13g2_buf_4`` input buffer with 344 fF and
  takes 0.765 ns with its input wire. The input buffer is not resized with it.

``q74`` (the same with repeaters only in the first pass, an edit in its scratch worktree) started its third and fourth
passes at -0.163 ns and -0.435 ns (TNS -1.85 ns), the latter worst into ``final_peak_valid[0]``, ``[3]`` and ``[2]`` and at
``dn_out[120]``; it was stopped
in its last pass. So the later passes move timing by up to 0.35 ns either way with or without the repeaters that they
add.

``q61`` tried a partial placement blockage (cells at most 30% of the area) over the west column beside ``u_buf0``, from
the floorplan. Placement read -0.149 ns and the clock tree -0.641 ns (TNS -16.1 ns), and global route stopped with an
overflow of 447, over the strip ``u_buf0`` itself and beside it (x 350 to 600 um, y 350 to 500 um), so it is not kept.

A new machine: the layout rebuilt, and the fix stage of ``30963a4`` (``q80`` to ``q82``)
========================================================================================

The build folders of ``q59`` and ``q67`` were lost with the machine. ``q80`` (``make quad-eco`` of ``9ee1a54`` at 7
threads, from an empty build folder) built them again: every figure up to the end of the ECO equals those runs' (108
leaf buffers moved at the clock tree; global route -0.423 ns; routed -0.954 ns, TNS -53.3 ns; ECO pass starts -0.881,
-0.337, -0.134 and -0.184 ns). On this machine synthesis to detailed route took about an hour and each ECO pass about
33 minutes.

Probes on ``q80``'s clock-tree database (``leafspan``, ``clkslew`` and ``smoke``, scratch scripts that read the fix
stage's procedures; not in the repository):

* The peak search's gated clocks get level-4 leaves of 4 or 5 registers each, whose farthest register lies 212 to 362
  um from the leaf buffer (``clknet_4_3_0_u_peaks.g_stream[1].gated_clk``, 362 um), and one leaf of the dechirp's
  input clock reaches 849 um. One split per leaf (the fix stage of ``646729a``) made 28 buffers and left four leaves at
  230 to 262 um; split again until every register is within 200 um, 32 buffers leave none over 198 um.
* On placement wires these leaves read at most 0.088 ns of clock slew at slow, while the ECO's second pass in ``q80``
  read 0.25 to 0.46 ns on the same leaves on their routes (``eco_clock_moved_2.txt``), so their slew comes from the
  routes, and the split is judged only by a routed run.
* The ECO's hold advance moves a peak-search register to another leaf of its gated clock within 150 um
  (``u_peaks.g_stream[4].stored_bin[16]_reg`` to ``clknet_4_3_0_u_peaks.g_stream[4].gated_clk`` in ``q80``'s second
  pass), so a later pass can hang a register on a leaf that the split did not shape.
* Many pass-through input buffers have no room for an ``sg13g2_buf_8`` within their move radius (probe ``smoke``,
  with a wide slack margin, on the clock-tree database). In ``q81``'s first fix pass 20 of the 29 input buffers ahead
  of a repeater became ``sg13g2_buf_8``, and 9 had no room (``dn_in[189]``, ``q73``'s worst, among them).

``e6c9df2`` and ``30963a4`` change the fix stage accordingly: leaves are split until every register lies within 200 um
of its driver (30 buffers on ``q80``'s ECO database); a repeater stands where the input buffer and it drive shares of
the wire in proportion to their strengths, after the input buffer is made as strong as the repeater where there is
room; the ECO's sizing leaves the repeaters alone in this stage; a pass after the first is not run once setup and
hold are met by 0.01 ns; and there are up to five passes. ``q81`` is ``make quad-gds quad-views`` of ``30963a4`` on
``q80``'s stages up to the ECO, and ``q82`` the same with every hold buffer kept (``fix_unpad 0``, an edit in its
scratch worktree), both at 7 threads side by side.

Both first passes put in 31 repeaters (20 input buffers made ``sg13g2_buf_8``, 9 with no room) and 30 clock-leaf
splits, and made 229 ECO edits, and both second passes started at -0.218 ns (TNS -2.46 ns) and hold -0.117 ns (TNS
-1.90 ns), against -0.083 ns and -0.049 ns in ``q73``. ``q82`` took out no hold buffer there either, so it repeated
``q81`` and was stopped at that point to give ``q81`` the cores. What the second pass's start shows
(``fix_pass7_paths.txt``, ``fix_pass7_hold_paths.txt``, ``eco_clock_moved_7.txt`` and ``eco_hold_advanced_7.txt``):

* The split moved the clock arrivals of the peak search's stream registers. Hold is short at the split registers of
  ``u_peaks.g_stream[5]`` (``stored_mag[21]_reg/D`` -0.12 ns, ``stored_mag[6]``, ``[29]``, ``[0]``, ``[4]``), and
  setup at the scan-enable pins of ``stored_mag[8]`` and ``[9]`` in streams 0, 1, 2, 5 and 7 (-0.15 to -0.22 ns).
  ``dn_out[130]`` reads -0.19 ns.
* One register clock pin is over the ECO's 0.17 ns at slow: ``u_peaks.g_stream[5].stored_mag[28]_reg/CLK``, 0.254 ns,
  the pin that read 221.17 ps at typical in ``q73``. On the ECO's database it hangs on
  ``clknet_4_15_0_u_peaks.g_stream[5].gated_clk`` within 200 um of the driver, so the split, which looks only at the
  farthest register, passes it by: a split on the routed slew of each leaf's pins is needed instead.
* The ECO's hold advance moves peak-search registers to upper nets of their gated clock, such as
  ``stored_mag[6]_reg`` to ``clknet_3_3_0_u_peaks.g_stream[5].gated_clk`` and ``stored_valid[0]_reg`` to
  ``clknet_2_2_0_u_peaks.g_stream[5].gated_clk``, which can make slow clock pins again.

``q81``'s second pass then stopped in its route: ``Error: checkConnectivity break, net up_in[132]`` and a crash of the
router. In that pass, which routes only the nets that it changed, the fix stage had made ``through_in_up_in_132_1476``
an ``sg13g2_buf_8`` behind a new repeater, and the net from the input pin to that buffer was left unconnected. From
``69a21d0`` only a pass that routes the whole partition again resizes an input buffer; a dry run of the repeaters on
``q80``'s clock-tree database (probe ``smoke``) then resizes none in such a pass. That commit has not been run through
the stage, so no layout of this RTL has a final figure from this session.

The flow of the earlier RTL
===========================

``q52`` ran the leaf-buffer move of the clock-tree stage (``9fdead0``) with the earlier RTL, from ``q44``'s placement,
to see the move through an ECO. Its clock tree, global route and routed database are ``q50``'s, as they must be
(-0.444 ns and TNS -44.5 ns routed). The ECO's third pass started at -0.124 ns (TNS -1.68 ns, hold -0.026 ns), against
-0.284 ns in ``q44`` and ``q51``.

``q51`` had rerun ``q44``'s ECO at ``577bd98``, with the clock-pin move that no longer takes a net's own driver, on
``q44``'s databases up to detailed route. Its second pass made 586 edits against 665, and its third started where
``q44``'s did (-0.284 ns). Its fourth and fifth passes started at -0.202 and -0.288 ns (TNS -3.97 and -4.49 ns, hold
-0.033 and -0.036 ns), against -0.650 and -0.809 ns in ``q44``. The end of that session stopped it in its fifth
pass. ``q52``'s fourth pass started at -0.268 ns (TNS -5.97 ns, hold -0.069 ns), so its ECO, too, read worse after its
third pass; it was stopped there to give ``q59`` the cores.

The top
=======

``t22`` is the top flow of ``4bbe5a8`` in a scratch worktree at 8 threads, from synthesis to detailed route, on
views that ``q59``'s routed database gave before its ECO (``VIEW_STAGE=route``, so on placement wires), since no
final partition views exist yet. Die 6390.24 x 1409.94 um (4.53:1). Placement -0.074 ns, clock tree -0.239 ns, global
route -0.255 ns (TNS -0.62 ns, hold met, no overflow), and detailed route with no DRC marker after its antenna
rounds. The first report of its ECO, which was then stopped, reads -0.815 ns (TNS -3.95 ns, hold -0.117 ns), worst
at the combining lanes' operand registers (``u_combiner.g_lane[1].u_lane.operand_vq[4]_reg``, -0.82 ns), where
release 1.0's top ECO ended at +0.061 ns.

``t23`` ran that ECO to its end in a copy of ``t22``'s build folder, with the flow of ``053d139`` started by hand
(``eco.tcl`` and then ``final.tcl``, 7 threads). Its first start stopped in the setup sizing (``key "375965" not known
in dictionary``): the cell was ``head_clock_delay_eco214221``, which the spine balance had placed off the rows, and the
sizing now passes over such a cell (``053d139``). Its one pass made 209 edits (119 slow drivers sized, 13 cells sized on
setup paths, 66 hold pads, 4 spine trims and 2 SRAM clock delays), whose detailed route went from 7,363 violations to 0
in 6 iterations, and two antenna rounds (16 nets, then 0). The final report reads +0.069 ns of setup and +0.029 ns of
hold, no DRC marker. Since the partition views are ``q59``'s before its ECO, this shows the top's flow, not a top to
sign off.

Trim stage probes and q100
==========================

``q100`` is ``make quad-fix`` of ``22d3bb8`` at 7 threads from an empty build folder on a new machine (logs under
the build folder, not kept). Its figures equal ``q80``'s: global route -0.423 ns (TNS -20.413 ns, hold -0.021 ns),
route -0.954 ns (TNS -53.333 ns, hold -0.031 ns), ECO pass starts -0.881 ns (hold -0.179 ns) and -0.337 ns (hold
-0.028 ns), with 9 clock edits, 582 and 134 edits in its first three passes. Synthesis to the end of the route stage
took 2.0 hours, the ECO's first two passes 1.1 and 1.4 hours, with ``t50`` running beside it. It had not ended its
ECO at landing time.

Probes ``plain`` and ``drop`` read ``q100``'s route database back and ran one detailed route on it (4 threads each,
without and with the trim session's drop of misread wires): neither found a net to drop, and neither route stopped.
The same search on the database of ``q100``'s first ECO pass, read back, found none.

``q92`` (previous session) ran the trim stage of ``2124771`` with pass 11 alone on the database of ``q90``'s first
ECO pass: 13 clock pins over 135 ps at typical, 13 leaf splits, then the ECO's edits, and its detailed route stopped
with DRT-1010 (non-orthogonal wire) on ``net405``, ``net415``, ``net820``, ``net2791`` and ``net2793`` on Metal2.
``p_trim`` repeated that pass on ``q100``'s database of the same point with the drop of ``afd91da`` (3 threads): setup
-0.881 ns and hold -0.179 ns at its start, 13 leaf splits, 578 ECO edits and 1,204 nets to route again; then 1,173
nets lost their wires as misread, the five of ``q92`` among them. Its detailed route met no DRT-1010 and stopped with
``checkConnectivity break, net dn_in[12]``. Which step of the pass makes those wires is not known.

``t50`` is the top flow of ``22d3bb8`` in a scratch worktree, at 10 threads, on views of ``q100``'s route stage
(placement wires; the partition's build held with ``make -o``): global route -0.255 ns (TNS -0.62 ns), hold met, as
``t22`` and ``t30``. It ran to the end of its ECO; its figures were not read before landing.

Function checks
===============

Sign-off's function checks of the partition at ``c65d6ea`` (``signoff run signoff/beam_quad.toml --only
bench,coverage,mutants -j 4``, not recorded)::

    PASS  coverage     45 of 45 items passed, 81 s
    PASS  bench        15 of 15 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 484 s
        note: survivor 97 (control): rtl/quad/quad_binbuf.sv:201: 'fill_here[b] || near_here[b]' stuck at 1 ...
        note: survivor 105 (control): rtl/quad/quad_binbuf.sv:201: u_binbuf.near_here[0] stuck at 1 ...

That is 29 of 30 mutants and 16 of 20 in control, as in release 1.0. Survivors 26, 94 and 107 were there before.
Survivors 97 and 105 hold a bin-buffer SRAM selected in cycles where neither the fill nor a neighbour read asks for
it. Such a read loads the read-data register at a time that no fill, neighbour judgement or read answer uses, as
far as the bench shows. No test kills them, and that they change no output is not proved.

The same checks of the top at ``c65d6ea`` (``signoff run signoff/wheatear_mbg.toml --only bench,coverage,mutants
-j 6``, not recorded) pass as well: bench 16 of 16 items, coverage 46 of 46, and mutants 26 of 30 and 17 of 20 in
control, against 29 of 30 and 16 of 20 in release 1.0, whose draw of mutants differs. Four of the
survivors lie in logic that a test should reach and none does yet::

    survivor 0 (all): rtl/head/head_lane.sv:492: u_combiner.g_lane[1].u_lane.copy_last[52] inverted ...
    survivor 1 (all): rtl/quad/quad_peaks.sv:281: bit 4 of '{1'b0, smaller, 1'b0} + {2'b0, smaller}' stuck at 1 ...
    survivor 8 (all): rtl/quad/quad_trackers.sv:255: u_quad3.u_trackers.g_stream[5].stored_order[16] stuck at 1 ...
    survivor 9 (all): rtl/head/head_weight_fetch.sv:152: u_combiner.g_lane[1].u_lane.stream[102] stuck at 1 ...

Survivor 1 is the side-lobe factor of 3 for two peaks 3 bins apart whose smaller ``m`` is 5 or less, which no case
holds; survivor 8 a tracker order bit of one tracker in one stream of one partition.

Two cases now kill survivors 1 and 8 (``rule_edges``, ``106e794``) and 0 and 9 (``narrow_win``, ``c2c44b7``). Each
mutation was put by hand into a copy of the RTL, on the named instance alone, and the bench run that holds the case
failed on it, for example for survivor 1::

    BENCH FAIL at 4075407.4 ns: unexpected symbol word 040002f3 (window 4, context 2, index 0, symbol 115)
    BENCH FAIL at 4206107.1 ns: counter 11 reads 6, the case expects 5

Sign-off's mutant check has not been run on these cases, so its own figures above stand. For the control survivors
92, 98 and 106, a scratch testbench that hashed every output port at every clock edge gave the same hash on the
mutant as on the design in all 12 bench runs. Why no port can see them is in the testbench notes. Only 98's reason was
checked by a proof (SymbiYosys, in a scratch model of the weight fetcher driven by the real time base, not in the
repository); 92's and 106's rest on reading the RTL.


Extraction apart: q300, q301 and the top probes t300p and t301p
===============================================================

``q300`` is ``make quad-gds quad-views`` of ``7cf27b9`` at 7 threads, from an empty build folder on a new machine
(Debian 13, OpenROAD 26Q2). Its figures up to the ECO's first pass equal ``q80``'s and ``q100``'s: 24,095 logic cells,
global route -0.423 ns (TNS -20.413 ns, hold -0.021 ns), routed -0.954 ns (TNS -53.333 ns, hold -0.031 ns) with no DRC
marker, 9 clock edits, ECO pass 2 start -0.881 ns (hold -0.179 ns). Synthesis to the end of the route stage took 50
minutes. It was stopped in the ECO's second pass, so that the ECO and every stage after it run with the stage keys of
``d85cd9d``, which changes a comment of ``flow/lib/final.tcl``.

``q301`` is the same command of ``d85cd9d`` in the same build folder: its stages up to the route are ``q300``'s (their
keys did not change), and its ECO ran from the routed database. Pass starts: -0.881 ns (hold -0.179 ns), -0.337 ns
(hold -0.028 ns), -0.134 ns (hold -0.032 ns) and -0.184 ns (TNS -5.084 ns, hold -0.070 ns), with 9, 582, 134, 69 and
325 edits in its five passes: the pass starts equal ``q80``'s, and the first three passes' edits ``q100``'s. Every extraction of these passes ran in a session of its own
(``flow/lib/extract.tcl``), and no detailed route of the ECO stopped. Each pass took about 35 minutes. The antenna
rounds found 27 nets, 1 and 0, and the ECO ended with no DRC marker at -0.200 ns of setup (TNS -4.052 ns) and -0.076
ns of hold (the fix stage's start, read on its own extraction). The fix stage's first pass put in 31 repeaters and 30
clock-leaf splits and made 229 ECO edits, as ``q81``'s did, and the second pass started where ``q81``'s did, at -0.218
ns (TNS -2.458 ns) and hold -0.117 ns. That pass put in 17 repeaters and made 101 ECO edits, and its detailed route,
where ``q81``'s stopped on ``up_in[132]``, went to no violation. The run was in that pass when this was written; it had
not reached the trim stage.

``p10`` is a probe of the partition's trim stage of ``626fb44`` on ``q301``'s ECO database (read as the fix stage's,
7 threads, in a scratch folder), the point at which ``q92`` and ``p_trim`` stopped. Its first pass found setup -0.200
ns and hold -0.076 ns, 18 clock pins over 135 ps at typical (up to 302.8 ps at
``u_peaks.g_stream[2].stored_valid[0]_reg/CLK``, on the peak search's gated-clock leaves, which the fix stage's leaf
splits have not yet served here) and no macro input over its bar; it made 16 clock edits and 241 ECO edits. Its
detailed route met no DRT-1010 and no checkConnectivity break, and came down from 7,676 violations to 84 in its first
iterations; it was still routing when this was written.

``t300p`` is the top flow of ``7cf27b9`` in a scratch worktree at 8 threads, on views that ``q300``'s route database
gave (``VIEW_STAGE=route``, each corner's view in a session of its own; placement wires, so the partition side is an
estimate), the partition's build held with ``make -o``. Global route -0.255 ns (TNS -0.62 ns, hold met, no overflow)
and routed -0.815 ns (TNS -3.95 ns, hold -0.117 ns) with no DRC marker, as ``t30``. Its ECO made 209 edits and two
antenna rounds (16 nets, then 0). Its trim stage started at +0.070 ns of setup and +0.029 ns of hold over the three
corners, with 1 clock pin over 135 ps at typical and 40 macro inputs over 0.5 ns at slow (the SRAM input
``u_combiner.u_assoc.u_table.u_mem/A_DIN[16]`` at 0.622 ns, and 39 partition inputs ``u_quad0/dn_in[...]``). The
detailed routes of its passes 11 and 12 ended with no marker, with every extraction in a session of its own, where
``q92``'s stopped with DRT-1010. The clock pin, ``u_combiner.g_lane[1].u_lane.operand_uq[5]_reg/CLK`` at 153.4 ps at
typical, lay on ``clknet_7_120__leaf_clk_core_regs``, which drives six leaf buffers and that one register; the trim
step left it to the ECO's move of slow clock pins, which judges at slow over 0.2 ns and moved nothing, so it was still
over in pass 12. The run was stopped there, and ``aaf1a94`` lets the trim step itself move such a pin.

``t301p`` ran the trim stage again on ``t300p``'s ECO database, with the trim scripts of ``aaf1a94`` (8 threads). Pass
11 moved the register to ``clknet_leaf_350_clk_core_regs``, 77.6 um away (setup +0.070 ns, hold +0.029 ns), and made 40
macro-input edits; passes 12 and 13 found no clock pin over the bar and 3 and 1 macro inputs. Its antenna rounds found
1 net, then 0; each detailed route ended with no marker. Trim end and final stage: +0.068 ns of setup, +0.029 ns of
hold. Sign-off's ``slack``, ``clocks``, ``electrical`` and ``antenna`` checks (``--only``, no sign-off,
``t301p-signoff-partial.txt``) pass: setup +0.068 ns at slow (``sym_ready`` to the symbol FIFO), hold +0.029 ns at
fast, clock pins at most 131.15 ps at typical, SRAM inputs at most 0.4941 ns at slow, no antenna break (the
partition's inputs are not checked, for want of ``ANTENNAGATEAREA`` in its abstract). These are the items at which the
top of ``8e6957b`` failed sign-off; on the final views of a partition they have not yet been judged.
