======================================================
beam_quad placement: from -3.72 ns to -0.41 ns (q1-q4)
======================================================

The first placement of the full partition (run ``q1``) missed 7.41 ns by 3.72 ns at the slow corner, with 1,748 ns of
total negative slack. The place stage then ran ``repair_design`` only. We took it to -0.41 ns in three steps, each judged
at global placement on the same floorplan (1236 x 1236 um, 51.9% starting utilization).

Timing repair and its buffer chains
===================================

Adding ``repair_timing -setup`` and Booth-encoded multipliers (run ``q2``, 20,102 logic cells) gave -2.13 ns, but the worst path ran through 33 ``rebuffer`` cells in a row
inside the FFT's twiddle multiplier::

   0.21    4.32 ^ rebuffer3485/X (sg13g2_buf_1)
   ...
   0.13    8.75 ^ rebuffer3452/X (sg13g2_buf_1)
   0.21    8.96 ^ _17124_/X (sg13g2_xor2_1)
  -2.13   slack (VIOLATED)

These chains add 4.4 ns to a path that is 4.3 ns without them. The place stage now removes every ``rebuffer`` cell after
the first repair and repairs again by sizing alone (run ``q3``, -1.99 ns).

Ripple adders from synthesis
============================

In ``q3`` the worst paths ran from ``u_fft.u_twiddle_mult.common_low`` through about 30 two-input NAND stages, the
carry chain of three 36-bit additions in series. Yosys maps adders as Brent-Kung trees, but its generic ABC pass inside
``synth`` turned them back into ripple chains before the mapping ABC run saw them. With that pass skipped (``-noabc``),
run ``q4`` reached -0.41 ns and -10.9 ns of total negative slack, for 21,563 logic cells.

=====  ============================================  ========  =========  ===========  ===========
run    change                                        WNS (ns)  TNS (ns)   logic cells  utilization
=====  ============================================  ========  =========  ===========  ===========
q1     first placement, ``repair_design`` only       -3.72     -1,748     21,453       52.9%
q2     ``repair_timing -setup``, Booth multipliers   -2.13     -74.9      20,102       not kept
q3     rebuffer chains removed, sizing repair        -1.99     -78.4      not kept     not kept
q4     synthesis without the generic ABC pass        -0.41     -10.9      21,563       53.0%
=====  ============================================  ========  =========  ===========  ===========

The figures are estimates: placement wires, ideal clocks, the slow corner (1.08 V, 125 C), 5% derates and 0.22 ns of
setup uncertainty. No clock tree, hold repair or routing was run. ``q3`` and ``q4`` also carry the RTL change that keeps
clock gates open during reset. The -0.41 ns left in ``q4`` lies in the same multiplier's final sum, which still adds
three partial products in one cycle; a pipeline stage there would change the FFT's fixed schedule, so it waits for the
clock-tree run, where setup usually improves.
