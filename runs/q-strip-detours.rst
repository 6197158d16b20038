=====================================================================
beam_quad: nets round the SRAM strips, port hold and repair (q10-q17)
=====================================================================

Run ``q9d`` signed off with setup -1.63 ns at slow. Its worst paths left ``u_fft.delay1_select_a_reg`` through one
``sg13g2_a221oi_1`` (2.44 ns) whose only load the placer had put on the other side of the ``u_fft.u_delay1`` SRAM
strip. The partition's layers stop at Metal5, which runs along the strips, so such a net is routed round one end of
the strip; the placer and the wire estimates see the straight line across it. Runs ``q10`` to ``q16`` were made in
scratch builds on the partition alone, from the floorplan to global route, with 4 threads (the flow's own runs use
8); ``q17`` is the flow of this landing at 8 threads.

How many nets cross
===================

A script over the placed database of ``q9d`` counted every net whose pins lie on both sides of a strip, all within
the strip's span in x: 188 nets, with 79,528 um of detour in all (the length round the nearer end less the straight
line). Moving single cells across a strip where that shortened their nets' charged length moved 25 cells and left
181 nets crossing (73,948 um): the crossings are structural, since the FFT's arithmetic between the delay-line SRAMs
and the operand registers spans two bands.

Detour buffers
==============

Each crossing net now gets, for its loads across the strip, a buffer beside its driver and one beside the nearer
strip end. The Manhattan length from the first to the second, and from there to the loads, is the length of the
route round the end, so estimates and repair see the real wire, and no weak gate drives it.

====  ===============================================================  ========  ========  ===============================
run   change                                                           place     CTS       global route
====  ===============================================================  ========  ========  ===============================
q10   both buffers at the corners of the nearer end; rebuffer chains    -0.773    stopped   not reached
      taken out after placement repair (as before)
q11   ``q10`` and a second global placement with those buffers fixed   -1.227    stopped   not reached
      (detour 67,653 um to 13,263 um, 102 nets still crossing)
q12   ``q10`` with the chains kept, repeaters every 300 um, 25% slew   -0.171    -0.444    over 120 extra iterations of
      and 10% capacitance margin, port registers in clock groups                           overflow repair; stopped
q13   ``q12`` and the second global placement                          -0.289    stopped   not reached
q14   ``q12`` with the near buffer beside the driver, and idle          -0.039    -0.181    over 70 extra iterations;
      rebuffer cells removed after each repair                                             stopped
q15   ``q14`` with the far buffer at the loads' mean height             -0.039    0.000     about 40 extra iterations;
                                                                                           stopped
q16   ``q15`` without the slew margin and repeaters, with SRAM input    +0.039    -0.003    converged (41 extra iterations);
      buffers                                                                              setup -0.258, hold -0.217
====  ===============================================================  ========  ========  ===============================

Findings, each from the runs named:

- Taking the rebuffer chains out after placement repair cost 0.45 ns (``q10``: -0.311 to -0.758) and 0.74 ns
  (``q11``: -0.478 to -1.219) at placement. The chains stay; only rebuffer cells that drive one load within 30 um
  go, since they add delay alone (``q12`` had thirteen ``sg13g2_buf_2`` in series, each feeding the next a few
  microns away, on the operand path, 1.4 ns in all).
- The second global placement shortened the detours but gave worse timing (``q11``, ``q13``) and is off.
- Heaping the far buffers of 160 nets at four strip corners crowded global routing (``q12``, ``q14``); spreading
  them along the strip's end at the loads' height cured most of it (``q15``).
- A 25% slew margin and repeaters every 300 um added about 2,600 buffers and 5 points of utilization (``q12``: 60%
  against 55% at placement). The SRAM input slews that sign-off failed at typical in ``q9d`` (7 pins, 0.525 ns
  against 0.476) are now mended directly: every SRAM input over 0.42 ns at slow gets a buffer at the pin (73 in
  ``q16``).
- Port registers hung in groups of eight from taps set to the slow corner's mean arrival came 0.33 ns after the
  fast corner's mean (``q16``), since the ungated register tree and the gated trees scale differently between the
  corners, and hold at ``dn_in`` fell to -0.22 ns. The groups are off. The own-input registers keep the tree's
  own clocks, and those still short of hold by 0.06 ns at global route get a small buffer ahead of their data pin
  where their setup slack is at least 0.15 ns. In ``q9d`` the worst of them had hold -0.021 ns against setup
  +0.24 ns (sign-off), which that fits.

Flat SPEF join
==============

The 1,023,678 SPEF warnings of the flat timing (``q8`` with ``t9``) came from the project's own join script: it
grounded each coupling capacitor on the first of its two nodes, which OpenROAD's extraction often names on the
other net. The script now grounds it on the node of the net that lists it, and stops on a capacitor with neither
node on the net. The joined SPEF of ``t9`` with ``q8`` then has no capacitor on a foreign pin (192,935 nets
checked), where it had 511,839.

Run q17: the flow of this landing
=================================

``q17`` is the flow of commit ``5d90501`` from the floorplan to the views, at 8 threads. Its first attempt
(``q17a``) stopped at global route with 68 overflows, all in global-route cells over the ``u_delay1`` strip and in
the one column beside its east end where every far detour buffer stood; the far buffers now stand in eight columns a
global-route cell apart, and global route converged (18 extra iterations). The own-input hold repair buffered 69 and
then 57 registers. Detailed routing ended with no violation, and three rounds of antenna repair left none.

Sign-off (``q17-signoff.txt``), against ``q9d``:

- setup at slow -0.406 ns on 111 endpoints (``final_select[4]_reg`` to ``u_trackers.match_near[5]_reg``), against
  -1.63 ns: the strip detour of the FFT operand path is gone from the worst paths;
- recovery -0.344 ns, own-slot outputs -0.307 ns (``up_out[53]``);
- hold -0.196 ns at fast on 27 endpoints, against -0.021 ns: registers of ``u_trackers`` behind a clock gate
  (``sg13g2_slgcp_1``) whose input comes from a leaf buffer over a long wire, so the gate takes 0.60 ns at fast
  (seen first at global route, where hold read -0.467 ns);
- 16 pins over the slew limit (against 118) and 6 over 300 fF (against 7);
- clock-pin slew 158.9 ps at typical on 2 pins (against 178.7);
- antenna, DRC, LVS, IR, gatesim and mutants pass; power 42.6 mW at the workload. The run's verdict is FAIL only
  because the pending row for antennas named a miss that is gone; the row is removed.

Moving each clock gate's tree root and the clock pin's loads beside their driver was tried on ``q17``'s placement
(``q18``, to global route at 4 threads): one buffer moved, setup at global route read -0.555 ns against -0.110 ns
and hold -0.146 ns against -0.240 ns at the same point, so it was not taken up. The gated leaf nets that cross a
strip are the next thing to mend: the clock tree builder places its buffers as if the strips were not there.
