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
rounded to whole rows and band M takes the rest, so the core of 1372.14 um gives bands of about 256, 385 and 256 um
(the floorplan report of each run gives the exact figures). Rows stop 4.80 um to either side of an SRAM and 3.78 um (one row) above and below it,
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
slot happens inside the partition (section Feedthrough order).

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
stays free for signals elsewhere. Signals use Metal2 to Metal5.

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
     - over the symbol FIFO, Metal2, 0.96 um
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

The head reaches each partition through one down bundle and one up bundle, with a register at each end. The head's
stations stand along its east edge, and each partition registers its own bundle at its west edge. A bundle for a
partition further east crosses the partitions in between as a pass-through wire, so a transfer from the head to
``u_quad3`` passes ``u_quad0`` to ``u_quad2`` without a register and still takes one cycle. The four partitions are one
netlist, so every rule below must hold in all four positions.

Bundles
-------

The widths are ``DN_W`` = 69 and ``UP_W`` = 81 bits in the RTL package, and the interface document lists every field
(sections Down bundle (69 bits) and Up bundle (81 bits)). For the bus the fields fall into groups that are loaded
differently.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 40

   * - bundle
     - bits
     - group
     - loaded
   * - down
     - 0
     - ``smp_valid``
     - every cycle, low while the slot's ``ready`` is low
   * - down
     - 36:1
     - beam sample (``smp_stream``, ``smp_first``, ``smp_i``, ``smp_q``)
     - once per frame, through the down station's clock gate, and held still in between
   * - down
     - 46:37
     - bin read request (``rd_valid``, ``rd_stream``, ``rd_buffer``, ``rd_word``)
     - every cycle
   * - down
     - 47
     - ``rec_grant``
     - every cycle
   * - down
     - 68:48
     - configuration write (``cfg_valid``, ``cfg_addr``, ``cfg_data``)
     - every cycle, the same write in all four slots
   * - up
     - 68:0
     - bin word (``bin_valid``, ``bin_data``, ``bin_exp``)
     - every cycle
   * - up
     - 79:69
     - detection record (``rec_valid``, ``rec_stream``, ``rec_bin``)
     - every cycle
   * - up
     - 80
     - ``ready``
     - a constant 1, cleared by the partition's synchronized reset

A slot is one down bundle and one up bundle, 150 bits. ``u_quad0`` has 4 x 150 = 600 bundle pins on its west edge and
450 on its east edge.

Layers
------

Inside the partition, Metal1 to Metal5 are open to signals, and the router is given Metal2 to Metal5 because Metal1
holds the rails and the cell pins. Every bundle pin is on Metal3. Metal3 and Metal5 run east to west and Metal2 and
Metal4 north to south, so the long runs of the pass-through wires use Metal3 and Metal5, and the one-slot step uses
Metal2 or Metal4. An SRAM strip blocks Metal1 and Metal3 over its whole area and most of Metal2 and Metal4, so a wire
may cross a strip only on Metal5, between the 2.2 um straps at 20 um pitch, where about 40 of every 47 tracks are free.
Band M alone has 785 tracks on each of Metal3 and Metal5 against the 450 pass-through bits.

At the top, signals use Metal2 to TopMetal1 and TopMetal2 carries power only. The partition's abstract blocks Metal1 to
TopMetal1 over the partition, so no top-level wire crosses a partition, and every bit for a partition east of
``u_quad0`` goes through the pass-throughs. Between neighbours the pins face each other at the same height, so each
channel crossing is a straight Metal3 run of 19.68 um. Only the wires from the head's stations to ``u_quad0``'s west
pins are routed freely, inside the head.

Pin heights
-----------

Section Bundle pins gives the pin order. Bit ``b`` of slot ``s`` (``b`` from 0 to 68 for the down bundle, and ``69 + i``
for bit ``i`` of the up bundle) lies at

``y = y0 + 130.20 * s + 0.84 * b``

in the partition's coordinates. A slot takes 150 x 0.84 = 126.00 um plus the 4.20 um gap. ``y0`` is the middle of band S
less half a slot, rounded down to the 0.42 um Metal3 track grid. In the current floorplan band S runs from 122.56 to
334.24 um, so its middle is at 228.40 um and ``y0`` is 165.06 um. The partitions stand on the spine, 26.46 um above the
top's die edge, so the top sees every pin 26.46 um higher. All 1050 bundle pins in the floorplan report of run ``q6``
lie exactly on this rule, on Metal3, at the west and east die edges.

.. list-table::
   :header-rows: 1
   :widths: 6 20 18 18 18 20

   * - slot
     - west pins
     - slot in the partition (um)
     - slot at the top (um)
     - down bundle in the partition (um)
     - beside
   * - 0
     - ``dn_in[68:0]``, ``up_out[80:0]``
     - 165.06 to 290.22
     - 191.52 to 316.68
     - 165.06 to 222.18
     - band S
   * - 1
     - ``dn_in[137:69]``, ``up_out[161:81]``
     - 295.26 to 420.42
     - 321.72 to 446.88
     - 295.26 to 352.38
     - band S, bin buffer 0
   * - 2
     - ``dn_in[206:138]``, ``up_out[242:162]``
     - 425.46 to 550.62
     - 451.92 to 577.08
     - 425.46 to 482.58
     - bin buffer 0, band M
   * - 3
     - ``dn_in[275:207]``, ``up_out[323:243]``
     - 555.66 to 680.82
     - 582.12 to 707.28
     - 555.66 to 612.78
     - band M

The up bundle of a slot takes the 81 pins above its down bundle (223.02 to 290.22 um in slot 0). The east edge has
``dn_out`` and ``up_in`` slots 0 to 2 at exactly the heights of west slots 0 to 2. Pins beside a bin buffer are still in
the logic column, since the strip starts 225.60 um from the edge.

Feedthrough order
-----------------

Counting from the partition at hand, west slot ``s`` carries the bundles of the partition ``s`` positions further east.
Inside the partition the down bundle of west slot ``j+1`` leaves as east slot ``j``, and the up bundle that comes in as
east slot ``j`` leaves as west slot ``j+1``. Every pass-through wire therefore steps by one slot (130.20 um), south for
down bundles going east and north for up bundles going west.

===============  ================  ================  ================  ================
bundles of       ``u_quad0``       ``u_quad1``       ``u_quad2``       ``u_quad3``
===============  ================  ================  ================  ================
``u_quad0``      west slot 0, own
``u_quad1``      west 1, east 0    west slot 0, own
``u_quad2``      west 2, east 1    west 1, east 0    west slot 0, own
``u_quad3``      west 3, east 2    west 2, east 1    west 1, east 0    west slot 0, own
===============  ================  ================  ================  ================

The remaining slots carry zeros. The top ties west slot 3 of ``dn_in`` on ``u_quad1`` to ``u_quad3`` and all of
``up_in`` on ``u_quad3`` to zero, and leaves slot 3 of ``up_out`` on those three and ``dn_out`` of ``u_quad3`` open.

For example, bit 4 of the down bundle for ``u_quad3`` (``smp_first``) enters ``u_quad0`` as ``dn_in[211]`` at 585.48 um
at the top, leaves it as ``dn_out[142]`` 130.20 um lower, leaves ``u_quad1`` and ``u_quad2`` as ``dn_out[73]`` and
``dn_out[4]``, and reaches ``u_quad3`` as ``dn_in[4]`` at 194.88 um.

Stations
--------

The bus has four kinds of register. The two in the partition are placed at their pins by the place stage, because their
0.9 ns budget holds little more than the register and its port buffer. At slow a scan register (``sg13g2_sdfrbpq_1``) needs 0.36 ns
of setup and takes 0.48 ns from clock to output into 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - station
     - where
     - bits
     - role
   * - head down station (``u_dn_station``)
     - head, within about 250 um of its east edge
     - 4 x 69
     - launches every down transfer, and cycle 1 of a bin read
   * - partition input register (``u_edge``)
     - west logic column, beside slot 0
     - 69
     - takes the own down bundle, end of cycle 1
   * - partition output register (``u_edge``)
     - west logic column, beside slot 0
     - 81
     - drives the own up bundle, start of cycle 5
   * - head up station (``u_up_station``)
     - head, within about 170 um of its east edge
     - 4 x 81
     - takes every up transfer, end of cycle 5

The cycles are those of the bin-read table in the specification, section Bin reads. The positions are from run ``t4``
for the head and run ``q6`` for the partition, where every input register lies within 86 um of its pin and every output
register within 63 um. The fields that are equal in all four slots (``smp_stream``, ``smp_first``, ``cfg_addr`` and
``cfg_data``) come from one register each, which drives one pin in every slot of ``u_quad0``. These are the longest nets
of the down station, and in run ``t4`` some of the configuration registers sat 650 um west of the head's east edge.

Pass-through bundles have no register. Each pass-through bit is buffered inside the partition, with one buffer at its
input pin and one driving its output pin, so that its delay and its output slew are the same in every position. The
place stage puts them in (``buffer_feedthroughs``), and timing repair adds repeaters between them where the 1.2 mm run
needs them. Before that change, in run ``q6``, a pass-through was a plain wire of about 1.37 mm (0.256 pF), which the
partition's timing view reduced to a fixed arc of 0.27 ns, so that the top saw neither its load nor its slew.

Port budgets
------------

The partition's constraints hold each port to a budget inside the partition, measured from the mean clock arrival at the
port registers, and give the rest of the cycle to the top as input or output delay. With the 7.41 ns period and 0.22 ns
of setup uncertainty a cycle has 7.19 ns. A registered port with budget ``b`` inside therefore gets 7.19 - ``b``
outside. A pass-through keeps 1.0 ns from pin to pin and splits the other 6.19 ns evenly, 3.095 ns on each side. Every
minimum delay outside is 0, so the partition must meet hold on its own with data that changes at the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 32 8 26 17 17

   * - ports
     - bits
     - budget inside
     - outside, input
     - outside, output
   * - ``dn_in`` slot 0 (own)
     - 69
     - 0.9 ns, pin to register, setup included
     - 6.29 ns
     -
   * - ``up_out`` slot 0 (own)
     - 81
     - 0.9 ns, clock to pin
     -
     - 6.29 ns
   * - ``dn_in`` slots 1 to 3, to ``dn_out`` slots 0 to 2
     - 207
     - 1.0 ns, pin to pin
     - 3.095 ns
     - 3.095 ns
   * - ``up_in`` slots 0 to 2, to ``up_out`` slots 1 to 3
     - 243
     - 1.0 ns, pin to pin
     - 3.095 ns
     - 3.095 ns
   * - ``scan_in``
     - 4
     - 2.485 ns
     - 4.705 ns (half the period and 1.0 ns)
     -
   * - ``scan_out``
     - 4
     - 0.9 ns after the falling edge, through the lockup latch
     -
     - 2.585 ns (half the period less 1.12 ns)
   * - ``scan_en``
     - 1
     - 3.485 ns
     - 3.705 ns (half the period)
     -
   * - ``test_mode``
     - 1
     - the whole cycle, since it is held through a test
     - 0
     -
   * - ``rst_core_n``
     - 1
     - 7.41 ns to the reset synchronizer by ``set_max_delay``, no hold check
     - 0
     -
   * - ``clk_core``
     - 1
     - the partition's insertion delay, balanced by the top's tree
     -
     -

Each scan chain leaves the partition through a lockup latch that opens on the falling edge, so the scan ports count from
that edge, and ``scan_in`` arrives from the previous partition's latch 1.0 ns after it. The shift mode applies the same
rules to its 40 ns period (38.88 ns outside an own port, 19.39 ns on each side of a pass-through, 18.88 ns outside
``scan_out`` and 21.0 ns outside ``scan_in``). The own port's 0.9 ns is 0.5 ns of wire and port buffer and up to 0.4 ns
for the register itself, since a scan register's setup time (0.36 ns at slow) or clock-to-output time (0.48 ns with its
port buffer) would otherwise take the whole 0.5 ns. The sign-off configuration requires at least 3.095 ns outside on every
bundle port, the smaller of the two bus figures, so both classes pass it. The 3.095 ns split is a rule for the partition
alone. In the assembly the real split changes with the position, and what must hold is the sum along each chain below.

Chains by position
------------------

A transfer between the head and partition ``q`` crosses the ``q`` partitions west of it as pass-throughs. We keep
0.95 ns of every chain for the clock, that is the 0.6 ns skew limit and 5% of the aimed 3.5 ns insertion on both the
launch and the capture side. That leaves 7.41 - 0.22 - 0.95 = 6.24 ns for data, clock to output and setup included.
The partitions take 0.9 ns for the own port and 1.0 ns for each pass-through, both with the 5% data derate, and the top
keeps the rest.

The table lists the segments of each down chain, from the head's down station to the input register of the partition.
The top's part covers the station's clock to output, the head's wire to ``u_quad0`` with the channel west of it, and
the straight 19.68 um runs across the channels between partitions.

.. list-table::
   :header-rows: 1
   :widths: 11 59 15 15

   * - position
     - down chain
     - partitions' part (ns)
     - top's part (ns)
   * - ``u_quad0``
     - station to ``u_quad0`` west slot 0, pin to register
     - 0.9
     - 5.34
   * - ``u_quad1``
     - station to ``u_quad0`` west slot 1, through to east slot 0, channel, ``u_quad1`` west slot 0 to register
     - 1.9
     - 4.34
   * - ``u_quad2``
     - station to ``u_quad0`` west slot 2, through to east slot 1, channel, ``u_quad1`` west slot 1 to east slot 0,
       channel, ``u_quad2`` west slot 0 to register
     - 2.9
     - 3.34
   * - ``u_quad3``
     - station to ``u_quad0`` west slot 3, through to east slot 2, channel, ``u_quad1`` west slot 2 to east slot 1,
       channel, ``u_quad2`` west slot 1 to east slot 0, channel, ``u_quad3`` west slot 0 to register
     - 3.9
     - 2.34

An up chain runs the same segments in reverse, from the partition's output register through the pass-throughs from east
slot ``j`` to west slot ``j+1``, to the head's up station, whose setup the top's part includes. The budgets are the
same in both directions.

For ``u_quad3`` the top's 2.34 ns must cover about 0.5 ns of clock to output (or setup) at the station, the head's wire
to ``u_quad0``, and four channel crossings. Setup is hardest there, because that chain is the longest and the far
partition's clock path shares the least with the head's, so on-chip variation on it is largest. Hold is hardest on the
short transfers between the head and ``u_quad0``, which have no pass-through and see the whole skew in either direction.
Hold on those is repaired at the top, on the slot 0 nets alone.

Checked against flat timing
---------------------------

Each class of crossing is judged by the project's flat timing of the assembly with extracted parasitics. For a chain the
two measured columns give the worst setup slack at slow and the worst hold slack at fast. For a segment they give its
longest delay at slow and its shortest at fast.

The figures so far are estimates from ``scripts/flat_timing.py --estimate --stage grt`` on the global-route databases
of runs ``t8`` and ``q8`` (placement wires, built clock trees, functional mode), because the top has no routed database
yet. The rows marked "not run yet" need a classification that the script does not make yet.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - crossing
     - limit
     - measured at slow
     - measured at fast
   * - down, head to ``u_quad0``
     - slack at least 0
     - +4.22 ns
     - +0.026 ns
   * - down, head to ``u_quad1``
     - slack at least 0
     - +3.26 ns
     - +0.336 ns
   * - down, head to ``u_quad2``
     - slack at least 0
     - +2.38 ns
     - +0.687 ns
   * - down, head to ``u_quad3``
     - slack at least 0
     - +1.72 ns
     - +0.958 ns
   * - up, ``u_quad0`` to head
     - slack at least 0
     - +4.49 ns
     - +0.188 ns
   * - up, ``u_quad1`` to head
     - slack at least 0
     - +4.56 ns
     - +0.725 ns
   * - up, ``u_quad2`` to head
     - slack at least 0
     - +3.75 ns
     - +1.164 ns
   * - up, ``u_quad3`` to head
     - slack at least 0
     - +2.75 ns
     - +1.774 ns
   * - down pass-through, pin to pin, worst position
     - 1.0 ns
     - not run yet
     - not run yet
   * - up pass-through, pin to pin, worst position
     - 1.0 ns
     - not run yet
     - not run yet
   * - own input, pin to register, worst partition
     - 0.9 ns
     - not run yet
     - not run yet
   * - own output, register to pin, worst partition
     - 0.9 ns
     - not run yet
     - not run yet
   * - clock skew, head stations to each partition's port registers
     - 0.6 ns
     - not run yet
     - not run yet
   * - scan chain, ``scan_out`` of one partition to ``scan_in`` of the next (shift mode)
     - slack at least 0
     - not run yet
     - not run yet
   * - ``rst_core_n``, top pin to each partition's reset synchronizer
     - 7.41 ns
     - not run yet
     - not run yet
