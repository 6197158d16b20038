====
Runs
====

Every layout run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and
0.22 ns of setup uncertainty, on placement wires and ideal clocks, so every slack here is an estimate. Hold, overflow and
DRC need a clock tree and routing, which no run has reached yet.

=====  ============  ================  ========  =========  ======  ========  =====  ===========  ====================================
run    level         stage reached     WNS (ns)  TNS (ns)   hold    overflow  DRC    area (um2)   record
=====  ============  ================  ========  =========  ======  ========  =====  ===========  ====================================
q1     beam_quad     global placement  -3.72     -1,748     n/r     n/r       n/r    1.53 mm2     ``q-placement-timing.rst``
q2     beam_quad     global placement  -2.13     -74.9      n/r     n/r       n/r    1.53 mm2     ``q-placement-timing.rst``
q3     beam_quad     global placement  -1.99     -78.4      n/r     n/r       n/r    1.53 mm2     ``q-placement-timing.rst``
q4     beam_quad     global placement  -0.41     -10.9      n/r     n/r       n/r    1.53 mm2     ``q-placement-timing.rst``
q5     beam_quad     global placement  -0.43     -22.7      n/r     n/r       n/r    1.53 mm2     ``t-top-placement.rst``
q6     beam_quad     global placement  +0.05     0          n/r     n/r       n/r    1.53 mm2     ``q-placement-timing.rst``
t1     wheatear_mbg  global placement  -13.26    -41,160    n/r     n/r       n/r    9.02 mm2     ``t-top-placement.rst``
t2     wheatear_mbg  global placement  -3.70     -12.4      n/r     n/r       n/r    9.02 mm2     ``t-top-placement.rst``
t3     wheatear_mbg  global placement  +0.01     0          n/r     n/r       n/r    9.02 mm2     ``t-top-placement.rst``
t4     wheatear_mbg  global placement  -0.16     -0.37      n/r     n/r       n/r    9.02 mm2     ``t-top-placement.rst``
=====  ============  ================  ========  =========  ======  ========  =====  ===========  ====================================

Area is the die; the top's includes its four partitions. "n/r" means the run did not reach the stage that measures it.
