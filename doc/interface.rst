=================================
Elblag-VTX ports and registers
=================================

Elblag-VTX has four video inputs and one MAC output on ``clk`` (709 ps), and an APB register
port and an interrupt on ``pclk`` (10 ns, asynchronous to ``clk``). Every register is in the
``clk`` domain behind an APB bridge. The content of the packets and the time at which each one
is sent are specified in *Elblag-VTX specification*, sections Packets, Headers and output, and
Shaper and RTP timestamp.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - Main clock, 1.41 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - Main reset, active low
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz
   * - ``prst_n``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``vid{s}_tdata``, s = 0 to 3
     - 40
     - in
     - ``clk``
     - Two 4:2:2 pixels, bits [9:0] Y0, [19:10] Cb, [29:20] Y1, [39:30] Cr. Y0 is the left pixel
   * - ``vid{s}_tuser``
     - 2
     - in
     - ``clk``
     - Bit 0 start of frame (first beat of a frame), bit 1 end of line (last beat of a line)
   * - ``vid{s}_tvalid``
     - 1
     - in
     - ``clk``
     - Beat valid
   * - ``vid{s}_tready``
     - 1
     - out
     - ``clk``
     - Beat accepted, from a flop
   * - ``mac_tdata``
     - 64
     - out
     - ``clk``
     - Frame bytes, byte ``i`` of a beat in bits ``[8i+7:8i]``
   * - ``mac_tkeep``
     - 8
     - out
     - ``clk``
     - Valid bytes, contiguous from bit 0
   * - ``mac_tlast``
     - 1
     - out
     - ``clk``
     - Last beat of a frame
   * - ``mac_tvalid``
     - 1
     - out
     - ``clk``
     - Beat valid, from a flop
   * - ``mac_tready``
     - 1
     - in
     - ``clk``
     - MAC takes the beat
   * - ``ptp_time``
     - 80
     - in
     - ``clk``
     - PTP time, bits [79:32] seconds, [31:0] nanoseconds (0 to 999,999,999)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - 16
     - in
     - ``pclk``
     - Byte address
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - Access done
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - Access failed, valid with ``apb_pready``
   * - ``irq``
     - 1
     - out
     - ``pclk``
     - Interrupt, level, active high
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - Bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     -
     - Scan chains, chain 15 on ``pclk``, the others on ``clk``

The parameter ``NUM_ENCODERS`` (4 to 10, released value 4) sets the number of slice encoders.
Encoder ``e`` serves stream ``e mod 4``.

Video input
===========

Each video input is an AXI4-Stream sink. A beat is transferred at a ``clk`` edge where
``tvalid`` and ``tready`` are both high. ``tready`` comes from a flop and can be high while
``tvalid`` is low. The source must not wait for ``tready`` before asserting ``tvalid``.

``tready`` depends on the stream's mode:

.. list-table::
   :header-rows: 1

   * - State
     - ``tready``
     - Beats
   * - In reset
     - low
     - none taken
   * - Off (MODE 0 or 3)
     - high
     - discarded, not checked
   * - Raw (MODE 1)
     - high, but low for one cycle after a start of frame that cuts a frame
     - taken at one a cycle, except in that cycle
   * - Compressed (MODE 2)
     - high when the encoder due the beat can take it
     - taken at up to ``k`` pixels every two cycles on average
   * - Waiting at a mode change
     - low while a frame taken before the write drains
     - none taken until that frame has drained, then as for the new mode. Beats that are
       discarded, such as those of a frame dropped at the write, add nothing to drain.

Frames
------

A frame starts with a beat that has ``tuser[0]`` set and that is accepted while the stream is raw
or compressed. The stream's settings are the register values at the edge that accepts that beat.
A frame has ``width / 2`` beats per line and the programmed number of lines, and the ingest counts
beats to find line and frame ends. After reset, beats before the first start of frame are
discarded with no error.

The ingest sets the stream's marker error bit in IRQ_STATUS in these cases:

* ``tuser[1]`` is clear on the last beat of a line, or set on another beat. The data still
  follows the count.
* A beat arrives after the frame's last beat and before the next start of frame. It is
  discarded. This holds after a MODE write too: while the stream is raw or compressed, such a
  beat sets the marker error bit unless no frame has ended since reset or a start-of-frame beat
  has arrived since the last one ended.

A start of frame that arrives before the frame's last beat cuts the frame short and sets the
stream's cut-short bit. The open packets and slices of the old frame are closed (raw packets
with their true length, compressed slices filled to their budget), the last packet of the old
frame carries the RTP marker, and the new frame starts with that beat. If a MODE write is
pending at that point, the beat and the rest of its frame are discarded, and the stream starts
at the next start of frame after the drain.

A raw frame cut at a line end has no open packet, because the line's last packet was committed
when the line ended. The marker then goes on that packet unless its marker byte had left by the
time the cut reached the output, a few cycles after the start of frame. If its first MAC beat
comes more than 32 cycles after the start of frame is accepted, it carries the marker. If its
marker byte left before the cut reached the output, the cut frame has no marked packet, and a
receiver finds the frame's end at the next frame's first packet, whose RTP timestamp differs. In
between either outcome can occur. With the stream switched off before such a cut, no next frame
comes, so the receiver sees no end of the cut frame but its cut-short bit in IRQ_STATUS tells
firmware.

A compressed frame cut before every one of its slices of the row had started is marked in the
same way once its slices are filled. Its last packet carries the marker if its first MAC beat
comes more than ``W + 32`` cycles after the start of frame is accepted, with ``W`` the drain
bound of *Elblag-VTX specification*, section Mode changes.

A start of frame in the middle of a line after the frame is complete is normal, and the beats
between are discarded as above.

A start of frame is also dropped with the rest of its frame, with ``tready`` high and the stream's
overflow bit set, while the frame two before it still holds its settings bank (*Elblag-VTX
specification*, section Overflow).

Mode change
-----------

A write to MODE, with any value, restarts the stream. The frame in progress finishes with its
own settings. After its last beat ``tready`` is held low until that frame has left the encoders,
the coded bus and packer, and the video bus, so the next start of frame waits. The bound on that
wait is derived in *Elblag-VTX specification*, section Mode changes. Once that frame has
drained, beats of a frame that is ignored or dropped are taken at one a cycle with ``tready``
high. The first frame sent after the write is frame 0 of the shaper's schedule, and frames taken
before the write keep their numbers in the old schedule.

Because ``tready`` is decided a cycle ahead, a start of frame transferred at the edge at which the
write lands, or earlier, still belongs before the write and runs in the old mode. One transferred
at the next edge is dropped with the rest of its frame, and the stream starts again at the next
start of frame. The specification's section Mode changes gives the outcome in each case.

Legal settings
--------------

The result is not specified if a frame starts with settings outside these ranges.

.. list-table::
   :header-rows: 1

   * - Setting
     - Raw
     - Compressed
   * - Width
     - even, 2 to 3840
     - a multiple of ``12k`` up to 3840, and if ``width / k > 1920`` a multiple of ``24k``
   * - Lines per frame
     - 1 to 8191
     - 1 to 8191, at most 256 slice rows
   * - Pgroups per packet
     - 1 to 290
     -
   * - Coded bytes per packet
     -
     - 1 to 1452
   * - Steps
     -
     - ``qmin <= qmax``, all of ``qmin``, ``qmax``, ``qinit`` at most 9
   * - Budget of each slice row
     -
     - 24 bytes to 1,048,575 bytes

Here ``k`` is the stream's encoder count, ``NUM_ENCODERS / 4`` plus one for the streams below
``NUM_ENCODERS mod 4``.

MAC output
==========

The MAC output is an AXI4-Stream source carrying whole Ethernet frames without preamble or frame
check sequence. A beat is transferred at a ``clk`` edge where ``mac_tvalid`` and ``mac_tready``
are both high.

* Byte ``i`` of a frame is in beat ``i / 8``, lane ``i mod 8``.
* ``mac_tkeep`` is all ones except on the last beat, where it has the low ``n`` bits set for
  ``n`` bytes.
* ``mac_tlast`` is set on the last beat of each frame and only there.
* Once ``mac_tvalid`` is high it stays high, with data, keep and last unchanged, until the beat
  is taken.
* Within a frame ``mac_tvalid`` never drops. Between frames it can drop or stay high.
* ``mac_tready`` can be low for any number of cycles. The encoders and the video inputs are
  never held back by it, and a stream whose packet buffer fills drops the rest of its frame.
  Only whole packets of that frame are sent. The last of them carries the marker for a
  compressed frame, unless a later late mark of the stream takes it over (*Elblag-VTX
  specification*, section Frame marker and early start of frame), and none of them carries it
  for a raw frame.

Each frame is 54 header bytes followed by the payload, at least 63 and at most 1,514 bytes. The
header is bytes 0 to 53 of the stream's template image with these fields replaced:

.. list-table::
   :header-rows: 1

   * - Frame bytes
     - Field
     - Value
   * - 16, 17
     - IPv4 total length
     - 40 + payload bytes
   * - 24, 25
     - IPv4 header checksum
     - over bytes 14 to 33, with bytes 24 and 25 taken as 0
   * - 38, 39
     - UDP length
     - 20 + payload bytes
   * - 40, 41
     - UDP checksum
     - 0
   * - 43, bit 7
     - RTP marker
     - 1 on the last packet of a frame
   * - 44, 45
     - RTP sequence number
     - stream's sequence count [15:0]
   * - 46 to 49
     - RTP timestamp
     - 90 kHz time of the video frame
   * - 54, 55
     - payload bytes 0 and 1
     - stream's sequence count [31:16]

Multi-byte fields are big endian. Every other header byte is sent as written in the template, so
the template must hold an untagged Ethernet header, a 20-byte IPv4 header, UDP and RTP. The
sequence count of a stream is 0 after reset and counts every packet sent.

PTP time
--------

``ptp_time`` is sampled every ``clk`` cycle. It must count up, with the nanoseconds field below
10^9. The shaper compares it, seconds first, with each packet's due time.

APB
===

The APB port follows AMBA APB3 with a 16-bit byte address and 32-bit data. There is no byte
strobe. The bridge raises its request to the ``clk`` side at the edge that starts the access
phase (one edge later for a back-to-back transfer, see Transfers in sequence), and the answer
crosses back through a synchronizer, so ``apb_pready`` is low for at least the first cycle of the
access phase. With both clocks at their rated frequencies and
neither reset asserted, an access ends within 6 wait states. ``apb_prdata`` is 0 on a write and
on any access that ends with an error.

An access ends with ``apb_pslverr`` high, ``apb_prdata`` zero and no effect when:

* its address is not in the register map or the memory windows below, or ``apb_paddr[1:0]`` is
  not 0
* its request reaches the ``clk`` side while the core is in reset (see Resets)

A write to a read-only register is ignored and ends without error, except LATENCY, which any
write clears.

Transfers in sequence
---------------------

The bridge serves one transfer at a time and ends each with exactly one cycle of ``apb_pready``.
It takes ``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata`` at the edge at which it raises its
request, so you must hold them, ``apb_psel`` and ``apb_penable`` unchanged from the setup phase
through every wait state until ``apb_pready``, as AMBA APB requires. A transfer can follow the
last one after any number of idle cycles, or back to back, with ``apb_psel`` kept high from the
completing cycle straight into the next setup phase. The bridge starts on ``apb_psel`` alone and
does not look at ``apb_penable``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Behaviour
   * - Transfer after at least one idle cycle
     - The request is raised at the edge that starts the access phase.
   * - Back-to-back transfer
     - The acknowledge of the last transfer is still clearing through its synchronizer at the
       edge that ends the setup phase, so the request is raised one edge later, at the end of
       the first cycle of the access phase. The transfer ends one cycle later than it would
       after an idle cycle, still within the 6 wait states above. Back-to-back transfers
       therefore move no more data per cycle than transfers with one idle cycle between them.
   * - Write, then a read of the same address, back to back or later
     - The read sees the write, so a read-write register returns the written value in the bits
       it holds. ``apb_pready`` of the write rises only after the register or memory word has
       been written in the ``clk`` domain.
   * - Any sequence
     - Every transfer is served once, in the order of the bus, and its ``apb_prdata`` and
       ``apb_pslverr`` belong to it alone. ``apb_pready`` is never high outside an access
       phase, except in the case of row "APB access when ``prst_n`` is asserted" in section
       Requests that meet.

Register map
============

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - [31:16] 0x5654, [15:8] ``NUM_ENCODERS``, [7:0] 0x01
   * - 0x0004
     - IRQ_STATUS
     - W1C
     - [3:0] overflow of stream 0 to 3 (a packet found no free slot, or a start of frame was
       dropped for a settings bank still kept), [7:4] marker error, [11:8] frame cut short
   * - 0x0008
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS
   * - 0x000C
     - LATENCY
     - RO, write clears
     - [3:0] longest raw path seen, [11:8] longest rate loop seen, in cycles

A status bit is set by its event and stays set until you write 1 to it. The marker error and
cut-short bits are set at the second ``clk`` edge after the edge that accepts the beat that causes
them, and a raw stream's overflow bit within 9 edges of it. A compressed stream's overflow bit is
set when the coded packer finds no free slot for a packet, which follows the beats by the coding
delay of *Elblag-VTX specification*, section Settings for a compressed stream. If an event and the
clearing write meet in one cycle, the bit stays set. LATENCY keeps the largest value reported
since reset or since the last write. A report in the cycle of the clearing write is kept.

Stream registers
----------------

Stream ``s`` has its registers at 0x0100 + 0x40 * ``s``. All are RW except SEQ, and all reset to
0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Offset
     - Name
     - Fields
   * - 0x00
     - MODE
     - [1:0] 0 off, 1 raw (ST 2110-20), 2 compressed (ST 2110-22), 3 reserved (acts as off)
   * - 0x04
     - GEOMETRY
     - [12:0] width in pixels, [28:16] lines per frame
   * - 0x08
     - CODING
     - [7:0] slice height in lines (0 means 1), [11:8] ``qmin``, [15:12] ``qmax``, [19:16]
       ``qinit``
   * - 0x0C
     - PACKET
     - [8:0] raw pgroups per packet, [26:16] coded bytes per packet
   * - 0x10
     - FRAME_NS
     - frame period, whole nanoseconds
   * - 0x14
     - FRAME_FRAC
     - [15:0] frame period, fraction in units of 1/65536 ns
   * - 0x18
     - TRS
     - packet spacing, in units of 1/256 ns
   * - 0x1C
     - TRO
     - offset of the first packet from the frame time, ns
   * - 0x20
     - START_NS
     - [29:0] nanoseconds of the first frame time
   * - 0x24
     - START_SEC_LO
     - [31:0] seconds of the first frame time, low word
   * - 0x28
     - START_SEC_HI
     - [15:0] seconds of the first frame time, bits [47:32]
   * - 0x2C
     - SEQ
     - RO, the stream's next 32-bit sequence count

Bits not listed read as 0 and ignore writes. A frame uses the register values at the edge that
accepts its start-of-frame beat (see Requests that meet). To change a stream's mode and settings
together, set MODE to off, write the settings, then write the new mode. Every frame then runs on
one consistent set, because a frame accepted while the later writes land takes the new settings
with the old mode (section Mode change) and a stream that is off takes no frame.

Memory windows
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Address
     - Content
   * - 0x1000 + 0x400 * ``s`` + 4 * ``r``
     - Budget word of slice row ``r`` (0 to 255) of stream ``s``. [19:0] budget ``B`` in bytes,
       [31:20] target ``R`` in 1/64 bit per group
   * - 0x2000 + 32 * ``t`` + 4 * ``w``
     - Template entry ``t`` (0 to 63), word ``w`` (0 to 7), holding bytes ``4w`` to ``4w + 3``
       of the entry with byte ``4w`` in bits [7:0]

Reads of either window return the SRAM. The budget and template SRAMs are not reset.

A budget write goes straight to the SRAM. Each slice uses the word of its slice row as it stands
when the slice starts, and keeps that budget to its end. A slice starts at the 12th ``clk`` edge
after the edge that accepts its first beat when its encoder is idle, and later while the encoder
is still busy with earlier beats. The first slice of a row reads the SRAM at that edge, and the
other slices of the row take the word that the first one read, with later window writes to it
applied.

Template writes to words 0 to 6 go to a 256-bit staging register that all entries share. A write
to word 7 writes the staging register and the new word 7 into the entry as one SRAM write.
Write words 0 to 7 of an entry in order, with no other template write in between. Stream ``s``
sends entries ``16s`` (image bytes 0 to 31) and ``16s + 1`` (bytes 32 to 63). Entries
``16s + 2`` to ``16s + 15`` are stored and can be read, but the design does not use them.

Interrupt
=========

``irq`` is high while any bit of IRQ_STATUS is set together with the same bit of IRQ_ENABLE. It
comes from a ``pclk`` flop behind a synchronizer, so it follows the registers within 4 ``pclk``
cycles. After a write that clears the last enabled status bit, ``irq`` is low within 2 ``pclk``
cycles of the write's ``apb_pready``. While ``prst_n`` is asserted ``irq`` is low.

Resets
======

The two resets are asynchronous inputs, synchronized inside the block on both edges. Either can
be asserted alone or both together, in any order. At power-up both must be asserted. The ``clk``
side of the APB bridge takes no request while ``prst_n`` is asserted, so the two can then be
released in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rst_n`` alone
     - ``prst_n`` alone
   * - Minimum length
     - 16 ``clk`` cycles
     - 4 ``pclk`` cycles
   * - Video inputs
     - ``tready`` low
     - unaffected
   * - MAC output
     - ``mac_tvalid`` low, a frame in progress is cut off
     - unaffected
   * - Registers
     - all to reset values, so every stream is off
     - unaffected
   * - Packets in the buffers
     - discarded, sequence counts to 0
     - unaffected
   * - Budget and template SRAMs
     - kept
     - kept
   * - APB
     - accesses end with an error
     - ``apb_pready`` low, accesses wait
   * - ``irq``
     - low once IRQ_STATUS has cleared
     - low

No port accepts a transfer while the logic behind it is in reset. The block enters reset up to 5
``clk`` cycles after ``rst_n`` falls, and up to that point both ports work normally. A beat
accepted in that time is lost with its frame. ``tready`` falls at a ``clk`` edge one cycle before
the ingest enters reset, so no beat is taken in the cycle in which it does. The core leaves reset at most 4 cycles after
``rst_n`` rises and ``tready`` can rise one cycle later. The first frame sent after reset starts
with a full header, so the MAC output resumes at a frame boundary.

The chip top must also reset the MAC's transmit input with ``rst_n``, so that the MAC drops the
frame that the reset cut off. With ``test_mode`` high both resets follow their pins with no
synchronizer.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB access to a budget or template word in the cycle that the design reads the same SRAM
     - The design's read wins. The APB access waits for the next free cycle, so a design read in
       the same cycle as an APB write of the same word returns the old word. The transmit unit
       reads the template memory in two consecutive cycles for each packet, so a template access
       waits at most two cycles, whatever the MAC does.
   * - Budget write during a slice row
     - Slices that have started keep their budget. A slice that starts after the write uses the
       new word, even within the row being coded, so a row can mix old and new budgets. Write the
       budgets of a running stream only for rows that are not being coded to avoid this.
   * - Template write while a packet is sent
     - The transmit unit reads and keeps both entries of the stream in the two cycles after it
       takes the packet from the shaper. With the MAC ready that is at least 20 cycles before the
       packet's first MAC beat (20 or 21 in the ``pacing`` run), and while the MAC holds packets
       back it can be any time earlier. A packet taken after the word 7 write's ``apb_pready``
       uses the new entry, and one taken before the write's request was raised uses the old
       one. An entry is never sent half old and half new, but the two entries of a stream are
       written separately, so you should set the stream off while both are rewritten.
   * - Packet-buffer writes and transmit reads on one bank
     - The write wins. The read waits until the bank is free, which delays no output beat
       because the transmit unit keeps two words of each bank ahead of the output. Two writes
       never meet on one bank.
   * - Two encoders report group sizes in one cycle
     - Both are counted in that cycle, each in its own accumulator. The order is free.
   * - Two encoders of a stream finish packets in one cycle
     - The order is free. Packets are queued in the order they complete, and every compressed
       payload header names its encoder, half, row and packet index.
   * - Register write around an accepted start of frame
     - A write applied in the ``clk`` domain before the edge that accepts the start-of-frame beat
       is used by that frame. A write applied at that edge or later is used from the next frame.
       A MODE write that lands at that edge or later restarts the stream at the next start of
       frame, and the accepted frame runs in the old mode with the old frame numbering. If the
       write lands at the edge before, the start of frame is dropped with the rest of its frame
       and the stream starts again at the next one.
   * - Several streams due in one cycle
     - Round-robin, starting after the stream served last.
   * - APB access while ``rst_n`` is asserted
     - The access ends with an error and has no effect. The ``clk`` side finishes any handshake
       in progress first, so the error bit and the data always belong to one access.
   * - APB access whose request reaches the ``clk`` side as the core enters or leaves reset
     - Either outcome is allowed. If ``apb_pslverr`` is low the access was served in full. If it
       is high a register access had no effect, and a write to a memory window may or may not
       have been done.
   * - APB access in the first ``pclk`` cycle after ``rst_n`` rises
     - Served normally. Its request reaches the ``clk`` side at least 10 ns later, and the core
       has left reset by then.
   * - APB access when ``prst_n`` is asserted
     - ``apb_pready`` is low from the third rising edge of ``pclk`` after ``prst_n`` falls
       until ``prst_n`` is released, because the assertion is synchronized too (the APB master
       is reset by the same pin). Before that edge ``apb_pready`` can still end the access in
       flight, which a master reset by the same pin has already left. An access still in its access
       phase when ``prst_n`` ends is served after it. A write that was in flight when
       ``prst_n`` fell takes effect once or not at all before the reset, as the next row gives,
       and is done again after it. That is harmless for every register except IRQ_STATUS, where
       a bit set between the two writes is cleared too, and MODE, where the repeated write
       restarts the stream a second time if a start of frame was accepted in between.
   * - APB write whose request is on its way to the ``clk`` side when ``prst_n`` falls
     - The request leaves the ``pclk`` side at the edge at which it is raised (see Transfers in
       sequence). If ``prst_n`` falls before the next rising edge of ``clk``, the write has no
       effect, because the ``clk`` side is then held off before it sees the request. If
       ``prst_n`` falls after that edge, the write takes effect once. Both cross into ``clk``
       through two-flop synchronizers, so in silicon a fall within the setup and hold window of
       that edge can give either outcome.
   * - APB access in the first ``pclk`` cycle after ``prst_n`` rises
     - Served, with up to 3 more wait states while the synchronizer releases.
   * - ``rst_n`` and ``prst_n`` together
     - Accesses wait while ``prst_n`` is asserted and are then served, or end with an error if
       the core is still in reset.
