====
Runs
====

Every layout run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and
0.22 ns of setup uncertainty. Up to run ``q6`` and ``t4`` it rests on placement wires and ideal clocks, so those slacks
are estimates. From ``q7`` on, slack is taken at the last stage the run reached: placement wires before routing, then
the extracted parasitics of the routing session (nominal RC), and sign-off's own extraction where the row says so.
Hold is the worst over the slow and fast corners.

=====  ============  ================  ========  =========  ======  ========  ======  ===========  ====================================
run    level         stage reached     WNS (ns)  TNS (ns)   hold    overflow  DRC     area (um2)   record
=====  ============  ================  ========  =========  ======  ========  ======  ===========  ====================================
q1     beam_quad     global placement  -3.72     -1,748     n/r     n/r       n/r     1.53 mm2     ``q-placement-timing.rst``
q2     beam_quad     global placement  -2.13     -74.9      n/r     n/r       n/r     1.53 mm2     ``q-placement-timing.rst``
q3     beam_quad     global placement  -1.99     -78.4      n/r     n/r       n/r     1.53 mm2     ``q-placement-timing.rst``
q4     beam_quad     global placement  -0.41     -10.9      n/r     n/r       n/r     1.53 mm2     ``q-placement-timing.rst``
q5     beam_quad     global placement  -0.43     -22.7      n/r     n/r       n/r     1.53 mm2     ``t-top-placement.rst``
q6     beam_quad     global placement  +0.05     0          n/r     n/r       n/r     1.53 mm2     ``q-placement-timing.rst``
t1     wheatear_mbg  global placement  -13.26    -41,160    n/r     n/r       n/r     9.02 mm2     ``t-top-placement.rst``
t2     wheatear_mbg  global placement  -3.70     -12.4      n/r     n/r       n/r     9.02 mm2     ``t-top-placement.rst``
t3     wheatear_mbg  global placement  +0.01     0          n/r     n/r       n/r     9.02 mm2     ``t-top-placement.rst``
t4     wheatear_mbg  global placement  -0.16     -0.37      n/r     n/r       n/r     9.02 mm2     ``t-top-placement.rst``
q7     beam_quad     detailed route    +0.29     0          -0.73   0         0       1.53 mm2     ``q-first-routed.rst``
q8     beam_quad     sign-off          -1.90     -232.7     +0.010  0         0       1.53 mm2     ``q-first-routed.rst``, ``q8-signoff.txt``
t5     wheatear_mbg  clock tree        n/r       n/r        n/r     n/r       n/r     9.02 mm2     ``t-top-clock-route.rst``
t6     wheatear_mbg  clock tree        n/r       n/r        n/r     n/r       n/r     9.02 mm2     ``t-top-clock-route.rst``
t7     wheatear_mbg  global route      -0.53     -1.73      +0.06   559       n/r     9.02 mm2     ``t-top-clock-route.rst``
t8     wheatear_mbg  global route      -0.30     -0.62      +0.076  0         n/r     9.02 mm2     ``t-top-clock-route.rst``
q9a    beam_quad     global route      -0.78     -25.9      -0.070  0         n/r     1.53 mm2     ``q-corner-rc.rst``
q9c    beam_quad     global route      -1.43     -209       -0.352  0         n/r     1.53 mm2     ``q-corner-rc.rst``
q9d    beam_quad     sign-off          -1.63     -131.5     -0.021  0         0       1.53 mm2     ``q-corner-rc.rst``, ``q9-signoff.txt``
t9     wheatear_mbg  sign-off          -0.54     -7.34      +0.010  0         0       9.01 mm2     ``t-top-routed.rst``, ``t9-signoff.txt``
q10    beam_quad     placement         -0.77     -29.9      n/r     n/r       n/r     1.53 mm2     ``q-strip-detours.rst``
q11    beam_quad     placement         -1.23     -57.0      n/r     n/r       n/r     1.53 mm2     ``q-strip-detours.rst``
q12    beam_quad     clock tree        -0.44     -13.1      n/r     >0        n/r     1.53 mm2     ``q-strip-detours.rst``
q13    beam_quad     placement         -0.29     -1.32      n/r     n/r       n/r     1.53 mm2     ``q-strip-detours.rst``
q14    beam_quad     clock tree        -0.18     -1.55      n/r     >0        n/r     1.53 mm2     ``q-strip-detours.rst``
q15    beam_quad     clock tree        0.00      0          +0.018  n/r       n/r     1.53 mm2     ``q-strip-detours.rst``
q16    beam_quad     global route      -0.26     -10.5      -0.217  0         n/r     1.53 mm2     ``q-strip-detours.rst``
q17    beam_quad     sign-off          -0.41     -15.4      -0.196  0         0       1.53 mm2     ``q-strip-detours.rst``, ``q17-signoff.txt``
t10    wheatear_mbg  sign-off          -0.31     -0.90      +0.012  0         0       9.01 mm2     ``t-top-routed.rst``, ``t10-signoff.txt``
q19    beam_quad     sign-off          -0.38     -4.06      -0.003  0         0       1.53 mm2     ``q-t-outline.rst``, ``q19-signoff.txt``
t11    wheatear_mbg  final (flow)      +0.020    0          +0.019  0         0       9.00 mm2     ``q-t-outline.rst``
q20a   beam_quad     global route      n/r       n/r        n/r     2,141     n/r     1.53 mm2     ``q-t-outline.rst``
q20b   beam_quad     global route      n/r       n/r        n/r     2,864     n/r     1.53 mm2     ``q-t-outline.rst``
q20c   beam_quad     clock tree        -0.06     -0.17      -0.033  >0        n/r     1.53 mm2     ``q-t-outline.rst``
q20d   beam_quad     global route      -1.39     -5.76      -0.047  0         n/r     1.53 mm2     ``q-t-outline.rst``
q20    beam_quad     sign-off          -0.13     -0.38      +0.004  0         0       1.53 mm2     ``q-t-outline.rst``, ``q-eco-sizing.rst``, ``q20-signoff.txt``
t12    wheatear_mbg  sign-off          -0.08     -0.16      +0.021  0         16,384  9.00 mm2     ``t12-signoff.txt``
q21    beam_quad     sign-off (part)   -0.108    -0.21      met     0         0       1.53 mm2     ``q-eco-sizing.rst``
t13    wheatear_mbg  final (flow)      +0.075    0          +0.023  0         0       9.00 mm2     ``q-eco-sizing.rst``
q22    beam_quad     final (flow)      -0.335    -3.90      -0.008  0         0       1.53 mm2     ``q-eco-sizing.rst``
q23    beam_quad     ECO pass 2        -0.422    -0.92      -0.020  0         n/r     1.53 mm2     ``q-eco-sizing.rst``
t14    wheatear_mbg  sign-off          +0.096    0          +0.022  0         0       9.00 mm2     ``q-eco-sizing.rst``, ``t14-signoff.txt``
q24    beam_quad     sign-off          -0.087    -0.16      -0.008  0         0       1.53 mm2     ``q-eco-sizing.rst``, ``q24-signoff.txt``
q26    beam_quad     sign-off          -0.031    -0.08      met     0         0       1.53 mm2     ``q-eco-ports.rst``, ``q26-signoff.txt``
q27    beam_quad     final (flow)      -0.161    -1.34      -0.028  0         0       1.53 mm2     ``q-eco-ports.rst``
q28    beam_quad     sign-off          +0.009    0          -0.009  0         0       1.53 mm2     ``q-eco-ports.rst``, ``q28-signoff.txt``
q29    beam_quad     sign-off          +0.022    0          +0.007  0         0       1.53 mm2     ``q-eco-ports.rst``, ``q29-signoff.txt``
t14    wheatear_mbg  sign-off on q29   +0.096    0          +0.022  0         0       9.00 mm2     ``t14-q29-signoff.txt``
r1.0   beam_quad     sign-off          +0.022    0          +0.007  0         0       1.53 mm2     ``r1.0-beam_quad-signoff.txt``
r1.0   wheatear_mbg  sign-off          +0.061    0          +0.019  0         0       9.00 mm2     ``r1.0-wheatear_mbg-signoff.txt``, ``r1.0-own-checks.txt``
q30    beam_quad     ECO pass 3        n/r       n/r        n/r     0         n/r     1.53 mm2     ``q-clock-skew.rst``
q31    beam_quad     final (flow)      -0.153    -0.34      -0.040  0         n/r     1.53 mm2     ``q-clock-skew.rst``
t15    wheatear_mbg  final (flow)      +0.070    0          +0.019  0         n/r     9.00 mm2     ``q-clock-skew.rst``
q32    beam_quad     sign-off          -0.288    -0.93      -0.077  0         0       1.53 mm2     ``q-clock-skew.rst``, ``q32-signoff.txt``
q34    beam_quad     final (flow)      -0.212    -2.51      -0.108  0         n/r     1.53 mm2     ``q-clock-skew.rst``
t16    wheatear_mbg  final (flow)      +0.070    0          -0.111  0         n/r     9.00 mm2     ``q-clock-skew.rst``
t17    wheatear_mbg  final (flow)      +0.070    0          +0.025  0         n/r     9.00 mm2     ``q-clock-skew.rst``
q35    beam_quad     final (flow)      -0.061    -0.37      -0.009  0         n/r     1.53 mm2     ``q-clock-skew.rst``
q35    beam_quad     sign-off          -0.062    -0.37      -0.009  0         0       1.53 mm2     ``q-clock-skew.rst``, ``q35-signoff.txt``
q36    beam_quad     final (flow)      -0.081    -0.08      -0.004  0         n/r     1.53 mm2     ``q-clock-skew.rst``
q37    beam_quad     ECO pass 3        -0.040    -0.05      -0.006  0         n/r     1.53 mm2     ``q-clock-skew.rst``
q38    beam_quad     ECO pass 3        -0.045    -0.08      -0.017  0         n/r     1.53 mm2     ``q-clock-skew.rst``
t19    wheatear_mbg  final (flow)      +0.105    0          +0.025  0         n/r     9.00 mm2     ``q-clock-skew.rst``, ``t19-q36-flat.txt``
t19    wheatear_mbg  sign-off on q36   +0.105    0          +0.025  0         16,384  9.00 mm2     ``q-clock-skew.rst``, ``t19-q36-signoff.txt``
q39    beam_quad     final (flow)      -0.018    -0.05      -0.022  0         n/r     1.53 mm2     ``q-clock-skew.rst``
q40    beam_quad     final (flow)      -0.072    -0.15      -0.008  0         n/r     1.53 mm2     ``q-clock-skew.rst``
q41    beam_quad     final (flow)      -0.030    -0.06      -0.007  0         n/r     1.53 mm2     ``q-clock-skew.rst``
x42    beam_quad     global route      -0.101    -0.99      +0.003  0         n/r     1.53 mm2     ``q-clock-skew.rst``
x42    beam_quad     final (flow)      -0.018    -0.03      +0.001  0         n/r     1.53 mm2     ``q-clock-skew.rst``
x42    beam_quad     sign-off          -0.017    -0.02      met     0         0       1.53 mm2     ``q-clock-skew.rst``, ``x42-signoff.txt``
x43    beam_quad     global route      -0.071    -0.30      +0.007  0         n/r     1.53 mm2     ``q-clock-skew.rst``
x43    beam_quad     final (flow)      -0.133    -0.24      -0.058  0         n/r     1.53 mm2     ``q-clock-skew.rst``
t20    wheatear_mbg  final (flow)      +0.083    0          +0.020  0         n/r     9.00 mm2     ``q-clock-skew.rst``, ``t20-q39-flat.txt``
q41    beam_quad     sign-off          -0.030    -0.06      -0.007  0         0       1.53 mm2     ``q-clock-skew.rst``, ``q41-signoff.txt``
q42    beam_quad     clock tree        +0.011    0          -0.054  n/r       n/r     1.52 mm2     ``q-detection.rst``
q42    beam_quad     global route      -0.315    -45.2      +0.011  0         n/r     1.52 mm2     ``q-detection.rst``
q42    beam_quad     detailed route    -0.902    -61.8      -0.019  0         0       1.52 mm2     ``q-detection.rst``
q42    beam_quad     ECO, pass 3       -0.416    -16.4      -0.044  >0        n/r     1.52 mm2     ``q-detection.rst``
q43    beam_quad     global route      -1.178    -670       -0.050  0         n/r     1.52 mm2     ``q-detection.rst``
t21    wheatear_mbg  global route      -0.144    -0.35      +0.034  0         n/r     8.99 mm2     ``q-detection.rst``
t21    wheatear_mbg  detailed route    n/r       n/r        n/r     0         0       8.99 mm2     ``q-detection.rst``
q44    beam_quad     clock tree        +0.032    0          -0.046  n/r       n/r     1.53 mm2     ``q-detection.rst``
q44    beam_quad     global route      -0.356    -16.2      +0.008  0         n/r     1.53 mm2     ``q-detection.rst``
q44    beam_quad     detailed route    -0.843    -27.2      -0.077  0         0       1.53 mm2     ``q-detection.rst``
q44    beam_quad     final (flow)      -0.118    -0.67      -0.104  0         n/r     1.53 mm2     ``q-detection.rst``
q44    beam_quad     sign-off          -0.118    -0.55      -0.104  0         0       1.53 mm2     ``q-detection.rst``
q45    beam_quad     placement         -2.579    -1,523     n/r     n/r       n/r     1.53 mm2     ``q-detection.rst``
q46    beam_quad     global route      n/r       n/r        n/r     1,467     n/r     1.53 mm2     ``q-detection.rst``
q47    beam_quad     global route      n/r       n/r        n/r     6,226     n/r     1.53 mm2     ``q-detection.rst``
q48    beam_quad     ECO, pass 3       -0.284    -4.3       -0.041  n/r       n/r     1.53 mm2     ``q-detection.rst``
q49    beam_quad     clock tree        -2.686    n/r        n/r     n/r       n/r     1.53 mm2     ``q-detection.rst``
q50    beam_quad     global route      -0.563    -78.0      +0.020  0         n/r     1.53 mm2     ``q-detection.rst``
q50    beam_quad     detailed route    -0.444    -44.5      -0.031  0         0       1.53 mm2     ``q-detection.rst``
q51    beam_quad     ECO, pass 5       -0.288    -4.5       -0.036  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q52    beam_quad     ECO, pass 4       -0.268    -6.0       -0.069  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q53    beam_quad     global route      n/r       n/r        n/r     253       n/r     1.53 mm2     ``q-local-maxima.rst``
q54    beam_quad     global route      -1.972    -36.0      -0.134  0         n/r     1.53 mm2     ``q-local-maxima.rst``
q55    beam_quad     global route      -1.582    -88.8      -0.021  0         n/r     1.53 mm2     ``q-local-maxima.rst``
q56    beam_quad     global route      -0.160    -3.8       n/r     n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q57    beam_quad     global route      n/r       n/r        n/r     n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q58a   beam_quad     global route      -0.423    -20.4      -0.021  0         n/r     1.53 mm2     ``q-local-maxima.rst``
q58b   beam_quad     clock tree        -0.076    -0.10      -0.002  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q59    beam_quad     global route      -0.423    -20.4      -0.021  0         n/r     1.53 mm2     ``q-local-maxima.rst``
q59    beam_quad     detailed route    -0.954    -53.3      -0.031  0         0       1.53 mm2     ``q-local-maxima.rst``
q59    beam_quad     ECO, pass 2       -0.964    -50.9      -0.155  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
t22    wheatear_mbg  global route      -0.255    -0.62      +0.000  0         n/r     9.01 mm2     ``q-local-maxima.rst``
t22    wheatear_mbg  detailed route    -0.815    -3.95      -0.117  0         0       9.01 mm2     ``q-local-maxima.rst``
q60a   beam_quad     ECO, pass 3       -0.483    -1.46      -0.074  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q60a   beam_quad     ECO, pass 4       -0.526    -3.19      -0.062  n/r       12      1.53 mm2     ``q-local-maxima.rst``
q60b   beam_quad     ECO, pass 2       -1.048    -53.7      -0.107  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q61    beam_quad     clock tree        -0.641    -16.1      -0.018  447       n/r     1.53 mm2     ``q-local-maxima.rst``
q63    beam_quad     ECO, pass 3       -0.572    -2.44      -0.039  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q63    beam_quad     ECO, pass 4       -0.255    -1.92      -0.026  n/r       12      1.53 mm2     ``q-local-maxima.rst``
t23    wheatear_mbg  ECO, final        +0.069    0          +0.029  n/r       0       9.01 mm2     ``q-local-maxima.rst``
q64    beam_quad     ECO, pass 3       -0.731    -3.09      -0.112  n/r       0       1.53 mm2     ``q-local-maxima.rst``
p5     beam_quad     detailed route    -0.107    -0.93      -0.077  0         0       1.53 mm2     ``q-local-maxima.rst``
p6     beam_quad     ECO, pass 4       -0.229    -1.34      -0.064  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q66    beam_quad     ECO, pass 2       -0.881    -49.8      -0.179  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q66    beam_quad     ECO, pass 3       -0.337    -1.35      -0.028  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q66    beam_quad     ECO, pass 4       -0.134    -0.73      -0.032  n/r       0       1.53 mm2     ``q-local-maxima.rst``
p7     beam_quad     ECO, pass 5       -0.145    -1.11      -0.032  n/r       0       1.53 mm2     ``q-local-maxima.rst``
p7     beam_quad     ECO, end          -0.274    -4.69      -0.065  n/r       0       1.53 mm2     ``q-local-maxima.rst``
p8     beam_quad     fix, pass 7       -0.086    -0.33      +0.006  n/r       0       1.53 mm2     ``q-local-maxima.rst``
p8     beam_quad     fix, pass 8       -0.285    -4.21      +0.016  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q67    beam_quad     ECO, pass 5       -0.184    -5.08      -0.070  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q68    beam_quad     fix, pass 7       -0.222    -1.26      +0.010  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q68    beam_quad     fix, pass 8       -0.141    -0.65      +0.018  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q68    beam_quad     final             -0.141    -0.61      +0.014  n/r       0       1.53 mm2     ``q68-signoff.txt``
q70    beam_quad     fix, pass 7       -0.069    -0.42      -0.068  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q70    beam_quad     fix, pass 8       -0.245    -0.78      -0.054  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q70    beam_quad     fix, pass 9       -0.062    -0.28      -0.051  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q70    beam_quad     final             -0.057    -0.28      -0.051  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q71    beam_quad     fix, pass 7       -0.118    -0.68      -0.114  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q71    beam_quad     fix, pass 8       -0.305    -1.18      +0.017  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q71    beam_quad     fix, pass 9       -0.450    -1.80      -0.006  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q71    beam_quad     final             -0.423    -1.79      -0.048  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q73    beam_quad     fix, pass 7       -0.083    -0.47      -0.049  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q73    beam_quad     fix, pass 8       -0.281    -0.58      -0.020  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q73    beam_quad     final             -0.264    -0.49      -0.019  n/r       0       1.53 mm2     ``q73-signoff-clocks-slack.txt``
q74    beam_quad     fix, pass 8       -0.163    -0.74      -0.021  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q74    beam_quad     fix, pass 9       -0.435    -1.85      -0.025  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q80    beam_quad     global route      -0.423    -20.4      -0.021  0         n/r     1.53 mm2     ``q-local-maxima.rst``
q80    beam_quad     detailed route    -0.954    -53.3      -0.031  0         0       1.53 mm2     ``q-local-maxima.rst``
q80    beam_quad     ECO, pass 5       -0.184    -5.08      -0.070  n/r       0       1.53 mm2     ``q-local-maxima.rst``
t30    wheatear_mbg  global route      -0.255    -0.62      +0.000  0         n/r     9.01 mm2     ``q-local-maxima.rst``
t30    wheatear_mbg  detailed route    -0.815    -3.95      -0.117  0         0       9.01 mm2     ``q-local-maxima.rst``
q81    beam_quad     fix, pass 7       -0.218    -2.46      -0.117  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q100   beam_quad     global route      -0.423    -20.4      -0.021  0         n/r     1.53 mm2     ``q-local-maxima.rst``
q100   beam_quad     detailed route    -0.954    -53.3      -0.031  0         0       1.53 mm2     ``q-local-maxima.rst``
q100   beam_quad     ECO, pass 2       -0.881    -49.8      -0.179  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q100   beam_quad     ECO, pass 3       -0.337    -1.35      -0.028  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
t50    wheatear_mbg  global route      -0.255    -0.62      +0.000  0         n/r     9.01 mm2     ``q-local-maxima.rst``
q300   beam_quad     global route      -0.423    -20.4      -0.021  0         n/r     1.53 mm2     ``q-local-maxima.rst``
q300   beam_quad     detailed route    -0.954    -53.3      -0.031  0         0       1.53 mm2     ``q-local-maxima.rst``
q301   beam_quad     ECO, pass 2       -0.881    -49.8      -0.179  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q301   beam_quad     ECO, pass 3       -0.337    -1.35      -0.028  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q301   beam_quad     ECO, pass 4       -0.134    -0.73      -0.032  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q301   beam_quad     ECO, pass 5       -0.184    -5.08      -0.070  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
q301   beam_quad     fix, pass 6       -0.200    -4.05      -0.076  n/r       0       1.53 mm2     ``q-local-maxima.rst``
q301   beam_quad     fix, pass 7       -0.218    -2.46      -0.117  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
p10    beam_quad     trim, pass 11     -0.200    -4.05      -0.076  n/r       n/r     1.53 mm2     ``q-local-maxima.rst``
t300p  wheatear_mbg  global route      -0.255    -0.62      +0.000  0         n/r     9.01 mm2     ``q-local-maxima.rst``
t300p  wheatear_mbg  detailed route    -0.815    -3.95      -0.117  0         0       9.01 mm2     ``q-local-maxima.rst``
t301p  wheatear_mbg  trim, pass 11     +0.070    0          +0.029  n/r       n/r     9.01 mm2     ``q-local-maxima.rst``
t301p  wheatear_mbg  final             +0.068    0          +0.029  n/r       0       9.01 mm2     ``q-local-maxima.rst``
=====  ============  ================  ========  =========  ======  ========  ======  ===========  ====================================

Area is the die; the top's includes its four partitions. "n/r" means the run did not reach the stage that measures it.
The ``q7`` slack of +0.29 ns came from an extraction in a session that read the routed database back, which gives far
smaller wire loads than sign-off's extraction of the same layout. The flow now keeps the SPEF of the routing session,
which agrees with sign-off (``q8``: -1.28 ns at nominal RC, -1.90 ns at sign-off's maximum RC). Runs ``t5`` to ``t7``
were made in a scratch folder on views of the partition's clock-tree stage, and ``t7``'s slack is from its clock stage.

From ``q9`` on, runs were made with the flow of this landing's commits. ``q9a`` to ``q9d`` were built in a scratch
folder on the partition alone; ``q9b`` stopped after its clock tree and is described in its record. ``t9`` was built
on the routed views of ``q8`` (the partition's build held with ``make -o``), by the flow as it stood at commit
``440659b``, before each corner's capacitance was scaled, so its own reports read nominal wires. Its sign-off and
DRC columns come from sign-off (setup and TNS at slow, maximum RC), and "0" under DRC for ``t9`` is the router's count:
the kit deck had not finished on its GDS.

Runs ``q10`` to ``q16`` were made in scratch builds of the partition at 4 threads and stopped once they had decided
their question; their figures are the flow's own at the stage named, on estimated wires. ``q17`` is the flow of commit
``5d90501`` in the build folder at 8 threads, its first attempt (``q17a``) having stopped at global route with 68
overflows, which that commit's spreading of the detour buffers removed. ``t10`` is the flow of commit ``8e97514``, built
on the routed views of ``q9d`` (the partition held with ``make -o``). Of the later commits, only the removal of idle
rebuffer cells after repair reaches the top; the rest are settings of the partition. Its sign-off ran with the
sign-off run of ``q9d`` as the partition's, and the DRC column is sign-off's (main rules; extra rules left out).

``q19`` is the first partition on the taller outline (1105.92 x 1379.70 um), built in the build folder at 8 threads:
floorplan to clock tree by the flow of commit ``0a34651`` with the later clock-tree fixes, global route and detailed
route by that of ``a82d240``, and the ECO and GDS by that of ``17ade94`` (the route stage held with ``make -o``, since
``17ade94`` only moved its antenna loop into a procedure). A first ECO with a slew limit of 1.2 ns gave -0.740 ns in the
flow's final report and the second, at 0.8 ns, -0.575 ns; the row is the second's sign-off. ``t11`` is the top on the
same outline, made in a scratch build from ``q19``'s views of its clock-tree stage (4 threads to global route, 8 for
the route), with ``q19``'s routed views and GDS copied in for its ECO, final stage and GDS. Its row is the flow's own
final report on extracted wires; no sign-off of ``t11`` ran in this session. Its die is 6385.92 x 1409.94 um.

Runs ``q20a`` to ``q20d`` were made in scratch builds at 8 threads by the flow of commit ``9ef6b7c`` with the
partition's routes held to Metal2 to Metal5 and the changes that each row's record names: ``q20a`` a core 1.20 times
as tall as wide, ``q20b`` 1.15, ``q20c`` 1.20 with the four slots stacked in band S at a pitch of 0.42 um (its overflow
from a scratch route of 5 rounds), and ``q20d`` 1.20 with the global-route shares of commit ``76b04a9``. They were
stopped once they had decided their question.

``q20`` is the partition on the taller outline routed on Metal2 to Metal5, in the build folder at 8 threads on an empty
build folder of a new machine: floorplan and placement by the flow of commit ``76b04a9`` (made in a scratch build of the
same content and copied in), clock tree to route by ``76b04a9``, and the ECO, final stage and views by ``e47e420``. Two
earlier ECO attempts of the same run stopped, one on congestion of its global route and one on ``DRT-0352`` in an
antenna round, and are described in ``q-eco-sizing.rst``. Its views were written again by commit ``72a26b0``, whose final
stage extracts the final database; the layout and its sign-off are the same. ``t12`` is the top on ``q20``, made in a
scratch build at 7 threads by the flow of ``76b04a9``: floorplan to route on ``q20``'s clock-tree views, with the
spine balanced to a partition latency of 1.533 ns (``q19``'s routed figure, as an estimate for the routed partition),
and the ECO, final stage and GDS on ``q20``'s routed views and GDS of ``e47e420``. Its build was then copied into the
build folder for its sign-off.

``q21`` is ``q20``'s routed database (route stage held, same build folder) with the ECO, final stage and views of the
commit after ``8d9850c`` at 8 threads; its row is sign-off's slack, from a run that was still going at this landing
(its slack, electrical, clocks, routing and lvs groups had reported; the flow's own final report read -0.149 ns and
hold -0.008 ns). ``t13`` is ``t12``'s routed database in a scratch build, with the ECO and final stage of the same commit at
7 threads on ``q20``'s views (before ``q21``'s existed); its row is the flow's final report. ``t13`` had no sign-off run at this landing, and
the DRC column of both is the detailed router's count.

``q22`` to ``q24`` start again from ``q20``'s routed database (route stage held, main build folder, 8 threads), each with
the ECO of the commit that its record names: ``q22`` with ``7ab1da0``, ``q23`` with ``a392b82`` (stopped in pass 2's
detailed route by ``DRT-0222``; its row is pass 2's own extraction) and ``q24`` with ``f5f2bcf``. ``t14`` is ``t12``'s
routed database in a scratch build with the top ECO of ``7ab1da0`` at 7 threads on ``q21``'s views (the flow's final
report read +0.075 ns and hold +0.022 ns); it was copied into the build folder, streamed with ``q24``'s GDS and signed off
against ``q24``'s views and sign-off run, whose figures its row gives.

``q26`` to ``q28`` start again from ``q20``'s routed database (route stage held, main build folder, 8 threads), each with
the ECO of the commit that its record names. ``q26``'s row is sign-off's (both modes fail by 0.031 ns, in two classes);
``q27``'s is the flow's final report, since its second pass left it worse than ``q26`` and it was not signed off.
``q28``'s row is sign-off's (``signoff run -j 12``): setup met everywhere, hold missed at fast on six own-slot inputs,
and two SRAM address pins over the slew limit. Flat timing and the own checks of this landing read ``t14`` with ``q28``.

``q29`` starts again from ``q20``'s routed database (route stage held, main build folder, 8 threads) with the ECO of
``e3188df``. Its row is sign-off's (``signoff run -j 10 --record``): SIGNOFF PASS.
``t14``'s layout is unchanged (the partition's abstract is identical to ``q21``'s, which its ECO used); streamed again
with ``q29``'s GDS and signed off against ``q29``'s views and passing sign-off run (``signoff run -j 8 --record``), it
gives SIGNOFF PASS, ``levels`` included. Flat timing and the own checks of this landing read ``t14`` with ``q29``.

``r1.0`` is release 1.0: one ``make signoff`` of commit ``ebd3bc6`` in a fresh clone with an empty build folder at 8
threads, made in parts that each started only the stages whose input content had changed (README, section Release
1.0). Its partition is byte-identical to ``q29``; its top is a new build of the top flow from synthesis, with figures
close to ``t14``'s. Both rows are sign-off's (``signoff run -j 8``), and the own checks and flat timing of the release
are in ``r1.0-own-checks.txt``.

``q30`` and ``q31`` try the ECO's clock balance on ``q20``'s routed database (route stage held) at 4 threads: ``q30``
by the flow of ``15ad752`` in the build folder, stopped in its third pass; ``q31`` by that of ``342a1f6`` in a scratch
build, whose row is the flow's final report. ``t15`` is release 1.0's routed top in a scratch build with the top ECO of
``020fd57`` at 3 threads on ``q29``'s views; its row is the flow's final report. None of the three was signed off; their
flat timing (``t15`` with ``q29`` and with ``q31``) is in ``q-clock-skew.rst``.

``q32`` and ``q34`` are the fourth form of the partition's clock balance on the same routed database in scratch builds:
``q32`` by the ECO of ``b673e72`` at 8 threads, signed off without ``--record`` (``signoff run -j 4``: FAIL, 27 passed;
slack, clocks and record fail), ``q34`` by that of ``c3d113f`` at 4 threads, whose row is the flow's final report.
``t16`` is release 1.0's routed top with the top ECO of ``c3b6769`` at 7 threads on ``q32``'s views; its row is the
flow's final report. Flat timing of ``t16`` with ``q34`` reads 0.637 ns of skew, the best so far
(``q-clock-skew.rst``).

``t17`` is release 1.0's routed top with the top ECO of ``d2c948a`` (the fifth form) at 7 threads on ``q34``'s views;
its row is the flow's final report, and it was not signed off. ``q35`` is the fifth form's partition ECO (fifth start,
``bdb95a1``, 8 threads) on the same routed database as ``q32`` and ``q34``; its rows are the flow's final report and its
sign-off without ``--record`` (``signoff run -j 8``: FAIL, 29 passed; slack alone fails). Flat
timing of ``t17`` with ``q35`` reads 116 passed, 0 failed, with 0.526 ns of skew at slow (``t17-q35-flat.txt``).

``q36`` to ``q38`` repair the fifth form's own-slot ports (``15a421f``, ``ca3007c``, ``bbfa8e2``), each the partition's
ECO at 8 threads on the routed database of release 1.0, built by ``make quad-gds quad-views`` in a clone whose build
folder began as a copy of release 1.0's, so that the stage keys rerun the ECO and every stage after it. ``q36``'s row is
the flow's final report; ``q37`` was stopped in its third pass's reroute to start ``q38`` sooner, and ``q38`` stopped
with an error at the start of its third pass; the rows of both are their third pass's starting figures. ``t19`` is release 1.0's routed top in a scratch build with the top ECO of ``15a421f`` at
7 threads on ``q36``'s views; its row is the flow's final report, and flat timing of ``t19`` with ``q36`` reads 116
passed, 0 failed, with 0.555 ns of skew at slow (``t19-q36-flat.txt``). Its second row is its sign-off with ``q36``'s
GDS, not recorded (``signoff run -j 6``): FAIL, 27 passed; ``drc``, ``lvs``, ``levels`` and ``record`` fail, each for
want of a passing run of the partition's own (``t19-q36-signoff.txt``).

``q39`` to ``q41`` are the first runs on a new machine of the same kind (Debian 13, OpenROAD 26Q2, Yosys 0.69), which
ran the partition's flow from synthesis to routing in 34 minutes. Each is ``make quad-gds quad-views`` at 8 threads in
the main checkout, whose build folder began empty for ``q39`` (commit ``1f155b1``, synthesis to views); ``q40``
(``93741c4``) and ``q41`` (``3374e1c``) reran the ECO and the stages after it. The partition's synthesis gave the
release's 22,135 cells, and its routed database read the release's -1.113 ns before the ECO. Their rows are the flow's
final report. ``x42`` is a probe in a scratch worktree at 7 threads: the clock-tree stage of ``3374e1c`` with the
own-slot port buffers moved back between their pins and registers at its end, and the stages after it, from the same
placement; its rows are the global-route stage's report, the flow's final report, and its sign-off from that
worktree, not recorded (``signoff run -j 8``: FAIL, 27 passed; ``slack`` and ``record`` fail). ``x43`` is the same with the move
repeated after the global-route stage's repairs; its rows are the global-route stage's report and the flow's final
report.

``t20`` is the top flow of ``1f155b1`` in a scratch worktree at 7 threads, built from floorplan to detailed route on
timing views that ``q39``'s global-route database gave (``VIEW_STAGE=grt``), so that the top could start while the
partition routed, then given its ECO and final stage on ``q39``'s final views. Its row is the flow's final report;
flat timing of ``t20`` with ``q39`` reads 116 passed, 0 failed, with 0.490 ns of skew at slow (``t20-q39-flat.txt``).
``q41``'s second row is its sign-off, not recorded (``signoff run -j 7``): FAIL, 29 passed, ``slack`` alone failing.

``q42`` is the partition of commit ``c81da2b`` (the side-lobe drop and the trackers' orders), ``make quad-gds
quad-views`` at 8 threads in the main checkout from an empty build folder. Its global-route stage stopped twice with a
floating-point exception in ``Opendp::pointOffMacro``, inside ``insert_buffer``, until the stage ran the detailed placer
first (``49a0bed``, then ``0491dbe``); the rows are of the third start. Its ECO stopped in the antenna round of its third
pass with ``DRT-0352``; the ECO row is that pass's starting figures, with the congested gcell of its global route. A
second start of the ECO with a wider congestion relief (``4b7fb5a``) repeated passes 1 and 2 and was stopped in its
third pass's detailed route, at 298 violations in the 9th iteration. ``q43`` was a probe of the trackers with a stage
of their own for the side lobes, at 54% (global route setup -1.178 ns at the peak search's entries), stopped there.
``t21`` is this commit's top flow in a scratch worktree at 7 threads, from synthesis to detailed route, on timing views
and an abstract that ``q42``'s global-route database gave (``VIEW_STAGE=grt``); it has no ECO.

``q44`` is ``make quad-gds quad-views`` of the match stage split (``86989b4``) with the guide release and the single
antenna repair of the ECO, at 7 threads from an empty build folder; its ECO ran all five passes. Its sign-off row is
``signoff run -j 6``, not recorded: FAIL, 26 passed, on ``slack``, ``clocks`` (73 register clock pins over 150 ps at
typical) and ``record`` (release 1.0's figures) (``q44-signoff.txt``); its TNS there is the sum of the setup misses at slow in mode ``func``. ``q45`` to ``q47`` were
probes of the same RTL from the floorplan (a placement region for the peak search's and trackers' registers, placement
densities of 0.70 and 0.66), each stopped; ``q48`` ran ``q44``'s ECO without the congestion relief and began its third
pass exactly where ``q44``'s did, so it was stopped. ``q49`` (the peak search kept whole in a box) and ``q50`` (leaf
clock buffers moved to their registers after the tree was built) were probes from ``q44``'s placement or floorplan;
``q49`` was stopped in global route.

``q51`` reran ``q44``'s ECO in the main checkout at ``577bd98`` (the clock-pin move mended), on ``q44``'s databases up to
detailed route; the end of that session stopped it in its fifth pass, whose start the row gives. ``q52`` ran the
clock-tree stage's leaf-buffer move with the earlier RTL from ``q44``'s placement and was stopped in its ECO's fourth
pass to give ``q59`` the cores. ``q53`` to ``q59`` are the RTL of the local-maximum peak search: ``q53`` the flow from
an empty folder, whose global route overflowed; ``q54`` and ``q55`` that clock tree routed with Metal2 at 75% and 80%
of its tracks; ``q56`` and ``q57`` the second global placement (Metal2 at 75% and 70%), whose rows give repair's end,
since the incremental route after repair overflowed in both; ``q58a`` and ``q58b`` the RTL of ``a524b15`` from
synthesis without and with the second placement, at 4 threads, ``q58b`` overflowing after repair as well; ``q59`` is
``make quad-gds quad-views`` of ``4bbe5a8`` at 7 threads from an empty build folder. ``t22`` is the top flow of
``4bbe5a8`` in a scratch worktree at 8 threads, from synthesis to detailed route, on views that ``q59``'s routed
database gave on placement wires; its routed row is the first report of its ECO, which was then stopped. ``q60a`` and
``q60b`` are ECOs of ``q59``'s routed database with half and all of the flow's layer adjustments in each pass's
reroute; each ECO row gives the start of the pass and the markers left by the pass before. ``q61`` is ``q59`` with a
partial placement blockage beside ``u_buf0``, from the floorplan; its overflow is that of its global route, which
stopped. ``q62`` (a start from ``q60a``'s third checkpoint) reached no figure. ``q63`` is the ECO of ``053d139``. ``t23`` is ``t22``'s ECO and final stage at ``053d139``, on the same views. ``q64`` is the ECO of ``0fe604a``;
``p5`` is ``q60a``'s second pass routed again whole, ``p6`` the passes from the third on of ``750396f`` on ``q60a``'s
second checkpoint, and ``q66`` the ECO of ``750396f``. ``p7`` ran that ECO's fourth and fifth passes on ``q66``'s
third checkpoint; its end row is the extraction after the fifth pass, before the antenna rounds. ``p8`` is the fix stage
of ``9542888`` on ``p7``'s fifth-pass database (its row names the pass whose start it gives), stopped in its third pass.
``q67`` is ``make quad-gds quad-views`` of ``f1e6c9d`` on ``q59``'s stages up to detailed route; its passes 1 to 4
equal ``q66``'s figure for figure, and it was stopped after its ECO stage, whose database the fix stage reads.
``q68`` and ``q70`` are ``make quad-gds quad-views`` of ``e0839b8`` and ``115f920`` on ``q67``'s stages up to the ECO, at
7 threads in scratch worktrees; ``q68``'s final row is its final stage's report, and its sign-off (``signoff run -j 6``,
not recorded) fails on ``slack``, ``clocks`` and ``record``. ``q70``'s final row is its final stage's report; it was
not signed off. ``q71`` is ``make quad-gds quad-views`` of ``9221d24`` on the same stages (7 threads, scratch worktree);
``q72``, the same with a fifth fix pass, repeated it pass for pass and was stopped in its third pass. ``q73`` is the
same of ``646729a``, and ``q74`` that with repeaters only in the first fix pass (an edit in its scratch worktree, not
committed); both share ``q73``'s pass 7 start, and ``q74`` was stopped in its last pass.

``q80`` is ``make quad-eco`` of ``9ee1a54`` at 7 threads from an empty build folder on a new machine; every stage up to
the ECO repeats ``q59``, ``q66`` and ``q67`` figure for figure (108 leaf buffers moved at the clock tree, ECO pass
starts -0.881, -0.337, -0.134 and -0.184 ns), in about 3.5 hours (synthesis to detailed route 1 hour, each ECO pass
about 33 minutes). ``t30`` is the top flow of ``e6c9df2`` (its synthesis at ``9ee1a54``, of the same RTL) in a scratch worktree at 8 threads, from synthesis to
detailed route and its ECO, on views that ``q80``'s routed database gave on placement wires (``VIEW_STAGE=route``);
its rows equal ``t22``'s. ``q81`` is ``make quad-gds quad-views`` of ``30963a4`` on ``q80``'s stages up to
the ECO (7 threads, scratch worktree); ``q82``, the same with every hold buffer kept, started its second fix pass
exactly where ``q81`` did and was stopped there; ``q81`` then stopped with an error in its second pass's route.
