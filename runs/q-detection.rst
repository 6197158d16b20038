========================================================
Detection rules and the register port: both levels again
========================================================

Three faults of the RTL were mended together, and both levels were laid out again from synthesis: strong packets that
start up to 8 samples early were detected a window early, or opened extra contexts from the 8-sample fragments of
their symbols; packets with a tone half-way between bins came out as two or three contexts, because the bins beside
the tone became peaks of their own; and ``rst_cfg_n`` during a write could let the core capture a mix of the held
request and its reset value.

Peak search and trackers
========================

The first form gave each peak a cluster, a circular span of the bins above the threshold that it had taken in, and
each tracker a level. It met the design document's rules of that form (a scratch unit check of the peak search and
trackers against a transcription of the rules compared 1,062,359 bin updates and 71,388 windows without a miss), but
not the partition's outline:

========================================  ===========  ===============  ==============================
partition synthesis                       logic cells  cell area (um2)  die (um2)
========================================  ===========  ===============  ==============================
before the change (release 1.0, ``q39``)  22,135       409,372          1,525,838 at 52%
clusters and levels                       25,532       500,194          1,701,871 at 52%, over 1,530,000
side lobes and orders (``c81da2b``)       23,842       430,875          1,523,851 at 53.5%
========================================  ===========  ===============  ==============================

Cell areas are the floorplan's, with every flop counted as a scan flop. The spans and levels took 736 flops, and the
flop alone is 63.5 um2 in its scan form. The form that was built keeps the peak search's three rules and drops, when
a stream's window ends, each peak that lies beside a larger one: one bin away, or ``d`` bins away when the other is
2, 3, 4, 8 or 16 times larger for ``d`` from 2, 3, 4, 8 or 16. The factors lie below the contrast of a tone's side
lobes at each distance, which is at least ``2d - 1`` for a tone between bins, less the magnitude's 12%. A first cut
with a factor of 2 at 3 bins also dropped a real copy: in draw 27 of the workload (``PEAK_MIN`` 345), a half-bin packet
peaked at bin 116 with ``m`` of 25 and 26 in beams (3, 0) and (3, 1), 3 bins from another packet at bin 119 with ``m``
of 52 to 54, and was decoded with two copies. At a factor of 3 the 40 draws decode as before the change at every ``PEAK_MIN`` of the
model's table, and 20 of 24 fifo draws do.

Each tracker keeps the order of its last peak (``e`` plus the highest set bit of ``m``, 5 bits), and continues only on
a peak whose order lies within 2. The records now read their bins from their trackers, which hold them until the
stream's next update a window later, while every record leaves within 4096 cycles; an assertion in the trackers holds
this in every bench run. That took 224 flops out. The floorplan starts at 53.5% against the specification's 52%,
which keeps release 1.0's outline: 1104.48 x 1379.70 um against 1105.92 x 1379.70 um.

The bench (Verilator, 12 runs) passes on the new RTL. The cases ``strong_early``, ``offset_tails`` and ``wide_peaks``
each failed on the old RTL, run alone, with the first failures ``unexpected symbol word 85000000 (window 5, context
0, index 0, symbol 0)``, ``unexpected symbol word 84000000 (window 4, context 0, index 0, symbol 0)`` and
``unexpected symbol word 0600c20b (window 6, context 2, index 0, symbol 11)``. The other cases give the same expected
words and counters as before the change.

Register port
=============

The held write bit, address and data have no reset any more, and load only when the port takes a new request, which
it does only after the core has let go of the old one. An assertion in the register file holds them steady from the
core's first sample of the request until one edge after the access and its acknowledge end, a clear by ``rst_cfg_n``
included. The bench's ``registers`` run now aborts 20 writes with ``rst_cfg_n`` in each ``cfg_clk`` cycle of a
transfer and around the core edges that capture it, and reads every writable register back. On the old RTL the
assertion fired at the third abort (``held_request_steady``, a write of ``CAL[31]`` with the reset in ``cfg_clk``
cycle 2); the read-back alone would have passed, because RTL simulation clears every bit at one instant.

Layout of the new RTL
=====================

``q42`` is ``make quad-gds quad-views`` of ``c81da2b`` at 8 threads, from an empty build folder. Its global-route stage
stopped twice before it ran, both times with a floating-point exception inside ``insert_buffer``::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

The new netlist is the first whose port registers needed a clock delay on the global routes, and the stage had not
run the detailed placer in its session, whose grid ``insertBufferPostProcess`` reads. A call before the own-input hold
buffers (``49a0bed``) was too late; the stage now runs the detailed placer before anything else (``0491dbe``).

=================  ==========  ==========  ===========================================
stage              setup (ns)  hold (ns)   note
=================  ==========  ==========  ===========================================
placement          +0.026      n/r         starting utilization 53.49%
clock tree         +0.011      -0.054
global route       -0.315      +0.011      no overflow; worst at ``u_peaks`` entries
detailed route     -0.902      -0.019      no DRC marker
ECO, pass 3 start  -0.416      -0.044      after the clock balance and one repair pass
=================  ==========  ==========  ===========================================

The ECO stopped in the antenna round of its third pass::

    antenna round 1: 12 nets over the ratio
    [ERROR DRT-0352] Input route guides are congested.

The pass's global route had left one gcell over, at (108.0, 374.4) to (115.2, 381.6) um with a vertical capacity of 0,
on ``net2764``, a fanout net whose pins lie at x = 137 to 172 um and y = 313 to 454 um (on the second pass's database). The
congestion relief took the wires off 229 nets around it, and 100 rounds left the gcell over. The first detailed route
of the pass accepted the guides, the antenna round's did not.

A second start of the ECO (``4b7fb5a``) took the relief's reach from 10 to 30 um. The databases of the clock-tree,
global-route and routing stages were kept from the first start, since the change touches only the ECO's relief,
which those stages do not call; passes 1 and 2 then repeated the first start's figures exactly. In pass 3 the relief
took the wires off 1,043 nets, and the global route still left three gcells one track over, below the strip
``u_binbuf.u_buf0`` (x = 50 to 108 um, y = 367 to 374 um). The detailed route read 300 violations at its 8th
iteration and 298 at its 9th, 20 minutes later, and the run was stopped there. The reach went back to 10 um
(``21258ed``), so ``make`` at this commit stops in the ECO's third pass with ``DRT-0352``, as the first start did.

On the second pass's database with the third pass's extraction, the worst setup path runs from the final peaks'
registers to ``u_trackers.match_peak_valid[3]_reg`` (-0.10 ns on the nominal extraction), through the side-lobe
judgement and three detour buffers that cross a strip (1.5 ns of the path). A stage of its own for the judgement, ahead
of the match, adds 61 flops, which takes the floorplan to 54%; it passes the bench, and the probe ``q43`` (a scratch
worktree at 7 threads) laid it out. At 54% the outline shrank to 1102.56 x 1375.92 um, and the global route read setup
-1.178 ns and a TNS of -670 ns, all at the peak search's entries (``u_peaks.g_stream[7].stored_bin[10]_reg``), whose
single-cycle update ``q42`` met to -0.315 ns there. The probe was stopped, and the stage is not in the RTL.

The top ``t21`` is the top flow of ``0491dbe`` in a scratch worktree at 7 threads, on an abstract and timing views of
``q42``'s global-route database, so that it could start while the partition routed. It reached detailed routing with no
DRC marker (placement setup -0.166 ns, global route -0.144 ns and hold +0.034 ns) and has no ECO, since ``q42`` has no
final views. Neither level of the new RTL has been signed off.

Second layout: the match stage split, the ECO completed (``q44``)
=================================================================

On ``q42``'s second pass the worst path ran from the final peaks through the side-lobe judgement into the neighbour
flags of the match stage. The match stage now registers the neighbour flags without the judgement, and the continue
stage takes a tracker's peak only where the registered kept flag is set as well (``86989b4``). A neighbour flag set for
a peak that the judgement drops is thereby masked one cycle later, so the trackers take the same peaks as before; the
bench passes 12 of 12 runs on it. No flop was added.

The DRT-0352 stop of ``q42`` came from guides that the global router marks congested: the detailed router refuses them
outright. Before each antenna round's and each ECO pass's detailed route, every net with such a guide now gets its
guides again, unmarked (``773327a``); the detailed router's own violation count then judges the result. And the ECO
repairs antennas once, after its last pass (``2af6cb0``), since each antenna round costs a detailed route of its own.

``q44`` is ``make quad-gds quad-views`` of that RTL and flow, at 7 threads from an empty build folder; its worktree's
place stage still held an option for register groups, unset, which the landing leaves out (probe ``q45`` below).

=================  ==========  =========  ==========  ==========================================================
stage              setup (ns)  TNS (ns)   hold (ns)   note
=================  ==========  =========  ==========  ==========================================================
synthesis          n/r         n/r        n/r         23,980 logic cells; die 1105.44 x 1379.70 um (1,525,176 um2)
placement          -0.014      -0.01      n/r         starting utilization 53.50%
clock tree         +0.032      0          -0.046
global route       -0.356      -16.2      +0.008      no overflow; worst at ``u_peaks`` entries
detailed route     -0.843      -27.2      -0.077      no DRC marker; worst ``u_trackers.match_near[10]``
ECO, pass 2 start  -0.840      -30.9      -0.097      after the clock balance
ECO, pass 3 start  -0.284      -4.3       -0.041      worst at ``u_peaks`` entries
ECO, pass 4 start  -0.650      -53.8      -0.042      worst at the trackers' state, all eight streams
ECO, pass 5 start  -0.809      -71.4      -0.043      the same
final (flow)       -0.118      -0.67      -0.104      after pass 5's edits and the antenna round
=================  ==========  =========  ==========  ==========================================================

The ECO ran to its end for the first time on this RTL. Its antenna round, after the fifth pass, met the case of
``q42`` (24 nets over the ratio): ``release_congested_guides: 810 congested guides on 24 nets unmarked``, and the
detailed route that followed went from 2,210 violations to none, with 0 nets over the ratio in the second round. The
passes did not converge. The fourth and fifth passes began with their worst paths in the trackers' update, which writes
every stream's state from one set of gates (at the fifth pass's start a ``sg13g2_a22oi_1`` drove 8 register inputs at
0.92 ns of slew, after a ``sg13g2_nor3_2`` at 1.59 ns), on nets that the third and fourth passes had sized or routed
again; and the fifth pass's own edits were judged by no later pass.

Sign-off of ``q44`` (``signoff run signoff/beam_quad.toml -j 6``, from the worktree, so the ``lock`` check found no lock
to compare; not recorded) gave ``SIGNOFF FAIL``, 26 checks passed, DRC, LVS, antennas, IR drop, the bench, gate-level
simulation and mutants among them (excerpt in ``q44-signoff.txt``; the final stage's picture is
``q44-beam_quad_final.png``). Three checks failed: ``record``, whose figures are release 1.0's (this RTL has 24,436
cells at sign-off against 22,135, and 43.91 mW against 42.35 mW), and these two:

- ``slack``: setup -0.118 ns at ``u_peaks.g_stream[7].stored_bin[19]`` (8 endpoints), own-slot output setup
  -0.049 ns at ``up_out[191]`` (3 endpoints), hold -0.104 ns at fast at the scan input of
  ``u_peaks.g_stream[4].stored_bin[25]`` (50 endpoints).
- ``clocks``: 73 register clock pins over 150 ps at typical, the worst 370 ps, all but a few on the gated clocks of the
  peak search's streams. Each stream's entries are spread over the peak search's whole area, which lies on both sides of
  the strip ``u_binbuf.u_buf0``, and the clock-tree stage put some leaf buffers on the other side of the strip from
  their registers. The worst leaf, ``clknet_4_10__leaf_u_peaks.g_stream[5].gated_clk``, has its buffer at
  y = 355 um, below the strip (y = 375.8 to 494.6 um), and its four registers at y = 503 to 590 um above it, at x =
  478 to 498 um, mid-strip; since every net between two bands passes an end of a strip, its route is long, and the
  final antenna round hung 21 diodes on it. At the second pass's start, before the diodes, the pins that the ECO's clock-pin move took up read 0.172 to
  0.378 ns of slew at slow.

The ECO's clock-pin move did nothing useful in ``q44``: 79 of its 81 moves in the second pass, and all of its 69, 73
and 73 in passes 3 to 5, took a pin to the net that it was on, since the net's own driver counted as a nearer buffer,
and each such move only sent the net to be routed again. The move now skips the driver.

Probes of the same RTL, each from the floorplan in a scratch worktree at 4 or 7 threads:

=====  ===========================================================  ==========================================
run    change                                                       result
=====  ===========================================================  ==========================================
q45    the registers of the peak search, final peaks and trackers   placement -6.88 ns before repair, -2.579 ns
       kept in the middle band by a placement region                after; stopped
q46    placement density 0.70 (flow: 0.60)                          placement +0.005 ns, clock tree -0.496 ns;
                                                                    global route stopped with 1,467 overflows
q47    placement density 0.66                                       placement -0.248 ns, clock tree -0.959 ns;
                                                                    global route stopped with 6,226 overflows
q48    ``q44``'s ECO without the congestion relief                  pass 3 started at -0.284 ns and -4.312 ns
                                                                    TNS, as ``q44``'s did; stopped
=====  ===========================================================  ==========================================

In ``q45`` the placer kept every other cell out of the region, and held the grouped registers at its edges, nearest
their logic outside it (the picture showed the middle band empty but for its borders), so the option went. In ``q46``
the peak search gathered below the strip ``u_buf0`` (555 of its 586 named cells at placement, against 395 in ``q44``'s
global route), but the
trackers stayed in the west column from y = 100 to 800 um, as in ``q42`` and ``q44``. ``q48`` shows that the
relief's reroute of 754 nets in the second pass came back with the same timing, so the relief did not cause the later
passes' losses.

Two more probes looked at the clock leaves and at the peak search as one group, each in a scratch worktree:

- ``q49`` kept the peak search whole in a box of band A (x = 350 to 850 um, y = 150 to 350 um): its 586 named cells
  and the 77 final-peak registers, and every logic cell whose outputs drive only that group, taken in repeatedly
  (1,490 cells more, 55,145 um2 in all, 55% of the box). Placement read -0.654 ns after repair (before it, -2.12 ns at
  the trackers' match stage and -1.75 ns at the peak search's entries) and the clock tree -2.686 ns; it was stopped
  in global route.
- ``q50`` moved, right after the tree was built, each clock buffer that drives only registers and stands more than
  60 um from the middle of their extent to the register nearest that middle (85 buffers, 49 of them leaves of the
  peak search's gated clocks, which ``q44`` had put at y = 336 to 367 um, below the strip, for registers centred at
  y = 527 to 580 um, above it). Clock tree +0.041 ns and hold -0.038 ns; global route -0.563 ns (TNS -78.0 ns, hold
  +0.020 ns); routed -0.444 ns (TNS -44.5 ns, hold -0.031 ns) with no DRC marker. On the routed extraction 16 register
  clock pins read over 0.17 ns of slew at slow, against 88 in ``q44``, the worst 0.358 ns against 0.378 ns; those left
  are leaves whose own registers lie on both sides of the strip, and registers on level-6 nets. Its ECO was started
  at the end of this landing and has no result here.

What remains for the partition of this RTL: its peak search and trackers straddle the strip ``u_buf0``, so the peak
search's entries, its gated clock leaves and the trackers' state nets all cross or round it. Keeping the peak search
whole in a box (``q49``) cost more at placement than it could save; moving the leaf clock buffers to their registers
(``q50``) took most of the slow clock pins away and left setup better and TNS worse on the routed database. Next:
``q50``'s ECO and sign-off, then the leaves whose own registers lie on both sides of the strip.
