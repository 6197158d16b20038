===================================================================
Partition ECO: own-slot port cells and hold pads (``q26``, ``q27``)
===================================================================

Sign-off of ``q24`` failed on three classes (``q24-signoff.txt``):

- own-slot outputs, -0.087 ns at slow (``up_out[35]``, 6 of 535 endpoints);
- input hold at fast, -0.008 ns (``dn_in[3]`` to ``own_dn[3]_reg/D``, 7 endpoints);
- capacitance, ``own_dn[39]_reg/Q`` and ``own_dn[38]_reg/Q`` at 346.8 fF against 300 fF.

Causes
======

Outputs. A probe on ``q24``'s final database traced every own-slot output with under 0.1 ns of slack. The registers
stand within 83 um of their pins (median 56 um; most at x = 4.8 um, against the west edge), but the output buffers that
the flow put in at placement stand up to 220 um from both, east of the pin stack, since the rows beside the stack are
full. ``up_out[35]``: register at (4.8, 204.1), pin at y = 273.3, buffer ``output937`` at (106.1, 283.5), 297 um of wire
from register to buffer to pin; clock-to-output 0.548 ns into 52 fF, buffer 0.350 ns into 52 fF. The budget inside is
0.9 ns from the mean clock arrival (own bundle, port budgets), and the register's clock came 0.08 ns after the mean.

Hold. The own-slot input registers hang on the ungated register tree, which at fast reaches them 0.117 ns after the
register that stands at the mean arrival (``own_dn[3]_reg/CLK`` 0.991 ns against 0.874 ns), while the input arrives
at the mean through one buffer (``input863``, ``buf_2``, 0.050 ns).

Capacitance. The two registers drive 1,050 um into the partition. The ECO of ``q24`` takes a stronger master only where
it fits within 40 um, and there was none; its buffer step served gates only.

Run ``q26`` (commit ``630ac43``)
================================

ECO of ``630ac43`` on ``q20``'s routed database (route stage held, main build folder, 8 threads):

- the output buffer between each own-slot register and its pin was removed, so that the register drives its pin;
- a driver of strength 1 or 2, a register too, whose net holds over 0.27 pF at slow gets a ``buf_4`` that drives the
  net;
- an endpoint under 0.01 ns of hold at fast gets the first delay cell (``buf_1``, then ``dlygate4sd1`` to ``sd3``) that
  lifts it to 0.01 ns while its setup keeps 0.05 ns.

Pass 1 made 281 edits (81 buffers removed, 61 slew swaps, 45 buffers, 1 clock pin, 84 setup swaps, 9 hold pads) and
pass 2 made 11 (among them one hold pad, ``own_dn[13]_reg/D``, judged at 0.057 ns of setup). The flow's final report
read setup -0.031 ns and hold +0.013 ns.

Sign-off of ``q26`` (``signoff run -j 8``; ``q26-signoff.txt``: 27 passed, DRC, LVS and mutants among them; slack,
electrical and record open):

- own-slot outputs met: none of the 81 is among the failing endpoints;
- hold met at fast, and capacitance met;
- ``electrical`` failed ``port_buffers``: "81 ports meet logic with no buffer or pad between: up_out[0], up_out[10], ...".
  Sign-off wants a buffer between each port and its logic, so removing the buffer is not a fix;
- setup -0.031 ns at ``own_dn[13]_reg/D``: the pad of pass 2 cost 0.09 ns more than the ECO had judged, since it
  judged the new net without wires and the pad stood 75 um from the input buffer;
- pass-through outputs -0.031 ns, ``dn_in[175]`` to ``dn_out[106]`` (3 of 535 endpoints). The input buffer
  ``through_in_dn_in_175_1140`` (``buf_4``) drives 1,050 um and 390 fF at 0.61 ns of slew, so the output buffer takes
  0.60 ns. The same path read -0.033 ns in ``q24``, behind the own-slot outputs. A stronger cell had room only 80 um
  away, beyond the ECO's 40 um.

Run ``q27`` (commit ``2e84e06``)
================================

ECO of the next commit, again on ``q20``'s routed database:

- each own-slot output buffer stays, and moves, worst output first, to room beside its register, midway, or at its
  pin, where that shortens the wire from register to buffer to pin. Where the rows are full, it trades places with a
  logic cell within 40 um of the register that has over 1 ns of setup slack at slow (no register, clock or port cell),
  and that cell takes the nearest room within 110 um. On ``q24``'s database this took the register-buffer-pin wire
  from 211 um to 147 um on average (``up_out[35]``: 297 to 90 um), with 49 of 81 buffers moved;
- a sized cell may move up to a tenth of the half perimeter of the net that it drives, up to 110 um, where that is
  more than 40 um (the pass-through input buffers);
- a hold pad needs a miss (slack under 0) and leaves 0.1 ns of setup.

Pass 1 made 302 edits (48 output buffers moved or traded, 61 slew swaps, 45 buffers, 107 setup swaps, 6 hold pads).
On its own extraction the database then read -0.106 ns of setup and -0.024 ns of hold, with 49 endpoints under 0, most of
them own-slot inputs; pass 2 padded 34 of them. The flow's final report read setup -0.161 ns and hold -0.028 ns.
A probe on the final database (flow extraction, slow) read:

- own-slot outputs: worst ``up_out[35]`` at -0.02 ns (its buffer moved from 297 um to 127.5 um of wire; the register
  stayed on its leaf, as the last sink there), every other own-slot output met;
- pass-through outputs met, worst ``dn_out[49]`` at +0.03 ns, since the input buffers were sized up with the longer
  reach;
- own-slot input setup missed on 15 inputs, down to -0.16 ns (``own_dn[33]_reg/D``): pass 2 had put a ``buf_1`` pad
  beside the input buffer, where it drove the whole wire to the register and took 0.31 ns, against the ECO's judgement
  without wires.

``q27`` was not signed off.

Run ``q28``
===========

ECO of commit ``e534ce8``: as ``q27``, but a hold pad stands beside its endpoint or not at all, at ``q26``'s
margin of 0.01 ns of hold and with 0.1 ns of setup kept.

Pass 1 made 302 edits (48 output buffers moved or traded, 7 hold pads among them). On its own extraction the
database then read +0.011 ns of setup and -0.010 ns of hold; pass 2 made 46 edits (18 hold pads beside their
endpoints, 12 output registers moved to an earlier clock buffer of their branch, 8 setup swaps). The flow's final report
read setup -0.029 ns (``up_out[34]``, one endpoint) and hold -0.031 ns on own-slot inputs.

Sign-off of ``q28`` (``signoff run -j 12``; ``q28-signoff.txt``):

- setup met in both modes at every corner, own-slot and pass-through outputs among them: the first partition run whose
  setup, output and input classes all meet at sign-off. ``port_buffers`` and capacitance met;
- hold at fast -0.009 ns, ``dn_in[60]`` to ``own_dn[60]_reg/D``, 6 of 7,850 endpoints. Pass 2 padded 18 of 50 endpoints under
  0.01 ns and left 32: 21 had no room beside the register for any pad, and 11 would have kept under 0.1 ns of setup
  with a ``buf_1``;
- slew at slow on two SRAM address pins, ``u_binbuf.u_buf0.u_mem/A_ADDR[6]`` at 0.941 ns and ``A_ADDR[7]`` at
  0.701 ns against 0.595 ns (0.550 ns against 0.476 at typical). Pass 1 padded them for hold with ``buf_1`` cells that
  it placed at the SRAM's origin, far from the pins, on parasitics that the first pass's other edits had left stale.

Both come from the hold pads. The ECO now places a pad at the endpoint's pin rather than its cell's origin, and keeps a
pad only where the pin's slew at slow stays within 0.42 ns (commits ``e2404f9`` and ``32d43c7``; not yet run in a layout
run).
For the input hold, the next step is to weaken the own-slot input buffer in its place (it stands at the pin and was sized
for the wire to the register), which needs no room.


Run ``q29``
===========

ECO of commit ``e3188df`` on ``q20``'s routed database (main build folder, 8 threads), with three changes from ``q28``:

- **The ECO reads the SDC again once the parasitics are in.** The port budgets count from the register nearest the
  mean clock arrival (``at_mean_arrival`` in sign-off's SDC helpers), which the SDC picks when it is read. The ECO, the
  final stage and the views read the SDC before the parasitics, and so picked another register. A probe on ``q28``'s
  final database read ``u_fft.g_stage[3].odd_word[0]_reg`` at 0.840 ns at fast, where sign-off picked
  ``u_trackers.match_count[16]_reg`` at 0.862 ns. The ECO therefore read own-slot input hold 0.022 ns worse and setup
  0.038 ns better than sign-off. Read again, the same probe gave ``own_dn[21]_reg/D`` setup +0.0093 ns (sign-off of
  ``q28``: +0.0088) and ``own_dn[60]_reg/D`` hold -0.0087 ns (sign-off: -0.0094).
- **A buffer that drives a hold endpoint alone is swapped in place** for a weaker buffer or a delay cell of no greater
  width (``sg13g2_buf_2``, ``buf_1``, ``dlygate4sd1_1``, ``sd2_1``, ``sd3_1``), before any pad is tried. The own-slot input
  buffers stand at their pins and were sized for the wire to the register, so no room is needed. A swap keeps
  0.05 ns of setup, a pad 0.1 ns.
- The hold margin is 0.025 ns (from 0.01), and a third pass judges the second pass's reroute.

====  =====  ===============================================================  ============================================  ========================================
pass  edits  hold fixes                                                       before the pass (own extraction)              other edits
====  =====  ===============================================================  ============================================  ========================================
1     312    12 (3 SRAM address pads, 3 register pads, 6 input-buffer swaps)  route stage: setup -1.113 ns, hold +0.020 ns  48 output buffers moved, 120 setup swaps
2     54     35 of 40 endpoints, most of them swaps                           setup -0.025 ns, hold +0.008 ns               6 registers advanced
3     57     24 of 44 endpoints                                               setup +0.017 ns, hold +0.005 ns               30 setup swaps
====  =====  ===============================================================  ============================================  ========================================

The flow's final report read setup +0.022 ns and hold +0.007 ns.

Sign-off of ``q29`` (``signoff run -j 10 --record``; ``q29-signoff.txt``) gives **SIGNOFF PASS**, 29 checks passed:

- setup +0.0216 ns at slow (``dn_in[68]`` to ``own_dn[68]_reg/D``), outputs +0.0274 ns (``dn_in[118]`` to ``dn_out[49]``);
- hold +0.0074 ns at fast (``dn_in[3]`` to ``own_dn[3]_reg/D``), output hold +0.053 ns;
- slew worst 0.363 ns at slow (``u_fft.u_delay1.u_mem/A_ADDR[7]``, limit 0.595); the SRAM address pads of pass 1 stand
  at their pins;
- port buffers met, clock-pin slew 80.0 ps at typical, port-register spread 0.288 ns at slow (limit 0.5);
- DRC, LVS, IR (0.158%), power (42.35 mW), mutants (29 of 30, 16 of 20) and every other group pass.

Its figures are the partition's rows in ``runs/signoff.csv``.
A second build of the same commit, in a fresh clone at 8 threads, produced a byte-identical final DEF and slow
timing view (the release build, from its routed database).
