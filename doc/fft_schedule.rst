====================
Spectrum path timing
====================

The spectrum path of a partition takes one beam sample every 8 cycles and turns each stream's
window into 128 quantized bins. It has three blocks in a row: the dechirp (``quad_dechirp``), the
FFT (``quad_fft``) and the quantizer with the bin buffer (``quad_binbuf``). Because the samples
arrive at a fixed rate, every step happens at a fixed cycle after its sample and no block needs a
handshake. The arithmetic is given in the specification, sections Dechirp, FFT, Block exponent and
quantizer, and Bin buffer. This page gives the cycles.

Latency
=======

Cycle 0 is the cycle in which a sample is at the dechirp input (``smp_valid`` high, driven by the
west input register). The FFT output that leaves with this sample, and the bin made from it, then
follow at these cycles.

======================================================  =====================
event                                                   cycle after sample
======================================================  =====================
dechirped sample at the FFT input (``dechirp_valid``)   9
butterfly of stage ``s``                                 ``11 + 3*(s-1)``
FFT output (``fft_valid``)                              30
bin at the peak search (``bin_valid``)                  32
bin pair written into its buffer word                   33
neighbour reads of an odd bin ``o``                     30, 32, 34 and 35
bins ``o - 1``, ``o`` and ``o + 1`` judged              35, 37 and 38
side lobes among the final peaks dropped                39
final peaks at the trackers (``final_valid``)           40
tracker update written                                  42
======================================================  =====================

The latency from a sample to the bin that leaves with it is therefore exactly 32 cycles. The last
bin of window ``w`` leaves with sample 126 of window ``w+1`` of stream 7, so its bin word is
complete 33 cycles after that sample arrives, and the trackers hold the update of window ``w``
from cycle 43. That is 107 cycles inside the 150 that the specification allows (section Preamble
trackers).

Every register that holds a sample or a stage result loads once per sample and then holds for
8 cycles. A later step reads it at any point of those 8 cycles, which is what lets the stages
share one butterfly and one complex multiplier.

Delay-line schedule
===================

Each FFT stage ``s`` (1 to 7) has a delay of ``D = 2^(7-s)`` samples per stream. Streams ``2i``
and ``2i+1`` of a stream pair share one SRAM word at the same delay position, with stream ``2i``
in bits 31:0 and stream ``2i+1`` in bits 63:32 (I in the low half of each). SRAM 0 (``u_delay0``)
holds stage 1 and SRAM 1 (``u_delay1``) holds stages 2 to 7. The word of pair ``i`` at sample
index ``n`` lies at

``address = base(s) + D*i + (n mod D)``

with ``base`` 0 for stage 1 (in SRAM 0) and 0, 128, 192, 224, 240 and 248 for stages 2 to 7 (in
SRAM 1).

The samples of a pair arrive 8 cycles apart, so the schedule repeats every 16 cycles. In the
table, cycle 0 is the cycle in which the dechirped sample of stream ``2i`` is at the FFT input.
A stage reads the word with the even sample, two cycles before its butterfly, and keeps the odd
half in a register until the odd sample arrives. It writes the word back with the stored values
of both samples four cycles after the butterfly of the odd one. The column "from" gives the cycle
counted from the even sample of the pair that makes the access, so an access at cycle 32 belongs
to the pair that entered two periods before.

=====  ======  =====  ======  ====
cycle  SRAM    stage  access  from
=====  ======  =====  ======  ====
0      0       1      read    0
0      1       7      write   32
1      1       2      write   17
2      1       7      read    18
3      1       2      read    3
4      1       3      write   20
6      1       3      read    6
7      1       4      write   23
9      1       4      read    9
10     1       5      write   26
12     1       5      read    12
13     1       6      write   29
14     0       1      write   14
15     1       6      read    15
=====  ======  =====  ======  ====

SRAM 0 is busy 2 cycles in 16 and SRAM 1 is busy 12 cycles in 16, with cycles 5, 8 and 11 free.
A stage reads and writes the same address, and the next access to that address comes from the
same pair at least 64 cycles later, so there is no read-after-write hazard. An immediate assertion
in ``quad_fft`` checks in every cycle that each SRAM gets at most one request.

Butterfly and twiddle multiplier
================================

Stage ``s`` computes its butterfly ``2 + 3*(s-1)`` cycles after its sample enters the FFT, that is
at cycles 2, 5, 8, 11, 14, 17 and 20. These are all different modulo 8, so in any cycle at most one
stage needs the butterfly and the multiplier. The value to be stored (the input in the first half
of a block, the halved difference in the second) goes through the multiplier in both halves. In the
first half the twiddle is 1 (16384, 0), which returns the value unchanged. The multiplier takes
three real products per complex product and returns the result 4 cycles after the butterfly.

Bin buffer fill and reads
=========================

A bin pair is merged into its word by a read of the word one cycle after ``fft_valid`` and a write
of the merged word two cycles later, both in buffer ``w mod 2`` of the bin's window ``w``. The other
three bin pairs of the word keep what the buffer held, so a word is complete only after its fourth
bin. The exponent of the stream and buffer is written with bin 0 of the window.

For an odd bin ``o`` the neighbours that the peak search judges (specification, section Peak
search) are read from the same buffer in the cycles that the merge leaves free. Counted from
``fft_valid``, these are bins ``o - 2`` in cycle 0, ``o - 1`` in cycle 2, ``o + 1`` in cycle 4
and ``o + 2`` in cycle 5, where a bin ``4k + 1`` skips the reads of cycles 0 and 5. The merge
takes the SRAM in cycles 1 and 3 only, and the neighbouring outputs of other streams keep to
their own 8 cycles, so no two accesses meet. An immediate assertion in ``quad_binbuf`` checks in
every cycle that no neighbour read meets a merge access. Each bin pair stands in the read-data
register two cycles after its read. The pair of ``o - 1`` stays there for a second cycle, since
the merge's write in cycle 3 does not load the register, and the peak search uses it in both.

A read request loaded into the west input register at edge ``n`` drives the SRAM select and
address directly, the SRAM samples it at edge ``n+1`` and the read-data register beside the SRAM
loads at edge ``n+2``. ``rd_data_valid``, ``rd_data`` and ``rd_exp`` are then valid for one cycle.
A fill access or a neighbour read to the same SRAM in the same cycle takes the SRAM. The read
then returns data that are not specified, which the specification allows, since the lanes only
read the buffer that is not being filled.
