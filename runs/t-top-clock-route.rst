====================================================
wheatear_mbg clock spine and channel routing (t5-t7)
====================================================

Runs ``t5`` to ``t7`` took the assembly through its first clock trees and global routes, on timing views of the
partition written from its clock-tree stage (run ``q8`` before routing). They are trial runs in a scratch folder, so
their figures are estimates; the run that counts is ``t8``, in the run table.

Clock tree
==========

With the tree builder's own structure (run ``t5``) the mean clock arrival at the head's registers was 7.26 ns at slow,
against the 5.1 ns limit on insertion delay. The builder put the four partitions, both SRAMs and the 238 clock gates on
one tree of macro sinks, clustered in groups of up to four with a cluster diameter of 2.5 mm, and then delayed the
registers to match::

   7.55 source latency quad_dn[42]_reg/CLK ^
  -4.90 target latency u_quad0/clk_core ^

The clock stage now takes the partitions' clock pins off the net before the tree is built, builds the head's tree
alone, and then drives the partitions from a spine of repeaters along the south spine, with a tap buffer at each
partition's clock pin. A tap's arrival plus the partition's own latency from its slow timing view (1.92 ns) is
balanced against the head's mean by delay cells ahead of the taps and ahead of the head tree's root
(``balance_clock_spine``). The head's SRAMs get their own taps in the same way as the partition's (run record
``q-first-routed``).

=====  ==================================================  ===========  ==============  =================
run    tree                                                head alone   spine, far tap   balanced target
=====  ==================================================  ===========  ==============  =================
t5     tree builder only                                   n/a          n/a             7.26 ns (mean)
t6     spine at 400 um, tree buffers 100 um apart          3.06 ns      3.03 ns          4.90 ns
t7     spine at 700 um, tree buffers 200 um apart          2.61 ns      2.83 ns          4.68 ns
=====  ==================================================  ===========  ==============  =================

The figures are at slow on placement wires. After ``balance_clock_spine`` the four taps and the head's mean lay within
0.16 ns of each other in ``t7``. The spine's wires are estimated with the platform's clock wire resistance, which is
that of the lower metals, so the routed spine is expected to come out faster than estimated. Flat timing measures
the real spread.

Channel congestion
==================

The first global route of the assembly (``t7``) ended with 559 overflows, nearly all in the 20 um channels, at the
partitions' edges around the pass-through slots::

   violation type: Horizontal congestion
        srcs: net:dn_pass0\[177\]
        bbox = (3369.6000, 475.2000) - (3376.8000, 482.4000)

Two causes were found. The global-route adjustment kept half of Metal3 free, although the bundles cross each channel
as straight Metal3 runs at every second track. The antenna protection also put a diode beside every partition input,
3,177 of them, most in the channels. The top now keeps only 10% of Metal3 free, and leaves out the diodes on nets that
span less than 100 um (a 20 um run across a channel is far below any antenna ratio). That left 15 overflows, all at
the symbol port, whose pins sat over the FIFO SRAM, which is flush with the north edge. The symbol pins now sit west
of the FIFO.

====================================================  ==========  ========
change                                                overflow    diodes
====================================================  ==========  ========
Metal3 kept 50% free, a diode at every input          559         3,177
Metal3 kept 10% free                                  148         3,177
diodes only on nets longer than 100 um                15          440
====================================================  ==========  ========

The last step (symbol pins beside the FIFO) was first run in ``t8``.

Run t8
======

Run ``t8`` is the assembly built by ``make top-gds`` on the routed views of ``q8``. The spine balanced the four
taps and the head's mean to 4.79 ns at slow on placement wires (4.64 to 4.79 ns), with the partition's own latency
from its routed slow view. Global routing ended with no overflow (456 antenna diodes at partition pins), and the worst
setup paths ran from ``sym_ready`` into the symbol FIFO's read pointer, through the hold buffers that the FIFO SRAM's
address needs on the same net::

   0.68    9.66 ^ hold12525/X (sg13g2_dlygate4sd3_1)
  -0.30   slack (VIOLATED)

=================  ========  ========  =========  ========
stage              WNS (ns)  TNS (ns)  hold (ns)  overflow
=================  ========  ========  =========  ========
clock tree         -0.448    -1.67     +0.047     n/r
global route       -0.297    -0.62     +0.076     0
=================  ========  ========  =========  ========

Detailed routing was far slower than the partition's: 44,608 violations after the first iteration, 14,673 after the
second and 12,995 after the third, 80 minutes in. It was stopped there at the end of the session, so ``t8`` has no routed database, GDS or
sign-off run, and no violation count after routing.

Flat timing of ``t8`` with ``q8`` on their global-route databases (an estimate on placement wires) met every crossing
class, with 1.72 ns of setup slack on the down chain to ``u_quad3`` at slow and 0.026 ns of hold slack to ``u_quad0`` at
fast, and measured 5.06 ns of insertion and 0.95 ns of skew at slow (``runs/own-checks.txt``).
