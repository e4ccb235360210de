=====================================================================
Release 3.1: a frame dropped whole, two late marks, a raw double cut
=====================================================================

Release 3.1 mends four faults that directed runs showed in release 3.0's RTL (commit 2cd0553,
the same RTL as f264e13), and is laid out again in release 1.0's outline, pin places and
floorplan. Its design state is commit 33adb81, layout r22. Review rows I-1 to I-4 give each case
and fix.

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
* While ``dropopen`` was written, stream 0 at four encoders, compressed 1944 pixels wide in two
  halves, stopped taking beats for good with some budgets (B = 24 or 36 at slice height 2, B = 40
  at 1944x2), on release 3.0's RTL and on release 3.1's. B = 25 to 32, 48, 60, 80 and 100 ran
  clean. The internal signals at the stall point to the encoder's bit packer, which swaps halves
  only with fewer than 32 bits open, while the open half holds exactly 32 bits that must wait for
  its filler. This is not mended and has no run yet. ``dropopen`` uses B = 30 at four encoders.
