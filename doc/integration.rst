=================
Integration notes
=================

Wheatear-MBG is delivered as one hard block, ``wheatear_mbg``, that lines the die's south edge under the payload
processor. The head logic sits at its west end and four copies of the hardened partition ``beam_quad`` stand in a row to
its east. The chip connects only to the block's own pins and supply straps. The partitions' pins, the bus plan and the
partition port budgets are internal, and the Floorplan document gives them (sections Bus plan and Port budgets).

Both levels pass sign-off in release 1.0 (one ``make signoff`` of commit ``ebd3bc6`` from an empty build folder), but the
clock skew across the levels misses its limit. Section Open items lists what is missing, and every layout figure here
names its run.

Outline
=======

The outline changed at the partition's run ``q19``. The partition now stands taller than wide, so that the row of four
and the head come to about 4.5:1 again. The top's die height follows from the partition's height, and its width from
the head's area, about 1.44 mm2 of cells and SRAMs at 55% utilization (Floorplan, section Top level).

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 32

   * - level
     - die (um)
     - aspect
     - source
   * - ``beam_quad``, placed 4 times inside
     - 1105.92 x 1379.70
     - 1.25 tall
     - runs ``q19`` and ``q20``
   * - ``wheatear_mbg``
     - 6385.92 x 1409.94
     - 4.53:1
     - run ``t12``
   * - ``wheatear_mbg``, previous outline
     - 7117.92 x 1266.30
     - 5.62:1
     - run ``t10`` on the square partition of ``q9d``, superseded

The core is inset 4.80 um from the west and east die edges and 3.78 um from the north and south edges. A 22.68 um spine
runs along the south edge under the partitions, and the channels between the head and the partitions are 19.68 um wide.

Inside the block, signals use Metal1 to TopMetal1 and TopMetal2 carries the block's supply straps only. No chip signal
should cross the block on any layer. No abstract of the whole block is built, so the chip team takes its blockages from
the GDS.

Pins
====

Every signal pin is a 0.2 x 1.0 um shape at the die edge. Positions are pin centres in um from the west die corner
along the north and south edges, and from the south die edge along the west edge. Buses run from bit 0 upwards in the
direction given. The east edge carries no signal pins, because the ties of the last partition's unused inputs are made
inside the block.

West edge
---------

The element port faces the channelizer. Its 99 pins are on Metal3 at 0.84 um pitch, from south to north, centred on the
core height.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pins, south to north
     - position
   * - ``elem_valid``, ``elem_first``, ``elem_ready``, ``elem_data[0]`` to ``elem_data[95]``
     - 82.32 um span, about 663 to 748 um on the new outline (591.36 to 673.68 um in run ``t10``)

North edge
----------

The symbol port and the register port sit over the head's west part, on Metal2 at 0.96 um pitch, from west to east.
The symbol FIFO SRAM lies under the north edge between them (104.64 to 521.28 um), and no pin is placed over it so that
its read side can reach its pins. These positions are counted from the west corner, so the new outline does not move
them, and they match the floorplan report of run ``t10``.

================================================  ========================
pins, west to east                                position (um)
================================================  ========================
``sym_valid``                                     14.40
``sym_ready``                                     15.36
``sym_data[0]`` to ``sym_data[31]``               16.32 to 46.08
``cfg_clk``                                       540.96
``rst_cfg_n``                                     541.92
``reg_req``                                       542.88
``reg_ack``                                       543.84
``reg_write``                                     544.80
``reg_addr[0]`` to ``reg_addr[7]``                545.76 to 552.48
``reg_wdata[0]`` to ``reg_wdata[31]``             553.44 to 583.20
``reg_rdata[0]`` to ``reg_rdata[31]``             584.16 to 613.92
================================================  ========================

South edge
----------

The clock and core reset sit at the west corner, beside the chip's clock input pad, with the test ports east of them.
They are on Metal2 at 1.92 um pitch.

================================================  ========================
pins, west to east                                position (um)
================================================  ========================
``clk_core``                                      9.60
``rst_core_n``                                    11.52
``scan_en``                                       29.76
``test_mode``                                     31.68
``scan_in[0]`` to ``scan_in[7]``                  33.60 to 47.04
``scan_out[0]`` to ``scan_out[7]``                48.96 to 62.40
================================================  ========================

Scan chains 0 to 3 run through the four partitions (about 3,750 registers each, four partition chains of 937 or 938).
Chains 4 to 6 hold the head's ``clk_core`` registers (4,991 each) and chain 7 its 83 ``cfg_clk`` registers. Each
level's flow writes its chains to ``build/LEVEL/reports/scan_chains.txt``.

Clocks
======

==============  ===========  ======================================================================
clock           period       notes
==============  ===========  ======================================================================
``clk_core``    7.41 ns      setup uncertainty 0.22 ns, hold 0.05 ns, insertion delay at most 5.1 ns
``cfg_clk``     50 ns        20 MHz at most, asynchronous to ``clk_core``, runs only the register port
==============  ===========  ======================================================================

In scan shift (``scan_en`` and ``test_mode`` high) both clocks run at 25 MHz. ``test_mode`` bypasses the reset
synchronizers and opens every clock gate. It is low in functional operation. With it high every clock gate is open and
gated registers load on every edge, so the function is not defined.

``clk_core`` enters at the south-west pin. Inside the block a chain of ``sg13g2_buf_16`` repeaters runs east along the
spine to a tap buffer at each partition's clock pin, and delay cells balance each tap plus the partition's mean
register latency against the mean arrival at the head's registers. Each SRAM is clocked from its own tap about 0.3 ns
(head) or 0.2 ns (partition) ahead of its capture registers on purpose, so the skew figure below always includes that
lead. ``cfg_clk`` clocks only the register port's registers at the head's north edge.

The port budgets count from the mean clock arrival at each port's registers, not from the clock pin. The chip's tree
must therefore be balanced to the block's clock pin plus that mean arrival, and the chip team should take the arrival
from the final run.

The table gives the figures of release 1.0, from the project's flat timing of its top with its partition (routed SPEFs
of both levels, scaled 1.12 at slow and 0.88 at fast), beside those of ``t10`` with ``q9d`` on the square outline.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - figure
     - limit
     - ``t10`` with ``q9d`` (square outline)
     - release 1.0
   * - insertion delay, ``clk_core`` pin to the latest register or SRAM, slow
     - 5.1 ns
     - 4.812 ns
     - 4.555 ns
   * - insertion delay, fast
     - 5.1 ns
     - 2.14 ns
     - 2.132 ns
   * - skew across the head and all partitions, slow
     - 0.6 ns
     - 1.413 ns, missed
     - 0.914 ns, missed
   * - skew across the head and all partitions, fast
     - 0.6 ns
     - 0.531 ns
     - 0.541 ns
   * - mean ``clk_core`` arrival at the element and symbol port registers, slow
     - none
     - not measured
     - figure from the final run
   * - mean ``cfg_clk`` arrival at the register port registers, slow
     - none
     - not measured
     - figure from the final run

In release 1.0 the skew at slow runs from ``u_quad1``'s early-clocked delay-line SRAM (``u_fft.u_delay0``) to the
latest registers of ``u_quad0`` (``rd_exp[1]_reg``). The top's ECO balanced the spine on the routed wires, which brought
the partitions' mean arrivals to 4.091 to 4.235 ns against 4.102 ns at the head. The rest of the skew is each
partition's own spread, 0.77 ns from its earliest SRAM to its latest register at slow (Open items). The same figures
hold in both modes. (Flat timing of ``t14`` with ``q29``, the figures before the release: insertion 4.597 ns, skew
0.933 ns at slow and 0.493 ns at fast.)

Port timing
===========

Every budget counts from the mean clock arrival at the port's registers. An input delay is the time the chip may take
after the clock edge to bring the signal to the pin, and an output delay is the time the chip needs at the pin before
the next edge. Every minimum delay is 0, so data may change at the clock edge. The constraints assume an
``sg13g2_buf_4`` driving every input and 20 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 14 38 12 18 18

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - element
     - ``elem_valid``, ``elem_first``, ``elem_data``
     - ``clk_core``
     - 2.9 ns
     -
   * - element
     - ``elem_ready``
     - ``clk_core``
     -
     - 2.9 ns
   * - symbol
     - ``sym_valid``, ``sym_data``
     - ``clk_core``
     -
     - 3.7 ns
   * - symbol
     - ``sym_ready``
     - ``clk_core``
     - 3.7 ns
     -
   * - register
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 20 ns
     -
   * - register
     - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 20 ns
   * - scan
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - half the period
     - half the period less 3.6 ns
   * - scan
     - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - half the period
     - half the period less 3.6 ns
   * - test
     - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 0 (held, whole cycle)
     -
   * - reset
     - ``rst_core_n``, ``rst_cfg_n``
     - asynchronous
     - 0, at most 7.41 ns to every synchronizer
     -

The element and symbol handshake returns take their port's budget, so a channelizer or receiver that registers
``elem_ready`` or ``sym_ready`` sees the same figure as the data. The tester drives ``scan_in`` on the falling edge, and
chains 0 to 3 leave the far partition's lockup latch and cross the whole block, which is where the 3.6 ns goes. In
shift mode both clocks are 40 ns, the element, symbol and register ports keep the budgets above, ``scan_in`` has 20 ns
and ``scan_out`` 16.4 ns.

In runs ``t12``, ``t14`` and release 1.0 every port of the block meets its budget at sign-off, ``sym_ready`` included,
which had missed by 0.309 ns in run ``t10``.

The block's own sign-off times the partitions through their Liberty views. Those views give each input a single setup
and hold figure, characterized with no input slew, and the head drives the partitions' own-slot inputs over long
wires. So at slow the views read the down crossings 0.19 to 0.28 ns more optimistic than flat timing does (hand-off
check of ``q29`` with ``t14``). We take flat timing as the figure for those crossings. Every one of them meets by
2.09 ns or more. From commit ``32d464f`` the slow and typical views are written at the input slews that the top's own
timing session reads at the partition's pins, the worst over the four positions (a generated table,
``constraints/beam_quad_view_slews.tcl``), and the fast view, which the top reads for hold, with ideal edges. Views of
``q29``'s layout written that way agree with flat timing of ``t14`` with ``q29`` within 0.147 ns on every crossing
(hand-off check, 44 of 44); release 1.0's views predate them.

Power
=====

The block's supply pins are horizontal TopMetal2 straps (``VDD`` and ``VSS``, 4 um wide) across the full core width.
Each net has a strap every 60 um, the ``VSS`` straps from 40 um and the ``VDD`` straps from 70 um above the core's south
edge. The straps join the head's grid and the partitions' TopMetal1 supply pins by vias. The chip grid must connect to
every strap, and the top's DEF lists every supply pin shape.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - grid
   * - head
     - Metal1 rails, vertical TopMetal1 straps (2.2 um) in ``VDD``/``VSS`` pairs, with one pair down the middle of every
       channel, and Metal5 straps (2.2 um, 20 um pitch) across the SRAMs' Metal4 supply pins
   * - ``beam_quad``
     - Metal1 rails and vertical TopMetal1 straps (2.2 um, 75.6 um pitch) as its supply pins, and Metal5 straps (2.2 um,
       20 um pitch) over the SRAMs only
   * - top
     - TopMetal2 straps (4 um, 60 um pitch per net) over the whole block, power only

The requirement of at most 3% static drop per rail (36 mV at 1.2 V) applies to the block as a whole. Because the drops
of the two levels add, it is shared out equally. Sign-off judges each level with an ideal supply on that level's own
supply pins.

.. list-table::
   :header-rows: 1
   :widths: 20 16 36 28

   * - level
     - limit
     - sign-off figure
     - ideal supply on
   * - ``beam_quad``
     - 1.5% (18 mV)
     - ``VDD`` 0.159% (1.91 mV), ``VSS`` 0.111% (1.33 mV), run ``q20``
     - its TopMetal1 straps
   * - top
     - 1.5% (18 mV)
     - ``VDD`` 0.122% (1.46 mV), ``VSS`` 0.105% (1.26 mV), run ``t9`` (run ``t10`` passes, with no figure kept)
     - every TopMetal2 strap, along its whole length
   * - chip grid
     - the chip's own
     -
     -

The top's figure assumes that the chip holds every TopMetal2 strap at the rail
along its whole length. If the chip feeds the straps only at the block's west and east edges, the drop along a strap
of about 6.4 mm comes on top of it and must fit the chip's own budget. We have not analysed that case.

Resets
======

Both resets are asserted asynchronously and released through two-flop synchronizers inside the block. Each level
synchronizes ``rst_core_n`` itself, so the raw reset runs along the spine to every partition, and a partition may leave
reset one cycle after the head. The head starts its time base only when all four partitions report ready.

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 25 25

   * - reset
     - synchronizers
     - minimum length
     - alone, it
     - after its release
   * - ``rst_core_n``
     - ``clk_core`` at the head (``u_core_reset``) and in each partition (``u_reset_sync``), and two in series into
       ``cfg_clk`` (``u_core_reset_cfg``, then ``u_core_sync``) for the register port
     - 4 ``cfg_clk`` cycles, and at least 200 ns
     - clears the datapath, contexts, counters and registers of the head and every partition, holds ``elem_ready``
       and ``sym_valid`` low, and clears ``reg_ack`` synchronously within 3 ``cfg_clk`` cycles
     - the time base starts once all four partitions are ready, and a ``reg_req`` still high is then served as a new
       request, with ``reg_ack`` at most 14 ``cfg_clk`` cycles after the release
   * - ``rst_cfg_n``
     - ``cfg_clk`` at the head (``u_cfg_reset``)
     - 4 ``cfg_clk`` cycles, and at least 200 ns
     - aborts a register access in flight with no acknowledge (a write may or may not have taken effect) and leaves the
       core running
     - a ``reg_req`` still high is served as a new request, with ``reg_ack`` at most 14 ``cfg_clk`` cycles after the
       release

The minimum length covers the two-flop synchronizers in both domains and the register port's clear of ``reg_ack``. The
register port sees a core reset only through its synchronizers, so ``cfg_clk`` must run during ``rst_core_n``. It
may stop between accesses, with ``reg_req`` and ``reg_ack`` low. No order
is required between the two resets. At power-up both may be asserted together and released in either order, and the
controller may raise ``reg_req`` at any time, because a request is held until the core and all four partitions are out
of reset (Wheatear-MBG interface, section Register port). A core reset also ends every packet in flight and empties the
symbol FIFO. In ``test_mode`` the synchronizers are bypassed and both resets reach the registers directly.

The release of ``rst_core_n`` also fixes where the block's symbol windows fall in time (section Arrival model).

Registers
=========

The register map (identifier, packet settings, status counters, bin-read latency and calibration coefficients, at
word addresses 0x00 to 0x3F) and the four-phase handshake with its outcome in every reset case are specified in the
Wheatear-MBG interface, sections Registers and Register port. While the core is out of reset, ``reg_ack`` rises at
most 8 ``cfg_clk`` cycles after ``reg_req`` is first sampled high.

Arrival model
=============

The combiner assumes a slot-synchronous uplink, and the customer is asked to confirm it. Each terminal sends
``PRE_LEN`` up-chirps followed by ``PKT_LEN`` data symbols and starts within 8 samples of a window boundary of the
beacon grid. At the block's rate of one sample per stream every 64 cycles, 8 samples are about 3.8 us and a window of
128 samples is about 60.7 us. A window then holds at least 120 of a symbol's 128 samples, and the fragment of the
neighbouring symbol is about 24 dB down.

This model answers finding R2 of the design review (Design review, section First review). With common windows, a packet
that starts 64 samples into a window gives two equal peaks in every window, so about half of its data symbols are
wrong. Beyond 8 samples the fragment grows to 20 log10(d / (128 - d)) dB, which is -9.5 dB at 32 samples and 0 dB at
64 (Wheatear-MBG design, section Arrival model).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - point to confirm
     - assumption
     - outside it
   * - start of a packet
     - within 8 samples of a beacon window boundary
     - symbol errors grow with the offset. The testbench run ``test=traffic case=offsets`` on RTL checks every symbol
       at 0, +8 and -8 samples and reports 0 of 4 symbols wrong at 32 samples and 2 of 4 wrong at 64
   * - packet format
     - ``PRE_LEN`` up-chirps (reset value 8), then ``PKT_LEN`` data symbols (reset value 16)
     - both counts are registers, shared by every packet
   * - window timing
     - the block's windows lie on the beacon grid
     - the misalignment adds to every terminal's offset
   * - 30 concurrent packets
     - at most one packet in each 2x2 beam cluster of a channel, powers within 3 dB, offsets within 8 samples
     - 30 is the capacity of the two lanes, 30 contexts of four copies each combined in the passes of one window, not
       a figure for every such workload. Of 40 random draws of it in the reference model (36 packets each,
       ``PEAK_MIN`` 345), 31 decode every packet with four copies (Reference model, section Margins)

The windows are counted from the block's own time base, which starts in the first cycle after the core leaves reset
and sees all four partitions ready. A snapshot offered from the first frame lands in the next slot (Wheatear-MBG
design, sections Numbers and conventions and Element receiver). The block has no input that moves its windows, so the
chip must release ``rst_core_n`` and start the element stream so that the beacon grid's window boundaries fall within
8 samples of the block's. The RTL is frozen with this model, and a looser one would change the combining lanes.

Hand-off files
==============

``make quad-gds quad-views top-gds`` builds every file below from the repository, and ``make signoff`` then runs the
sign-off of both levels and the project's own checks on them. The partition's views are written from its routed
database, one corner in each session, so that the fast view carries the fast clock-to-output. No abstract or timing
view of the whole block is built.

==================================================  ================================================================
file                                                content
==================================================  ================================================================
``build/beam_quad/final.gds``                       partition layout, SRAMs and cells merged in
``build/beam_quad/views/beam_quad.lef``             partition abstract (every routing layer blocked over the block)
``build/beam_quad/views/beam_quad_slow.lib``        partition timing view at slow, ``_typ`` and ``_fast`` beside it
``build/beam_quad/final.v``                         partition netlist with scan chains, without supply pins
``build/beam_quad/final.spef``                      partition parasitics at nominal RC, from the routing session
``build/beam_quad/final_slow.spef``                 the same scaled 1.12 for slow, ``_typ`` and ``_fast`` beside it
``build/wheatear_mbg/final.gds``                    block layout, with the partition's GDS in each instance
``build/wheatear_mbg/final.v``                      head netlist, with the partitions as instances of ``beam_quad``
``build/wheatear_mbg/final.spef``                   head parasitics at nominal RC, per corner as for the partition
``constraints/*.sdc``                               constraints of each level for the modes ``func`` and ``shift``
==================================================  ================================================================

Open items
==========

The first two rows give the sign-off verdicts, which pass. Each other item stands with its figure in the sign-off
pending list (``signoff/pending``) or in the README, section Status.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - item
     - figure
     - run
   * - top sign-off
     - ``SIGNOFF PASS``, ``levels`` included; setup +0.061 ns, hold +0.019 ns
     - release 1.0, sign-off
   * - partition sign-off
     - ``SIGNOFF PASS``; setup +0.022 ns, hold +0.007 ns
     - release 1.0, sign-off
   * - clock skew
     - 0.914 ns at slow against 0.6 ns (0.541 ns at fast), insertion 4.555 ns met
     - release 1.0, flat timing
   * - flat timing
     - every crossing between the head and each partition meets in all four positions at both corners and in both
       modes, hold too; only the skew fails
     - release 1.0, flat timing
   * - port-register spread
     - the partition's own-slot port registers arrive 0.341 ns apart at slow against the port budgets' 0.3 ns;
       sign-off's ``port_skew`` (limit 0.5 ns) passes at 0.288 ns
     - ``q29``, sign-off extraction
   * - release 1.0
     - made; both levels pass sign-off, and of the project's own checks only flat timing fails (the skew)
     - README, section Release 1.0

DRC of the top ran the kit's main rules in full and left its extra rules out, as sign-off's own release run leaves them
out above 10,000 cells.
