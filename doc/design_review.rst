========================
Elblag-VTX design review
========================

The architecture plan was reviewed twice by working concrete cases through it. The first review
gave findings DR-1 to DR-19 and one finding that was not taken as stated. The second review, of
the compressed path and the resets, gave R2-1 to R2-6. Rows W-1 to W-4 are weaknesses found
later, while the test cases were written, the block was first placed, its netlist was first
simulated and the compressed streams were paced at a real line rate. Rows C-1 to C-9 are the
weaknesses that the first sign-off pass (run s4) left open, and what closing them found. Rows E-1
to E-10 belong to ECO 1 (release 1.1): the fault that it mends, what a review of its plan found by
working the cuts, resets, mode writes and packet sizes through it, and what its new runs found.
Rows F-1 to F-10 belong to release 2.0, which mends row E-9 in the RTL: what a review of the first
plan of the fix found by working raw, compressed and short packets, cuts, resets, a full buffer
and a stalled MAC through it, what trying that plan on the testbench found, what the formal
proof of the MAC rule found, and a directed run of MODE writes that followed it. Rows G-1 to G-7
belong to ECO 2 (release 2.1), which mends rows F-9, F-10 and E-7: what a review of its first plan
found by working MODE writes at every offset around a start of frame, cuts, drains, resets and
bursts of writes through it, what the same review found in release 2.0's read side, and what the
ECO's new runs found. The plan ran a start of frame let in at the edge after the landing in the
old mode. The ECO as built drops it instead (row F-9), and that change had no review of its own.
Rows H-1 to H-10 belong to release 3.0: seven faults seen at the ports of release 2.1, which it
mends in the RTL, and what mending them found. The mends of H-1 to H-7 had no review by anyone
outside their work. Rows I-1 to I-4 belong to release 3.1: four faults that directed runs showed
in release 3.0's RTL, mended before its layout, again with no review outside their work. Every
fix is part of *Elblag-VTX specification*.

Testbench runs are named by their plusarg (``+test=NAME``). Layout runs are named by stage.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Packers between the encoders and the packet buffers fed all twelve banks, so about 1,650
       write nets and the template bits met about 1,540 tracks, and stream 3's hop of 300 um
       used the raw path's spare cycle.
     - serious
     - Each stream's packers sit under its own banks. The video and coded buses carry the long
       haul, and an eastbound read chain merges the streams.
     - global route, sign-off timing, raw
   * - DR-2
     - A raw frame directly after a compressed one on the same stream wrote bank 0 while the
       compressed tail was still being written.
     - serious
     - At a mode change the ingest holds ``tready`` low on the start-of-frame beat until the old
       frame has drained. The wait is bounded.
     - modechange
   * - DR-3
     - Four budget SRAMs in the 35 um rate controller region left 1.6 um of pin channel.
     - serious
     - Each budget SRAM sits in the south row of its stream's encoder tile.
     - placement
   * - DR-4
     - An encoder or packer whose clock gate was closed got no edge during reset and kept random
       flags, and a gate closing on the mode latch cut off the last slice.
     - serious
     - A gate's enable is the functional enable or the unit's reset, and the functional enable
       holds until the unit is empty.
     - reset_core, four-state reset simulation
   * - DR-5
     - ``rst_n`` in mid-packet let beats leave after it fell, then dropped ``mac_tvalid``
       without ``mac_tlast``. A MAC out of reset appended the next packet.
     - serious
     - Both ports drop from ``clk`` flops cleared by the reset, the MAC's transmit input is reset
       by ``rst_n`` too, and output resumes at a frame boundary.
     - reset_core
   * - DR-6
     - ``rst_n`` during the acknowledge phase of an APB read let the ``pclk`` side take zero data
       with no error.
     - serious
     - The ``clk`` side finishes any handshake in progress and answers requests during reset
       with an error and zero data.
     - reset_apb
   * - DR-7
     - A geometry write one cycle after a start of frame was seen old by the ingest and new by
       later units, and queued packets used the next frame's template and pacing.
     - serious
     - Settings are latched once in the ingest and travel with the frame. Budget and template
       writes have stated points of effect.
     - settings
   * - DR-8
     - The throughput goal held only at eight encoders, four to seven encoders were unverified
       and nine or ten were refused.
     - serious
     - Beats are dealt round-robin to one to three encoders per stream, every count uses the
       same 24 line SRAMs, and the goal is per encoder (475 pixels per 1,000 cycles).
     - workload
   * - DR-9
     - At one raw beat a cycle a bank is written four cycles running, so a transmit read could
       stall the output.
     - minor
     - Reads wait for a free bank and the transmit unit reads two words ahead.
     - raw
   * - DR-10
     - Groups in flight when a count arrives could take a slice over its budget.
     - minor
     - Superseded by R2-6.
     - settings
   * - DR-11
     - 256 budget words cannot hold a row for each line of a 2160-line picture.
     - minor
     - A frame has at most 256 slice rows, so 2160 lines need slices of 9 lines or more.
     - settings
   * - DR-12
     - A pair of codes could exceed the 32-bit coded bus.
     - minor
     - No code is longer than 16 bits.
     - settings (noise at step 0)
   * - DR-13
     - With all four streams due at once the last waits about 2,100 cycles.
     - minor
     - The due times are set 1.48 us (three packet times) ahead of the receiver's read times.
     - ptp
   * - DR-14
     - An access in its access phase when ``prst_n`` ends had no stated outcome.
     - minor
     - It is served after the reset.
     - reset_apb
   * - DR-15
     - The reset synchronizers were to be left out of the chains, on the belief that their flops
       need an asynchronous reset, which no ASAP7 scan flop has. Their flops have no reset.
     - minor
     - They are scanned. ``test_mode`` bypasses them, so shifting changes no reset.
     - scan shift simulation
   * - DR-16
     - A flop beside an SRAM pin is about 10 ps short of the macro's input hold at the fast
       corner, at about 3,900 pins.
     - minor
     - Macro clock pins are tapped early and hold buffers go in the pin channels.
     - clock tree, sign-off timing
   * - DR-17
     - The template region of 40 um left about 7 um beside 521 pins.
     - minor
     - The region is 45 um wide.
     - placement
   * - DR-18
     - 87,000 cells before hold buffers, repeaters and the tree become about 96,000 after, which
       the first outline did not allow for.
     - minor
     - The outline is fixed at RTL freeze from the placed cell area.
     - placement
   * - DR-19
     - The register fanout reaches about 470 um, while the station rule of 250 um was looser than
       a cycle of repeated M6.
     - minor
     - Stations go where a segment exceeds about 300 um or carries logic, with one fanout stage
       per region.
     - sign-off timing
   * - Not taken
     - The output budgets were said to leave no room for about 300 ps of clock insertion.
     - none
     - Port budgets count from the mean clock arrival, so insertion does not enter them. The
       ports were still moved to flops at the pins and ``clk`` to the middle of the south edge.
     - sign-off timing
   * - R2-1
     - A flat picture coded to half its budget and detail overflowed its packet slots early, so
       compressed streams had no constant packet rate for the narrow-sender schedule.
     - serious
     - Each slice is filled to exactly its budget. The rate rule tracks a straight target, adding
       pad bits below it and coarser steps above it, so a slice always gives
       ``ceil(B / coded_bytes)`` packets and the shaper schedules a fixed count.
     - ptp, workload, flat (lines paced at 4,400 cycles, every packet checked against its due
       time plus the 1,480 ns schedule margin)
   * - R2-2
     - Slices coded in parallel were merged into one stream of packets with nothing to tell them
       apart.
     - serious
     - Each open slice has its own open word and slot. The payload header names encoder, half,
       row and packet index, slots come from a free list, and packets leave in order of
       completion.
     - workload, mixed, interleave (two open slices per encoder), interleave8 (two encoders per
       stream, ``NUM_ENCODERS`` = 8)
   * - R2-3
     - An asynchronously asserted reset dropped ``tready`` into the running scaler with no timed
       launch edge.
     - serious
     - ``rst_n`` is synchronized on assertion too, and ``tready`` and ``mac_tvalid`` drop from
       ``clk`` flops. The ``tready`` flops are cleared one stage ahead of the ingest, because
       they used to fall at the same edge as the ingest's registers were cleared, so a beat could
       still be taken in the cycle in which the ingest's reset was high.
     - reset_core, which requires both ports to change only at ``clk`` edges, with an assertion
       in the ingest that ``tready`` is low while its reset is high, and sign-off timing
   * - R2-4
     - The quantizer step depended on where input stalls fell, so a decoder could not follow it.
     - serious
     - The step of group ``g + 4`` is a function of the sizes and pads of groups up to ``g``
       only, and the encoder keeps a queue of decisions.
     - mixed (random gaps in ``tvalid``, compared with the reference model), stall against
       steady (the same case with and without source pauses of 20 to 300 cycles gives the same
       packets)
   * - R2-5
     - A frame cut short before a mode change left a slice open, so the drain never ended and the
       stream stalled for good.
     - serious
     - An early start of frame makes the ingest send an abort token that closes open slices,
       filled to budget, and open packets before the drain wait.
     - modechange, modecut (tready back within the drain bound), cutline (cut in mid-line)
   * - R2-6
     - Three groups, not two, are in flight before a decision takes effect, so a reserve of two
       groups let a slice overrun its budget.
     - serious
     - The rule keeps a reserve of four largest groups (192 bits), which sets the smallest legal
       budget at 24 bytes.
     - mixed (24-byte budget on stream 2, noise at step 0 on stream 3), reserve (groups of
       three escapes against budgets that leave 88 to 104 bits with three or four groups to go)
   * - W-1
     - A raw frame cut short exactly at a packet boundary has no open packet, so no packet carries
       its marker and the next frame's packets run on from it. Found while writing the mode-change
       case.
     - minor
     - The pgroup packer holds the commit of a packet that closes before the frame's last beat
       until the next word of the stream. A beat of the frame releases it unmarked, and the abort
       token of a cut releases it with the marker, so the last packet carries the marker wherever
       the cut falls. A source pause after a packet boundary delays that packet's commit by the
       pause.
     - rawcut (cuts exactly at a packet boundary inside a line, one beat before and after it, and
       at a line end), modechange, regs
   * - W-2
     - The cells take about 19,200 um2 once placed, not the planned 10,000, so the planned 672 by
       112 um outline would run at 74% utilization.
     - serious
     - The outline was fixed at RTL freeze from the placed area at 62%: a 743.634 by 124.2 um
       core in a 745.794 by 126.36 um die. ``NUM_ENCODERS`` is 4, the legal value nearest 80,000
       cells.
     - placement (floorplan check, 62.4% in run r10)
   * - W-3
     - From an unknown state, with both resets asserted together for their minimum lengths,
       ``rst_n`` ends first and the core side of the APB bridge leaves reset while the APB side
       has not yet cleared its request. The core side's handshake flops, which ``rst_n`` does not
       reset, then take the unknown request, and the first APB access after power-up is not
       answered in the four-state netlist simulation. In silicon a request flop that powers up high
       could start a command with whatever address and data the holding registers hold.
     - serious
     - The ``clk`` side of the bridge follows ``prst_n`` through a synchronizer of its own and
       takes no request while it is low, so it cannot act on the request before the APB side has
       cleared it. At power-up both resets must be asserted.
     - reset_apb in the four-state simulator, reset_apb's writes caught by ``prst_n`` on their
       way to ``clk`` in either simulator, reset check of the routed netlist (``make reset_check``)
   * - W-4
     - The coded packer held each packet until the next packet of its frame closed, so that the
       frame's last packet was known and could carry the marker. A compressed packet therefore
       reached the shaper up to one packet time (TRS) after it was complete. With TRS and TRO set
       as in *Elblag-VTX specification*, section Settings for a compressed stream, packets left
       up to 2,280 ns after their due time against the schedule margin of 1,480 ns.
     - serious
     - The coded packer now releases a packet when it closes and holds back only the last packet
       of a slice, because that one can be the frame's last and must then carry the marker. The
       held packet leaves as soon as more bytes of its frame arrive, or with the marker once every
       encoder has sent its frame end. The figures are in the section below.
     - flat
   * - C-1
     - The outline was fixed at RTL freeze but no limit held it, so a later run could grow the die
       unseen.
     - minor
     - The limits carry a goal on ``die_area_um2`` of at most 94,240 um2 (745.794 x 126.36 um).
     - sign-off goals check
   * - C-2
     - Four mutants survived sign-off's mutant check: the ``prst_n`` hold-off of the bridge held
       open (caught only in the four-state simulator), stream 0's coded-packer clock gate held
       open, ``last_buffered`` of the MAC output stage stuck at 0, and ``load_parity[0]`` of the
       rate controller stuck at 0. Each had only an argument that it could not be seen.
     - minor
     - ``reset_apb`` now meets writes with ``prst_n`` on their way to ``clk`` and catches the
       first. The second and third are proven equal to the design at the unit's outputs. The
       fourth is proven unobservable at four encoders in two parts: the rate controller never
       meets a report with a load of its half given three up-link timing margins, and encoder 0
       keeps those margins. That the encoder's clock gate never stops a report is argued, not
       proven.
     - reset_apb, ``make formal`` (``coded_gate``, ``mac_output``, ``rate_loads``, ``enc_uplink``)
   * - C-3
     - The branch of the coded packer's close that meets a held packet (``if
       (held_valid[closed.parity])``) was never reached, so coverage could not say whether it is
       dead code.
     - minor
     - The branch went in release 3.0, where the coded packer commits every packet as it closes
       (H-5). The two branches of the packer that coverage now finds unreached are proven
       unreachable at one encoder a stream (``NUM_ENCODERS`` = 4): the sequencer's default state,
       also at two and three, and a frame end counted before the frame completes, which a cover
       reaches at two (5 or more encoders).
     - ``make formal`` (``coded_close``)
   * - C-4
     - The testbench's APB master always returned ``apb_psel`` low between transfers, and the
       bridge starts on ``apb_psel`` without reading ``apb_penable``, so back-to-back transfers,
       a read straight after a write and long wait states were never seen.
     - minor
     - The master runs transfers back to back and after gaps of 0 to 7 cycles, and a monitor
       checks the APB rules in every run. The bridge needed no change. *Elblag-VTX ports and
       registers*, section Transfers in sequence, states the rule.
     - apb, regs (its first 309 accesses back to back)
   * - C-5
     - Sign-off read run r9's setup 10.6 ps worse than the flow, all on port paths, so a layout
       that the flow called closed with less than that would fail.
     - serious
     - The flow picked the reference register of the port budgets before its clock balance and
       wire estimate and kept it after (3.6 ps), sign-off extracts the wires itself (3.6 ps) and
       picks the register with one corner loaded (3.4 ps). The clock tree and routing stages now
       read the constraints again once the wires are estimated, the routed repair keeps a 26 ps
       setup margin, and CI holds the routed slack to the remaining gap.
     - sign-off slack, ``runs/worst_paths_s5.rst``, ``make ci`` (routed margin)
   * - C-6
     - The layout constraints held ``test_mode`` at 0, so the reset paths through the
       synchronizers' bypass were never repaired, while the shift mode times them against one
       functional period. A trial layout missed that bound by 79 ps at sign-off.
     - serious
     - ``test_mode`` is left free in the layout constraints, as ``scan_en`` is.
     - sign-off slack in the shift mode
   * - C-7
     - The ingest's input registers sat 145 to 400 um into the strip, so the video pins reached
       them over a 367 um bit with 16.9 ps to spare.
     - minor
     - The floorplan script puts the registers that take or drive a port at their pins by query:
       video and the ingest but its settings banks at the west edge, MAC at the east edge, PTP
       time under the packet buffers. Boxing the port registers without their ingest left the
       ``tready`` decision 400 um from its flop.
     - floorplan log, ``make bus_slack`` (*Elblag-VTX bus plan*)
   * - C-8
     - The settings fanout has no stage per region, which the plan asked for when the fanout was
       estimated at 470 um.
     - minor
     - None. The settings change once a frame, and every bit meets a single cycle with the
       routed slack that *Elblag-VTX bus plan* gives, so a stage would only add registers.
     - ``make bus_slack``
   * - C-9
     - *Elblag-VTX specification* said a budget write to a row held in the rate controller's copy
       discards the copy, while the RTL writes the new word into it.
     - minor
     - The specification now says the copy is updated. Either way the next slice of the row
       takes the new word.
     - ``budgetrow`` (ECO 1's tests): a write lands in the first half of a held row, whose second
       half codes to the new budget, and one in the second half of another row, which keeps its
       old word until the row's next slice
   * - E-1
     - Release 1.0 holds a raw line's last packet until the stream's next word, so that a cut can
       still mark it. A source that pauses after each line delays that packet by the pause. Paced
       as a compressed stream is (TRO of one TRS and the packing delay), a line that starts 2,600
       cycles after its slot leaves the line before it 1,862 ns after its due time, past the
       1,480 ns margin, and with due times in the past each line's last packet leaves 12,278
       cycles after its last beat.
     - serious
     - ECO 1: a packet that closes with its line is committed at once, and the first commit stage
       notes that its packet closed with the line (``held_line_end``).
     - ``rawline``: fails on release 1.0, passes on release 1.1 (latest 1,288 ns after its due
       time, 155 cycles from last beat to first MAC beat)
   * - E-2
     - With the line's last packet committed at once, a cut after the source's pause finds no
       packet to mark, and in the usual cut (a start of frame after line blanking) no packet of the
       cut frame carries the marker.
     - serious
     - A cut that finds no packet open or held marks the frame's newest packet: in the second
       commit stage, as it enters the queue, or queued, by a mark kept beside the queue and read
       with the head. Only a packet that the shaper picked before the cut reached the packer
       leaves unmarked.
     - ``rawlinecut`` cases 0 to 3, 6 and 7 (marker required), 4 (left before the cut), 8 and 9
       (at the pick)
   * - E-3
     - The stream is switched off (MODE 0) and the frame is then cut at a line end after a pause,
       so its start of frame goes down as the abort token and no later frame of the stream ends
       the cut frame at the receiver.
     - serious
     - E-2 marks the queued packet. A packet that left before the cut stays unmarked, which the
       ports document states together with the cut-short bit that firmware reads.
     - ``rawlinecut`` case 5
   * - E-4
     - The plan's fault run paced lines evenly, and a line's last packet is then due when the
       next line starts, which is when release 1.0 released it, so the run passed on release 1.0.
     - serious
     - ``rawline`` starts one line 2,600 cycles after its slot, and a second phase with due times
       in the past checks the cycles from each packet's last beat to its first MAC beat.
     - ``rawline``
   * - E-5
     - Four raw streams of 1,920 pixels at 290 pgroups a packet and a line every 4,400 cycles take
       about 210% of the link, so the packet buffers overflow in either release.
     - minor
     - ``rawline`` paces one stream at that line rate and four at one line in 13,200 cycles.
     - ``rawline``
   * - E-6
     - After an earlier cut, the ingest queue keeps a word of backlog while the source sends at
       one beat a cycle, so a start of frame after a one-cycle gap still meets the line's last
       packet in the hold. A rule stated by the gap at the ports would be wrong.
     - minor
     - With E-2 the outcome follows only from whether the shaper had picked the packet, which
       the ports document states.
     - ``rawlinecut`` case 7
   * - E-7
     - A MODE write within about 300 cycles after a frame's start of frame, before the frame's
       first packet reaches the shaper, gives that frame and the first frame after the drain the
       same frame time and RTP timestamp. The specification's sections Shaper and RTP timestamp
       and Mode changes disagree on which frame is frame 0 there. Release 1.0 has the same window,
       longer for one packet a line.
     - serious
     - None in ECO 1 or release 2.0. ECO 2 (release 2.1): the shaper's pending restart no
       longer follows the MODE write. The first frame of a restart carries its restart bit, and
       the shaper numbers again from it alone. The two sections are aligned.
     - ``framenum`` (ECO 2)
   * - E-8
     - The plan's RTL tested a twelve-bit beat index for zero inside the enable of the first commit
       stage's clock gate. Laid out, that path missed setup by 301 ps, and the index loaded the
       packer's critical decisions.
     - minor
     - The first commit stage keeps a register of its own for a packet that closed with its line,
       loaded with the stage.
     - ECO layout slack (*runs/eco1.rst*)
   * - E-9
     - ``mac_tvalid`` drops inside a packet. One raw stream at one beat a cycle, with packets of
       85 pgroups or more, rewrites a bank for up to nine cycles while the packet being sent
       needs that bank's next word within two, and the output buffer runs dry. ``rawlinecut``
       shows it in cases 0 and 1 on both releases (stream 0 after 1,216 bytes).
     - serious
     - None in ECO 1, which leaves the read side alone. Release 2.0 keeps two words of each bank
       ahead of the output, the second in the SRAM wrapper's read register (rows F-1 to F-8).
     - ``rawlinecut`` on release 2.0, the MAC rule checked in every run, the read-side sweep
   * - E-10
     - The ``overflow`` run fails in the four-state simulator at seed 1 on both releases: at 25%
       valid the source fills its 28-byte packets as fast as the link sends them, so the second
       overflow drops the frame's last packet, as specified, and the run waits for it.
     - minor
     - None yet. The run needs a slower source (20% passed seeds 1 to 5); it passes in
       Verilator, which the sign-off bench uses.
     - ``make bench BENCH_TEST=overflow`` (a listed miss)
   * - F-1
     - The first plan let reads win a bank and held a losing write for one cycle in a register per
       bank. With one pgroup a packet at one beat a cycle, word 0 of a new slot is written every
       cycle, all in bank 0, so a held write can still wait when the next read of the bank comes
       (a write lost at 2 of 41 start offsets, and 3 more landing at edge 8).
     - serious
     - Plan not taken. Writes keep the bank, so no write waits.
     - Read-side sweep, 1 pgroup a packet
   * - F-2
     - Under the same plan a raw write that loses its bank lands at edge 7. After a frame cut the
       ingest's abort token already costs the spare cycle, so at one beat a cycle every later
       beat of the frame lands at edge 7 and a held one at edge 8 (``rawlinecut`` case 0).
     - serious
     - Plan not taken. The raw path stays as in release 1.1, 7 cycles at most after a cut.
     - ``rawlinecut``, ``raw_path_cycles`` at most 7
   * - F-3
     - Under the same plan the coded packer makes runs of up to six writes to different words of
       one bank when three slices close together, so a held coded write can meet the next read.
     - minor
     - Plan not taken
     - none needed
   * - F-4
     - Under the same plan the raw path was measured on the first write port only, so a held
       second-port write would land at edge 7 while LATENCY showed 6.
     - minor
     - Plan not taken. Both write ports still land at edge 6 in the same cycle.
     - ``raw``, ``rawline``
   * - F-5
     - A proof of the MAC rule with the writes free covers only a read side whose reads never
       wait. It resets only in the first cycle, and a design that never starts a frame passes it.
     - minor
     - The proof ``mac_rule`` fails with free writes at step 33, as the option taken allows,
       because writes still win a bank. With the ingest and packers of streams 0 and 3 in the
       model it finds no drop up to step 56, and its unbounded engine is undecided, so the rule
       is proven for no write pattern beyond that bound. The proof resets in the first cycle only.
       The testbench checks the rule in every run, and the sweep covers the long bursts.
     - ``mac_rule`` proof (open beyond step 56), every testbench run, read-side sweep
   * - F-6
     - The first plan gave nine cycles as the longest run of writes to one bank. The packers make
       4 inside a packet, 6 at a packet boundary, 7 after a cut, and 14 or more with packets of
       two to nine pgroups, whose word 0 lands in bank 0 every two cycles while slots are free.
     - minor
     - Figures corrected. With two words ahead a bank may stay busy for 9 to 14 cycles,
       depending on when the burst starts against the reads. The sweep covers packets of 1 to 30
       pgroups with no drop.
     - Read-side sweep
   * - F-7
     - A second prefetch register of 128 bits per bank took trial synthesis from 106,031 to
       112,049 cells, past the 110,000 that sign-off fits on this machine. Every new flop also
       costs an inverter and a multiplexer.
     - serious
     - The second word waits in the wrapper's read register, which now loads only after a read:
       105,907 cells.
     - Trial synthesis, *runs/release2.rst*
   * - F-8
     - The specification said that writes win and reads wait four cycles, and that the read
       chain never runs faster than the MAC. Stream 3's stage feeds the MAC output directly and
       can pass a word every cycle while its buffer has room.
     - minor
     - Specification corrected (Packet buffer)
     - none needed
   * - F-9
     - The ingest sets ``tready`` a cycle ahead, so a start of frame can be accepted in the cycle
       after a MODE write lands, before the drain check sees the write. The directed run
       ``modeedge`` (not in the sign-off benches) switches each stream from compressed to raw
       and back with the write landing at every offset around the next start of frame. With the
       write landing 3 cycles after the compressed frame's last beat, the raw start of frame is
       taken 4 cycles after that beat instead of about 46: the raw path reads 13 cycles, two
       writes meet on one bank, packets of the two frames are sent out of order and one carries
       raw bytes in its filler, on all four streams. From raw to compressed the same landing lets
       the start of frame in one cycle after the raw frame's last beat, without data errors.
       The formal model of the ingest and packers found the same hole first.
     - serious
     - None in release 2.0, which leaves the ingest as it was, and releases 1.0 and 1.1 have the
       same fault. ECO 2 (release 2.1): a start of frame on the pins in the cycle in which the
       write lands is dropped with its frame, through the live flag of the ingest register and
       the bank load, and the stream starts again at the next start of frame after the drain.
       Running that frame in the old mode instead needs the mode a cycle late and the write kept
       past the frame's start, which changed ``tready``'s own logic, and the ECO layouts of that
       missed setup by 90 to 190 ps at the ``tready`` registers.
     - ``modeedge`` (ECO 2's main bench)
   * - F-10
     - In ``modeedge``, whenever a MODE write lands at or after the edge that takes the start of
       frame of the frame in between, the shaper numbers both that frame and the next one frame 0,
       so both carry F(0)'s RTP timestamp and due times. This is row E-7 seen from the other side.
     - serious
     - None in release 2.0. ECO 2 as E-7.
     - ``modeedge``, ``framenum`` (ECO 2)
   * - G-1
     - In the plan, a raw frame of one beat (width 2, one line) accepted at the edge after a
       MODE write lands ended on its own start of frame, so nothing held the next start of
       frame, which then went in one cycle later in the new mode without the drain.
     - minor
     - Closed by ECO 2's final fix, which drops the start of frame at that edge. A frame of one
       beat at an earlier edge leaves the write pending, so the next start of frame waits for
       the drain. No run sends frames of one beat around a MODE write.
     - none (worked through the RTL)
   * - G-2
     - Removing the shaper's MODE write input left the read-side sweep and the formal MAC-rule
       model connecting a port that no longer exists.
     - minor
     - The sweep's bench is part of ECO 2's patch. The formal models stay with release 2.0,
       because the ECO's copy holds no formal folder.
     - ``make read_sweep`` on the patched copy
   * - G-3
     - A MODE write in flight when ``prst_n`` falls can land and then be done again by the APB
       master after the reset. With a start of frame accepted in between, the stream restarts
       twice and two frames carry F(0).
     - minor
     - *Elblag-VTX ports and registers*, table Requests that meet, names MODE beside
       IRQ_STATUS as a register that the repeated write changes.
     - none (specification)
   * - G-4
     - The ports document said that writing the settings before MODE keeps every frame on one
       set. A frame accepted while the later writes land takes the new width with the old mode,
       which can be outside the legal settings of that mode.
     - minor
     - The ports document now says to set MODE to off, write the settings, then write the new
       mode.
     - none (specification)
   * - G-5
     - The read-side sweep checks that ``mac_tvalid`` never drops inside a packet but not the
       data. With the wrapper's read register loading every cycle, 110 of 318 words went out
       wrong while the sweep still passed.
     - minor
     - None in ECO 2. The testbench's runs check every payload byte, and the sweep's 18,666
       cases run by the review with a word-order check found no error.
     - listed (README, what is open)
   * - G-6
     - A restart whose first frame loses all its packets to a full packet buffer loses its
       restart bit with them, so the next frames continue the old numbering. An epoch carried
       by every frame and compared in the shaper catches it, but the ECO layouts of that
       comparison missed setup by 100 to 430 ps on paths from the heads of the packet-buffer
       queues and across the strip, and row G-7 defeats it under the same stall.
     - minor
     - Release 3.0: a frame dropped whole hands its restart bit to the stream's next frame, in the
       ingest or in that frame's settings bank (row H-7).
     - ``restartlost``
   * - G-7
     - When the MAC holds packets back for longer than a frame, the packets of a frame can still
       wait in the slots when the frame two later starts and overwrites the settings bank of the
       same parity. ``restartlost`` shows the old frames scheduled with the new frame's START
       and restart bit, and numbered 0.
     - minor
     - Release 3.0: the shaper keeps a frame's TRS from its first packet, and the ingest keeps a
       frame's bank until the shaper has read it (row H-7).
     - ``restartlost``, ``framesettings``
   * - H-1
     - An overflow with several compressed slices open sent the open packets of the dropped frame
       cut short, with the last-packet flag and the marker (NUM_ENCODERS 10, 72x2, 10 coded bytes
       a packet, B = 100: packets of 4 coded bytes).
     - serious
     - An open slice of a dropped frame gives its slot back unsent.
     - ``overflowslices``
   * - H-2
     - A raw frame cut at a line end lost its marker when the line's last packet had been taken
       from the queue and waited for a held MAC (12x4, first MAC beat 207 cycles after the start
       of frame, unmarked).
     - minor
     - The late mark names the packet by its push count and reaches it in the MAC output buffer.
     - ``cutmark``
   * - H-3
     - A MODE write held ``tready`` low two cycles in three over an ignored or dropped frame with
       nothing to drain, because each discarded beat counted as a frame draining.
     - minor
     - A discarded beat adds nothing to the drain.
     - ``modeready``
   * - H-4
     - The round robin passed over due streams whose due time was not worked out yet (order
       0 1 0 1 2 3 with four streams due).
     - minor
     - The pick waits for a stream whose due time is unknown and comes first in the round, and a
       stream counts as served when it is picked.
     - ``roundrobin``
   * - H-5
     - The last packet of every compressed slice was held until more bytes of its frame arrived
       (6,219 cycles with a paused source, 3,245 ns after its due time on the specified schedule).
     - serious
     - Every compressed packet is committed as it closes, and the close known to be the frame's
       last carries the marker, or a late mark does.
     - ``slicehold``
   * - H-6
     - Template accesses waited for the transmit unit's header steps and for the MAC (216 wait
       states with the MAC held 3,000 cycles). The testbench's wait-state check skipped the
       memory windows.
     - serious
     - The header copies both entries in two reads, and a window access starts in any other
       cycle.
     - ``templatewait``
   * - H-7
     - Waiting packets took a later frame's settings, and a restart whose first frame was dropped
       whole was lost (rows G-6, G-7).
     - minor
     - The shaper keeps each frame's TRS, the ingest keeps a bank until the shaper has read it or
       the frame is dropped whole, and a start of frame that would load a kept bank is dropped
       with the overflow bit. A dropped restart frame hands its restart bit on.
     - ``framesettings``, ``restartlost``
   * - H-8
     - The reset synchronizers were left out of the scan chains (row DR-15).
     - minor
     - They are scanned.
     - scan shift simulation, floorplan check
   * - H-9
     - Found while mending H-6: a first version kept the low template entry in the SRAM's output
       register and read it again after a window access, so a rewrite of the entry while the MAC
       held the packet sent a header with the new bytes and the old checksum.
     - serious
     - Both entries are kept in flops.
     - ``templatewait``
   * - H-10
     - Found by reading the RTL while mending H-3: a start of frame dropped at the edge after a
       MODE write lands, followed by a start of frame at the next edge (a frame of one beat, or a
       cut), let that second start of frame in without waiting for the drain of the frame before
       the write, so two writers could meet on the stream's slots. Release 2.1 has it too.
     - serious
     - The wait for the drain begins at the dropped start of frame unless the stream has
       drained already.
     - ``modeback``
   * - I-1
     - A compressed frame dropped for want of a slot while another slice of it was open was not
       reported as dropped whole. The ingest kept its settings bank, and the stream dropped every
       later frame that would load that bank until a core reset.
     - serious
     - The coded packer reports a frame dropped whole whenever none of its packets had closed,
       open slices or not.
     - ``dropopen``
   * - I-2
     - A late mark that arrived in the cycle in which the MAC output matched the stream's previous
       mark was cleared with it, so the later frame's last packet left unmarked.
     - minor
     - The patch clears the stored mark only if no new mark came in the match cycle.
     - ``markpatch``
   * - I-3
     - A compressed frame cut after some slices of its row had ended normally was marked late,
       and lost the mark when the next frame's overflow took the stream's late mark over.
     - minor
     - The coded packer counts every slice end of the newest row and marks the close that
       completes it once the row is known to be the last.
     - ``cutclosed``
   * - I-4
     - A raw start of frame one cycle behind another that cut a frame was written at edge 8 of the
       raw path, because two abort tokens queued ahead of its beat.
     - serious
     - A raw stream's ``tready`` is low for one cycle after a start of frame that cuts a frame,
       so the ingest queue is empty before the next beat.
     - ``rawdoublecut``
   * - I-5
     - A stream coded in two halves by one encoder stopped taking beats until a reset when the
       open half held exactly its last 32 bits, with four bytes of budget left, and the next code
       belonged to the other half (1944 x 4 at B = 36, slice height 2, some pictures).
     - serious
     - The encoder's bit packer also swaps halves with a full word held, so the last word waits
       for its filler in the park register.
     - ``halvestight``

Late compressed packets (W-4)
=============================

The run ``flat`` paces four compressed streams at one line every 4,400 cycles, with the shaper
set from the line time, and checks every packet against its due time plus the schedule margin of
1,480 ns. The table gives the latest departure after the due time on each stream, in the
four-state simulator, before and after the coded packer change.

.. list-table::
   :header-rows: 1

   * - Stream
     - Before (ns)
     - After (ns)
   * - 0
     - 2,280
     - 24
   * - 1
     - 2,266
     - 286
   * - 2
     - 1,477
     - 544
   * - 3
     - 1,952
     - 764

Before the change the run failed with 56 errors. After it the run passes, and so does
the same run in Verilator, where the latest packet leaves 746 ns after its due time.
