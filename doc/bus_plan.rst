========
Bus plan
========

The head reaches each partition through one down bundle and one up bundle, with a register at each end. The head's
stations stand along its east edge, and each partition registers its own bundle at its west edge. A bundle for a
partition further east crosses the partitions in between as a pass-through wire, so a transfer from the head to
``u_quad3`` passes ``u_quad0`` to ``u_quad2`` without a register and still takes one cycle. The four partitions are one
netlist, so every rule below must hold in all four positions.

The sizes are those of the taller partition outline: a die of 1105.92 x 1379.70 um (core 1096.32 x 1372.14 um) with
logic columns of 155.92 um beside the SRAM strips, and a top die of about 6394 x 1410 um. The pin plan is the one the
square outline of runs up to ``q17`` had. Figures from runs on that outline name their run.

Bundles
=======

The package ``wheatear_pkg`` sets the widths, ``DN_W`` = 69 and ``UP_W`` = 81 bits, and the first bit of every field.
The widths of the multi-bit fields are those of the part-selects in the partition (``beam_quad`` and its edge registers
``quad_edge``) and in the head's stations (``head_dn_station``, ``head_up_station``). The meaning of each field is in
the interface document (sections Down bundle (69 bits) and Up bundle (81 bits)). A slot is one down bundle and one up
bundle, 150 bits, and slot ``k`` of a port holds bits ``[k*W +: W]``.

.. list-table:: Down bundle, head to partition
   :header-rows: 1
   :widths: 8 16 18 58

   * - bits
     - field
     - constant
     - driven and loaded
   * - 0
     - ``smp_valid``
     - ``DN_SMP_VALID``
     - one register per slot, every cycle, low while the slot's ``ready`` is low
   * - 3:1
     - ``smp_stream``
     - ``DN_SMP_STREAM``
     - one register for all four slots, behind the station's sample clock gate, loaded once per frame
   * - 4
     - ``smp_first``
     - ``DN_SMP_FIRST``
     - as ``smp_stream``
   * - 20:5
     - ``smp_i``
     - ``DN_SMP_I``
     - one register per slot, behind the sample clock gate, loaded once per frame and held in between
   * - 36:21
     - ``smp_q``
     - ``DN_SMP_Q``
     - as ``smp_i``
   * - 37
     - ``rd_valid``
     - ``DN_RD_VALID``
     - request register of the slot, every cycle
   * - 40:38
     - ``rd_stream``
     - ``DN_RD_STREAM``
     - as ``rd_valid``
   * - 41
     - ``rd_buffer``
     - ``DN_RD_BUFFER``
     - every cycle, equal in all slots
   * - 46:42
     - ``rd_word``
     - ``DN_RD_WORD``
     - as ``rd_valid``
   * - 47
     - ``rec_grant``
     - ``DN_REC_GRANT``
     - as ``rd_valid``
   * - 48
     - ``cfg_valid``
     - ``DN_CFG_VALID``
     - every cycle, low while the slot's ``ready`` is low
   * - 52:49
     - ``cfg_addr``
     - ``DN_CFG_ADDR``
     - every cycle, the same write in all four slots
   * - 68:53
     - ``cfg_data``
     - ``DN_CFG_DATA``
     - as ``cfg_addr``

.. list-table:: Up bundle, partition to head
   :header-rows: 1
   :widths: 8 16 18 58

   * - bits
     - field
     - constant
     - driven and loaded
   * - 0
     - ``bin_valid``
     - ``UP_BIN_VALID``
     - output register, every cycle, high in the cycle of a bin-read answer
   * - 64:1
     - ``bin_data``
     - ``UP_BIN_DATA``
     - output register, four bins of 16 bits (bin ``i`` at ``[16i +: 16]`` of the field, I in the low byte)
   * - 68:65
     - ``bin_exp``
     - ``UP_BIN_EXP``
     - output register, with ``bin_data``
   * - 69
     - ``rec_valid``
     - ``UP_REC_VALID``
     - output register, high in the cycle of a grant's answer with a record
   * - 72:70
     - ``rec_stream``
     - ``UP_REC_STREAM``
     - output register, with ``rec_valid``
   * - 79:73
     - ``rec_bin``
     - ``UP_REC_BIN``
     - output register, with ``rec_valid``
   * - 80
     - ``ready``
     - ``UP_READY``
     - output register loading a constant 1, cleared by the partition's synchronized reset

The bundle ports of ``beam_quad`` are ``QUADS`` (4) slots wide on the west edge and ``QUADS - 1`` on the east edge. The
eight kinds of bundle in a partition are listed below, and the sections that follow give each one's pins, route,
layers and stations.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - bundle
     - enters at
     - leaves at
   * - down own, slot 0 (69 bits)
     - ``dn_in[68:0]``, west
     - input register
   * - down pass-through, west slot 1 to east slot 0
     - ``dn_in[137:69]``, west
     - ``dn_out[68:0]``, east
   * - down pass-through, west slot 2 to east slot 1
     - ``dn_in[206:138]``, west
     - ``dn_out[137:69]``, east
   * - down pass-through, west slot 3 to east slot 2
     - ``dn_in[275:207]``, west
     - ``dn_out[206:138]``, east
   * - up own, slot 0 (81 bits)
     - output register
     - ``up_out[80:0]``, west
   * - up pass-through, east slot 0 to west slot 1
     - ``up_in[80:0]``, east
     - ``up_out[161:81]``, west
   * - up pass-through, east slot 1 to west slot 2
     - ``up_in[161:81]``, east
     - ``up_out[242:162]``, west
   * - up pass-through, east slot 2 to west slot 3
     - ``up_in[242:162]``, east
     - ``up_out[323:243]``, west

``u_quad0`` thus has 4 x 150 = 600 bundle pins on its west edge and 450 on its east edge.

Pins
====

Every bundle pin is on Metal3 at a pitch of 0.84 um (every second track), on both side edges of the partition
(settings ``edge_pin_layer`` and ``edge_pin_pitch`` of the partition's flow). A slot is its down bundle followed by its
up bundle, bit 0 southmost, so it takes 150 x 0.84 = 126.00 um, and slots follow northwards with a gap of 4.20 um
(``slot_gap``). Bit ``b`` of slot ``s`` (``b`` from 0 to 68 for the down bundle, and ``69 + i`` for bit ``i`` of the up
bundle) lies at

``y = y0 + 130.20 * s + 0.84 * b``

in the partition's coordinates. ``y0`` is the middle of band S less half a slot, rounded down to the 0.42 um Metal3
track grid. Band S runs from 122.56 to 375.82 um, so its middle is at 249.19 um and ``y0`` is 186.06 um. The
partitions stand on the spine, 26.46 um above the top's die edge (``spine`` of 20 um rounded up to whole rows, above
the core margin), so the top sees every pin 26.46 um higher. All 1050 bundle pins in the floorplan report of run
``q19`` lie exactly on this rule, on Metal3, at the west and east die edges.

.. list-table::
   :header-rows: 1
   :widths: 6 24 17 17 17 19

   * - slot
     - west pins
     - slot in the partition (um)
     - slot at the top (um)
     - down bundle in the partition (um)
     - beside
   * - 0
     - ``dn_in[68:0]``, ``up_out[80:0]``
     - 186.06 to 311.22
     - 212.52 to 337.68
     - 186.06 to 243.18
     - band S
   * - 1
     - ``dn_in[137:69]``, ``up_out[161:81]``
     - 316.26 to 441.42
     - 342.72 to 467.88
     - 316.26 to 373.38
     - band S, bin buffer 0
   * - 2
     - ``dn_in[206:138]``, ``up_out[242:162]``
     - 446.46 to 571.62
     - 472.92 to 598.08
     - 446.46 to 503.58
     - bin buffer 0, band M
   * - 3
     - ``dn_in[275:207]``, ``up_out[323:243]``
     - 576.66 to 701.82
     - 603.12 to 728.28
     - 576.66 to 633.78
     - band M

The up bundle of a slot takes the 81 pins above its down bundle (244.02 to 311.22 um in slot 0). The east edge has
``dn_out`` and ``up_in`` slots 0 to 2 at exactly the heights of west slots 0 to 2. Beside bin buffer 0 (375.82 to
494.60 um) lie bits 2 to 80 of the up bundle of slot 1 and bits 0 to 57 of the down bundle of slot 2, 137 pins on each
edge. They are still in the logic columns, since the strip starts 160.32 um from the west edge and ends 161.12 um from
the east edge. Above 702 um the 1379.70 um edges are free.

The clock, reset and test pins are on Metal2 at a pitch of 1.92 um along the south edge, from 100 um east of the west
edge (``south_pins_from``), in the west logic column beside ``u_binbuf/u_buf1``. At the top, the head's stations reach
``u_quad0``'s west pins inside the head, and every other bundle pin faces a neighbour's pin at the same height across a
channel.

Feedthrough order
=================

Counting from the partition at hand, west slot ``s`` carries the bundles of the partition ``s`` positions further east.
Inside the partition the down bundle of west slot ``j+1`` leaves as east slot ``j``, and the up bundle that comes in as
east slot ``j`` leaves as west slot ``j+1``. Every pass-through wire therefore steps by one slot (130.20 um), south for
down bundles going east and north for up bundles going west. Bit ``b`` keeps its place in the bundle, so the pin order
from south to north is the same on both edges and in every slot.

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

For example, bit 4 of the down bundle for ``u_quad3`` (``smp_first``) enters ``u_quad0`` as ``dn_in[211]`` at 606.48 um
at the top, leaves it as ``dn_out[142]`` 130.20 um lower, leaves ``u_quad1`` and ``u_quad2`` as ``dn_out[73]`` and
``dn_out[4]``, and reaches ``u_quad3`` as ``dn_in[4]`` at 215.88 um.

Routes and layers
=================

Inside the partition, Metal1 to Metal5 are open to signals, and the router is given Metal2 to Metal5 because Metal1
holds the rails and the cell pins. Metal3 and Metal5 run east to west and Metal2 and Metal4 north to south, so the long
runs of the pass-through wires use Metal3 and Metal5, and the one-slot step uses Metal2 or Metal4. An SRAM strip blocks
Metal1 and Metal3 over its whole area and most of Metal2 and Metal4, so a wire may cross a strip only on Metal5, between
the 2.2 um straps at 20 um pitch, where about 40 of every 47 tracks are free. Over the logic bands Metal5 carries no
supply. Band M (390.50 um) has 929 tracks on each of Metal3 and Metal5 and band S (253.26 um) has 603, against the 450
pass-through bits.

A pass-through runs about 1.24 mm from pin to pin on the taller outline (1105.92 um across and one 130.20 um step),
against 1.37 mm on the square one. The table gives the band that carries each bundle's long run and the logic columns
that take its steps. The figures are those of the detailed routes of run ``q17`` on the square outline, where the slots
had the same places relative to the strips. No pass-through wire of ``q17`` runs over a strip, and each one passes
exactly its two buffers.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - bundle
     - route inside the partition
     - run ``q17``, mean per bit
   * - down own, slot 0
     - west pin to the input register in the west logic column, Metal2 and Metal3
     -
   * - up own, slot 0
     - output register in the west logic column to the west pin, Metal2 and Metal3
     -
   * - down, west 1 to east 0
     - band S on Metal5, the step on Metal4 along the run
     - 1.48 mm, 71% on Metal5 (0.98 mm in band S), steps 0.10 mm west and 0.06 mm east
   * - down, west 2 to east 1
     - up the west column from the pins beside bin buffer 0, band M on Metal5, down the east column to band S
     - 1.66 mm, 58% on Metal5 (0.77 mm in band M), steps 0.17 mm west and 0.21 mm east
   * - down, west 3 to east 2
     - band M on Metal5, down the east column to the pins beside bin buffer 0
     - 1.42 mm, 77% on Metal5 (1.07 mm in band M), steps 0.05 mm west and 0.13 mm east
   * - up, east 0 to west 1
     - band S or band M on Metal5, through both columns to the pins beside bin buffer 0
     - 1.61 mm, 64% on Metal5 (0.59 mm in band S, 0.35 mm in band M), steps 0.15 mm west and 0.15 mm east
   * - up, east 1 to west 2
     - up the east column from the pins beside bin buffer 0, band M on Metal5
     - 1.48 mm, 68% on Metal5 (0.94 mm in band M), steps 0.08 mm west and 0.15 mm east
   * - up, east 2 to west 3
     - band M on Metal5, the step mostly in the east column
     - 1.42 mm, 79% on Metal5 (1.11 mm in band M), steps 0.02 mm west and 0.10 mm east

The logic columns are narrower on the taller outline (155.92 um against 220.96 um), and the steps of the bundles whose
pins sit beside bin buffer 0 pass through them. They hold that load on Metal2 and Metal4 once global routing keeps
70% of Metal2's tracks and 95% of Metal4's free: run ``q20`` routed globally with no overflow on Metal2 to Metal5.

At the top, signals use Metal2 to TopMetal1 and TopMetal2 carries power only. The partition's abstract blocks Metal1 to
TopMetal1 over the partition, so no top-level wire crosses a partition, and every bit for a partition east of
``u_quad0`` goes through the pass-throughs. Between neighbours the pins face each other at the same height, so each
channel crossing is a straight Metal3 run of 19.68 um. Only the wires from the head's stations to ``u_quad0``'s west
pins are routed freely, inside the head, on Metal2 to TopMetal1.

Stations
========

The bus has four kinds of register, and the 6-cycle bin read of the specification (section Bin reads) passes all of
them, with the read-data registers beside the bin buffer in between. A request leaves the head's down station at the
clock edge that ends cycle 0 and reaches the partition's input register at the next edge. The input register drives the
bin buffer SRAM's address, the SRAM's output is caught in the read-data registers beside its pins, and the partition's
output register takes the word one cycle later. The head's up station takes it at the end of cycle 5, and the crossbar
hands it to the requester at the end of cycle 6.

The read needs only five transfers from register to register, so one of its six cycles is spare, and the station it
leaves is the partition's output register at the west edge. Without it the read-data registers would drive the up
bundle, and the word would have to cross band S and run to the head in one cycle. With it, cycle 4 carries the word
across band S to the edge, and cycle 5 has the whole period for the run to the head, which is up to 3.4 mm of partitions
and channels for ``u_quad3``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 12 30

   * - station
     - where
     - bundle
     - bits
     - edge it loads at, in a bin read
   * - head down station (``u_dn_station``)
     - head, along its east edge
     - down, every slot
     - 4 x 69
     - end of cycle 0 (the request register)
   * - partition input register (``u_edge``)
     - west logic column, beside slot 0
     - down own
     - 69
     - end of cycle 1
   * - read-data registers (``u_binbuf``)
     - band S, beside the bin buffer pins
     - none
     - 2 x 64
     - end of cycle 3
   * - partition output register (``u_edge``), the spare station
     - west logic column, beside slot 0
     - up own
     - 81
     - end of cycle 4
   * - head up station (``u_up_station``)
     - head, along its east edge
     - up, every slot
     - 4 x 81
     - end of cycle 5

The input and output registers are placed at their pins by the place stage, because their 0.9 ns budget holds little
more than the register and its port buffer. At slow a scan register (``sg13g2_sdfrbpq_1``) needs 0.36 ns of setup and
takes 0.48 ns from clock to output into 20 fF. At the placement of run ``q19`` every input register lies within 93 um of
its pin and every output register within 69 um. In run ``t10`` every register of the down station lies within 269 um of
the head's east edge and every register of the up station within 228 um.

The fields that are equal in all four slots (``smp_stream``, ``smp_first``, ``rd_buffer``, ``cfg_addr`` and
``cfg_data``) come from one register each after synthesis, which drives one pin in every slot of ``u_quad0``. These are
the longest nets of the down station, and in run ``t4`` some of the configuration registers sat 650 um west of the
head's east edge.

Pass-through bundles have no register. Each pass-through bit is buffered inside the partition, with one buffer at its
input pin and one driving its output pin, so that its delay and its output slew are the same in every position. The
place stage puts them in (``buffer_feedthroughs``), and timing repair sizes them and adds repeaters between them where
the run needs them (in run ``q17`` it sized both to ``sg13g2_buf_8`` and added none). Before that change, in run
``q6``, a pass-through was a plain wire of about 1.37 mm (0.256 pF), which the partition's timing view reduced to a
fixed arc of 0.27 ns, so that the top saw neither its load nor its slew.

Port budgets
============

The partition's constraints hold each port to a budget inside the partition, measured from the mean clock arrival at
the port registers, and give the rest of the cycle to the top as input or output delay. With the 7.41 ns period and
0.22 ns of setup uncertainty a cycle has 7.19 ns, so a registered port with budget ``b`` inside gets 7.19 - ``b``
outside. A pass-through keeps 1.0 ns from pin to pin and splits the other 6.19 ns evenly, 3.095 ns on each side. Every
minimum delay outside is 0, so the partition must meet hold on its own with data that changes at the clock edge. The
shift mode applies the same rules to its 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 20 7 22 13 13 25

   * - ports
     - bits
     - budget inside
     - outside, ``func``
     - outside, ``shift``
     - sign-off configuration
   * - own in: ``dn_in`` slot 0
     - 69
     - 0.9 ns, pin to register, setup included
     - 6.29 ns
     - 38.88 ns
     - at least 3.095 ns outside, minimum at most 0 (entry ``*``)
   * - own out: ``up_out`` slot 0
     - 81
     - 0.9 ns, clock to pin
     - 6.29 ns
     - 38.88 ns
     - as own in
   * - pass-through in: ``dn_in`` slots 1 to 3, ``up_in``
     - 450
     - 1.0 ns, pin to pin
     - 3.095 ns
     - 19.39 ns
     - as own in
   * - pass-through out: ``dn_out``, ``up_out`` slots 1 to 3
     - 450
     - (with the inputs)
     - 3.095 ns
     - 19.39 ns
     - as own in
   * - clock: ``clk_core``
     - 1
     - the partition's own insertion delay, balanced by the top's tree
     -
     -
     - period and uncertainty of the locked limits, port registers within 300 ps of their mean (clock check)
   * - reset: ``rst_core_n``
     - 1
     - 7.41 ns (40 ns in ``shift``) to the reset synchronizer, no hold check
     - 0
     - 0
     - reset crossing into ``u_reset_sync``
   * - scan: ``scan_in``
     - 4
     - 2.485 ns
     - 4.705 ns
     - 21.0 ns
     - as own in
   * - scan: ``scan_out``
     - 4
     - 0.9 ns after the falling edge, through the lockup latch
     - 2.585 ns
     - 18.88 ns
     - at least 2.585 ns (``func``) and 18.88 ns (``shift``) outside (entries ``scan_out*``)
   * - scan: ``scan_en``
     - 1
     - 3.485 ns
     - 3.705 ns
     - 20.0 ns
     - as own in
   * - test: ``test_mode``
     - 1
     - the whole cycle, since it is held through a test
     - 0
     - 0
     - 0 outside (entry ``test_mode``)

The measured figures of the partition's final run, per class, are generated from its extracted parasitics by
``scripts/port_budgets.py``, since sign-off reports only the worst endpoint of each group. Sign-off remains the judge
of every budget.

.. include:: port_budgets.inc

Every budget comes from the period (7.41 ns, 40 ns in ``shift``), the setup uncertainty (0.22 ns), the clock spread
between positions and the wire, as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ports
     - derivation
   * - own in and out
     - 0.5 ns of wire and port buffer (at most 93 um from pin to register at the placement of ``q19``) and up to 0.4 ns
       for the register itself, since its setup time (0.36 ns) or its clock to output with the port buffer (0.48 ns)
       would otherwise take the whole 0.5 ns. Outside: 7.41 - 0.22 - 0.9 = 6.29 ns, out of which the top pays the
       clock spread between positions, the station's clock to output or setup, and its wires.
   * - pass-through
     - Two buffers and about 1.24 mm of wire, which repeated takes about 0.75 ns (estimate), within 1.0 ns. Outside:
       (7.41 - 0.22 - 1.0) / 2 = 3.095 ns on each side. In the assembly the split between the sides changes with the
       position, and what must hold is the sum along each chain (section Chains by position).
   * - clock
     - Insertion at most 5.1 ns to every register and SRAM and skew at most 0.6 ns across the head and all partitions,
       with about 3.5 ns of insertion aimed at. Every chain keeps 0.95 ns for the clock spread between positions: the
       0.6 ns skew and 5% of 3.5 ns on the launch and on the capture side. The port registers stay within 0.3 ns of
       their mean, which the budgets count from.
   * - reset
     - Asserted asynchronously and released through the two-flop synchronizer, so one period from the pin bounds it
       instead of a timed path, and it has no hold check. The spine carries it with the clock.
   * - ``scan_in``
     - The previous partition's lockup latch opens on the falling edge and its output crosses a channel, so it arrives
       1.0 ns after half the period: 3.705 + 1.0 = 4.705 ns, and 7.19 - 4.705 = 2.485 ns inside.
   * - ``scan_out``
     - Leaves through the lockup latch, so it counts from the falling edge: 3.705 - 0.22 - 0.9 = 2.585 ns outside.
   * - ``scan_en``
     - Reaches every register, so it gets half the period on each side: 3.705 ns outside, 7.19 - 3.705 = 3.485 ns
       inside.
   * - ``test_mode``
     - Set before a test and held, so its reset and clock-gate paths get the whole cycle and 0 outside.

The sign-off configuration of the partition holds every port to at least 3.095 ns outside, the smaller of the two bus
figures, with a driver of ``sg13g2_buf_4`` and a load of 20 fF, so both bus classes pass it. ``scan_out`` and
``test_mode`` have their own entries as in the table. On the square outline, run ``q17`` at sign-off had -0.307 ns on the outputs (worst
``up_out[53]``, an own-slot bit, 24 of 535 output endpoints) and -0.373 ns in ``shift`` from ``dn_in[67]`` to its input
register.

Chains by position
==================

A transfer between the head and partition ``q`` crosses the ``q`` partitions west of it as pass-throughs. We keep
0.95 ns of every chain for the clock, which leaves 7.41 - 0.22 - 0.95 = 6.24 ns for data, clock to output and setup
included. The partitions take 0.9 ns for the own port and 1.0 ns for each pass-through, both with the 5% data derate,
and the top keeps the rest.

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
to ``u_quad0``, and four channel crossings. From the head's east edge to ``u_quad3``'s west pins the chain spans 3396 um
on the taller outline (three partitions of 1105.92 um and four channels), against 3787 um on the square one. Setup is
hardest there, because that chain is the longest and the far partition's clock path shares the least with the head's,
so on-chip variation on it is largest. Hold is hardest on the short transfers between the head and ``u_quad0``, which
have no pass-through and see the whole skew in either direction. Hold on those is repaired at the top, on the slot 0
nets alone.

Checked against flat timing
===========================

Each crossing is judged by the project's flat timing of the assembly with extracted parasitics, at slow and fast and in
both modes. Its result is a JSON file with the worst path of each class of crossing and each position, which
``scripts/crossing_table.py`` turns into the tables below. The classes are:

* down: from the head to a partition's registers, by the partition reached;
* up: from a partition's registers to the head, by the partition that sends;
* through: the worst transfer between the head and any partition further east, by the partition whose pass-throughs
  it crosses, so its slack is that of a whole chain;
* chain: a scan chain from one partition's lockup latch to the next partition's first register;
* ports: the top's ports into and out of the partitions, which are ``rst_core_n`` into each partition, ``scan_in``
  into ``u_quad0`` and ``scan_out`` out of ``u_quad3``.

Flat timing keeps no pin-to-pin delay of a pass-through. The script therefore estimates it from the setup paths. One
more partition in a chain adds one pass-through and one channel crossing, so the rise in data arrival from the worst
down path of position ``p`` to that of ``p+1`` is taken as the pass-through of ``p``, and likewise for the up paths,
each counted from its partition's mean clock arrival. The estimate also carries the difference between the two paths'
own segments where they end on different registers, which can move it by a few tenths of a nanosecond either way. The
script holds every estimate to the 1.0 ns budget, and it fails, naming what is wrong, on a missing file, corner, mode,
class or position, on an entry it cannot parse, and on a budget miss.

.. include:: crossings.inc
