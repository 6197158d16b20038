=================================================
beam_quad placement: from -3.72 ns to met (q1-q6)
=================================================

The first placement of the full partition (run ``q1``) missed 7.41 ns by 3.72 ns at the slow corner, with 1,748 ns of
total negative slack. The place stage then ran ``repair_design`` only. We took it to met in four steps, each judged
at global placement on the same floorplan (1236 x 1236 um, 51.9% starting utilization). Run ``q5`` is recorded with
the top level's runs.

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
q6     one sum per output, port registers at pins    +0.05     0          21,679       53.0%
=====  ============================================  ========  =========  ===========  ===========

The figures are estimates: placement wires, ideal clocks, the slow corner (1.08 V, 125 C), 5% derates and 0.22 ns of
setup uncertainty. No clock tree, hold repair or routing was run. ``q3`` and ``q4`` also carry the RTL change that keeps
clock gates open during reset. The -0.41 ns left in ``q4`` lay in the same multiplier's final sum.

Final sums and port registers (q6)
==================================

The multiplier's two outputs shared one partial sum, so synthesis built two carry chains in series. Writing each output
as one five-term sum gives a carry-save tree and a single chain per output (no change of latency or result). The worst
paths then ran from the own slot's output registers to their pins, 0.91 ns against the 0.5 ns budget, because the placer
had put the registers in band S, away from the edge::

   0.71    0.71 ^ up_out[63]_reg/Q (sg13g2_sdfrbpq_2)
   0.20    0.91 ^ up_out[63] (out)
  -0.41   slack (VIOLATED)

The place stage now moves the 150 registers of the own slot to their pins after global placement and lets the legalizer
pack them beside the edge. Run ``q6`` met 7.41 ns at placement (WNS +0.05 ns, TNS 0).
