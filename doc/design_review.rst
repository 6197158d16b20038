=============
Design review
=============

The plan was reviewed twice before the RTL was written, each time by reviewers who had only the requirements and the plan.
A third review took only the requirements and the revised floorplan (the partition taller than wide) before that
outline was built.
They worked concrete cases through it and reported the faults they could show. The table keeps each fault with its
failing case, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by
their plusargs (``test`` and ``case``), and layout runs by their record in ``runs/``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One peak per stream cannot find 30 packets: 120 copies on 32 streams put about four packets in each stream, and a new
       preamble in a busy beam wins the single peak only by chance.
     - high
     - Four separate peaks per stream and window, four trackers per stream, a record only when a flag rises.
     - ``test=workload case=workload`` (``FIGURE packets_combined``), ``test=traffic case=busy_beam``, and the case
       ``side_lobes`` of the traffic run with ``edge_bins``
   * - R2
     - Common windows split unaligned symbols. A packet 64 samples into a window gives two equal peaks per window, so
       about half of its symbols are wrong.
     - high
     - Slot-synchronous arrival within 8 samples, stated in the specification with the error growth beyond it, and put to
       the customer in the integration notes.
     - ``test=traffic case=offsets`` (0, +8 and -8 checked; 32 and 64 reported)
   * - R3
     - Beam adjacency did not wrap. A source at u = v = -0.25 lands in beams 0, 3, 12 and 15, which a flat grid never pairs.
       Bins 127 and 0 were not neighbours, and a neighbour address could cross into the other channel.
     - high
     - Neighbours modulo 4 along rows and columns, circular bin distance, channel bit kept out of the bin arithmetic.
     - ``test=traffic case=adjacency``
   * - R4
     - Discarding an incomplete snapshot removed a time step and moved every later symbol of every packet by one bin.
     - high
     - An incomplete snapshot is replaced by zeros in its own slot and counted in ``SNAP_ZERO``.
     - ``test=traffic case=lost_beats``
   * - R5
     - Address and data sampled in ``clk_core`` two synchronizer cycles after the request were captured stale when they
       arrived late in the 20 ns budget, and the path could not be timed.
     - high
     - All ``reg_`` ports in ``cfg_clk`` flops at the north edge, only the request and acknowledge levels cross.
     - ``test=registers`` (late inputs), sign-off timing and crossings of ``wheatear_mbg``
   * - R6
     - A configuration write was lost when a partition left reset a cycle after the head.
     - medium
     - The register port takes no request until the head and all four partitions are out of reset, and the time base waits
       for the four ready bits.
     - ``test=core_reset`` (write held across the end of a core reset)
   * - R7
     - A core reset while the acknowledge sat in the ``cfg_clk`` synchronizer gave an acknowledge with cleared read data.
     - medium
     - The core's read data register keeps its value through a core reset, the ``cfg_clk`` side clears ``reg_ack`` on
       either reset, and a request still held is served again after the reset.
     - ``test=core_reset`` (core reset in each cycle of a read and of a write)
   * - R8
     - A full symbol FIFO had no safe outcome, since lanes cannot wait for bins that are overwritten.
     - medium
     - Lanes never stall; a word that finds the FIFO full is dropped and counted in ``SYM_DROP``.
     - ``test=fifo_full case=fifo``
   * - R9
     - Records came faster than the single-port table could take them, and two copies arriving together could form one
       packet twice.
     - medium
     - Records leave only on grants, at most one every 32 cycles at the head, and each is handled completely before the
       next (see S3).
     - ``test=traffic case=adjacency`` (four partitions with the same bin in one window)
   * - R10
     - The FFT delay-line access count was not shown, and stage by stage without packing it overloads SRAM 1.
     - medium
     - Two streams per word at the same delay position, with a fixed access table in the specification.
     - RTL assertion against two accesses in a cycle, active in every bench run
   * - R11
     - The head was too small: two SRAMs, about 3,000 context flops and 700 station flops in 0.6 x 1.23 mm give 74%
       utilization before routing.
     - medium
     - Head about 0.8 mm wide at about 55%, die about 5.8 x 1.25 mm.
     - top floorplan and placement run, utilization from ``scripts/check_floorplan.py``
   * - R12
     - The partition's clock, reset and test pins sat under the bin buffer SRAM, reachable only by a 392 um wire.
     - medium
     - Pins on the south edge in the west logic column, tree root there.
     - pin-side check in CI; partition clock tree of run ``q8`` (root at the south pin, 2.07 ns insertion and
       0.55 ns skew at sign-off)
   * - R13
     - Setup from the head to the far partition had about 0.05 ns left after OCV on a long clock path.
     - medium
     - Crossing budget 1.0 ns, own ports within 0.9 ns of the pin (0.5 ns of wire and the register's own
       setup or clock-to-output), clock insertion aimed at about 3.5 ns.
     - flat timing of the assembly at slow and fast (``scripts/flat_timing.py``, run ``t8``)
   * - R14
     - Measured from the clock pin, the symbol port's 3.7 ns output delay fails by over 1 ns.
     - medium
     - Budgets count from the mean clock arrival at the port registers, kept within 0.3 ns of each other.
     - sign-off clocks and slack of ``wheatear_mbg`` (first full pass)
   * - R15
     - SRAM address and data hold times reach 1.4 ns at slow, so short paths into the SRAMs fail hold.
     - medium
     - Hold repair on SRAM inputs at both levels, and each SRAM clocked from its own tap ahead of the registers'
       mean, which keeps the 0.98 ns hold time at slow from becoming 1.25 ns (run record ``q-first-routed``).
     - sign-off hold at slow and fast on both levels (``beam_quad`` run ``q8``: +0.010 ns; top: run ``t8``)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Copies whose own peaks lie one bin apart (a tone half-way between bins) have weights of nearly opposite phase, so
       they cancel when combined.
     - high
     - Every weight of a packet is read from one common reference bin of one preamble window through the bin-read path.
     - ``test=traffic case=adjacency`` (half-bin copies), ``test=workload case=workload``
   * - S2
     - A table with one entry per channel and bin lets two simultaneous packets with the same bin overwrite each other,
       splitting one into two two-copy packets.
     - high
     - The table is indexed by channel, beam and one of four places, and the neighbours' entries are searched for a match.
     - ``test=traffic case=adjacency`` (two packets, same window and bin, non-adjacent clusters)
   * - S3
     - Packets starting in one slot make their records arrive together and overflow a 16-entry queue, losing most copies.
     - high
     - Records stay pending in the trackers and leave one per grant, each partition once every 128 cycles in its own
       phase, all within 4096 cycles.
     - ``test=workload case=workload`` (120 records from one window)
   * - S4
     - The four largest bins can belong to two packets with half-bin tones, so two other packets in the stream are never
       tracked.
     - high
     - Four separate peaks: only a local maximum of the window's magnitudes becomes a peak, so a half-bin tone takes
       one place and its side lobes none.
     - ``test=traffic case=adjacency`` (four half-bin packets in one stream)
   * - S5
     - Nothing ended a packet, so contexts and lane slots were never freed.
     - high
     - ``PKT_LEN`` data symbols per packet; the context is freed after the last symbol, whose word is marked last.
     - ``test=workload case=workload`` (second burst after the first ends)
   * - S6
     - A core reset cleared ``reg_ack`` asynchronously, at any point of the controller's ``cfg_clk`` cycle.
     - medium
     - The core reset reaches the ``cfg_clk`` side through a synchronizer and clears ``reg_ack`` synchronously; only
       ``rst_cfg_n`` clears it asynchronously. The minimum reset length covers that synchronizer.
     - ``test=core_reset`` (``reg_ack`` changes only after ``cfg_clk`` edges)

Third review
============

This review read the requirements and the Floorplan document's sections on the partition and the top level as they
stood for the taller partition, and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - East slots 0 and 1 and part of slot 2 lie beside ``u_binbuf/u_buf0``, so about 359 pass-through wires come down
       the 155.92 um east logic column (2.3 a micron, against 1.5 on the square outline).
     - high
     - The slot plan stays, since its registers must sit beside band S. The columns did overflow (956 vertical
       overflows after 250 rounds, over the strip between bands S and M and beside it). Global routing now keeps 70%
       of Metal2's tracks and 95% of Metal4's free, and no region adjustment cuts the columns further; the routes stay
       on Metal2 to Metal5. (Run ``q19`` had used TopMetal1 instead, which the locked top layer does not allow.)
     - global route of run ``q20``: no overflow on Metal2 to Metal5 (record ``q-t-outline``)
   * - T2
     - The plan gave no clock budget across the levels. ``u_quad3``'s clock pin lies about 5.4 mm along the spine, and
       with a skew limit of 0.6 ns the symbol port leaves about 4.1 ns for the registers' insertion.
     - high
     - The partition's mean register latency is written with its views, and the top balances each spine tap to the
       head's mean with it, on placement wires and again on the global routes (specification, section Floorplan and
       clocking).
     - flat timing of ``t12`` with ``q20``: insertion met, skew 1.246 ns at slow still missed (record of the taller
       outline)
   * - T3
     - Spine repeaters and buffers in the channels would have no supply if the grid stopped at the head.
     - medium
     - The top's rails run over the whole core, channels and spine included, and the TopMetal1 straps cross the
       channels; the flow's supply check fails on any unconnected cell.
     - sign-off grid and IR checks of the top (run ``t10``: pass)
   * - T4
     - The IR-drop limit must be split between the levels, or both could use it all.
     - medium
     - Each level is held to 1.5% (18 mV) of static drop in its sign-off limits, which together stay within the
       requirement.
     - sign-off IR at both levels (runs ``q17`` and ``t10``: pass)
   * - T5
     - The die reaches about 4.5:1 only because the head is 3.4 times its first estimate; a head of 16,000 cells would
       give 3.7:1.
     - medium
     - The head's size is now part of the plan (about 55,000 cells, the packet contexts, two lanes and the snapshot
       buffers), and the floorplan check holds the die to 4.3 to 4.7:1 with the head's utilization as the free setting.
     - floorplan check on the top's placement of runs ``t11`` and ``t12``: 4.53:1, no fault
   * - T6
     - The bundles carry 150 bits a slot, where the requirements speak of about 100 each way.
     - low
     - The Bus plan document gives each bundle's width and bit map from the package, with 69 bits down and 81 up.
     - Bus plan document, and the floorplan check of pins a slot
   * - T7
     - The symbol pins sit over the symbol FIFO on Metal2, whose own pins face the other way.
     - low
     - The pins stay, since their routes rise over the SRAM on the upper layers; detailed routing shows whether they
       reach.
     - detailed route and DRC of the top (run ``t10``: no violation)

The reviews also raised points that changed the plan without a failing case: contexts per lane are 15 rather than 16,
because a lane pass must end 512 cycles before its buffer is overwritten, so two lanes hold 30 packets; and the peak
magnitude is ``max + min/2`` rather than ``|I| + |Q|``, which is within 12% of the true magnitude and keeps sidelobe copies
apart from main copies.
