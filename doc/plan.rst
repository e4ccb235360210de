=========================
Elblag-VTX specification
=========================

Design
======

Elblag-VTX is the video sender of the encoder chip. It takes four video streams from the scaler
on AXI4-Stream ports, sends each one raw (ST 2110-20) or lightly compressed (ST 2110-22), wraps
the payloads in RTP, UDP and IPv4 headers and paces the packets onto one 64-bit AXI4-Stream to
the 25GbE MAC under the ST 2110-21 narrow-sender model. It is one flat block, top module
``elblag_vtx``, on ASAP7 with 41 SRAM macros and 109,577 cells after synthesis, clocked by
``clk`` at 1.41 GHz (709 ps). Registers sit on APB, clocked by ``pclk`` at 100 MHz and
asynchronous to ``clk``.

You set each stream to off, raw or compressed, and give it a picture size, slice settings,
packet sizes, a header template and a send schedule. The ports, registers and transfer rules are
specified in *Elblag-VTX ports and registers*.

The size parameter is ``NUM_ENCODERS``, the number of slice encoders, and any value from 4 to 10
is legal. The requirements estimated about 80,000 cells with eight encoders, two per stream, so
that a 4K120 input would fit. Synthesis of release 1.0's RTL gave 106,099 cells at four encoders
and 128,169 at eight, about 5,500 cells (1,240 registers) for each encoder over a part of about
84,000 cells that does not scale. Release 3.0's RTL gives 107,837 cells at four encoders and
release 3.1's 109,577. The released block therefore has ``NUM_ENCODERS`` = 4, the smallest legal value, one encoder per
stream. It carries four 4K60 inputs and not a 4K120 input.
Size a derivative from those figures: five encoders, for example, come to 111,166 cells.

Units and pipeline
==================

Data flows from west to east. Each stream enters at the west edge, crosses the strip on its
video bus, is coded in its encoder tile or packed beside its packet buffer, and leaves on the
common output at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 10 50 18

   * - Unit (module)
     - Count
     - Function
     - Cells (estimate)
   * - Ingest (``vtx_ingest``)
     - 4
     - Port register, marker checks, per-frame settings latch, beats dealt to encoders
     - 2,400
   * - Bus station (``vtx_bus_station``)
     - per bus
     - One registered hop with a two-entry skid buffer
     - 2,500
   * - Slice encoder (``vtx_encoder``)
     - ``NUM_ENCODERS``
     - Prediction, quantizer, reconstruction, prefix coder, bit packer, line store
     - 48,000 at 8
   * - Rate controller (``vtx_rate_ctrl``)
     - 1
     - Slice budgets, running slice bit counts, step decisions for every encoder
     - 4,000
   * - Coded merge (``vtx_coded_merge``)
     - 4
     - Takes the coded words of a stream's encoders onto one coded bus
     - in coded packer
   * - Pixel-group packer (``vtx_pgroup_packer``)
     - 4
     - 5-byte pgroups into 16-byte words, ST 2110-20 payload header
     - 4,800
   * - Coded packer (``vtx_coded_packer``)
     - 4
     - Coded words into 16-byte words, ST 2110-22 payload header
     - 4,000
   * - Packet buffer (``vtx_packet_buffer``)
     - 4
     - Eight slots, free list, bank arbitration, completed-packet queue, read chain stage
     - 6,000
   * - Transmit (``vtx_transmit``)
     - 1
     - Header from the template, checksum, sequence number, 64-bit output stage
     - 4,000
   * - Shaper (``vtx_shaper``)
     - 1
     - Narrow-sender schedule per stream, stream arbitration
     - 4,000
   * - Media clock (``vtx_media_clock``)
     - 1
     - PTP time capture, frame times, 90 kHz RTP timestamps
     - 2,500
   * - Registers (``vtx_apb_bridge``, ``vtx_regs``)
     - 1
     - APB bridge from ``pclk`` into ``clk``, register file, memory windows, interrupt
     - 5,000

The estimate comes to about 87,000 cells before hold buffers, repeaters and the clock tree.
Every module below the top has the prefix ``vtx_``. SRAMs, clock gates and synchronizers are
used only through the wrappers ``vtx_sram_256x64``, ``vtx_sram_256x128``, ``vtx_sram_256x32``,
``vtx_sram_64x256``, ``vtx_clock_gate``, ``vtx_sync`` and ``vtx_reset_sync``. The register
file is in the ``clk`` domain, so the APB bridge, the interrupt and the reset synchronizers are
the only clock crossings.

Settings of a frame
-------------------

Each stream's settings are taken from the registers at the clock edge that accepts the frame's
start-of-frame beat. The ingest keeps them in one of two banks chosen by frame parity, and the
parity travels with every word of the frame and into each packet's descriptor. No unit behind the
ingest reads the live registers, so a whole frame is coded, packed and scheduled with one set of
settings. At most two frames of a stream are in flight in the ingest and encoders. The shaper
reads a frame's schedule settings and restart bit from the bank of its parity when it schedules
the frame's first packet, and keeps the frame's packet spacing (TRS) for its later packets. The
ingest keeps the bank until then, or until a packer has dropped the frame whole, so every packet
is scheduled with its own frame's settings. A start of frame that would load a bank still kept
is dropped (section Overflow).

Encoders and streams
--------------------

Encoder ``e`` serves stream ``e mod 4`` and is encoder ``j = e / 4`` of that stream. A stream
``s`` has ``k = NUM_ENCODERS / 4 + (s < NUM_ENCODERS mod 4)`` encoders, so ``k`` is 1, 2 or 3.
The ingest deals the beats of each line round-robin: beat ``b`` of a line goes to encoder
``b mod k``. An encoder codes the four samples of a beat (Y0, Cb, Y1, Cr) at one sample a cycle.

A compressed picture must have a width that is a multiple of ``12k`` and at most 3840 pixels.
Each encoder then takes ``P = width / k`` pixels of every line. If ``P`` is at most 1920 the
encoder codes one slice per line range, otherwise it codes two halves of ``P / 2`` pixels each as
separate slices (``P`` must then be a multiple of 24) and keeps a step state and a running count
for each half. A slice covers ``slice_lines`` lines (CODING register), and slice row ``r`` holds
frame lines ``r * slice_lines`` to ``(r + 1) * slice_lines - 1``. The last slice row of a frame
can be shorter. A frame has at most 256 slice rows, so a 2160-line picture needs slices of at
least 9 lines.

Throughput
----------

An encoder takes one sample a cycle, which is one pixel every two cycles, or 500 pixels per
1,000 cycles. The stream with ``k`` encoders takes ``k`` pixels every two cycles. The design must
sustain at least 475 pixels per encoder per 1,000 cycles with always-valid sources, counted after
the first line of the frame. The 5% margin covers the few cycles that a slice start costs. At
``NUM_ENCODERS`` = 4 that is at least 1,900 pixels per 1,000 cycles over the four inputs, and at 8
it would be 3,800.

.. list-table::
   :header-rows: 1

   * - Input
     - Active pixel rate
     - Pixels per cycle needed
     - Encoders per stream
     - Pixels per cycle at 475 per encoder
   * - 4K120 (3840 x 2160)
     - 995.3 Mpixel/s
     - 0.706
     - 2
     - 0.950
   * - 4K60 (3840 x 2160)
     - 497.7 Mpixel/s
     - 0.353
     - 1
     - 0.475

A raw stream takes one beat (two pixels) a cycle and is held back only for the cycle after a start
of frame that cuts a frame (section Raw path).

Encoder coding
==============

The coding is defined bit for bit, so the reference model and the RTL produce the same bytes.

Samples and components
----------------------

Within a slice, the samples are taken in raster order over the encoder's own beats, in the order
Y0, Cb, Y1, Cr of each beat. Y uses index ``p``, the encoder's own pixel index in the slice line.
Cb and Cr use index ``m``, the pair index. Every sample is 10 bits.

Prediction
----------

Prediction uses reconstructed values of the same component in the same slice. With ``a`` the
left neighbour, ``b`` the sample above (previous line of the slice, same index) and ``c`` the
sample above-left, the prediction is the median edge predictor:

* ``min(a, b)`` if ``c >= max(a, b)``
* ``max(a, b)`` if ``c <= min(a, b)``
* ``a + b - c`` otherwise

On the first line of a slice ``b`` and ``c`` are taken equal to ``a``, and the first sample of
each component on that line uses ``a = 512``. At index 0 of any later line ``a`` and ``c`` are
taken equal to ``b``.

Quantizer
---------

The quantizer step ``q`` is a power of two, from 0 to 9, chosen per group of three samples.
With residual ``r = x - pred``:

* magnitude ``m = (|r| + (2^q >> 1)) >> q``, level ``qr = sign(r) * m``
* reconstruction ``clamp(pred + qr * 2^q, 0, 1023)``

Step 15 (SKIP) sends no bits, and the reconstruction equals the prediction.

Prefix code
-----------

A level is folded to ``u = 2 * qr`` for ``qr >= 0`` and ``u = -2 * qr - 1`` otherwise. For
``u < 31`` the code is ``n`` zero bits followed by ``u + 1`` in ``n + 1`` bits, MSB first, with
``n = floor(log2(u + 1))``. For ``u >= 31`` the code is five zero bits followed by ``u`` in 11
bits. No code is longer than 16 bits, so a group is at most 48 bits and an encoder never emits
more than 32 bits in a cycle.

Groups and bit packing
----------------------

A group is three consecutive samples of a slice. A slice line holds a multiple of six samples, so
a group never crosses a line end. Group ``g`` is written as ``pad(g)`` zero bits followed by the
codes of its three samples at ``step(g)``. The first bit of a slice is bit 7 of byte 0. After the
last group the slice is filled with zero bits to exactly its budget of ``B`` bytes, so every
slice is the same length whatever the picture holds. On the coded bus the bytes travel in 32-bit
words with the first byte in bits [7:0]. The last word of a slice carries one to four bytes.

Rate control
============

The rate controller keeps one running count per encoder and half, and decides the step and the
pad of each group from the sizes of the groups before it. The running count tracks a straight
line of ``R / 64`` bits per group. Below the line it adds pad bits, above it it moves to coarser
steps, and near the budget it stops sending codes.

At the start of each slice the controller takes the budget word of the slice row from its
stream's budget SRAM. The word gives ``B`` (budget in bytes) and ``R`` (target bits per group in
units of 1/64 bit). The controller keeps the last word read for each stream, so the other slices
of the row need no second read, and a budget write to that row updates the copy as well, so the
next slice of the row takes the new word. The controller
then sets the count ``C = 0`` and the state ``S = qinit``. Groups 0
to 3 use step ``qinit`` and no pad. After group ``g`` is reported with its size ``z(g)`` (pad
plus code bits), the controller decides group ``g + 4``:

.. code-block:: text

   C       = C + z(g)
   T       = floor((g + 1) * R / 64)
   pending = pad(g+1) + pad(g+2) + pad(g+3)
   E       = C + pending - T

   if E > 96:    S = min(S + 1, qmax)
   elif E < -96: S = max(S - 1, qmin)

   pad = min(-96 - E, 48) if E < -96 else 0
   if C + pending + 192 + pad > 8B: pad = 0

   step(g+4) = S if C + pending + 192 <= 8B else 15
   pad(g+4)  = pad

The decision depends only on the sizes of earlier groups and their pads, never on timing. The
encoder keeps a queue of decided (step, pad) pairs, so an input stall changes when a group is
coded but never which step it uses. If an encoder reaches group ``g + 4`` before its decision has
arrived it waits, which cannot happen at one sample a cycle.

Why the decision steers group g + 4
-----------------------------------

A group takes three cycles. The size of group ``g`` is registered at edge 0 of the rate loop
(below) at least one cycle after its last sample is quantized, and the decision reaches the step
register at edge 6. Groups ``g + 1`` and ``g + 2`` have been quantized by then and group
``g + 3`` has started, so the first group a decision can steer is ``g + 4``. The reserve of 192
bits is four largest groups (4 x 48): three in flight (``g + 1`` to ``g + 3``) and group
``g + 4`` itself.

Smallest legal budget
---------------------

A slice never exceeds its budget if ``B`` is at least 24 bytes. Groups 0 to 3 are coded before
any decision, at up to 48 bits each, so they need 192 bits, which is 24 bytes. Every later group
``h`` that is not SKIP was allowed by the decision after group ``h - 4``. That decision found
``C + pending + 192 + pad(h) <= 8B``, and the bits of groups up to ``h`` are at most ``C``, the
pads of groups ``h - 3`` to ``h - 1``, three groups of 48 bits, 48 bits for ``h`` itself and
``pad(h)``. A SKIP group adds no bits. By induction the coded bits never exceed ``8B``, and the
final filler takes the slice to exactly ``B`` bytes. The rate controller must not be given a
budget below 24 bytes.

Choosing the target
-------------------

``R`` sets where the count should be at the end of the slice. If ``G`` is the number of groups in
a slice, ``R = floor(64 * (8B - 192) / G)`` puts the line 192 bits below the budget at the last
group, so the final filler is small. A smaller ``R`` leaves more of the slice as filler.

Distance from the line
----------------------

Take ``E`` from the rule above, the count with its pending pads against the line. From one report
to the next, ``E`` gains the code bits of group ``g + 1`` and the pad just decided for group
``g + 4``, and loses one step of the line, which is at most ``ceil(R / 64)`` bits. A group that is
not skipped takes at least 3 bits, one per sample, and below -96 the pad lifts ``E`` by up to 48
bits. If ``R`` is at most 3264 (51 bits per group), the count can therefore never fall further
than

.. code-block:: text

   E >= -(93 + ceil(R / 64))

This holds in every slice in which no group is skipped and ``R`` is at most the value that the
target rule gives, because the budget test then never removes a pad. The bits written up to
group ``g + 3`` are at least ``T(g) - 93 - ceil(R / 64)``. A flat picture sits on this bound
(-99 bits at 4 bits per pixel) and fills its slice with pads. Above ``R`` = 3264 a flat picture
falls behind the line by up to ``ceil(R / 64) - 51`` bits per group.

Above the line the state rises one step per group, and each step reaches the group four later.
The largest group at each step is:

.. list-table::
   :header-rows: 1

   * - Step
     - 0 to 6
     - 7
     - 8
     - 9
   * - Largest group (bits)
     - 48
     - 27
     - 21
     - 15

If ``R / 64`` is at least the largest group at ``qmax``, the count comes back to the line once the
step has reached ``qmax``. Otherwise detailed content can hold the count above the line until the
reserve stops it, so that the rest of the slice is skipped and no bit is written past ``8B``. At
4 bits per pixel ``R / 64`` is about 6 bits, so this is the normal case for noise, and with
``qmax`` below 7 any step can take 48-bit groups. The packets of such a slice are complete early
and wait for their due times in the stream's slots.

Rate loop
---------

The loop from a group's size to the quantizer step of the group it steers is six cycles, fixed by
the architecture. The rate bus has no station, so every encoder lies within about 200 um of the
rate controller. The controller keeps one accumulator per encoder and half, so all encoders can
report in the same cycle with no arbitration.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register
   * - 0
     - encoder
     - group size
   * - 1
     - encoder end of the rate bus
     - up-link register
   * - 2
     - rate controller
     - input register
   * - 3
     - rate controller
     - running count updated
   * - 4
     - rate controller
     - decision out register
   * - 5
     - encoder end of the rate bus
     - down-link register
   * - 6
     - encoder
     - step register

The loop length is the number of the edge at which the step register is loaded, counting the
edge that registers the size as edge 0. It must be at most 6 in every run, and the LATENCY
register records the longest seen. The budget read at the slice start is outside the loop.

Line store
==========

An encoder keeps the previous reconstructed line of its slice in 256x64 SRAMs. One 64-bit word
holds three pixels of 20 bits (Y and the chroma sample of that pixel). Per three pixels the
encoder reads one word and writes one word back in place, two accesses in six cycles on a single
port. Each stream has six macros whatever its encoder count, so every value of
``NUM_ENCODERS`` uses the same 24 macros.

.. list-table::
   :header-rows: 1

   * - Encoders per stream
     - Pixels per encoder line
     - Macros per encoder
     - Pixels held
   * - 1
     - 3840
     - 6
     - 4608
   * - 2
     - 1920
     - 3
     - 2304
   * - 3
     - 1280
     - 2
     - 1536

Raw path
========

A raw beat is packed as one 5-byte pgroup. The pgroup packer keeps one open 16-byte word and
writes it to the packet buffer after every beat that changes it, filled or not, and rewrites it
as it fills. That way every byte is in the buffer within seven cycles of its beat. A beat that
crosses a word boundary writes two words in one cycle. Word ``w`` of a slot lies in bank
``w mod 3``, so the two writes never meet on one macro.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
   * - 0
     - ingest register at the west edge (beat accepted)
   * - 1
     - video bus station A
   * - 2
     - video bus station B
   * - 3
     - pgroup packer input, under the stream's own banks
   * - 4
     - open word register (the beat's five bytes placed)
   * - 5
     - bank write register at the SRAM pins
   * - 6
     - SRAM write

The raw path length is the number of the edge at which the SRAM performs the write. The design
value is 6 and the limit is 7. The LATENCY register records the longest seen.

A start of frame that cuts a frame sends an abort token down the video bus ahead of its own beat,
and the token uses the spare cycle. While the stream is raw, the ingest holds ``tready`` low for
one cycle after such a start of frame, so that its queue is empty again before the next beat.
A second cut right behind the first then also meets the limit.

Packets
=======

Packet buffer
-------------

Each stream has eight slots of 1,536 bytes (96 words of 16 bytes) spread over its three
256x128 banks. Word ``w`` of slot ``n`` is at address ``32n + floor(w / 3)`` of bank
``w mod 3``. A packet's payload (payload header and data) starts at word 0 of its slot. A packer
takes the lowest free slot when a packet starts, and completed packets join a queue in the order
they complete. The transmit unit sends them in that order and frees the slot once it has read it.

Writes always win a bank, so the raw path never waits. A transmit read waits until its bank is
free. The read side keeps two words of each bank ahead of the output: one in the bank's prefetch
entry, and one in the read register of the bank's SRAM wrapper, which loads only after a read and
so holds its word through later writes until the entry takes it. A read is issued while fewer than
two of the bank's words are buffered or on their way, not counting an entry that is sent in that
cycle. A read returns its word three cycles after it is issued, and the read chain takes a word
every two cycles, so each bank's next word is needed six cycles after its last one. With two words
ahead, a bank can be busy with writes for about nine cycles after a word is taken before the
output runs dry, or up to 14 if the burst starts just after a word is taken. A raw stream at one
beat a cycle writes each word two to four times in a row. The longest runs of writes to one bank
are 4 cycles inside a packet, 6 at a packet boundary and 7 after a frame cut, and 14 or more with
packets of two to nine pgroups, whose word 0 falls in bank 0 every two cycles while slots are
free. The sweep below found no drop in any of these.

The sweep runs the pgroup packer, all four packet buffers, the shaper, the transmit unit and the
MAC output together. It sends one line of a raw frame with 85, 240 or 290 pgroups a packet,
then, after a gap of 0 to 60 cycles, a raw frame at one beat a cycle with 1 to 30 pgroups a
packet and widths of 2 to 1,920 pixels, with ``mac_tready`` always high or low one cycle in four.
The read side drops ``mac_tvalid`` in none of 10,416 cases.

Overflow
--------

If a packet must start and no slot is free, the rest of that frame is dropped for the stream,
all its slices included. The overflow bit of the stream is set, and the stream resumes at its
next start of frame. Packets completed before the overflow are still sent. An open slice of the
dropped frame gives its slot back unsent, so only whole packets of the frame are sent. The last
packet of a compressed frame completed before the overflow carries the RTP marker, unless a later
late mark of the stream takes it over (section Frame marker and early start of frame), and a raw
frame that overflows has no marked packet. A frame is dropped whole if none of its packets had
closed when the overflow came. The link never stalls the encoders or the scaler.

A start of frame is also dropped with the rest of its frame while the frame two before it still
holds its settings bank, because the shaper has not yet scheduled that frame's first packet and
no packer has dropped it whole. Its beats are taken at one a cycle and discarded, with ``tready``
high and no marker error, and the stream's overflow bit is set. A raw frame dropped whole for want
of a slot frees its bank for a start of frame transferred at the seventh edge after its own or
later. With TRO below a frame period and the MAC at the link rate no frame is dropped this way.

Raw payload (ST 2110-20)
------------------------

A raw payload is an 8-byte header followed by pgroups of one line. You set the number of
pgroups per packet (1 to 290), and a line is cut into packets of that many pgroups, the last one
shorter.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0, 1
     - Extended sequence number, bits [31:16] (filled by the transmit unit)
   * - 2, 3
     - Data length in bytes
   * - 4, 5
     - F = 0 (bit 15) and line number (frame line, from 0)
   * - 6, 7
     - C = 0 (bit 15) and pixel offset of the packet's first pixel in the line
   * - 8 on
     - pgroups

A pgroup holds one beat as five bytes: ``Cb[9:2]``, ``{Cb[1:0], Y0[9:4]}``,
``{Y0[3:0], Cr[9:6]}``, ``{Cr[5:0], Y1[9:8]}``, ``Y1[7:0]``.

Compressed payload (ST 2110-22)
-------------------------------

A compressed payload is an 8-byte header followed by coded bytes of one slice. You set the coded
bytes per packet (1 to 1452). A slice of ``B`` bytes is sent in ``ceil(B / coded_bytes)``
packets, all full but the last. Because each slice is exactly ``B`` bytes, the number of packets
of a frame is fixed by the settings, and the shaper can space them evenly.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0, 1
     - Extended sequence number, bits [31:16] (filled by the transmit unit)
   * - 2
     - bit 7 first packet of the slice, bit 6 last packet of the slice, bits [3:2] encoder index
       within the stream, bit 1 half, other bits 0
   * - 3
     - Slice row
   * - 4, 5
     - Packet index within the slice, big endian
   * - 6, 7
     - Coded bytes in this packet, big endian
   * - 8 on
     - Coded bytes

Slices of one stream are coded in parallel, one per encoder and half. Each open slice has its own
open word and its own slot, and the header names encoder, half, row and packet index, so a
receiver can put the packets of interleaved slices back in order. Packets are sent in the order
they complete.

Frame marker and early start of frame
-------------------------------------

The RTP marker bit is set on the last packet of a frame. For raw that is the last packet of the
last line. For compressed it is the packet that closes the frame's last open slice.

A start of frame that arrives before the frame's last beat cuts the frame short. The ingest then
sends an abort token down the video bus ahead of the new frame. Raw packing commits the partial
packet with its true length and sets the marker on it. A cut exactly at a packet boundary, which
includes a line end, leaves no packet open, and the marker then goes on the packet that closed
last. Each open compressed slice is closed by its final filler, so it still has ``B`` bytes and
``ceil(B / coded_bytes)`` packets.
If the start of frame arrives in the middle of a line, each open slice, including one of a row that
the partial line has opened, codes the samples of that line that its encoder has taken before its
filler, so its last group can hold fewer than three samples. A slice of the partial row whose
encoder or half has taken no sample of it is not opened and sends nothing.

A raw packet that closes inside a line could still turn out to be the frame's last packet, so the
pgroup packer holds its commit until the next word of the stream arrives. A beat of the same
frame releases it unmarked, and the abort token releases it with the marker. At one beat a cycle
the next beat arrives in time, and the commit is not delayed. A packet that closes with its line
is committed at once, so a pause of the source between lines, such as line blanking or a source
that sends each line in a burst, never delays it. A compressed packet is committed as soon as it
closes.

Every encoder and half flags its last slice of a frame, in the last slice row or closed by a cut.
The coded packer counts the slice ends of the newest slice row, flagged or not, and the row is the
frame's last once one of its slices carries the flag. The close that completes the count for that
row (``k`` slices, or two for one encoder with halves) carries the marker. A frame that ends
normally, and a frame cut after every slice of its row has started, is therefore marked exactly,
including a cut that comes after some slices of the row have already ended.

Some packets are marked late, after they were committed:

* a raw frame cut at a line end, which finds no packet open or held, so the packer marks the
  frame's newest packet
* a compressed frame cut before every slice of its row had started, whose last packet is marked
  three cycles after every encoder has ended the frame
* a compressed frame that overflows, whose last completed packet is marked after the overflow

A late mark names the packet by its push into the stream's queue, counted modulo 32, which equals
the low five bits of its RTP sequence number. It reaches the packet in the commit stages, and
further on the MAC output sets the marker bit of the packet's last header word while that word
waits in the output buffer. The marker byte goes out in the sixth beat of the packet, at least
five beats after the first. A raw cut's mark is in place about six cycles after the start of
frame is accepted, so the line's last packet carries the marker if its first MAC beat comes more
than 32 cycles after that acceptance. A compressed frame's late mark reaches its last packet if
its first MAC beat comes more than ``W + 32`` cycles after the start of frame, with ``W`` from
section Mode changes. A packet that left earlier is unmarked, and no packet of its frame carries
the marker. One late mark is kept per stream: a second one before the first is applied takes it
over, and the first frame then ends unmarked.

Headers and output
==================

The transmit unit builds each Ethernet frame from the stream's 64-byte header image (two entries
of the template SRAM) and the slot. It sends bytes 0 to 53 of the image (Ethernet, IPv4, UDP and
RTP headers) followed by the payload, with the lengths, the IPv4 checksum, the marker, the
sequence number and the timestamp filled in. The field positions are given in *Elblag-VTX ports
and registers*, section MAC output. The transmit unit reads both entries in the two cycles after
it takes a packet from the shaper and keeps them in flops, so that APB accesses can use the
template memory while the packet waits for the MAC. The sequence number is a 32-bit counter per
stream, zero after reset, that counts the packets sent. Its low half goes in the RTP header and its high half
in the first two payload bytes.

Shaper and RTP timestamp
========================

Each stream has a frame time ``F(n)``. ``F(0)`` is the start time you program (START registers),
as frame 0 takes it, and each later frame time adds the frame period of FRAME_NS nanoseconds and
FRAME_FRAC/65536 nanoseconds, as that frame takes it. A write to START therefore takes effect at
the next restart. The sum is kept with 16 fraction bits, and ``F(n)`` drops the fraction. Here
and in the due times below, nanoseconds carry into seconds at 10^9.

Frames are numbered in the order in which their first packets reach the shaper. Frame 0 is the
first frame after a reset to get there, or the first frame of a restart (section Mode changes),
and every later frame of the stream that gets there adds one. A frame that the ingest took before
a MODE write keeps its number in the old sequence, even when its first packet reaches the shaper
after the write. A frame whose packets were all dropped gets no number.

The ingest marks the first frame of each restart with a restart bit, and the shaper numbers
again from the frame that carries it. If that frame is dropped whole, in the ingest or for want
of a slot, the stream's next frame carries the bit instead, so the first frame sent after a
restart is frame 0 at the START that it was taken with.

Packet ``j`` of frame ``n`` (counted from 0 in send order) is due at
``F(n) + TRO + floor(j * TRS / 256)`` nanoseconds. The shaper sends a packet once ``ptp_time``
has reached its due time and the output is free. Among streams with a packet due it goes
round-robin, starting after the stream it served last, and a stream counts as served when the
shaper picks its packet. While the due time of a stream's next packet, or its frame's timestamp,
is still being worked out, no stream after it in the round is picked. A packet is never sent
before it is due. With the output idle, the first beat of a packet leaves at most 111 cycles after
the later of its due time and its completion.

The RTP timestamp of frame ``n`` is ``(sec(F(n)) * 90000 + floor(ns(F(n)) * 9 / 100000)) mod
2^32``, the 90 kHz media clock at the frame time.

Settings for a compressed stream
--------------------------------

A compressed packet is ready for the shaper once its last byte is in its slot. A compressed
frame has a fixed number of packets ``N``, the sum over its slice rows of
``k * h * ceil(B / coded_bytes)``, because each row has ``k * h`` slices of ``B`` bytes. If a
line arrives every ``Tline`` ns and the frame has ``H`` lines, set TRS to
``256 * H * Tline / N``, set the frame period to the line time times the lines of the frame
including its blanking, and program the first frame time at the first beat of the first frame.

The input of a line runs ahead of this straight schedule, because blanking follows the active
pixels, and the count follows the line. The ``k * h`` slices of a row finish their packets
together, so packet ``j`` is complete by ``(j + k * h) * TRS`` after its frame time plus a coding
delay. The delay is the lag below the line (``93 +
ceil(R / 64)`` bits and three groups), the 192 bits by which the line ends below the budget, and
16 cycles through the encoder pipeline, the coded merge, the coded packer and the commit. At 4
bits per pixel (``R`` near 381) that is 52 groups and 16 cycles, about 122 ns. Set TRO to
``k * h`` TRS plus 250 ns, and every packet will leave within the schedule margin below.

Settings for a raw stream
-------------------------

Set TRS, the frame period and the first frame time as for a compressed stream, with ``N`` the
raw frame's packet count, the lines times ``ceil(width / 2 / pgroups)``. A raw packet is complete
a few cycles after its last beat, so TRO needs one TRS plus the raw path, and no allowance for the
source's pauses between lines. A source that pauses inside a line, after a packet has closed
there, delays that packet by the pause, and TRO must allow for the longest such pause. A line that
the source starts later than its slot delays its own packets by the lateness.

Schedule margin
---------------

When all four streams have a packet due at once, the last one waits while three packets go
ahead of it. The longest frame is 1,514 bytes (54 header bytes and a payload of 1,460). With the
frame check sequence, preamble and inter-packet gap that is 1,538 bytes on the wire, 492 ns at
25 Gb/s, or 694 cycles. Three such packets take 1.48 us (2,082 cycles). A packet therefore
leaves up to 1.48 us after its due time when the packet was complete and the MAC takes beats at
the link rate. The due times must be that much ahead of the receiver's read schedule, so you should
set TRO 1.48 us ahead of the read time of the first packet that the ST 2110-21 model gives.

Mode changes
============

A write to a stream's MODE register, even with the value it already holds, restarts the stream.
After the last beat of the frame in progress, the ingest holds ``tready`` low until that frame
has drained from the encoders, the coded merge and bus, the coded packer and the video bus. Only
then can the next start-of-frame beat be accepted, so a stream's ring of slots never has two
writers. That frame is the first of the restart and takes the new mode, and the shaper numbers
it frame 0.

A write lands at the ``clk`` edge at which MODE takes the new value. The ingest decides
``tready`` a cycle ahead, so it can hold a start of frame back only from the second edge after
the landing. For a start of frame transferred at edge ``L + d``, where ``L`` is the landing edge:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Case
     - ``d <= 0``
     - ``d = 1``
     - ``d >= 2``
   * - Previous frame ended, stream on before and after
     - Frame in the old mode, old numbering. The next start of frame waits for its drain and is
       frame 0 in the new mode.
     - Dropped with the rest of its frame. The next start of frame waits for the drain and is
       frame 0 in the new mode.
     - Held back by ``tready`` until the previous frame has drained, then frame 0 in the new
       mode. No wait if it has drained already.
   * - Previous frame still running (a cut)
     - An ordinary cut. The old frame is closed by its abort token and the new one starts in the
       old mode. The restart waits for the next start of frame.
     - The old frame is closed by its abort token and the new one is dropped. The stream starts
       again at the next start of frame, after the drain, as frame 0.
     - As for ``d = 1``.
   * - Stream off before the write
     - Ignored with the rest of its frame. The next start of frame is frame 0.
     - Ignored with the rest of its frame. The next start of frame is frame 0.
     - Frame 0 in the new mode.
   * - Stream off after the write
     - Frame in the old mode. The stream is off from the next start of frame.
     - Ignored with the rest of its frame.
     - Ignored with the rest of its frame.

A frame in the old mode at ``d <= 0`` can be a raw frame of one beat, which ends on its own start
of frame. The write is then still pending, so the start of frame after it waits for the drain as
after any other frame. The other settings are taken at the accepting edge as section Settings of a
frame gives. A write of another register never restarts the stream.

The wait starts when the last beat of the previous frame is accepted. Its length ``W`` in cycles
is bounded by the terms below, where ``k`` is the old frame's encoder count, ``h`` its halves per
line (1 or 2), and ``B_last`` and ``B_prev`` the budgets in bytes of its last slice row and of the
row before it. ``k * h`` is at most 3.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Cycles
   * - Beats left in the ingest queue (3), both video stations (2 each) and one encoder's input
       buffer with the beat it is coding (4), coded at four cycles a beat
     - 44
   * - Encoder pipeline from the last sample to the bit packer
     - 8
   * - Final fillers of the last slice row, and of the row before it when the last row holds at
       most 10 beats per encoder, four bytes a cycle on the one coded bus
     - ``k * h * (ceil(B_last / 4) + ceil(B_prev / 4))``
   * - Last partial words and the end-of-frame word of each slice of those rows
     - ``4 * k * h``
   * - Coded merge, coded station, coded packer and commit
     - 8
   * - Idle flags back to the ingest and its ``tready`` register
     - 4

So ``W <= 64 + k * h * (ceil(B_last / 4) + ceil(B_prev / 4) + 4)`` cycles. A raw frame drains
within its raw path, and the wait after it is at most 16 cycles.

The row before the last still matters because an encoder's bit packer takes no code while it
writes a slice's fillers, and the beats behind it wait in the buffers. The ingest queue (3 beats),
the two video stations (2 each), and an encoder's input buffer, beat register and four samples in
its pipeline (one beat each) hold at most 10 beats of one encoder. A short last row can therefore
be taken whole while the row before it is still being filled. Every slice row holds at least 6
beats per encoder, so two rows never fit in those buffers, and no earlier row can still be filling
when the last beat is taken.

A row's filler is at most its budget, and with ``R`` chosen as above it is a few tens of bytes
unless the frame was cut short. The encoder input buffer and
the pipeline terms are design limits that the encoder must meet.

A frame cut short before a mode change is closed by the abort token first, so the drain always
ends. The frame whose start of frame cut it short is dropped while the mode change waits, and the
stream starts again at the next start of frame.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
     - Signal pins
     - Power (estimate)
   * - ``fakeram_256x64``
     - 24
     - line store, six per stream
     - 16.72 x 42.0
     - 139
     - 1.2 mW
   * - ``fakeram_256x128``
     - 12
     - packet buffers, three banks per stream
     - 16.72 x 84.0
     - 267
     - 2.0 mW
   * - ``fakeram7_256x32``
     - 4
     - slice budgets, one word per slice row
     - 8.36 x 42.0
     - 75
     - 0.8 mW
   * - ``fakeram7_64x256``
     - 1
     - header templates, 16 entries per stream
     - 33.25 x 46.8
     - 521
     - 1.5 mW

Read access is 218 ps, derated by 10% because the macros have a typical view only. Every
wrapper drives address, data and enables from flops beside the macro pins and registers the read
data in flops beside the pins, with no logic in between. A request presented to a wrapper in
cycle ``t`` is registered at edge ``t + 1``, performed by the macro at edge ``t + 2``, and its
read data is valid in cycle ``t + 3``. The project writes its own simulation models of the four
macros, because ``fakeram7_64x256`` ships none and the kit's models of the others OR the data on
write.

Floorplan
=========

The block is a 6:1 strip between the video front end on the north and the CPU and DDR subsystem
on the south. Video enters at the west short edge, and the MAC is past the east short edge. The
north edge has no signal pins.

Outline
-------

The outline is fixed. It was derived at RTL freeze from the placed cell area of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan estimate
     - Fixed at RTL freeze
   * - Macro area (24 x 702.2 + 12 x 1404.5 + 4 x 351.1 + 1 x 1556.1 um2)
     - 36,670 um2
     - 36,668 um2
   * - Standard cells and taps, placed
     - 10,000 um2 (about 80,000 cells)
     - 20,594 um2 (104,615 cells after synthesis of the RTL at freeze, ``NUM_ENCODERS`` = 4)
   * - Core area at 62% utilization
     - 75,300 um2
     - 92,358 um2
   * - Core at 6:1 (height ``sqrt(area / 6)``, in whole rows and sites)
     - 672 um x 112 um
     - 743.634 um x 124.2 um (13,771 sites by 460 rows)
   * - Die, 1.08 um outside the core on every side
     -
     - 745.794 um x 126.36 um (94,238 um2)

The macro rows need 84 um of height: two 42 um line-store rows with the encoder channel between
them, and the 84 um packet-buffer row with a band below it. The fixed height leaves a 40 um channel
and band. Region widths below are given for the planned 672 um and stretch in proportion to the
core width.

RTL freeze
----------

The RTL is frozen at commit 66bbd67. From then on an RTL change needs a reason from a sign-off or
run report, a review row or a failing test, and that reason is named in its commit.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - x (um)
     - Contents
     - Width
   * - 0 to 15
     - Ingest registers at the west pins
     - 15
   * - 15 to 175
     - Encoder tiles of streams 0 and 1
     - 2 x 80
   * - 175 to 210
     - Rate controller, register file and APB bridge, no macro
     - 35
   * - 210 to 370
     - Encoder tiles of streams 2 and 3
     - 2 x 80
   * - 370 to 415
     - Template SRAM on the north edge, header logic below it
     - 33.25 macro, 11.75 pin channel
   * - 415 to 655
     - Packet buffers on the north edge, stream 0 westmost. Packers, bank logic, read chain
       stages, shaper and media clock in the band below
     - 12 x 16.72 macros, 6 channels of 6.56
   * - 655 to 672
     - Output stage at the east pins, no macro
     - 17

An encoder tile is 80 um wide. Its north row holds three line SRAMs (50.16 um) flush with the
north edge. Its south row holds the other three and the stream's budget SRAM (58.52 um) flush
with the south edge. The encoder logic fills the 28 um channel between the rows. The rate
controller sits in the middle of the four tiles, so no encoder is more than about 200 um from it.

The north macro row sets the length of the strip. It holds 434.5 um of macros (12 line SRAMs,
the template and 12 packet-buffer banks), and the pin channels, the ingest, the rate controller
region and the output stage make up the rest of the 672 um.

Macro placement
---------------

Every macro has its pins on one short side (the west edge in R0). Macros are placed unrotated
(R0, MX, MY or R180) with the pin side toward logic, and mirrored pairs share one pin channel,
MY on the west of the channel and R0 on the east. The pin channel holds the wrapper's flops and
the hold buffers. Macros block M1 to M4, so long horizontal buses cross them on M6 and turn on M5
and M7.

The floorplan script finds macros by instance path. Encoder ``e`` is ``u_enc_<e>`` and its line
SRAMs are ``u_enc_<e>/u_line_ram_<i>/u_macro``. The budget SRAMs are
``u_rate_ctrl/u_budget_ram_<s>/u_macro``, the banks ``u_pbuf_<s>/u_bank_<b>/u_macro`` and the
template ``u_transmit/u_template_ram/u_macro``.

Port registers
--------------

Every register that takes a ``clk`` port straight from its pin, or drives one, is placed at that
pin. The floorplan script finds them by following each port through buffers (and, for an output,
its reset gate) and puts them in an inclusive region box, which the placer keeps them in while
other cells may join them.

.. list-table::
   :header-rows: 1

   * - Box
     - Registers
     - Area
   * - West
     - The video input registers and ``vid{s}_tready``, and the rest of each ingest but its
       settings banks (``bank_held`` and ``regs_snapshot``)
     - The first 15 um of the core, full height
   * - East
     - The ``mac_*`` output registers
     - The last 15 um of the core, full height
   * - South
     - The PTP time registers of the shaper
     - Under the packet buffers, from the core's south edge to 1.08 um below the banks

The ingest goes with its port registers because ``tready`` is decided within the cycle from the
pins, through the ingest's frame state and queue count. Its settings banks feed every unit of the
stream and are left to the placer.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - West
     - ``vid{s}_tdata[39:0]``, ``vid{s}_tuser[1:0]``, ``vid{s}_tvalid``, ``vid{s}_tready``
     - 176
     - Anywhere on the west edge, M4; the pin placer orders them (in r10 the streams interleave
       over y 0.7 to 125.5 um)
   * - East
     - ``mac_*``
     - 75
     - Anywhere on the east edge, M4; the pin placer orders them (in r10 y 96.7 to 124.6 um)
   * - South
     - ``ptp_time[79:0]``
     - 80
     - Under the packet buffers, 415 to 655 um, M5 (in r10 x 460.4 to 475.5 um)
   * - South
     - APB (85), ``irq``, ``pclk``, ``rst_n``, ``prst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 123
     - Rate controller region, 175 to 210 um (0.28 um pitch), M5
   * - South
     - ``clk``
     - 1
     - Middle of the strip, x = 336 um
   * - North
     - none
     - 0
     -

The south edge has 204 signal pins in all. Power pins are the M7 straps.

Long buses
----------

A repeated M6 wire crosses about 1,000 um in one cycle at the slow corner. A station is placed
where a segment exceeds about 300 um or carries logic.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Length
     - Stations
   * - Video bus, per stream
     - 51 bits (40 data, four markers, two destination bits, parity and a 4-bit stamp) and handshake
     - ingest, past the stream's tile, to its packers
     - up to 600 um
     - 2
   * - Coded bus, per stream
     - 32 bits, tags and handshake
     - tile to the coded packer
     - up to 400 um
     - 1
   * - Rate bus, per encoder
     - about 10 bits up, 24 down
     - tile to rate controller
     - up to 200 um
     - none
   * - Read chain
     - 128 bits and handshake
     - transmit head through each stream's stage to the output
     - about 290 um
     - one per stream
   * - Register fanout
     - per-stream settings
     - register file to the ingests and every unit
     - up to 470 um
     - one per region

The bus plan gives each bus its stations, layers and routed worst slack from the routed design.

Clocking
========

``clk`` enters on the south edge at the middle of the strip. A balanced trunk on M6 and M7
splits three times to eight taps at x = 42, 126, 210, 294, 378, 462, 546 and 630 um, one every
84 um. Every path from the pin to a tap has the same 294 um of trunk (168, 84 and 42 um), and the
tree below each tap serves its 84 um of strip. The port registers at both short edges must stay
within 30 ps of the mean clock arrival at the registers, and port budgets are counted from that
mean arrival.

The SRAM clock pins join the register tree but are tapped about 10 ps early (estimate). A flop
beside a macro pin is about 10 ps short of the macro's 50 ps input hold plus uncertainty at the
fast corner, and the early tap with hold buffers in the pin channels makes up the difference.

Each encoder, pgroup packer and coded packer has its own clock gate (``u_cg_enc_<e>``,
``u_cg_pgroup_<s>``, ``u_cg_coded_<s>``). A gate's enable is the unit's functional enable or
its reset. The functional enable stays on until the unit's pipeline is empty, so a unit always
finishes its last slice or packet before its clock stops.

``pclk`` has a small tree of its own in the rate controller region. Flops and clock buffers are
RVT or LVT. SLVT is used only on critical paths, for at most 35% of cells.

Power grid
==========

The block grid has M1 and M2 rails on the cell rows, M5 and M6 straps, and M7 straps as the top
layer and the block's power pins. M8 and M9 belong to the chip grid. The M7 straps run north to
south with one VDD and one VSS strap every 10.8 um, 69 pairs over the strip. Static IR drop is
judged with sources where the chip's M8 straps cross the block's M7 straps. The source pitch and
the share of the IR-drop limit are set out in *Elblag-VTX integration notes*.

The macros take 57.5 mW in all (estimate, from the per-macro figures above). The north row of
packet buffers draws 24 mW of it within 240 um, so the M5 and M6 straps run at their densest
over the east region.

Test
====

Every register is scanned, in 16 chains. Chains 0 to
14 are on ``clk`` and chain 15 is on ``pclk``. The chains are stitched by location after global
placement, with chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``. No chain ends on the first
stage of a synchronizer. In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is held high.

The reset synchronizers are scanned like the rest. Their flops have no reset, and with
``test_mode`` high each synchronizer's output follows its pin, so shifting through them changes no
reset. The clock gates take their test enable from ``scan_en``.

Resets
======

Every register of the ``clk`` domain uses a synchronous active-high reset ``rst``. ``rst_n`` is
synchronized on assertion and release by ``vtx_reset_sync`` (two flops) and reaches each unit
through a fanout register of its own. Every unit gets ``rst`` at the same depth, so counters that
it clears agree from cycle to cycle across units. ``vid{s}_tready`` and ``mac_tvalid`` come from
``clk`` flops that ``rst`` clears. The ``tready`` flops are also cleared straight from the
synchronizer, one stage ahead of the ingest, so ``tready`` is already low in the first cycle in
which the ingest's ``rst`` is high. A beat is then never taken into an ingest that is in reset,
and the scaler sees ``tready`` fall only at a ``clk`` edge. ``prst_n`` is synchronized the same way in ``pclk`` and resets
the ``pclk`` side of the bridge and the interrupt flop directly.

The clock side of the APB bridge finishes any handshake in progress whatever ``rst_n`` does, and
answers every request that reaches it while the core is in reset with an error and zero data.
Its handshake state is cleared by ``rst`` only while no handshake is in progress. It also takes
``prst_n`` through a synchronizer of its own in ``clk`` and takes no new request while that copy
is low. At power-up the core can leave reset before the ``pclk`` side has cleared its request,
which is unknown until then, so without this the core could start a command that no access asked
for.

Length of rst_n
---------------

The worst case from the fall of ``rst_n`` to every register in reset is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Capture by the first synchronizer flop, one cycle lost to metastability
     - 2
   * - Second synchronizer flop
     - 1
   * - Fanout register of the unit
     - 1
   * - First edge at the units and port flops, gated units included
     - 1
   * - Total, every register cleared and both ports low
     - 5

A gated unit is cleared at the same edge as the others, because ``rst`` opens its gate in the
cycle in which it arrives. The release takes the same path, so every register sees ``rst`` for
as many cycles as the pin was low, less at most one. ``rst_n`` must stay low until the block's
ports have dropped, because the MAC's transmit input is reset from the same pin and must still be
in reset after ``mac_tvalid`` has fallen. That needs 5 cycles.

The minimum length of ``rst_n`` is 16 ``clk`` cycles. The margin over the 5 cycles above lets the
reset fanout gain pipeline stages at layout, and lets the chip top reset the MAC's input through
a synchronizer of its own, with no change to this specification. The core leaves reset at most 4
cycles after ``rst_n`` rises.

Length of prst_n
----------------

``prst_n`` must reach the ``pclk`` side of the bridge and the interrupt flop. It needs 2 cycles
to be captured by the first synchronizer flop (one lost to metastability), 1 for the second flop
and 1 edge to clear the ``pclk`` registers, which take it with no fanout stage. The minimum
length of ``prst_n`` is therefore 4 ``pclk`` cycles. The four-phase handshake needs no extra
length, because after reset the ``pclk`` side starts a new request only once it sees the
acknowledge low.

SRAM contents are not reset. Budgets and templates written before a reset are still in place
after it.
