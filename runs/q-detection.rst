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
