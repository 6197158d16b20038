===================
Wheatear-MBG design
===================

Wheatear-MBG is the beamforming gateway of the payload chip. It takes element samples of a 4x4 antenna array from the
channelizer, forms 16 beams in each of two channels, detects chirp-spread-spectrum packets in every beam, groups the copies
of one packet that land in neighbouring beams, and combines them into one stream of symbol words. It is built in IHP SG13G2
for 135 MHz at the slow corner (1.08 V, 125 C).

The design has two levels. The top level ``wheatear_mbg`` holds the head logic and places four copies of the hardened
partition ``beam_quad`` (``u_quad0`` to ``u_quad3``) in a row to its east. Partition ``q`` serves beams ``4q`` to ``4q+3``
of both channels, eight streams in all. The ports and registers are specified in the interface document. This document
gives the function bit by bit, so that the reference model and the testbench can be written from it, followed by the
floorplan and clocking.

Numbers and conventions
=======================

Every sample is complex, with two's-complement I and Q parts. "Round" means add half an LSB of the result and shift right
arithmetically (round half up), and "saturate to n bits" clamps to the n-bit two's-complement range. ``W4`` is
``exp(-j*2*pi/4) = -j``. Multiplying by ``-j`` maps ``(I, Q)`` to ``(Q, -I)`` exactly. The circular bin distance between
bins ``a`` and ``b`` is ``min((a-b) mod 128, (b-a) mod 128)``, so bins 127 and 0 are neighbours.

Timing is counted in ``clk_core`` cycles. The head keeps one free-running time base from reset:

============  ==========================================================================
name          meaning
============  ==========================================================================
frame         8 cycles; the element port takes at most one beat per frame
slot          64 cycles (8 frames); one snapshot, and one sample of every stream
window        128 slots (8192 cycles); one symbol time
============  ==========================================================================

The time base starts in the first cycle in which the head is out of reset and sees the ready bits of all four partitions.
That cycle is cycle 0 of frame 0, slot 0 and window 0. The head's window count ``t`` is kept modulo 256 where it appears in
a word. Slot ``n`` of
window ``t`` begins at cycle ``8192*t + 64*n`` after the time base starts.

Head: element path
==================

Element receiver
----------------

A beat carries four elements. Beat ``b`` (0 to 7) of a snapshot holds channel ``b/4`` (integer division) and elements
``4*(b mod 4)`` to ``4*(b mod 4)+3``. Element ``k`` of the beat sits in ``elem_data[24k+23:24k]`` with I in the low 12
bits and Q in the high 12 bits. Element ``e = 4*m + n`` lies in row ``m`` and column ``n`` of the array.

``elem_ready`` is high in the first cycle of every frame and low otherwise, and low throughout a core reset. A beat is
taken in a cycle with ``elem_valid`` and ``elem_ready`` both high. The receiver assembles snapshots as follows.

* A beat with ``elem_first`` high starts a new snapshot as its beat 0, dropping any snapshot in progress.
* A beat without ``elem_first`` is beat ``i+1`` of the snapshot in progress, where ``i`` is the last beat taken. With no
  snapshot in progress it is dropped.
* A frame without a beat while a snapshot is in progress drops that snapshot.
* Beat 7 completes the snapshot, which is then held for the next slot boundary.

At every slot boundary the DFT takes the completed snapshot, if one is held, and otherwise a snapshot of zeros, which is
counted in ``SNAP_ZERO``. Because slots run from the free-running time base, a lost beat costs one snapshot of zeros in its
own slot and every stream keeps step with real time. A snapshot completes at most once per slot, so none is overwritten
before it is taken. A snapshot completed by a beat taken in frame ``f`` of slot ``n`` is used at the boundary of slot
``n+1``. A source that offers beat 0 from the first frame of the time base therefore fills slot 0 with zeros and places
snapshot ``j`` in slot ``j+1``.

Calibration
-----------

Each element is multiplied by the coefficient ``CAL[16*c + e]`` of its channel ``c`` and element ``e`` (Q2.14, reset
value 1.0). The product ``x * w`` has real part ``xI*wI - xQ*wQ`` and imaginary part ``xI*wQ + xQ*wI``, each rounded by 14
bits and clamped to the range -2047 to 2047. One complex multiplier serves the four elements of a beat in four cycles. A coefficient
written through the register port applies to every beat calibrated after the write has completed; a beat being calibrated
while the write completes may use either value.

Spatial DFT and beam order
--------------------------

For each channel the DFT forms

``B[u][v] = sum over m, n of x[4m+n] * W4^(u*m + v*n)``

exactly, as a row pass over ``n`` and a column pass over ``m``, with 16-bit I and Q results. The calibration clamp at
2047 keeps the sum of 16 values inside 16 bits. Beam ``k = 4u + v`` goes to partition ``q = u`` as local beam ``v``. Its two channels are
streams ``s = 2v + c`` of that partition.

In frame ``f`` of a slot the head issues stream ``s = f`` to all four partitions, one sample each, at a fixed delay of at
most 16 cycles from the start of the frame, so every partition gets exactly one sample every 8 cycles. The RTL takes the
DFT's copy of the snapshot in cycle 3 of the slot and loads the samples of frame ``f`` into the down stations 11 cycles
after the frame starts. The sample carries ``smp_first`` when the slot is slot 0 of a window. A sample is issued
to a partition only while its ready bit is high.

Partition
=========

A partition starts its window count at the first sample with ``smp_first`` after its reset, and ignores samples before it.
Its window count advances after the stream 7 sample of slot 127. A sample with ``smp_first`` in any other slot restarts
the sample index and the chirp phase and starts a new window, and the bins of the interrupted window are not specified.
The processing below runs per stream. All streams of a partition share one dechirp multiplier, one FFT pipeline and one
peak search unit in time.

Dechirp
-------

Sample ``n`` (0 to 127) of a window is multiplied by the downchirp ``d[n] = exp(-j*pi*n^2/128)``. The phase index
``p[n] = n^2 mod 256`` counts in steps of ``2*pi/256`` and is kept by an accumulator (``p[0] = 0``,
``p[n+1] = p[n] + 2n + 1``). The cosine and sine come from a quarter-wave table ``T[i] = round(32767 * sin(2*pi*i/256))``
for ``i`` from 0 to 64, so ``d[n] = C - jS`` with ``C = cos`` and ``S = sin`` of ``2*pi*p/256`` looked up from ``T`` by
quadrant. The dechirped sample is ``y = x * d`` with each part rounded by 15 bits and saturated to 16 bits.

FFT
---

A 128-point radix-2 decimation-in-frequency single-path delay feedback pipeline of seven stages transforms each stream's
window. Stage ``s`` (1 to 7) has delay ``D = 2^(7-s)`` samples of that stream. Within each block of ``2D`` samples of a
stream, the stage works as follows, with ``k`` the sample's position in its half block (0 to ``D-1``).

* First half: the stage outputs the word that its delay line holds at position ``k``, and stores the input there.
* Second half: with ``a`` the stored word and ``b`` the input, the stage outputs ``(a + b)/2`` and stores
  ``((a - b)/2) * W`` at position ``k``, where ``W = exp(-j*2*pi*k/(2D))``.

Halving rounds by one bit and saturates to 16 bits. The twiddle ``W`` has parts ``round(16384 * cos)`` and
``round(-16384 * sin)``, and the product rounds by 14 bits and saturates to 16 bits. The output of stage ``s`` is the input
of stage ``s+1``. The pipeline as a whole outputs one word per input word. Counting from the first sample of a window, the
output that leaves with input sample ``127 + i`` (with ``i`` from 0 to 127, so the last ones leave with the next window's
samples) is bin ``bitrev7(i)`` of that window, scaled by 1/128. The outputs that leave with the first 127 samples after
reset belong to no window and are dropped.

The delay lines hold 8 x 127 words of 32 bits (16-bit I and Q) in the two 256x64 SRAMs. Streams ``2i`` and ``2i+1`` share
a SRAM word at the same delay position: stream ``2i`` in bits 31:0 and stream ``2i+1`` in bits 63:32, each with I in its
low half. SRAM 0 holds stage 1
(256 words). SRAM 1 holds stages 2 to 7 at the base addresses 0, 128, 192, 224, 240 and 248, with 128, 64, 32, 16, 8 and
4 words. Each stage reads a word once and writes it once per two samples (16 cycles). SRAM 0 is thus busy 2 cycles in 16
and SRAM 1 is busy 12 cycles in 16. The access schedule is a fixed table in the spectrum path timing document, section Delay-line schedule, and an
assertion in the RTL checks that no SRAM is asked for two accesses in one cycle.

Block exponent and quantizer
----------------------------

For each stream and window, ``S`` is the sum over the window's 128 dechirped samples of ``|I| + |Q|``. Every output bin is
bounded by ``S/128`` in each part. The exponent ``e`` is the smallest value from 0 to 15 with ``(S >> 7) >> e`` at most
127. Each bin part ``v`` becomes ``v`` for ``e = 0`` and ``(v + 2^(e-1)) >> e`` otherwise, and in both cases is then
saturated to the range -127 to 127. The exponent is known before the first bin of the window leaves the FFT, since that bin leaves with the last
sample.

Bin buffer
----------

Two 256x64 SRAMs hold the bins of the last two windows. Window ``w`` is written into buffer ``w mod 2``. Address
``32*s + j``, with stream ``s`` and word ``j`` (0 to 31), holds bins ``j``, ``j+32``,
``j+64`` and ``j+96`` in bits ``[16i+15:16i]`` for ``i`` from 0 to 3, each with I in the low byte and Q in the high byte.
Four consecutive FFT outputs of a stream fill one word, since outputs ``4j' + r`` carry bins ``bitrev5(j') + 32*bitrev2(r)``.
The exponent of each stream and buffer is kept in flops beside the buffer and replaced when bin 0 of its window is
written. A word is filled by reading it and writing it back with one more bin, so it is complete only after its fourth
bin. For each odd bin the neighbours that the peak search judges are read back from the buffer being filled (section
Peak search), in cycles that the fill leaves free (the spectrum path timing document, section Bin buffer fill and
reads).

Read port
---------

A read request names a stream, a buffer and a word. It is answered with the word and the exponent of that stream and buffer
in the up bundle. A request loaded into the west input register at clock edge ``n`` is answered from the west output
register after edge ``n+3``, so that the requester sees the data 6 cycles after it issued the request (section Bin
reads). A read never meets a fill access or a neighbour read of the same SRAM when the lanes keep to their schedule.
Should it happen, the fill access or neighbour read is performed and the read data are not specified.

Peak search
-----------

For each stream and window the peak search keeps up to four peaks, each a bin index and a magnitude
``m = max(|qI|, |qQ|) + (min(|qI|, |qQ|) >> 1)``, which lies within 12% of the bin's magnitude. Only a local maximum
of the window's magnitudes can become a peak. Bin ``b`` is a candidate when its level ``m << e`` is at least
``PEAK_MIN``, its ``m`` is larger than that of bin ``b - 1`` and at least that of bin ``b + 1`` (bins modulo 128). Of
two equal neighbours above their surroundings only the lower one is a candidate (bin 127 of the pair 127 and 0), so
two candidates are never neighbours.

The FFT gives the even bins of a window first (output ``i`` carries bin ``bitrev7(i)``), so the bins are judged while
the odd ones arrive, and their neighbours are read back from the bin buffer. Bins ``4k + 1`` arrive in outputs 64 to
95 and are judged alone. A bin ``4k + 3`` arrives in outputs 96 to 127, after bins ``4k + 1`` and ``4k + 5``, and
bins ``4k + 2``, ``4k + 3`` and ``4k + 4`` are judged in that order when it arrives. In this order each candidate
takes the lowest-numbered empty entry of entries 0 to 3, or else, when its ``m`` is larger than the smallest ``m``
held, replaces the lowest-numbered entry with that smallest ``m``. For example, a window whose candidates are bins 8
(``m`` 45), 16 (124), 80 (116), 48 (40) and 112 (126) takes them in that order, and bin 112 replaces bin 48 in entry 3.

When the window's last bin has been judged, a kept peak is taken for a side lobe of another kept peak and dropped
when the other lies ``d`` bins away (2 or more, since peaks are never neighbours), is larger and is at least ``f``
times as large, where ``f`` is 2 for ``d`` of 2, 3 for 3, 4 for 4 to 7, 8 for 8 to 15 and 16 from 16 bins. Every peak is judged against the four kept ones, and the
remaining peaks go to the trackers.

A tone's side lobes fall off on both sides of its peak, so they are no candidates at any level and take no place. A
tone half-way between bins ``r`` and ``r + 1`` gives one candidate, the larger of its two bins, and bins ``r - 1`` and
``r + 2``, 9.5 dB lower, give none. A symbol cut short by a time offset has side lobes with a ripple of local maxima,
mostly below 1/16 of its peak, and the judgement after the window drops those that lie beyond these factors. Rounding
of ``m`` can also make a bump on a far side lobe, or on the floor between two tones, a local maximum. In the reference
model such a bump next to a lone tone has an ``m`` of at most 8, which is below 1/5 of a peak of 40 or more, and one
between tones less than 12 bins apart reaches 11. Without noise, two packets in one stream are both kept when the
weaker lies within these factors of the stronger, with ``d`` taken between the nearest bins of their tones (the bin of
a tone on a bin centre, the two bins beside a tone between bins). At time offsets up to 8 samples this holds when the
weaker is also within a factor of 6 of the stronger and at least 20 bins from the stronger's tones in the windows next
to it, because the few samples of the stronger's neighbouring symbol that a window holds leave local maxima of up to
about 1/10 of its peak. Four packets are kept when, in addition, their tones lie at least 12 bins apart, none is cut
short and each peak has an ``m`` above 8. Otherwise a bump or a ripple can take the place of the weakest.

Preamble trackers
-----------------

Each stream has four trackers, each with a valid bit, a bin, a count and an order. A peak's order is its exponent
``e`` plus the position of the highest set bit of its ``m`` (0 for an ``m`` of 0 or 1), which is the highest set bit of
its level. A peak is like a tracker when their orders differ by at most 2, so a peak is always like a tracker whose
last level was less than 4 times larger or smaller, and never like one 8 times larger or smaller. The fragment of a
neighbouring symbol that a window holds (section Arrival model) lies about 24 dB below the symbol, so it is never like
the symbol, while the windows of one symbol or of one preamble are. When the peaks of window ``w`` are known, the
trackers are updated in order 0 to 3. A valid tracker takes the lowest-numbered unused peak that lies within one bin
of its own bin and is like it, increments its count (saturating at 31), keeps its bin and takes the peak's order; with
no such peak it becomes invalid. Then every unused peak, in order 0 to 3, starts the lowest-numbered invalid tracker
with count 1, its bin and its order, and is dropped when none is free. So a fragment neither counts as a preamble
window nor continues a symbol's tracker as a repeat, and a symbol that follows its own weaker fragment starts a
tracker of its own.
A tracker whose count becomes equal to ``PRE_LEN`` raises its preamble flag, which marks a pending detection record
(stream, tracker bin). The flag rises only once in a run of repeats while ``PRE_LEN`` stays the same. A write that
sets ``PRE_LEN`` above a running tracker's count lets its flag rise when the count reaches the new value, even if it
rose before in that run, and a write that sets it to the count or below raises no flag in that run. A ``PRE_LEN`` of 0
is treated as 1. With ``PRE_LEN`` 1 every peak that starts a tracker is a detection, so a fragment that passes
``PEAK_MIN`` is one too, and the arrival model's offsets need a ``PRE_LEN`` of at least 2.

The update for window ``w`` completes, and the last bin word of window ``w`` is written, within 150 cycles after the
partition receives the sample that produces the last bin (stream 7, sample 126 of window ``w+1``).

Record sender
-------------

A partition sends a record only in answer to a grant (``rec_grant`` in the down bundle), with its lowest pending record
ordered by stream and tracker. A grant loaded into the west input register at edge ``n`` is answered from the west output
register after edge ``n+3``, and the record's pending flag clears. With nothing pending, the answer has ``rec_valid`` low. Up to 32 records are pending at once
(8 streams x 4 trackers). The head grants each partition once every 128 cycles, so all of them leave within 4096 cycles.

Partition registers
-------------------

Configuration writes in the down bundle set ``PRE_LEN`` (address 2, 5 bits) and ``PEAK_MIN`` (address 3, 16 bits),
the low four bits of their head addresses.
Writes to other addresses are ignored. A new value applies from the next tracker update or bin after it arrives, and a
tracker update never sees half of a write. Both return to their reset values (8 and 1024) on a core reset, when the head's
copies do too. A record carries the tracker's bin at the time its flag rose.

Ready bit
---------

The up bundle's ``ready`` bit is the partition's own synchronized reset, high once the partition is out of reset.

Head: association and combining
===============================

Bin reads
---------

The head owns the request frame of 4 cycles. Lane ``l`` (0 to ``LANES-1``) may issue a request only in phase ``l`` of the
frame, and the weight fetcher only in phase 3, so no partition ever sees two requests in one cycle. The latency from the
request register to the requester's input register is exactly 6 cycles for every partition:

=====  ========================================================  ================
cycle  from and to                                               distance
=====  ========================================================  ================
1      head request station to partition west input register     up to 4.4 mm
2      input register to bin SRAM address and enables            up to 1 mm
3      SRAM clock to output, to the read-data register           short
4      read-data register to the partition output register       up to 1 mm
5      partition output register to the head up station          up to 4 mm
6      up station and crossbar to the requester input            inside the head
=====  ========================================================  ================

Pass-through bundles are buffered wires, so the count is the same for every position. The crossbar takes the word that
arrives 6 cycles after a request from the partition that was asked. For each partition the head measures the cycles from
each request to the word with ``bin_valid`` from that partition and keeps the largest in ``BINLAT0`` to ``BINLAT3``
(a value of 7 means no answer within 7 cycles).

Window schedule
---------------

The bins of window ``w`` are read during head window ``t = w + 2``. Relative to the start of that window the head does the
following.

===================  ==============================================================================
cycles               activity
===================  ==============================================================================
0 to 127             association table cleared
256 to 4351          record grants: partition ``q`` at ``256 + 128k + 32q`` for ``k`` from 0 to 31
256 onwards          lane passes, each at most 7680 cycles, over contexts of window ``w`` data
4416 to 5856         weight fetches for the packets formed by this window's records
===================  ==============================================================================

The partition finishes window ``w`` within 150 cycles of its last sample (section Preamble trackers), which is about 80
cycles into head window ``w+2``. The bins of window ``w+2`` start to overwrite buffer ``w mod 2`` about 64 cycles before
head window ``w+3`` begins. A pass of 7680 cycles that starts at 256 therefore finishes well inside that span.

Association
-----------

Records reach the head at most once every 32 cycles. Each record is handled to completion before the next one arrives.
A record from partition ``q`` with stream ``s`` and bin ``k`` granted in head window ``t`` describes beam ``4q + s/2`` of
channel ``s mod 2`` with preamble window ``w = t - 2``.

The association table (256x32 SRAM) has an entry for each channel, beam and one of four places, at address
``{0, channel, beam, place}``; the upper half of the SRAM is unused. An entry holds a valid bit, bin (7 bits), window
(8 bits) and context number (6 bits). The head clears every entry after reset and again in cycles 0 to 127 of every
window. The clear is needed because the window field wraps, so an entry from 256 windows earlier would otherwise look
current.

Beam ``(u, v)`` has the neighbours ``(u-1, v)``, ``(u+1, v)``, ``(u, v-1)`` and ``(u, v+1)``, all modulo 4, since beam 3
of a row or column lies next to beam 0 in angle. The channel bit never enters the bin arithmetic. For each record the head
reads the 16 entries of the neighbours in that order, places 0 to 3 each, and then the four places of its own beam. An
entry matches when it is valid, its window equals ``w``, its bin lies within one of ``k`` (circular), and its context is
still collecting copies with fewer than four. The first match decides.

* A match adds the record as a copy of that context.
* An entry that matches in all but the copy count (its context already has four copies) drops the record and counts it in
  ``COPY_DROP``, when no other entry matches.
* With no match the record opens a new packet in the lowest-numbered free context, which counts in ``PKT_FORMED``. With no
  free context the record is dropped and counted in ``PKT_DROP``.

A record that joined or opened a context is then written into the first place of its own beam whose entry is invalid or
has a window other than ``w``, and counted in ``TABLE_FULL`` when no such place exists. A dropped record is not written,
because an entry that points at a full context would hide a second packet with the same bin from its own copies. Records
are handled one at a time, so two copies of one packet that arrive together in different partitions still join one
context.

Packet contexts
---------------

There are ``15 * LANES`` contexts, kept in flops. Context ``x`` belongs to lane ``x mod LANES``. A context holds its state
(free, collecting, active), channel, reference bin ``r`` (the bin of its first record), neighbour side ``d`` (+1 or -1),
preamble window ``w``, symbol number and up to four copies. Each copy holds its partition and stream, a weight and a
neighbour weight (8-bit I and Q each) and a 4-bit exponent.

A context is collecting from its first record until the weight fetch of head window ``w + 2``. The weight fetcher then
takes each collecting context in index order and, for each copy in order, reads the words of bins ``r - 1``, ``r`` and
``r + 1`` (modulo 128; bin ``b`` is bin ``b/32`` of word ``b mod 32``) from buffer ``w mod 2``. After the reads of copy 0,
``d`` is +1 when the magnitude (``max + min/2``) of its bin ``r + 1`` is at least that of its bin ``r - 1``, and -1
otherwise. Each copy's weight is its bin ``r``, its neighbour weight its bin ``r + d``, and its exponent that of its stream
and buffer. The context then becomes active. At most 30 contexts with four copies take 360 reads, which end by cycle 5856
of the window, and at ``LANES = 3`` the 128 records of a window take 384 reads, which end by cycle 5952. A requester that
gets no answer takes zero bins, so ``d`` is +1 when both side bins are missing.

Taking every weight from one common bin of one window keeps the copies' phases aligned even when their own peaks lie one
bin apart. The neighbour weight matters for a tone half-way between two bins. Such a packet shows two equal bins in every
window, so a single weight leaves the winner on either side of the symbol by rounding noise. With the pair of weights the
two bins add in phase at ``b = symbol + r``. For a tone on a bin centre the neighbour weight is small and changes nothing.

Combining lanes
---------------

An active context with preamble window ``w`` combines data windows ``w+1`` to ``w + PKT_LEN``. In head window ``t`` lane
``l`` makes one pass over its active contexts in index order, for those whose next data window is ``t - 2``. For each it
issues requests for words ``j`` from 0 to 31 and, inside that, copies in order, one request per frame. For each bin
``b = j + 32i`` (``i`` from 0 to 3 inside ``j``) it sums over the copies

``A[b] = sum over c of (conj(w_c) * v_c[b] + conj(n_c) * v_c[(b + d) mod 128]) << (ew_c + ev_c)``

with ``w_c`` the weight, ``n_c`` the neighbour weight, ``v_c[b]`` the copy's bins in the data window and ``ew_c``,
``ev_c`` their exponents. The products are exact, so ``A[b]`` needs 41 bits per part. The metric is
``max(|Re|, |Im|) + (min(|Re|, |Im|) >> 1)`` of ``A[b]``, and the first bin in that order with the largest metric wins.
The symbol is ``(winner - r) mod 128``. A lane takes one bin of one copy per cycle, 128 per copy, with the two products of
the pair formed in parallel. Each bin is shifted by the exponent of the word it came from.

The neighbour of bin ``b`` lies in the next word (``d = +1``) or the previous one (``d = -1``), so the lane keeps the last
word and word 0 of every copy and combines a word when its neighbour word has arrived. The word at the wrap (word 31 for
``d = +1``, word 0 for ``d = -1``) is combined in the word-0 frames of the next context, which last as many frames as the
larger copy count of the two, so no extra read is needed. A pass takes one frame per word and copy, plus one frame for
each copy by which a context has fewer copies than the context before it. A pass takes the contexts that are active at
cycle 256 of the window. A context's word enters the FIFO at most 64 cycles after the context's own last bin-read
request in the pass.

The symbol with index ``i`` is the last when ``i + 1`` is at least ``PKT_LEN`` (a ``PKT_LEN`` of 0 means 256). Its word is
marked last, and the context is freed at the end of the head window of that pass, so a record handled later in the same
window never finds it free. Until then the context is neither free nor collecting. Contexts keep their preamble window
modulo 128, the width of the symbol word's window field.

Bin-read answers
----------------

Each word with ``bin_valid`` belongs to the oldest open request to its partition. A request with no answer after 7 cycles
records 7 in its ``BINLAT`` register, and a word with no open request is ignored. A clear of ``BINLAT`` wins over an
update in the same cycle. A requester that finds ``bin_valid`` low in the cycle of its answer takes four zero bins with
exponent 0.

Symbol words and FIFO
---------------------

Each symbol is written as one word into the symbol FIFO (256x32 SRAM), which drives the symbol port. The 256 words include
the port's output register. A word that finds the FIFO full is dropped and counted in ``SYM_DROP``; the lanes never stall,
because the bins they read are overwritten two windows later. Lanes write in a fixed order when two symbols are ready in
one cycle (lower lane first). Since the SRAM has one port, the symbol port gives at most one word every two cycles.

=========  =======  ===========================================================
bits       field    meaning
=========  =======  ===========================================================
6:0        symbol   winning bin minus the reference bin, modulo 128
7          last     the packet's last symbol
13:8       context  context number
15:14      copies   number of copies minus 1
23:16      index    symbol number within the packet, from 0
30:24      window   data window ``w + 1 + index``, modulo 128
31         channel  the packet's channel
=========  =======  ===========================================================

Arrival model
=============

The uplink is slot-synchronous. Each terminal sends ``PRE_LEN`` unmodulated up-chirps followed by ``PKT_LEN`` data
symbols, and starts within 8 samples of a window boundary. A window then holds at least 120 of a symbol's 128 samples, and
the fragment of the neighbouring symbol is about 24 dB down. Such a fragment is never like the symbol's peak (section
Preamble trackers), so the flag rises in the window of the last preamble symbol at any amplitude, and the first data
symbol is in the next window. A time offset of ``d`` samples shifts every bin of the packet by ``d``, which
the subtraction of the reference bin removes.

Beyond 8 samples the fragment grows to ``20*log10(d/(128-d))`` dB: -9.5 dB at 32 samples and 0 dB at 64, where the two
symbols in a window are equal and about half of the symbols are wrong. The testbench reports the symbol errors at 32 and
64 samples. The customer is asked to confirm this arrival model (see the integration notes).

Resets
======

Each level synchronizes ``rst_core_n`` itself (asynchronous assert, release through two flops), and the head also
synchronizes ``rst_cfg_n`` for the register port. In ``test_mode`` the synchronizers are bypassed.

``rst_core_n`` alone clears the head's and the partitions' datapath, contexts, trackers, counters and registers, and
``elem_ready`` and ``sym_valid`` are low while it is asserted. The register port answers no request until the head and all
four partitions are out of reset. A request held across the reset is served after it. The acknowledge is driven by
``cfg_clk`` flops, which see the core reset only through a reset synchronizer and a two-flop synchronizer into
``cfg_clk`` and clear ``reg_ack`` synchronously, within three ``cfg_clk`` cycles of ``rst_core_n`` falling. So ``reg_ack``
never falls at an arbitrary point of a ``cfg_clk`` cycle. An acknowledge that was already in its synchronizer can still
rise for one cycle before the clear. The read data register of the core
side keeps its value through a core reset, so an acknowledge that was already on its way carries the data of the access
that it acknowledges.

``rst_cfg_n`` alone clears the register port's ``cfg_clk`` side, aborting any access in flight, and leaves the core
running. A write aborted this way may or may not have taken effect, but it takes effect whole or not at all and no
other register changes: the held write bit, address and data are not reset, and change only when the port takes a new
request, which it does only once the core can no longer capture the old one.

Both resets must be held low for at least 4 ``cfg_clk`` cycles, and at least 200 ns, which covers the two-flop
synchronizers in both domains and the core's drop of its acknowledge level. The table clear (128 cycles) ends long before the first record can
arrive.

Status counters
===============

Counters are 16 bits wide and stop at 65535. A register write to a counter clears it; an event in the same cycle is lost.

==============  ================================================================
counter         counts
==============  ================================================================
``SNAP_ZERO``   slots that used a snapshot of zeros
``PKT_FORMED``  contexts opened
``PKT_DROP``    records that found no free context
``COPY_DROP``   records that matched only a context with four copies
``TABLE_FULL``  records whose table entry could not be written
``SYM_DROP``    symbol words dropped at a full FIFO
``SYM_COUNT``   symbol words written into the FIFO
==============  ================================================================

Floorplan and clocking
======================

The block lines the die's south edge. The head is at the west end, and ``u_quad0`` to ``u_quad3`` stand in a row to its
east with plain 20 um channels between them. Inside a partition the four SRAMs are horizontal strips centred in x, from
north to south: FFT delay line 0, band N (dechirp, FFT datapath, peak search), delay line 1, band M (feedthroughs,
exponent and quantizer), bin buffer 0, band S (bin writes, read port, read-data registers) and bin buffer 1. The own
bundle's pins sit on the west edge beside band S and the pass-through slots above them, each east slot level with the
west slot of the same number, so that every connection between neighbours is a straight run across a channel. The
floorplan document gives the sizes, pin plan, port budgets and power grid as the flow builds them.

The partition stands taller than wide, its core 1.25 times as high as it is wide at the area of its starting
utilization, so that the head and the row of four make a rectangle of about 4.5:1 under the payload processor. The SRAMs
block Metal1 to Metal4 and Metal5 runs across them, so every net between two bands passes a strip's end in one of the
columns beside the strips, where only Metal2 and Metal4 run upright. The partition routes on Metal2 to Metal5, with
global routing keeping 70% of Metal2's tracks and 95% of Metal4's free.

The head came out at 54,958 logic cells after synthesis (run ``t3`` of the run table), against the 16,000 of the first
estimate; the estimate is now about 55,000. At 55% utilization over the taller core it is 1.85 mm wide, and the die is
about 6.39 x 1.41 mm, 4.53:1 (runs ``t11`` and ``t12``). Most of
the difference is storage that this specification requires: 5,800 flops of packet contexts (the pair weights alone take
4,320), two lanes with two exact products each, and three snapshot buffers in the element receiver, which are needed
because a completed snapshot waits for the slot boundary while the DFT still reads the previous one.

``clk_core`` enters at the southwest corner. A 20 um spine along the south edge carries the trunk, the raw reset and the
test signals east to each partition's south-edge pins in its west logic column, where the partition's own tree starts.
Insertion is at most 5.1 ns to every register and SRAM and skew at most 0.6 ns across the head and all partitions; we
aim at about 3.5 ns of insertion, because on-chip variation on the clock paths of the long head-to-partition transfers
grows with it.

The head's own tree is built by the tree builder with the partitions taken off the clock net. The partitions hang on a
spine of ``sg13g2_buf_16`` repeaters, 700 um apart along the south spine, with a tap buffer at each partition's clock
pin. The partition's views stage writes its registers' mean latency from the clock pin at slow. The arrival at each
tap plus that latency is then balanced against the mean arrival at the head's registers, by delay cells ahead of the
nearer taps and ahead of the root of the head's tree, so that every register of the assembly is clocked at about the
same time. The balance is made on placement wires after the tree and again on the global routes, since the spine's
routed delay differs from the placement estimate by more than the skew allows. The tree builder would otherwise put the
partitions, the SRAMs and the clock gates on one tree and delay every register to match its far end (7.3 ns of
insertion in a trial run).

Every SRAM output goes straight into a register beside its pins, and no SRAM's clock may arrive later than its capture
registers. The SRAMs are therefore taken off the clock net too, and each gets a tap buffer beside its clock pin, fed
from a tree buffer chosen so that the tap's output arrives about 0.3 ns (top) or 0.2 ns (partition) ahead of the
registers' mean, and delay cells ahead of the tap make up what the chosen buffer leaves. An SRAM clocked early also meets its
long input hold time (0.98 ns at slow) with fewer hold buffers. Port budgets count from the mean clock arrival at the
port registers, which are kept within 0.3 ns of each other (the clock stage moves early port registers later by a
delay buffer on their own branch).

``cfg_clk`` clocks only the register port's flops at the head's north edge. In the shift mode both clocks run at 25 MHz
with ``scan_en`` and ``test_mode`` high, every register is a scan register, chains are split by clock domain, and every
chain that leaves a partition ends in a lockup latch. The scan chains are stitched after placement, so the RTL holds the
scan ports with their outputs tied low.

Each partition has four chains of about 937 registers, stitched in a serpentine order over 60 um rows of its placement
and cut into four equal runs. Each chain ends on the register nearest its ``scan_out`` pin, with an ``sg13g2_dllrq_1``
latch beside that register, open while the clock is low, so the next partition's first register captures half a cycle
after the last one launched. The latch shares its register's clock leaf and has a short way to the pin. Top chains 0
to 3 enter ``u_quad0`` and leave ``u_quad3``, so each holds four partition chains (about 3,750 registers). The head's
registers fill chains 4 to 6 (``clk_core``, about 4,990 each) and chain 7 (the 83 ``cfg_clk`` registers). No chain
ends on the first stage of a synchronizer. The flow writes each level's chains to ``reports/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - port
     - budget outside, ``func``
     - budget outside, ``shift``
     - reason
   * - ``scan_in`` (top)
     - half the period
     - half the period
     - the tester drives it on the falling edge
   * - ``scan_out`` (top)
     - half the period less 3.6 ns
     - half the period less 3.6 ns
     - chains 0 to 3 leave the far partition's lockup latch and cross the block
   * - ``scan_en`` (top)
     - 0
     - held by case analysis
     - set ahead of a shift and held, and it runs the length of the spine
   * - ``scan_in`` (partition)
     - half the period and 1.0 ns
     - half the period and 1.0 ns
     - driven by the previous partition's latch after the falling edge
   * - ``scan_out`` (partition)
     - half the period less 1.12 ns
     - half the period less 1.12 ns
     - the lockup latch opens on the falling edge
