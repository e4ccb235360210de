===========================================================================================
Release 3.1: a frame dropped whole, two late marks, a raw double cut, a stall in two halves
===========================================================================================

Release 3.1 mends five faults that directed runs showed in release 3.0's RTL (commit 2cd0553,
the same RTL as f264e13), and is laid out again in release 1.0's outline, pin places and
floorplan. The first four were mended at commit 33adb81 and laid out as r22, which had a record
run but no release run. The fifth, a stall of a stream coded in two halves, was mended after it,
and the release is layout r27, whose release run s32 ran on commit 9b08840. Review rows I-1 to I-5 give each case and fix.

Faults and fixes
================

Each fault has a directed run in the project's testbench, written from the specification and the
fault's case by someone other than the author of the mend. Each run picks its case from the
encoder count: at ``NUM_ENCODERS`` = 10 stream 0 has three encoders, at the released 4 it has one
encoder with two halves. Every run fails on release 3.0's RTL at both counts and passes on release
3.1's (four-state simulator, seed 1).

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Run
     - Release 3.0
     - Release 3.1
   * - ``dropopen``
     - fails: ``stream 0: later frame 1 after the overflow arrived as 0 frames, its 144 beats
       taken in 144 cycles`` (4 errors at 10 encoders, 4 at 4)
     - passes: frame B dropped whole, the four later frames whole
   * - ``markpatch``
     - fails: ``last packet sent of frame 3 (6 of 12 packets) lacks the RTP marker`` at a gap of
       51 cycles (10 encoders), 78 cycles (4 encoders). A short frame leads in, because the filed
       sequence does not fit eight slots from an empty buffer
     - passes over the swept gaps (40 to 64 cycles at 10 encoders, 68 to 96 at 4)
   * - ``cutclosed``
     - fails: ``B = 24, MAC held across the cut: the cut frame's last packet ... lacks the RTP
       marker`` (2 errors at each count). With the MAC ready, as in the filed case, release 3.0
       marks the packet late and in time, so only the trials with the MAC held across the cut
       fail.
     - passes: the last packet of encoder 2 (half 1 at 4 encoders) carries the marker
   * - ``rawdoublecut``
     - fails: the packet buffer's assertion ``stream 0: raw path took 8 cycles`` (14 errors)
     - passes: LATENCY 7, every frame's last packet marked

The mends, in short:

* The coded packer reports a frame dropped whole whenever none of its packets had closed when
  a packet found no slot, whether or not a slice of it was open. Before, a drop met by the second
  slice of a row, with the first slice open in the last slot, gave its slot back unsent without
  the report. The ingest kept the frame's settings bank, refused every start of frame that would
  load it and, because a refused start of frame leaves the parity where it was, every later one
  (I-1).
* The MAC output clears a stream's late mark with the patch of the matching header only if no new
  mark arrived in the match cycle (I-2).
* The coded packer counts the slice ends of the newest slice row of each frame, flagged or not,
  and marks the close that completes the row once one of the row's slices carries the last-row
  flag. It counted flagged closes only, so slices that ended before a cut kept the count short
  (I-3).
* While a stream is raw, the ingest holds ``tready`` low for the cycle after a start of frame that
  cuts a frame. The abort token takes its beat's bus cycle and left the queue one entry behind,
  so a second cut right behind the first put its beat at edge 8 (I-4).

The change of I-4 moves the source of ``rawlinecut`` case 7 a cycle later, because its first cut
now holds ``tready`` low for a cycle. The case scheduled its final start of frame for a source that
is never held back, and without the change it reported its own set-up (``start of frame taken 0
idle cycles after the line end, the case wants 1``). It now comes a cycle later and the case
passes unchanged otherwise.

Every other run of the testbench (thirty-five runs at 4 encoders, ``interleave8`` at 8 and
``framenum`` in the four-state simulator) passes on the mended RTL. The raw path stays at 6 or 7
cycles in every run.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Routed setup (ps)
     - Routed hold (ps)
     - Sign-off setup, func (ps)
     - Sign-off hold, func (ps)
   * - r21
     - release 3.1's RTL, flow as in release 3.0
     - +0.7
     - +10.3
     - +0.2 (run s24)
     - +9.6 (run s24)
   * - r22
     - PTP time inputs left out of the tree stage's hold repair (commit 5840566)
     - +12.7
     - +9.8
     - +12.1 (run s25)
     - +9.7 (run s25)

On r21 every one of sign-off's ten worst setup paths at SS in the func mode ran from a
``ptp_time`` input to its register in the shaper. Each input carried six hold buffers, five of
them from the tree stage's hold repair on placement estimates, and sign-off read 28 to 40 ps of
hold in hand at FF on those inputs. Their port registers arrive 47 ps ahead of the mean clock at
SS and about 19 ps after it at FF, so hold needs some padding there, but the tree stage gave them
several times too much. The routed stage read +0.7 ps, below the 6 ps margin that the flow keeps
for sign-off, and sign-off's worst-path report of the func SS corner read -0.13 ps on
``ptp_time[45]`` against sign-off's own +0.18 ps. On r22 the tree stage leaves those inputs to the
repairs on global-route and extracted wires. The worst path is still a ``ptp_time`` input, at
+12.1 ps in sign-off's figure (+14.2 ps in the worst-path report of the func SS corner, which the
commit message of 5840566 quotes). r22's routed hold repair adds 474 hold buffers where r21's
added none, since the hold left to it is larger.

r22 places at -174.3 ps on ideal clocks (r21 too, since the change is after placement), on the
path from the PTP time register ``u_shaper.ptp[46]``, a port register beside the south pins,
through 276 ps of buffers and a serial compare to ``u_shaper.due_reached[2]``. That is below the
-60 ps floor at which the flow judges a placement worth routing, and a trial of ``.ci/run``
failed on it. The later stages repair it, so it stands in the pending list as
``place_setup_slack`` with its figure. Release 3.0's r20 placed above the floor with the same
shaper RTL, and the cause was not looked into further.

Sign-off runs
=============

Runs s24 and s25 are ``signoff run --only timing`` on r21 and r22. Run s26 was meant to be the
record and the release run in one: ``make signoff SIGNOFF_ARGS="--release --record"`` on a fresh
clone of 33adb81. The sign-off command refused it (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). In the same make run the flow rebuilt
r22 byte for byte, and the floorplan check, the clock report (14.0 ps at the west edge and 13.8 ps
at the east edge at SS, allowed 30), the reset simulation, the scan shift, ``framenum`` and the
four runs at ten encoders passed. The bus slack and worst-path steps failed for want of the
sign-off run's extraction.

Run s27 is the record: ``signoff run --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,goals`` on r22 as s26 built it.
Every check it ran passed, and it wrote these figures into ``signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - s22 (r20, release 3.0)
     - s27 (r22, release 3.1)
   * - Setup slack, func (ps)
     - +11.1
     - +12.1
   * - Hold slack, func (ps)
     - +9.4
     - +9.7
   * - Synthesized cells
     - 107,796
     - 108,685
   * - Cell area (um2)
     - 21,898
     - 21,988
   * - Wire length (um)
     - 1,748,110
     - 1,720,240
   * - Power (mW)
     - 225.4
     - 224.6
   * - Timed endpoints
     - 151,390
     - 151,691

The bench figures (1,998 pixels per 1,000 cycles, rate loop 6, raw path 6) did not change. No
whole sign-off run with the release bars was made on release 3.1: crossings, equivalence, the
gate-level bench, mutants, coverage, the power grid, IR drop, DRC, LVS and the clock checks were
not run on r22 by the sign-off command, and release 3.1 is not signed off.

A trial of ``.ci/run`` on release 3.1 ran the sign-off command's bench, coverage and mutant
checks. Coverage is 98.1% of lines and 96.6% of branches by the design's own bench alone. Its
mutant draw leaves survivors 4, 23, 29 and 99 with every bench (99 is the former survivor 100,
``last_buffered`` held at 0, now at line 226), and the design's own bench alone catches 25 of 30
(83.3%) and 19 of 20 in control logic, one short of the 26 that a release needs. Which mutant only
the extra benches catch was not looked up.

The stall in two halves (I-5)
=============================

At four encoders every stream has one encoder, so a compressed line wider than 1920 pixels is coded
in two halves, and the encoder's bit packer keeps one open word for each. When the next code
belonged to the other half, the packer sent a full word only while more than one word of budget
was left, so that the last word of a slice waits for its filler and carries the end of slice, and
it swapped halves only with fewer than 32 bits held. The budget bounds the bits held to eight for
each byte left, so a half that held exactly 32 bits with four bytes left could do neither. Its
filler comes with its close, which was queued behind the other half's code, so the chunk queue
stopped and ``tready`` stayed low until a reset. The swap now also takes a full word, which the
park register already had room for (commit 9b32a89).

The directed run ``halvestight`` was written from the specification by someone other than the
author of the mend. It codes 1944 x 4 pictures at B = 36 and 24 and 1944 x 2 pictures at B = 40
in seven trials, each from a reset, with pictures from the testbench's own samples that fill one
half's first slice line to the last bit of its budget (half 0 in three trials, half 1 in four).
A beat that waits for ``tready`` longer than the drain bound W fails the trial, and every frame must
arrive whole. In the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Encoders (stream)
     - Commit 9a84905
     - Commit 9b32a89
   * - 4 (stream 0)
     - fails, 7 errors, one a trial; first ``stream 0 trial 0, picture 0 at B = 36: tready low for
       109 cycles after 494 of 3888 beats, bound 108``
     - passes
   * - 5 (stream 1), 7 (stream 3)
     - not run
     - passes

At eight to ten encoders no stream has a single encoder, and the run fails with a message saying
so, so it is not part of ``make bench_wide``.

Layouts r23 to r27
==================

With the mend, synthesis gave 109,577 cells against r22's 108,726, and the flow of release 3.1
routed at -88.1 ps (r23). Every stage from the tree on missed on the enables of the packers' clock
gates. The worst path ran from stream 2's ``load_pending``, a port register at the west edge
clocked at the mean arrival (526 ps at SS), through the bank multiplexer and the mode compare to
the gate of stream 2's pgroup packer at x = 300 um, whose clock arrived at 195 ps. That gate's
registers spread over 365 um of the strip, from the video bus in the west to the packer's banks,
so the tree below it had four levels and 330 ps of insertion, and the enable had about 250 ps for
390 um of wire and the logic. On r22 the same path had met by 9 ps at the tree stage, with the gate
clocked at 244 ps and the launch at 484 ps. The layout moved, not the logic.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Tree stage setup (ps)
     - Routed setup (ps)
     - Routed hold (ps)
     - Result
   * - r23
     - commit 9b32a89's RTL, flow of r22
     - -140.9
     - -88.1
     - +10.2
     - not routable to sign-off
   * - r24
     - the tree builder copies clock gates (``-clone_clock_gates``)
     - -41.7
     - -20.8
     - +5.2
     - 582 copies, but stream 2's pgroup gate stayed whole
   * - r25
     - r24 with 71 ps of useful skew allowed
     - -41.7
     - -20.8
     - +5.2
     - the tree builder found nothing to gain, same layout
   * - r26
     - r24 with each long RTL gate copied by place before the tree
     - -10.1
     - +19.1
     - +5.8
     - sign-off hold -1.5 ps at FF on ``vid2_tdata[3]`` (run s28); no answer from the
       equivalence checker in 30 minutes
   * - r27
     - the copies by place alone
     - -45.3
     - +8.7
     - +9.8
     - sign-off slack passes all 36 items; chosen

The step in ``flow/cts.tcl`` gives every RTL clock gate (``u_cg_*``) whose registers span more than
120 um along the strip one copy for each further 120 um, on the same clock, enable and test pin,
placed among the registers of its stretch. On r27 that is 14 copies of nine gates: the four
pgroup gates (2 to 4 parts), two coded-packer gates and three encoder gates (2 parts each). The
tree's mean arrival at SS is 498.5 ps by ``make clock_report``, and the port registers lie within
12.2 ps of it at SS and 15.1 ps at FF. A second run of the flow, in another build folder, gave
r27's final DEF byte for byte.

Sign-off's slack check on r26 (with the tree builder's 614 copies as well) failed on hold at FF by
1.5 ps on two video inputs of stream 2: its reference register for the port budgets was a register
behind one of those copies, 65 ps ahead of the west port registers. r27, without the tree
builder's copies, passed all 36 slack items (run s29), and sign-off's equiv and rtl checks passed
on it in 83 and 346 seconds (run s30).

The equivalence checker of ``tools/`` proved r23's routed netlist, which has no copied gates, in
under three minutes, but gave no answer within its 30-minute budget on r26's, and none after 13
minutes on r27's, with and without its option for copied clock gates (then 30 minutes). CI
therefore proves the placed netlist with it, which passed on r27's placement, and runs the
sign-off command's equiv and rtl checks on the routed layout.

Benches and mutants at the release bar
======================================

At a release the mutant check counts the design's own bench alone. On release 3.1's draw
(unchanged by the mend, run on commit 9b32a89 in 37 minutes) it caught 25 of 30: mutant 2 (the
shaper's ``settings_done`` bit held at 1) fell only to ``keptbank`` and mutant 6 (the coded
packer's ``close_same_row`` held at 0) only to ``cutclosed``. The design check allows twelve runs
in that bench, which it already had, and ``settings`` and ``ptp`` were the first catcher of no
mutant of the draw, so they moved to the extra bench of ``rawlinecut`` and ``keptbank`` and
``cutclosed`` took their places. ``halvestight`` joined the extra bench of release 3.1's faults.

Record and release runs of r27
==============================

Run s31 is the record: ``signoff run --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,goals`` on r27 in the project's
build folder, at commit 40c1172 (the benches as released). Every check it ran passed, and it wrote
these figures into ``signoff.csv`` (commit 9b08840):

.. list-table::
   :header-rows: 1

   * - Figure
     - s27 (r22)
     - s31 (r27)
   * - Setup slack, func (ps)
     - +12.1
     - +7.2
   * - Hold slack, func (ps)
     - +9.7
     - +4.2
   * - Synthesized cells
     - 108,685
     - 109,536
   * - Cell area (um2)
     - 21,988
     - 22,860
   * - Wire length (um)
     - 1,720,240
     - 1,859,410
   * - Power (mW)
     - 224.6
     - 225.9
   * - Timed endpoints
     - 151,691
     - 151,719

The bench figures (1,998 pixels per 1,000 cycles, rate loop 6, raw path 6) did not change. Run
s33 ran sign-off's grid, IR and clock checks on r27 as built in another folder (the same DEF):
the IR drop is 1.07% on VDD and 1.54% on VSS.

Release run s32 is one ``make signoff`` with the release bars on a fresh clone of commit 9b08840
with an empty build folder, in 2 hours 16 minutes. The flow rebuilt r27's final DEF byte for byte.
The sign-off command gave::

    PASS  mutants      2 of 2 items passed, 7476 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The design's own bench alone caught 27 of 30 mutants (90%) and 19 of 20 in control logic (95%),
with survivors 4, 23, 29 and 99, and covered 98.9% of lines and 97.2% of branches. DRC ran on 195
of the die's 975 windows. The project's own checks in the same make run passed: the scan shift
through the 16 chains, the reset simulation in every stream mode (22 of 22 outputs known), the
floorplan check, the clock report, the bus slack (the same table as from s31's SPEF), the
worst-path report (func SS: worst setup 3.5 ps against sign-off's 7.2 ps, as the report times
each path its own way), ``framenum`` and the four runs at ten encoders. The commit message of
9b08840 rounds two record figures (109,540 cells and 151,720 endpoints), where ``signoff.csv``
has 109,536 and 151,719.

Formal proofs
=============

The proofs were run again on release 3.1's RTL, with the line numbers of their mutations moved
to the new RTL. ``coded_close``, ``mac_output``, ``coded_gate``, ``rate_loads``, ``enc_uplink``
and ``enc_last_row`` pass, each with the same result as on release 3.0. Of ``mac_rule``, ``hold``
passes, ``bmc`` fails at step 31 as before, the covers are reached (steps 35 and 39), and
``packers_bmc`` finds no drop to its bound of 57 steps (35 minutes). Its two ``prove`` tasks, which ended undecided on release 3.0, were not run.

Not checked
===========

* The mends had no review by anyone outside their work.
* The directed runs were written to the cases above and were run at 4 and 10 encoders only.
* The new ``tready`` cycle after a raw cut was checked in ``rawdoublecut`` and the raw runs, not
  against a scaler model that stalls its own pipeline on it.
* ``halvestight`` covers both halves at B = 24, 36 and 40 with pictures chosen to fill a slice
  line to its last bit; other budgets, slice heights and widths in two halves were not run.
* ``halvestight`` checks the structure of the coded frames (packets, budgets, marker, headers), not
  their payload bytes against the reference model. If the rate control changes, its pictures may
  no longer fill a word exactly, and the run would then pass without reaching the case.
* Under ``+verilator+rand+reset+2`` every run of the RTL testbench stops at time 0 on the ingest's
  assertion that ``tready`` is low in reset, as seen while ``halvestight`` was written. The sign-off
  benches run with ``+verilator+rand+reset+1``. This was not looked into.
* No trial of ``.ci/run`` was made after the equivalence step of CI changed.
