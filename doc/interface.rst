======================
Wheatear-MBG interface
======================

This document gives what is seen at the ports of ``wheatear_mbg`` and of the partition ``beam_quad``, and every register.
The function behind them is in the specification (the design document).

Top-level ports
===============

================  =====  ======  ===========================================================================
port              dir    width   function
================  =====  ======  ===========================================================================
``clk_core``      in     1       core clock, 135 MHz
``rst_core_n``    in     1       core reset, active low, asynchronous assert
``cfg_clk``       in     1       register port clock, 20 MHz at most, asynchronous to ``clk_core``
``rst_cfg_n``     in     1       register port reset, active low, asynchronous assert
``elem_valid``    in     1       element beat valid
``elem_ready``    out    1       head takes a beat this cycle
``elem_first``    in     1       beat 0 of a snapshot
``elem_data``     in     96      four elements, element ``k`` in bits ``24k+23:24k`` (I low, Q high, 12 bits each)
``sym_valid``     out    1       symbol word valid
``sym_ready``     in     1       receiver takes the word
``sym_data``      out    32      symbol word
``reg_req``       in     1       register request level (four-phase)
``reg_ack``       out    1       register acknowledge level
``reg_write``     in     1       1 for a write
``reg_addr``      in     8       register address
``reg_wdata``     in     32      write data
``reg_rdata``     out    32      read data, valid while ``reg_ack`` is high
``scan_en``       in     1       scan shift enable
``test_mode``     in     1       test mode: reset synchronizers bypassed, clock gates open; low in functional use
``scan_in``       in     8       scan chain inputs
``scan_out``      out    8       scan chain outputs
================  =====  ======  ===========================================================================

``test_mode`` is low in functional operation. With it high every clock gate is open and gated registers load on every
edge, so the function is not defined.

Element port
------------

``elem_ready`` is high in the first cycle of every 8-cycle frame and low otherwise, and low during a core reset. A beat is
transferred in a cycle with ``elem_valid`` and ``elem_ready`` high. ``elem_first`` and ``elem_data`` are sampled only then.
A source that holds ``elem_valid`` high delivers one beat per frame, which is the sustained rate (one snapshot of eight
beats per 64 cycles). Snapshot assembly and the handling of lost or misplaced beats are described in the specification,
section Element receiver.

Symbol port
-----------

A word is transferred in a cycle with ``sym_valid`` and ``sym_ready`` high. ``sym_valid`` stays high, with ``sym_data``
unchanged, until the word is taken. Words leave in the order they were written into the FIFO, at most one every two
cycles. While ``sym_ready`` is high, a word is offered at most 4 cycles after it enters the FIFO or after the word
ahead of it is taken, whichever is later (``LANES + 2`` cycles for another number of lanes). ``sym_valid`` is low during a
core reset, and the FIFO is empty after it. ``sym_ready`` may be held low for any time; symbol words that find the FIFO
(256 words) full are dropped and counted in ``SYM_DROP`` (a word that arrives while 256 are stored is dropped even in a
cycle in which the port hands one out). The word format is in the specification, section Symbol words and
FIFO.

Register port
-------------

The port is synchronous to ``cfg_clk``. Its inputs have 20 ns of input delay and its outputs 20 ns of output delay.

1. The controller drives ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises ``reg_req``. It holds
   them until ``reg_ack`` is high.
2. The head performs the access in ``clk_core`` and raises ``reg_ack``. For a read, ``reg_rdata`` holds the data while
   ``reg_ack`` is high. For a write, ``reg_rdata`` is zero, and it is zero whenever ``reg_ack`` is low.
3. The controller lowers ``reg_req``. The head then lowers ``reg_ack``, and a new request may begin once ``reg_ack`` is
   low.

While ``clk_core`` runs and the core is out of reset, the acknowledge rises at most 8 ``cfg_clk`` cycles after ``reg_req``
is first sampled high, and falls at most 8 cycles after ``reg_req`` is first sampled low.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - request while the core or a partition is in reset
     - no acknowledge until the head and all four partitions are out of reset; a ``reg_req`` still high then is served
       as a new request, and ``reg_ack`` rises at most 14 ``cfg_clk`` cycles after the release of ``rst_core_n``
   * - core reset during an access
     - ``reg_ack`` stays or goes low, synchronous to ``cfg_clk``; the request is served again after the reset (writes and counter clears are idempotent)
   * - core reset after the acknowledge is on its way
     - the acknowledge may rise for one cycle; its read data are those of the access
   * - ``rst_cfg_n`` during an access
     - the access is aborted with no acknowledge; a write may or may not have taken effect, but it takes effect whole
       or not at all, and no other register changes; a ``reg_req`` still high at the release is served as a new
       request, and ``reg_ack`` rises at most 14 ``cfg_clk`` cycles after it
   * - register write while traffic runs
     - takes effect in the head and in all four partitions after ``reg_req`` is first sampled high and before
       ``reg_ack`` rises; see the register table
   * - counter write in the cycle of a counted event
     - the counter is cleared and that event is lost
   * - two requests on one address
     - not possible, the port carries one access at a time

Registers
=========

Addresses are word addresses. Unlisted addresses read as zero and ignore writes.

===========  ================  ======  ===========  ================================================================
address      name              access  reset        function
===========  ================  ======  ===========  ================================================================
0x00         ``ID``            R       0x5745_4D42  design identifier
0x02         ``PRE_LEN``       RW      8            preamble symbols for a detection (bits 4:0), sent to all partitions
0x03         ``PEAK_MIN``      RW      1024         smallest peak magnitude ``m << e`` (bits 15:0), sent to all partitions
0x04         ``PKT_LEN``       RW      16           data symbols per packet (bits 7:0, 0 means 256)
0x10         ``SNAP_ZERO``     R/clr   0            status counter
0x11         ``PKT_FORMED``    R/clr   0            status counter
0x12         ``PKT_DROP``      R/clr   0            status counter
0x13         ``COPY_DROP``     R/clr   0            status counter
0x14         ``TABLE_FULL``    R/clr   0            status counter
0x15         ``SYM_DROP``      R/clr   0            status counter
0x16         ``SYM_COUNT``     R/clr   0            status counter
0x18-0x1B    ``BINLAT0-3``     R/clr   0            longest bin-read latency seen from partition 0 to 3 (bits 2:0)
0x20-0x3F    ``CAL[0-31]``     RW      0x0000_4000  calibration of channel ``c`` element ``e`` at ``0x20 + 16c + e``,
                                                    I in bits 15:0 and Q in bits 31:16, Q2.14
===========  ================  ======  ===========  ================================================================

Bits that a register does not hold read as zero. A write to ``PRE_LEN`` or ``PEAK_MIN`` is sent to all four partitions as
a configuration write, and the head keeps a copy for reads. ``PKT_LEN`` applies to contexts from their next symbol, so a
write while packets are active may shorten or lengthen them.

Partition ports
===============

================  =====  ==============  ====================================================================
port              dir    width           function
================  =====  ==============  ====================================================================
``clk_core``      in     1               core clock
``rst_core_n``    in     1               raw core reset, synchronized inside
``scan_en``       in     1               scan shift enable
``test_mode``     in     1               test mode
``scan_in``       in     4               scan chain inputs
``scan_out``      out    4               scan chain outputs
``dn_in``         in     4 x 69          down bundles, slot 0 used here, west edge
``dn_out``        out    3 x 69          slots 1 to 3 of ``dn_in`` passed on as slots 0 to 2, east edge
``up_in``         in     3 x 81          up bundles from the east, east edge
``up_out``        out    4 x 81          slot 0 own, slots 1 to 3 are ``up_in`` slots 0 to 2, west edge
================  =====  ==============  ====================================================================

Slot ``k`` occupies bits ``[k*W +: W]``. Slot 0 of ``dn_in`` is registered at the west edge, and slot 0 of ``up_out`` is
driven from registers at the west edge. The other slots are buffered wires with no register. The top ties the fourth
partition's ``up_in`` and every unused ``dn_in`` slot to zero.

Down bundle (69 bits)
---------------------

=====  ===================  ==============================================================
bits   field                meaning
=====  ===================  ==============================================================
0      ``smp_valid``        beam sample valid
3:1    ``smp_stream``       stream ``s = 2v + c``
4      ``smp_first``        sample 0 of a window
20:5   ``smp_i``            sample I
36:21  ``smp_q``            sample Q
37     ``rd_valid``         bin read request
40:38  ``rd_stream``        stream
41     ``rd_buffer``        bin buffer (window mod 2)
46:42  ``rd_word``          word 0 to 31
47     ``rec_grant``        the partition may send one record
48     ``cfg_valid``        configuration write
52:49  ``cfg_addr``         partition register address
68:53  ``cfg_data``         write data
=====  ===================  ==============================================================

Up bundle (81 bits)
-------------------

=====  ===================  ==============================================================
bits   field                meaning
=====  ===================  ==============================================================
0      ``bin_valid``        bin word valid, answer to a read request
64:1   ``bin_data``         four bins, bin ``i`` in bits ``16i+15:16i`` of the field (I low byte, Q high byte)
68:65  ``bin_exp``          block exponent of the stream and buffer
69     ``rec_valid``        detection record valid, answer to a grant
72:70  ``rec_stream``       stream of the detection
79:73  ``rec_bin``          peak bin of the detection
80     ``ready``            partition out of reset
=====  ===================  ==============================================================

A read request or a grant loaded into the west input register at clock edge ``n`` is answered from the west output
register after edge ``n+3``. The bin and record fields of the own slot are valid only in the cycle of an answer.
