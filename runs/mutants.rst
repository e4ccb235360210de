First mutant run
================

The mutant check of the sign-off command ran once the bench passed, first on the RTL of commit
2ca9a60. It stopped on the bench: the
check simulates the RTL as a second synthesis front end reads it, and there the template memory held
only zeros, so every packet went out with UDP port 0::

    error run: with no mutant on, run test=workload of elblag_vtx_tb does not pass on the RTL as Yosys reads it
    [18134000] ERROR MAC frame with UDP destination port 0 matches no stream

A model of the template macro that printed its writes showed each staged entry arriving with only
word 0 filled. That front end sized ``32*template_word`` to the three bits of ``template_word`` in
``staging[32*template_word +: 32]``, so every word was written into word 0. Each word now has a
constant select (commit 08b749a), and the second run, on that commit's RTL, drew its mutants.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Needed
     - Proved equivalent and replaced
   * - 30 over all modules
     - 22
     - 26
     - 4
   * - 20 in control logic
     - 12
     - 14
     - 0

The 16 survivors, in the check's words, are the open work of the bench:

- ``u_rate_ctrl.load_parity[0]`` stuck at 0 (parity of a slice context)
- ``row_head[4]`` inverted in the encoder's chunk row
- ``bytes_now[16]`` stuck at 0 in the packer's remaining budget
- a constant bit in the encoder's decision queue compare
- ``u_shaper.have_frame[3]`` inverted at the start of a schedule
- ``wdata_q[28]`` of a line RAM wrapper stuck at 0
- ``g_stream[0].u_cg_coded`` enable stuck at 1 (a clock gate held open)
- a constant bit in the rate controller's cache row select
- the encoder's ``load_beat || launch_sample`` condition stuck at 0
- the encoder's half test ``pos_now >= half_width`` stuck at 0
- the coded packer's ``flush_found`` arm never taken
- ``u_mac_output.last_buffered`` stuck at 0
- a constant bit in the shaper's ``SEQ_LOAD`` step
- ``regs_cfg.mode == MODE_CODED`` inverted in the ingest's mode-change wait
- a bit of the line store's read position wrap
- the coded packer's ``no_slot`` case stuck at 0

The run took 8 minutes on this machine.

Second run
----------

Two runs were added from the specification (commit a002f38): ``coded``, four compressed streams of
noise and smooth pictures with uneven widths, heights and slice heights, and ``pacing``, all four
streams paced with fractional frame periods. They catch the shaper's ``have_frame`` mutant, which
lived because only stream 0 was paced before, and the line store's read wrap, which needs slices
long enough to read the line above after a wrap. The coded packer's ``no_slot`` mutant is no longer
drawn, because edits elsewhere moved the draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - First run
     - Second run
     - Needed
   * - 30 over all modules
     - 22
     - 23
     - 26
   * - 20 in control logic
     - 12
     - 14
     - 14

The MAC output stage's ``last_buffered`` stuck at 0 may be unobservable: the 54-byte header and the
8-byte payload header fill the four-entry output queue before a packet may start, so the flag never
lets a packet start earlier than a full queue does. That is reasoning, not a proof; the check's own
proof ran out of time on it. The other twelve survivors have no test yet. The all-modules item
stands in ``signoff/pending``.

Third run
---------

The draw is the same 30 and 20 mutants, because the RTL did not change. The third run, on commit
5ae9b96, catches 28 of the 30 and 19 of the 20, so both bars are met::

    FAIL  mutants      2 of 3 items passed, 582 s
            fail pending/all: nothing fails under the pending row elblag_vtx:mutants:all: remove the row

That failure is the pending row itself, which is removed with this record. The run repeated
without the row passes::

    PASS  mutants      2 of 2 items passed, 583 s

Most survivors lived because no case coded a line in two halves. At ``NUM_ENCODERS`` = 4 each
stream has one encoder, which codes a line wider than 1920 pixels as two halves, but every
compressed picture was 1920 pixels or narrower. Every row also had the same budget, and the
neighbouring streams changed rows in the same cycles, so a budget from the wrong row or the wrong
stream could not show. The ``coded`` case now adds frames in halves on streams 0, 1 and 3, a budget
for each row, rows of stream 2 that run ahead of stream 3, and a last row of 65,600-byte slices on
stream 2. Three runs gained checks of their own.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Now caught by
   * - 4
     - ``row_head`` bit 4 inverted for half 1 (stream 1)
     - halves on stream 1 in ``coded`` and ``overflow``: the slice row in the payload header is wrong
   * - 6
     - ``bytes_now[16]`` stuck at 0 in the packer (stream 2)
     - the 65,600-byte slices: the filler never finds the budget and the run hits its watchdog
   * - 10
     - constant of the half-1 decision queue entry 2 (stream 3)
     - two-line slices in halves on stream 3: each half waits a half line with four decisions queued
   * - 20
     - line RAM ``wdata_q[28]`` stuck at 0 (stream 2)
     - smooth pictures on stream 2, whose Y values cross bit 8 in the line above
   * - 25
     - the budget cache of stream 3 takes stream 2's row
     - rows of their own budget: stream 3 starts row 2 with the word of row 1
   * - 91
     - encoder corner compare enable stuck at 0 (stream 2)
     - smooth pictures on stream 2, as for survivor 20
   * - 92
     - encoder half test stuck at 0 (stream 1)
     - halves on stream 1, as for survivor 4
   * - 94
     - coded packer flush arm never sets the last flag (stream 1)
     - ``overflow`` now overflows stream 1 in halves, and every short compressed packet must carry
       the slice's last flag
   * - 101
     - shaper loads the frame fraction one state early
     - ``pacing`` places F(3) of streams 1 and 3 1 ns before a 90 kHz tick, so a gained carry shows
   * - 102
     - stream 2's mode-change wait inverted for compressed mode
     - ``regs`` rewrites MODE in mid-frame, and a start of frame must follow a compressed frame's last
       beat by at least 24 cycles (48 in the design, 4 in the mutant)

Each new check was first seen to fail on a scratch build of the bench, made outside the repository
from the draw's mutated netlist, with the mutant switched on, and to pass with it off. The bench log
of each failure names the packet that went wrong, for example::

    ERROR stream 3 packet seq 14 (1208 payload bytes, cycle 80861): canonical packet 14 has 1208 payload bytes, expected 746
    ERROR stream 1 packet seq 9 (20 payload bytes, cycle 15932): 12 coded bytes of 16, yet not marked as the slice's last packet
    ERROR stream 1 packet seq 24 (28 payload bytes, cycle 27399): RTP timestamp 675000, expected 674999 (frame 3 of its epoch)

.. list-table::
   :header-rows: 1

   * - Draw
     - Second run
     - Third run
     - Needed
   * - 30 over all modules
     - 23
     - 28
     - 26
   * - 20 in control logic
     - 14
     - 19
     - 14

Three survivors stay, and no test is planned for them:

- ``load_parity[0]`` stuck at 0 (survivor 3) changes only a report of encoder 0's half 0 that meets
  a budget load of the same half in one cycle. A load comes at a slice start, from the cache three
  cycles after the last sample of the slice before is launched, or from a read at least six cycles
  after it. The last two reports of the old slice reach the controller two and five cycles after
  that sample, and group 0 of the new slice is never reported before its budget is loaded. So the
  two never meet in one cycle. This is reasoning, not a proof.
- ``u_cg_coded`` of stream 0 held open (survivor 23) clocks an idle coded packer. While it idles,
  only the packet size copy follows the registers, and it is loaded again in the cycle after a
  compressed frame's start, long before the frame's first coded word. The gate saves power and
  changes nothing at the ports.
- ``last_buffered`` stuck at 0 (survivor 97) is redundant. Word 0 of a packet is absorbed, and
  every payload starts in word 4 or later, so when a packet's last word is buffered its words 1 to 3
  are too and the four-entry queue is full. The note of the second run, which counted 62 bytes in
  four words, is replaced by this one.

The twelve runs take about 5 s together in Verilator. ``make bench`` stopped in elaboration, because
the simulator had no model of the clock gate cell, and now reads the kit's model (commit c95b4f5).
Eleven of the twelve runs pass in the simulator. ``reset_apb`` stops there on an APB access that
never completes, with the bench of commit 9f2fd40 as well, so it is older than this run and stays
open. The mutant check took 10 minutes.

Fourth run
----------

Commit 66bbd67 split the ingest's ``tready`` decision by the outcome of the pins, so the draw
changed in the ingest. On that commit, with the bench of the third run, the check caught 28 of 30
mutants over all modules and 18 of 20 in control logic. The new survivor is in stream 3's ingest::

    note: survivor 109 (control): rtl/vtx_ingest.sv:314: '!(in_frame_next && !last_in_frame_next)' stuck at 0 in '!(in_frame_next && !last_in_frame_next) && restart_next', in the logic of g_stream[3].u_ingest.waiting_if_beat

With this term stuck at 0, the ingest does not start the mode-change wait when it takes a frame's
last beat, so the start of frame right behind it is taken before the old frame has drained. The
``regs`` run changed MODE in mid-frame on stream 2 only, and stream 3 never ran compressed there.
The fault also needs room in the ingest queue as the last beat is taken. Under the encoder's
back-pressure the queue is full at that beat, so tready drops for the queue, and the wait that
starts in the next idle cycle holds the start of frame back in both designs. A first version of the
new run, without the pause below, took stream 3's start of frame 47 cycles after the last beat with
the mutant and without it.

The ``regs`` run now makes stream 3 compressed (72 pixels by 4 lines), queues two frames back to
back on streams 1, 2 and 3, and rewrites MODE partway through the first frame of each (commits
cd2d7ca and 70daa02). The sources pause 64 cycles before each frame's last beat, so the queue is
empty when that beat is taken. Each of the three streams must then see its next start of frame at
least 24 cycles after the last beat. Stream 0 stays raw without a mid-frame mode change, because the
drain check has no lower bound for a raw frame.

The new check was first seen to fail on a scratch build outside the repository, with the term
stuck at 0 in stream 3's instance only, and to pass on the unchanged RTL. The failing log reads::

    [tb] stream 3: start of frame taken 1 cycles after the last beat before a mode change
    ERROR stream 3: start of frame taken 1 cycles after the last compressed beat before a mode change, the frame cannot have drained

.. list-table::
   :header-rows: 1

   * - Stream
     - Cycles from the last beat to the next start of frame
   * - 1
     - 24
   * - 2
     - 31
   * - 3
     - 30 (1 with survivor 109)

Note that stream 1 meets the 24-cycle bound with no margin, so a change that shortens its drain by
one cycle will fail the run.

The mutant check on commit 70daa02 catches survivor 109 in the ``regs`` run::

    PASS  mutants      2 of 2 items passed, 597 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of the third run
     - New bench
     - Needed
   * - 30 over all modules
     - 28
     - 28
     - 26
   * - 20 in control logic
     - 18
     - 19
     - 14

Survivors 3, 23 and 97 stay, for the reasons given under the third run. The twelve runs take 3.5 s
of simulation in the check (3.3 s before). Only Verilator ran the new bench, and the simulator's
run of ``make bench`` was not repeated.

Fifth run: the RTL changes after freeze
---------------------------------------

The RTL changed for W-3 (APB hold-off while ``prst_n`` is low), R2-3 (early ``tready`` drop) and
W-4 (coded packets released when they close), and the seven directed runs of the second review
joined the check as an extra bench. The check on commit cb7ceaf::

    PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Needed
   * - 30 over all modules
     - 27
     - 26
   * - 20 in control logic
     - 19
     - 14

Survivors 3, 23 and 97 are the ones above. The new survivor 24 holds the second stage of the
bridge's new ``u_core_prst_sync`` at 1, so the core takes requests while ``prst_n`` is low. That
differs from the design only when the APB side's request is high before ``prst_n`` has cleared
it, which in the check's two-state runs happens only in a one-cycle race at the fall of
``prst_n``, where the specification allows either outcome. From an unknown start it is the power-up
fault W-3 again, and the four-state simulator catches it: ``make bench BENCH_TEST=reset_apb`` on a
copy of the RTL with the hold-off removed ends with ``APB access to 0x0000 never completed`` and
BENCH FAIL. The sign-off check runs the bench in Verilator from a known start, so it cannot see it.
The extra bench adds no catch of its own in this draw.

Sixth run: survivor 24 in two-state runs
----------------------------------------

Survivor 24 held the bridge's ``clk``-side hold-off open, and only a four-state run from an
unknown start caught it. It changes the design only while a request is high and ``prst_n`` is low
before the ``pclk`` side clears the request. The ``reset_apb`` run placed ``prst_n`` at a random
point in each access, and the specification then allowed a write to land or not, so no two-state
run could fail on it.

The specification now gives the outcome (*Elblag-VTX ports and registers*, section Requests that
meet): a write whose request has not met a rising ``clk`` edge when ``prst_n`` falls has no
effect, and one that has met such an edge takes effect once. ``reset_apb`` ends with three such
writes (commit 17bf3f5). Each picks a ``pclk`` edge with 0.25 to 0.6 ns left to the next ``clk``
edge, so the case repeats exactly. Two let ``prst_n`` fall 0.1 and 0.2 ns before that ``clk``
edge, and one 0.35 ns after it.

The bench check was run in Verilator on a copy of the RTL outside the repository, with the second
stage of ``u_core_prst_sync`` alone held at 1, and on the unchanged RTL::

    FAIL  bench        15 of 16 items passed, 94 s
            fail run/test=reset_apb: BENCH FAIL, ...
    ERROR write caught by prst_n before the clk edge after its request: TRO 0x7946482b, expected 0x00000000
    ERROR write caught by prst_n before the clk edge after its request: TRO 0x4dfbb7ab, expected 0x7946482b

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench of commit 41091ac
     - Bench of commit 17bf3f5
   * - Unchanged
     - bench check passes
     - bench check passes
   * - Survivor 24 planted
     - bench check passes
     - ``reset_apb`` fails, 2 errors

The mutant check on commit 1f30e53 catches survivor 24 in ``reset_apb``, and took 1,104 s on two
threads::

    PASS  mutants      2 of 2 items passed, 1104 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Fifth run
     - This run
     - Needed
   * - 30 over all modules
     - 27
     - 28
     - 26
   * - 20 in control logic
     - 19
     - 19
     - 14

Survivors 3, 23 and 97 stay, for the reasons under the third run. In the four-state simulator
``make bench`` passes ``reset_apb``, ``apb`` and ``regs`` on the unchanged RTL. On the copy with
survivor 24 it still stops at power-up, at the first access (``APB access to 0x0000 never
completed``), before it reaches the new writes. The twelve runs simulate the same time as before
except ``reset_apb``, which is 0.57 us longer (42.4 us), and took 6.4 s together in the bench check
on a loaded machine, against 4.6 s before.

Bridge faults planted for the apb run
-------------------------------------

The ``apb`` run (commit ce13d1c) sends transfers back to back and after idle gaps, and the
testbench's APB monitor now checks every run. The bridge passed every case, with 3 wait states
after an idle cycle and 4 back to back, so its RTL is unchanged. To see the new checks fail, three
bridge faults were planted one at a time in copies of the RTL outside the repository and run in
Verilator with the bench before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - Bench of commit 41091ac
     - Bench of commit 17bf3f5
   * - The access starts only while ``apb_penable`` is low
     - ``reset_apb`` fails on the access across the end of ``prst_n``, 18 runs pass
     - ``apb``, ``regs`` and ``reset_apb`` fail, the first two because their first back-to-back
       transfer never completes
   * - The bridge leaves its answer state only once ``apb_psel`` is low
     - all 19 runs pass
     - ``apb`` and ``regs`` fail, because their first back-to-back transfer never completes
   * - No answer state and no wait for the acknowledge to clear, so the completing cycle starts
       the transfer again
     - 9 of 19 runs fail on registers that the doubled writes upset (RTP timestamps a tick off,
       a template word read wrong)
     - ``apb``, ``regs`` and ``reset_apb`` fail, first on ``apb_pready`` high in the first access
       cycle or outside an access phase

Only the second fault is one that the earlier bench could not see. Note that none of these faults
was drawn by the mutant check, so they show what the new run can catch, not a change of the
check's score.

Proofs of the survivors
-----------------------

Survivors 3, 23 and 97 and the coded packer's branch for a held packet at a packet close were
argued unobservable above. Each now has a formal proof under ``formal/`` or stays open, and
``make formal`` runs the proofs (see the folder's README for the units, engines and
assumptions). A proof runs SBY on a copy of the RTL in the build folder, with the mutated copy
generated there. Every proof below is unbounded (``abc pdr``, with ``aigsmt z3`` for
counterexamples), and each has a cover task (``smtbmc z3``) that shows its assumptions still
leave traffic through the unit. No test was added, because no proof found a difference.

.. list-table::
   :header-rows: 1
   :widths: 18 40 24 18

   * - Item
     - Proof
     - Result
     - Run time
   * - Survivor 97, ``last_buffered`` stuck at 0
     - ``mac_output``: ``vtx_mac_output`` against its mutant, every output from reset
     - equivalent
     - 321 s
   * - Survivor 23, ``g_stream[0].u_cg_coded`` enable stuck at 1
     - ``coded_gate``: the coded packer with the gate's enable on every flop against the packer
       clocked in every cycle
     - equivalent
     - 408 s
   * - Branch at ``if (held_valid[closed.parity])``
     - ``coded_close``: the condition asserted false in ``vtx_coded_packer``
     - unreachable at one and two encoders a stream, reached at three
     - 2 s, 2 s, 20 s
   * - Survivor 3, ``load_parity[0]`` stuck at 0
     - ``rate_loads``: a report never meets a budget load of its own half in ``vtx_rate_ctrl``,
       given three margins of encoder 0's up-link
     - proven for the controller, open for the encoder's margins
     - 4 s

The run times are those of one ``make formal`` on commit 4ee161a, which took 14 minutes on one
thread and ended as below. A second run on commit 9cfc8c5 passed as well in 12 minutes, with
``coded_close`` at 110 s and ``coded_gate`` at 223 s, so the times vary by up to a factor of
four on this machine::

    [formal] coded_close: PASS in 27 s
    [formal] coded_gate: PASS in 414 s
    [formal] mac_output: PASS in 388 s
    [formal] rate_loads: PASS in 7 s
    formal: 4 passed, 0 failed

Its result lines read::

    [run_prove_one] summary: engine_0 (abc pdr) returned PASS
    [run_prove_two] summary: engine_0 (abc pdr) returned PASS
    [run_reach_three] summary:   reached cover statement coded_close_check._witness_.check_666 at check.sv:97.9-97.28 step 9
    [run_prove_enable] summary: engine_0 (abc pdr) returned PASS
    [run_prove] summary: engine_0 (abc pdr) returned PASS          (mac_output)
    [run_prove] summary: engine_0 (abc pdr) returned PASS          (rate_loads)

Survivor 97 is equivalent only under one assumption, that every packet on the read chain has at
least five words. The transmit unit sends four header words, and every payload has its 8-byte
header and at least one byte (*Elblag-VTX ports and registers*, section MAC output: a frame has at
least 63 bytes). The argument of the third run is then proven: a packet whose last word is
buffered has its words 1 to 3 buffered too, and the queue is full.

Survivor 23 needed two assumptions about the stream, both from *Elblag-VTX specification*,
sections Settings of a frame and Mode changes. A coded word reaches the packer only while the
gate is open and was open in the cycle before, and the frame banks leave compressed mode only
after a cycle in which the packer was idle and took no word. Without the first, the proof fails
at step 2: reset falls while neither bank is compressed, the gated packer keeps the ``in_ready``
that reset cleared, and only the mutant takes a word offered as a bank turns compressed. Without
the second, it fails at step 9 with ``commit.valid`` held high in the gated packer only, because
the last commit of a frame leaves the packer one cycle after it is idle. The ingest's wait for
the drain keeps both cases out of the design. A model with the gate cell's latch on a clock run
by the solver (``multiclock on``) was also tried, and ``abc pdr`` had not decided it when its
50-minute limit stopped it, so only the enable model counts.

The branch is unreachable with one encoder a stream, the released ``NUM_ENCODERS`` = 4, and with
two (``NUM_ENCODERS`` = 8). A packet of the closing frame is held only after the last packet of a
slice closed, and any later word of that frame that places bytes releases it, so a close from
placement never finds it. A flush closes the open slices of a dropped frame, and with at most two
slices one of them is the slice whose word found no slot. With three encoders a stream
(``NUM_ENCODERS`` = 9 or 10) the cover reaches the branch in nine cycles: two slices of one frame
are open, the third finds no slot, and the second flush close finds the first one's packet held.
The branch is therefore dead at the released size and can be reached at the largest ones. The proof
assumes that a slice opens with a word marked as its start, that its words carry its frame's
parity and that every coded word carries one to four bytes (*Elblag-VTX specification*, sections
Groups and bit packing and Settings of a frame). A first run without the start mark failed: a
word of a new slice that carries no start mark joins the packet left open by the slice before.

Survivor 3 is proven at the rate controller but stays open, because the encoder's side is not
proven. The mutant differs from the design only in a cycle in which a report of encoder 0's
half 0 meets a budget load of that half, and ``rate_loads`` shows at ``NUM_ENCODERS`` = 4 that a
report never meets a load of its own half, given three margins of encoder 0's up-link:

* Slice starts leave at least four cycles apart.
* A report of a half's old slice leaves at most two cycles after that half's start.
* Group 0 of the new slice leaves at least four cycles after the start.

The controller needs every one of them. With starts allowed three cycles apart the proof fails
at step 9, and with group 0 allowed three cycles after its start it fails at step 5. Given the
same margins, the then-branch of line 129, which the coverage check never reaches, is never
taken for encoder 0. The other three encoders have the same controller logic.

The margins are argued, not proven. A beat takes four cycles, so slice starts leave the encoder
at least four cycles apart unless a start waits a cycle for a report and the next start follows
on the very next beat. Two slice starts on consecutive beats need a line or a half line of one
beat, which no legal width gives, and an abort between them costs the close tokens and the line
store's restart. A report leaves four cycles after the last sample of its group. A start leaves
two or three cycles after its slice's first beat loads, and that beat loads no earlier than the
cycle of the last sample of the slice before. The old slice's reports therefore end within two
cycles of the start, and group 0 of the new slice, whose samples launch after the load, leaves
at least four cycles after it.

``formal/open/enc_uplink`` asserts the three margins on encoder 0 alone, with the bit packer cut and
free down-link and SRAM data, and frames sent as the ingest sends them. ``abc pdr`` has not decided
either half of it. ``prove_starts`` reached frame 156 in 31 minutes and ``prove_reports`` frame 29
in 36 minutes, and both were stopped, so neither result is a proof. Its cover reaches a slice start
at step 11 and a report of group 0 at step 16. An earlier proof of encoder and controller together,
with beats, parity and banks free, gave a counterexample at step 27 whose trace could not be written
out, so it was not examined. With the ingest's frames it reached frame 20 in 16 minutes without a
result and was stopped.

.. list-table::
   :header-rows: 1

   * - Item
     - Sixth run
     - Now
   * - Survivor 97
     - argued redundant
     - proven equivalent
   * - Survivor 23
     - argued unobservable
     - proven equivalent, given the drain
   * - Survivor 3
     - argued unobservable
     - proven at the controller, the encoder's margins argued
   * - Held-packet branch
     - never reached
     - proven unreachable at ``NUM_ENCODERS`` = 4 to 8, reached at three encoders a stream

The mutant check's own count stays that of the sixth run, because a proof does not enter it.
``make formal`` was seen to fail on a mutation that does change the outputs. The MAC output proof,
given ``last_buffered`` as "any word buffered" instead of stuck at 0, ends in::

    [formal] mac_output prove: FAIL
    [formal] mac_output cover: PASS
    [formal] mac_output: FAIL in 60 s
    formal: 0 passed, 1 failed
    make: *** [Makefile:179: formal] Error 1

and its log names the miter's ``mac_tvalid`` and ``mac_tkeep`` comparisons as failed at step 4.

Survivor 3 is now settled at ``NUM_ENCODERS`` = 4, because the encoder's margins are proven too.
``formal/enc_uplink`` replaces the PDR proof under ``formal/open``, which was removed, and
``make formal`` runs it. It checks encoder 0 on a model that keeps the encoder's control and
makes the rest free: the bit packer, the line store, the sample data, the down-link and the
start's row number are cut, the input beats carry any abort flag and parity, and a bank is
rewritten only while the encoder holds no open frame and no input beat of its parity. Cutting
only adds behaviour, so the timing that the proof shows holds for any data and code size, and no
separate proof that the timing does not depend on data was needed.

The margins are not inductive by themselves, because a beat can wait any number of cycles for a
chunk slot or for the line store. The proof adds ten lemmas, listed in the folder's README. The
group position follows twice the frame position plus the phase, modulo 3, the first beat of a
slice sits at position 0 or at half the width, and a waiting half's group 0 stays in flight
ahead of the half's later reports. k-induction at depth 4 on ``smtbmc z3`` proves margins and
lemmas together. One ``make formal FORMAL_PROOFS=enc_uplink`` took 60 s and ended in::

    [run_prove] summary: engine_0 (smtbmc z3) returned pass for basecase
    [run_prove] summary: engine_0 (smtbmc z3) returned pass for induction
    [run_prove] summary: successful proof by k-induction.
    [run_cover] summary:   reached cover statement enc_uplink_check._witness_.check_2664 at check.sv:331.7-331.21 step 6
    [run_cover] summary:   reached cover statement enc_uplink_check._witness_.check_2666 at check.sv:332.7-332.60 step 11
    [formal] enc_uplink: PASS in 60 s

The lemmas were found from the induction's counterexamples. At depth 12 without lemmas a single
induction step ran for more than ten minutes and was stopped. At depth 3 and 4 each
counterexample pointed at a missing lemma: group reports in consecutive cycles, a frame position
of 16,382 that wraps to 0, the first beat of a slice in a later line of its row, and half 1
opening its slice before half 0 had counted a group. ``abc pdr`` on the same model proved the
start margin alone at frame 78 in about a minute but had not decided the report margin after ten
minutes. With every property in one assertion it found a real failure at frame 4, of a draft
lemma that compared the registered restart flag with one that depends on the cut line store.
Its trace could not be written out, because the conversion of the PDR witness stops with an
assertion error, so the failure was found again with a bounded ``smtbmc z3`` run (step 4).

The proof was seen to fail on a copy of ``rtl/`` outside the repository in which
``size_e0_zero`` is held at 0, so that no report is marked as group 0. The induction step fails
on the ``order`` and ``waiting`` lemmas, and a bounded run with the margins alone fails on the
report margin at step 11.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Now
   * - Encoder 0's up-link margins
     - argued, PDR undecided after 31 and 36 minutes
     - proven (k-induction, 53 s)
   * - Survivor 3
     - proven at the controller only
     - proven unobservable at ``NUM_ENCODERS`` = 4

A full ``make formal`` on commit 0c4ff65 took 14 minutes on one thread and ended as below::

    [formal] coded_close: PASS in 97 s
    [formal] coded_gate: PASS in 242 s
    [formal] enc_uplink: PASS in 51 s
    [formal] mac_output: PASS in 446 s
    [formal] rate_loads: PASS in 6 s
    formal: 5 passed, 0 failed

Some things are still unchecked. The proof clocks the encoder in every cycle. Its clock gate is
open throughout compressed mode, and outside it the encoder is gated only while its idle flag is
set, which requires that no start is held and the report pipeline is empty, so ``up_valid`` is
low while the clock is stopped. That is argued, not proven. Covers of group 0 exactly four cycles
after its start and of an old slice's report within two cycles of a start need the second slice
of a frame, past step 32, where ``smtbmc z3`` took more than ten minutes a step, so they were
dropped. The limit of 256 slice rows is left out of the settings, because only the start's row
number depends on it.

Main bench alone
----------------

A release run of the sign-off command leaves the extra bench out of the mutant and coverage bars,
so the twelve runs of ``design.json`` must carry them alone. The check was run on commit f62f125
(RTL and testbench as released) with a copy of the configuration that had no ``[[extra_bench]]``,
with ``--only mutants,coverage``::

    PASS  coverage     3 of 3 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 642 s
        note: survivor 3 (all): rtl/vtx_rate_ctrl.sv:129: u_rate_ctrl.load_parity[0] stuck at 0 ...
        note: survivor 23 (all): rtl/vtx_clock_gate.sv:10: g_stream[0].u_cg_coded.en stuck at 1 ...
        note: survivor 98 (control): rtl/vtx_mac_output.sv:137: u_transmit.u_mac_output.last_buffered stuck at 0

.. list-table::
   :header-rows: 1

   * - Bar
     - Needed
     - Main bench alone
   * - Mutants over all modules
     - 26 of 30
     - 28 of 30
   * - Mutants in control logic
     - 14 of 20
     - 19 of 20
   * - Lines
     - 90%
     - 98.1%
   * - Branches
     - 90%
     - 96.9%

Survivor 98 is the mutation that earlier draws numbered 97; the draw of the RTL with the W-1
change numbers it one higher. Both bars are met without the extra bench, so no directed run had to
move into the main bench.

Release 3.0 run
---------------

The check drew its mutants on commit f264e13, the release 3.0 RTL with its testbench. It caught
26 of the 30 mutants over all modules and 19 of the 20 in control logic, so both bars were met.
Mutants 13, 19 and 31 were proven equivalent by the check and replaced. Five survived::

    note: survivor 2 (all): rtl/vtx_shaper.sv:259: bit 1 of the value after 'settings_done <= '0;' stuck at 1, in the logic of u_shaper.settings_done (Yosys's $mux, pin Y, bit 1 of 4)
    note: survivor 4 (all): rtl/vtx_rate_ctrl.sv:129: u_rate_ctrl.load_parity[0] stuck at 0 ...
    note: survivor 23 (all): rtl/vtx_clock_gate.sv:10: g_stream[0].u_cg_coded.en stuck at 1 ...
    note: survivor 29 (all): rtl/vtx_encoder.sv:272: g_enc[1].u_enc.row_last_held inverted in 'judge_last_row = ...', in the logic of g_enc[1].u_enc.judge_last_row
    note: survivor 100 (control): rtl/vtx_mac_output.sv:222: u_transmit.u_mac_output.last_buffered stuck at 0

Survivors 4, 23 and 100 are the load parity, the coded packer's clock gate and ``last_buffered``
of the earlier runs, which have proofs under ``formal/``. Survivors 2 and 29 are new with the
release 3.0 RTL and are answered below.

Survivor 2, a bank freed early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds bit 1 of the shaper's ``settings_done`` at 1 after the multiplexer that resets
it, so stream 1 reports a bank read in every cycle, for the parity that the shaper shows at the
time. The ingest then frees stream 1's banks before the shaper has scheduled their frames. By
*Elblag-VTX specification*, section Overflow, a start of frame must be dropped whole, with the
overflow bit set, while the frame two before it still holds its bank. No run made that happen on
stream 1, because ``framesettings`` runs on stream 0 alone.

The new run ``keptbank`` (commit e23e266) sends each stream in turn two raw frames of 4 by 1
pixels, whose first waits 3 us for its due time, and two more once the first has reached the
shaper. The second frame waits behind the first one's packets, so its bank is still kept when
the fourth start of frame arrives. That frame must be dropped with the overflow bit, and frames
0 to 2 must leave in order, none before its due time. Each stream runs the trial twice, so that
the kept frame uses each bank once. The run joins the third extra bench of the sign-off
configuration and takes about 98,000 cycles (69 us).

In the four-state simulator (``make bench BENCH_TEST=keptbank``) the run passes on the unchanged
RTL. It fails on a copy of ``rtl/`` in the build folder with survivor 2 planted in the shaper,
where the fourth frame of stream 1's second trial is taken and sent::

    ERROR stream 1 trial 1: stream 1 packet seq 12 (13 payload bytes, cycle 46212) opens frame 3, whose start of frame found frame 1's bank kept
    ERROR stream 1 trial 1: 4 frames received, expected frames 0 to 2
    ERROR stream 1 overflow bit 0 after a start of frame on a kept bank, expected 1 (IRQ_STATUS 0x00000000)
    4 errors in run keptbank
    BENCH FAIL

Survivor 29, an equivalent mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder judges whether a beat belongs to the frame's last slice row. On the first line of a
row it compares the line count with the height, and on later lines it repeats the flag held from
the beat before (``row_last_held``). The mutant inverts the held flag where the judgement reads
it, in encoder 1, stream 1's only encoder at ``NUM_ENCODERS`` = 4. Its flag then toggles with
every beat after a row's first line. The flag is used only by the beat that ends a slice, where
it starts the slice's filler. A legal width is a multiple of 12, and of 24 above 1920 pixels
(*Elblag-VTX ports and registers*, section Legal settings), so every line and every half line
holds an even number of beats, and each slice end sees the original flag. With a width of 2 mod
4 the last row would end unflagged, but the result is not specified for such settings.

``formal/enc_last_row`` proves this. It is a miter of ``vtx_encoder`` at stream 1 with one
encoder and its mutated copy, from zeros with a reset in the first cycle, with the line store cut
and its outputs shared. The settings are legal and a bank is rewritten only while the encoder
holds no frame or beat of its parity, as in ``enc_uplink``. The proof runs in five tasks, each
on the results of the ones before it.

.. list-table::
   :header-rows: 1
   :widths: 12 58 18 12

   * - Task
     - Question
     - Engine
     - Time
   * - ``lemmas``
     - Banks legal, input FIFO consistent, position even and below the width, registered
       judgement equal to that of the current position, bit 1 of the position set at a line or
       half-line end
     - k-induction, depth 4
     - 3 s
   * - ``share``
     - Do both copies drive the line store alike, and agree on the code lengths and values and on
       the control state that the next task cuts?
     - ``abc pdr`` after ``scorr``
     - 12 s
   * - ``front``
     - Does every chunk that can start a filler carry the same last-row flag in both copies?
     - k-induction, depth 3
     - 1 s
   * - ``back``
     - Given that, do all ports agree in every cycle after reset?
     - ``abc pdr`` after ``scorr``
     - 18 s
   * - ``reach``
     - Bounded trace in which the two held flags differ, run as a check that must fail
     - ``abc bmc3``
     - step 29, 13 s

``make formal FORMAL_PROOFS=enc_last_row FORMAL_BUILD=build/formal`` passes in 50 s (commit
60b3193). Given a mutation that does change the outputs, with the held flag read as 0 instead of
inverted, the proof fails::

    [formal] enc_last_row front: UNKNOWN
    [formal] enc_last_row reach: PASS (not expected)
    [formal] enc_last_row: UNKNOWN in 44 s
    formal: 0 passed, 1 failed

and the log of the ``front`` task names ``judged_lemma`` as failed in the induction step. Earlier
forms that ran one ``abc pdr`` over the whole miter, with and without the lemmas, had not decided
the coded words after 10 to 30 minutes and were stopped.

Results
~~~~~~~

The check ran again on commit e23e266 with ``--only bench,mutants,coverage`` and four jobs. The
later commits of this record change only ``formal/`` and ``runs/``. The RTL is unchanged, so the
draw is the same 30 and 20 mutants, and ``keptbank`` now catches survivor 2::

    PASS  bench        16 of 16 items passed, 2950 s
    PASS  coverage     3 of 3 items passed, 2958 s
            note: lines: 98.1% by the design's own bench alone, which is what binds at a release
            note: branches: 96.6% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 3550 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 4 (all): rtl/vtx_rate_ctrl.sv:129: u_rate_ctrl.load_parity[0] stuck at 0 ...
            note: survivor 23 (all): rtl/vtx_clock_gate.sv:10: g_stream[0].u_cg_coded.en stuck at 1 ...
            note: survivor 29 (all): rtl/vtx_encoder.sv:272: g_enc[1].u_enc.row_last_held inverted ...
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 100 (control): rtl/vtx_mac_output.sv:222: u_transmit.u_mac_output.last_buffered stuck at 0

Its table lists mutant 2 as ``caught`` by ``elblag_vtx_tb.test=keptbank``, with the same errors
as the four-state run. In the check's Verilator build ``keptbank`` simulates 69 us in 1.1 s.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of f264e13
     - Bench of e23e266
     - Needed
   * - 30 over all modules
     - 26
     - 27
     - 26
   * - 20 in control logic
     - 19
     - 19
     - 14

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw on f264e13
     - Now
   * - 2, ``settings_done`` bit 1 held at 1
     - no test
     - caught by ``keptbank``
   * - 29, ``row_last_held`` inverted in encoder 1
     - no test
     - proven equivalent at legal widths (``enc_last_row``), still a survivor in the check's
       count, which no proof outside it enters

Note that a release counts the main bench alone, and ``keptbank`` is in an extra bench, so at a
release survivor 2 still counts as missed. The main bench alone catches 26 of 30, which meets the
bar with no margin. The full ``make formal`` was not run for this record, only the new proof, and
``keptbank`` was run in the four-state simulator with seed 1 alone.
