=========
Floorplan
=========

Wheatear-MBG is a long rectangle on the south edge of the die. The head sits at the west end, and the four copies of
``beam_quad`` stand in a row to its east, each separated from the next by a plain channel. A spine runs along the south edge
under the row and carries the ``clk_core`` trunk, the raw reset and the test signals from the west corner to each
partition. Both levels are built by the flow in ``flow/`` and sized by it from their own synthesized area, so the numbers
below are the rules the flow follows, with the figures of the first runs as examples.

Partition
=========

The partition stands taller than wide, at a core height of 1.25 times its width, so that the row of four and the head
come to a rectangle of about 4.5:1 (section Top level). Its core area is the area of its cells after scan replacement
plus that of its four SRAMs, at a starting utilization of 52%, and its die area stays within the goal of 1,530,000 um2
that this gives. The four SRAMs (``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78 um each, 372,720 um2 together) are
horizontal strips centred in x. The flow takes the width from the area and the aspect, with at least the SRAM width and
a logic column of 150 um at each side; rounds the height up to whole rows of 3.78 um; and then takes the width from the
area again, rounded up to the site of 0.48 um.

The 409,372 um2 of cells after scan replacement (run ``q19``) give (409,372 + 372,720) / 0.52 = 1,504,000 um2, a core of
1096.32 x 1372.14 um and a die of 1105.92 x 1379.70 um (1,525,838 um2, height over width 1.248). The logic columns beside
the strips are 155.92 um wide at each side, against 220.96 um on the square outline of runs up to ``q17``
(1226.40 x 1228.50 um core), and the bands between the strips grow by the same area.

All signal pins of the SRAM lie on one long edge (Metal2, at the bottom in orientation R0). Each strip is turned so that
its pins face the band whose logic drives it.

======================  ===========  =====================================================
from north              orientation  content
======================  ===========  =====================================================
``u_fft/u_delay0``      R0           flush with the north edge, pins facing south
band N                               dechirp, FFT datapath, peak search
``u_fft/u_delay1``      MX           pins facing north
band M                               pass-through corridor, exponent and quantizer
``u_binbuf/u_buf0``     R0           pins facing south
band S                               bin write, read port, read-data registers
``u_binbuf/u_buf1``     MX           flush with the south edge, pins facing north
======================  ===========  =====================================================

The height left over by the four strips is shared out between bands N, M and S in the ratio 2:3:2. Bands N and S are
rounded down to whole rows and band M takes the rest, so the core of 1372.14 um gives bands of 253.26, 390.50 and
253.26 um (run ``q19``). Rows stop 4.80 um to either side of an SRAM and 3.78 um (one row) above and below it,
which keeps the SRAM pins reachable.

Bundle pins
-----------

Every partition carries four down and four up bundles on its west edge. A slot is its down bundle (69 bits) followed by its
up bundle (81 bits), bit 0 southmost, on Metal3 at 0.84 um (every second track), so a slot is 126 um high. Slot 0, the
partition's own, is centred on band S, where its input and output registers sit. Slots 1 to 3 follow northwards with a
gap of 4.2 um, so the west pins span 516.6 um. On the taller outline they cover band S, strip ``u_binbuf/u_buf0`` and
the lower part of band M, and leave the 1379.70 um west edge free above them.

The east edge carries slots 0 to 2 of ``dn_out`` and ``up_in``. East slot ``j`` sits exactly level with west slot ``j``,
bit for bit, so that a top-level connection between neighbours is a straight run across the channel. The shift by one
slot happens inside the partition (Bus plan document, section Feedthrough order).

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - pins
     - edge
     - position
   * - ``dn_in``, ``up_out`` slot 0
     - west
     - centred on band S
   * - ``dn_in``, ``up_out`` slots 1 to 3
     - west
     - stacked above slot 0
   * - ``dn_out``, ``up_in`` slots 0 to 2
     - east
     - level with west slots 0 to 2
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - from 100 um east of the west edge, 1.92 um apart, in the west logic column beside ``u_binbuf/u_buf1``

Power grid
----------

The cells are fed by Metal1 rails, joined by vertical TopMetal1 straps (2.2 um wide, 75.6 um pitch) that are also the
partition's supply pins. The SRAM supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on Metal4, so each SRAM
gets horizontal Metal5 straps (2.2 um, 20 um pitch) that cross all of them and rise to TopMetal1. Metal5 straps over the
logic bands would run parallel to the Metal1 rails and join nothing, so Metal5 carries supply only over the SRAMs and
stays free for signals elsewhere. Signals use Metal2 to Metal5. The SRAMs block Metal1 to Metal4, and Metal5 runs
across them, so every net between two bands passes a strip's end, where only Metal2 and Metal4 run upright in the
156 um columns. Global routing therefore keeps 70% of Metal2's tracks and 95% of Metal4's, against 35% and 85% on the
square outline; with the old shares the first global route of run ``q19`` could not remove 956 vertical overflows there
in 250 rounds, and with the new ones the same outline routed with no overflow in 10 rounds (record of the taller
outline).

Top level
=========

The head's width comes from its own cells and its two SRAMs at 55% utilization over the full core height, with at least
700 um so that the symbol and register ports fit along its north edge. The requirements ask for a rectangle of about
4.5:1; the floorplan check holds the die to 4.3 to 4.7:1, and the head's utilization is the setting that moves it
within that range once the partition's outline is fixed. The row of partitions stands on a spine of
22.68 um (20 um rounded up to whole rows), and the core is exactly as high as spine plus partition. Channels are
19.68 um (20 um rounded down to the site grid), between the head and ``u_quad0``, between the partitions and east of
``u_quad3``, where the ties of its unused inputs go.

===========================  ==========================================================================
object                       place
===========================  ==========================================================================
head                         west end, from the core's west edge
``u_quad0`` to ``u_quad3``   in a row east of the head, on the spine, orientation R0
symbol FIFO                  on the head's north edge, 100 um from the west, pins facing south
table                        against the head's east edge, 40 um above the partitions' bundle pins
===========================  ==========================================================================

A run of the head RTL at freeze gives about 1,436,000 um2 for its cells and SRAMs (about 55,000 logic cells after
synthesis). With the partition of 1105.92 x 1379.70 um the core is 22.68 + 1379.70 = 1402.38 um high, the head about
1862 um wide, and the die about 6394 x 1410 um, 4.53:1 (the top's floorplan report gives the exact figures). On the
square partition of runs up to ``q17`` the die was 7118 x 1266 um, 5.62:1 (run ``t10``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - ports
     - edge
     - position
   * - ``elem_valid``, ``elem_first``, ``elem_ready``, ``elem_data``
     - west
     - centred on the core height, Metal3, 0.84 um
   * - ``sym_valid``, ``sym_ready``, ``sym_data``
     - north
     - west of the symbol FIFO, Metal2, 0.96 um
   * - ``cfg_clk``, ``rst_cfg_n``, ``reg_*``
     - north
     - east of the FIFO, over the head
   * - ``clk_core``, ``rst_core_n``
     - south
     - 10 um from the west corner
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - from 30 um east of the west corner

Power grid
----------

The head has Metal1 rails and TopMetal1 straps like the partition, and its SRAMs get the same Metal5 straps. Horizontal
TopMetal2 straps (4 um wide, 60 um pitch) run over the whole block and are the top's supply pins. Over a partition they
join its TopMetal1 pins through a macro grid that only adds the vias. TopMetal2 carries power only, and the top's
signals use Metal2 to TopMetal1.

The head's cells stay in the head during placement. The channels and the spine carry soft blockages, so they take only the
buffers and ties that repair places there.

Bus plan
========

The bundles between the head and the partitions are specified in the Bus plan document: their bits, pins, routes and
stations, the partition's port budgets and the crossings measured by flat timing.
