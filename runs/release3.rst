====================================================
Release 3.0: seven faults at the ports, full scan
====================================================

Release 3.0 mends seven faults that release 2.1 (commit f304735, release 2.0 with ECO 2) shows
at the block's ports, scans the reset synchronizers, and is laid out again in release 1.0's
outline, pin places and floorplan. ECO 2's patches are part of its RTL (commit 97e76e0). Its
design state is commit 2cd0553, layout r20. Later commits change the testbench, the documents
and the run records only.

Faults and fixes
================

Each fault has a directed run in the project's testbench, written from the specification and the
fault's case. Every run fails on release 2.1's RTL (commit 97e76e0, which holds ECO 2's patches in
the source) and passes on release 3.0's (four-state simulator, seed 1). Review rows H-1 to H-10
give each case and fix.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Release 2.1
     - Release 3.0
   * - ``overflowslices``
     - fails: ``row 0 encoder 0 half 1 packet 4 with 12 coded bytes, last-packet flag 1; a slice
       of 98 bytes is 7 packets of 16 bytes, the last with 2`` (and the filed case at
       ``NUM_ENCODERS`` = 10, 18 errors)
     - passes at 4, 5, 6, 8 and 10 encoders
   * - ``cutmark``
     - fails: ``cut frame's last packet lacks the RTP marker, first MAC beat 214 cycles after the
       start of frame`` (three cases)
     - passes
   * - ``modeready``
     - fails: ``tready low in 1384 cycles of the frame`` (stream off, ignored frame)
     - passes
   * - ``roundrobin``
     - fails: order 0 1 0 1 2 3 with four streams due, 0 2 0 2 3 with the MAC ready
     - passes: 0 1 2 3 0 1 2 3 and 0 2 3 0 2 3
   * - ``slicehold``
     - fails: ``row 0's packet left 2061 cycles after the row's last beat, bound 372``
     - passes
   * - ``templatewait``
     - fails: ``read of template entry 0 word 0 took 201 wait states``
     - passes, at most 3 wait states
   * - ``framesettings``
     - fails: ``frame 0 packet 1 ... 3970 ns before its due time ... on its own frame's
       settings``
     - passes, no frame dropped for a kept bank
   * - ``restartlost``
     - fails with 16 errors (listed miss of release 2.1)
     - passes
   * - ``modeback``
     - fails with 956 errors, the first the packet buffer's assertion ``stream 0: two writes to
       one bank``
     - passes

The mends, in short:

* The coded packer's flush, on a packet that finds no free slot, clears each open slice of the
  dropped frame and gives its slot back unsent, one slice a cycle, for one encoder with two
  halves as for two or three encoders (H-1).
* A late mark now names a packet by its push into the stream's queue, counted modulo 32, which is
  also the low part of its RTP sequence number. The MAC output keeps one mark per stream and sets
  the marker bit of that packet's last header word while the word waits in its output buffer, so a
  mark reaches a packet until its marker byte leaves (H-2). The compare is registered ahead of the
  patch (layout r19 below).
* Beats that the ingest discards no longer count as a frame still draining, and a word put on the
  video bus in the last cycle still does, because the encoders' idle flag lags the bus by a cycle
  (H-3). A start of frame dropped at the edge after a MODE write lands now starts the wait for the
  drain itself, so a start of frame right behind it waits too (H-10).
* The shaper's pick also counts a stream whose head has no compared due time yet, or waits for its
  frame's timestamp, and holds while such a stream comes first in the round. The round starts
  after the stream picked last (H-4).
* The coded packer commits every packet as it closes. Each encoder and half flags its last slice
  of a frame, and the close that completes the count for the row carries the marker. A frame cut
  before every slice of its row had started, and a compressed frame that overflows, are marked late
  (H-5).
* The transmit unit reads a packet's two template entries once, in the two cycles after it takes
  the packet, and keeps both in flops, so a window access starts in any other cycle (H-6). A first
  version kept the low entry in the SRAM's output register and read it again after a window access,
  which sent a header with the new bytes and the old checksum when the entry was rewritten while
  the MAC held the packet (H-9). It never reached a layout.
* The shaper keeps each frame's TRS from its first packet, and reports the bank free. The ingest
  keeps each bank from its start of frame until that report, or until a packer reports the frame
  dropped whole, and drops a start of frame that would load a kept bank, with the overflow bit set.
  A dropped frame that carried the restart bit hands it to the next frame, in the ingest or in that
  frame's bank (H-7).
* The six flops of the three reset synchronizers join the scan chains (H-8).

Size
====

Synthesis counts 106,081 cells for release 2.1's RTL with the reset synchronizers scanned (layout
r15) and 107,837 for release 3.0 (r20). The mends of the coded packer and the marker path add
about 500 cells, the schedule settings and the round robin about 870, and the template window
saves about 300. Sign-off counts 107,796 for release 3.0.

Layouts
=======

The layouts run the flow of release 2.0 unchanged but for the scan of the reset synchronizers.
Each was judged at routing, and each stage repeats exactly at eight threads: r15 was built twice
with the same final DEF, and the release run s23 rebuilt r20's final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Placed WNS (ps)
     - Routed setup (ps)
     - Routed hold (ps)
   * - r15
     - release 2.1, synchronizers scanned
     - +10.0
     - +11.4
     - +8.6
   * - r16
     - with H-1, H-2, H-5, H-6
     - -61.9
     - +2.1
     - +9.4
   * - r17
     - with H-3, H-4
     - -135.5
     - +14.4
     - +9.8
   * - r18
     - with H-7 (c886dbb)
     - -50.1
     - +20.2
     - -2.8
   * - r19
     - with H-10 (af3a899)
     - -176.3
     - not routed
     - not routed
   * - r20
     - late-mark compare registered (2cd0553)
     - +8.2
     - +9.4
     - +9.4

The routed setup of r16 to r20 is bound by the ``ptp_time`` inputs, whose 390 ps input delay and
the derates of the reference register and the port register leave a window of about 86 to 242 ps
at SS for the input buffer, the wire and the hold buffers. r16 used six RVT hold buffers there and
met setup by 2.1 ps, and r18 used four SLVT ones and missed hold at SS by 2.8 ps. r20 meets both by
9.4 ps. Placement of r19 read -176 ps on the new path from the MAC output's waiting header end
through the late-mark compare to the patch of its marker bit. The compare was registered (commit
2cd0553), the header end is then patched two cycles after its push at the earliest, and r20 placed
at +8.2 ps.

Sign-off
========

Three sign-off runs were made on the layouts of release 3.0's work.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Run
     - Layout and command
     - Outcome
   * - s21
     - r15, ``make signoff SIGNOFF_ARGS=``
     - Stopped by hand once r15 was superseded. The crossings, LVS, equivalence, grid and
       placement checks had passed with the reset synchronizers in the chains.
   * - s22
     - r20, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=s22``
     - ``SIGNOFF FAIL elblag_vtx (not signed off): 26 passed; failed: coverage, mutants; not
       applicable: frozen, antenna, rebuilt, levels, faults, record``. Both failures were
       ``framenum`` in Verilator (below). Its figures are the record in ``signoff.csv``.
   * - s23
     - r20 rebuilt from a fresh clone of commit 5be1be2 with an empty build folder, ``make
       signoff SIGNOFF_RUN=s23`` (``--release``)
     - ``SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults``, and ``make`` ended with status 0 after the project's own checks and ``framenum``.
       The final DEF is byte for byte r20's.

In s22 the mutant and coverage checks stopped on ``framenum`` before drawing a mutant::

    error run: run test=framenum of elblag_vtx_tb does not pass: BENCH FAIL, after: [3693987000]
    ERROR stream 0: no landing edge fits every trial, the frame in progress kept the old mode with
    the request -4 edges after its start of frame and took the new one at -5, dropped trials give
    4 to 3

In Verilator the MODE write's crossing into ``clk`` lands one edge earlier or later from trial to
trial with the phase of the two clocks. ``framenum`` required one landing edge to fit all 3,288
trials, which held in the four-state simulator only. It now requires a pair of adjacent edges, as
``modeedge`` does, and ``modeback`` tries up to 150 times (commit 6bf1e67). ``framenum`` left the
sign-off bench (commit f264e13), because the mutant check repeats every run for each mutant and
the run took 12 minutes in Verilator. ``make signoff`` and CI run it in the four-state simulator.
The mutant and coverage checks on commit f264e13 (``signoff run ... --only mutants,coverage``)
then passed::

    pass all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    pass lines 99.29 % (at least 90), 2516 of 2534 covered
    pass branches 97.93 % (at least 90), 1088 of 1111 covered

Survivors of that draw are in ``mutants.rst``, section Release 3.0 run. The new run ``keptbank``
catches survivor 2 there (27 of 30 with the extra benches), and the proof ``enc_last_row`` shows
that survivor 29 changes no output at legal widths.

The release run s23 took 2 hours 3 minutes from an empty build folder to the end of ``make
signoff``, beside formal proofs and testbench runs on up to eight of the other cores. Every figure that the record check compares matched s22's, and its
worst-path report equals s22's line for line. At a release the mutant and coverage checks count
the design's own bench alone::

    PASS  mutants      2 of 2 items passed, 6723 s
    pass all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    pass lines 98.066 % (at least 90), 2485 of 2534 covered
    pass branches 96.58 % (at least 90), 1073 of 1111 covered
    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures of the record run s22, against release 2.0's record run s15:

.. list-table::
   :header-rows: 1

   * - Figure
     - s15 (r14, release 2.0)
     - s22 (r20, release 3.0)
   * - Setup slack, func, SS
     - +19.0 ps
     - +11.1 ps
   * - Hold slack, func, FF
     - +8.7 ps
     - +9.4 ps
   * - Cells from synthesis (sign-off's count)
     - 106,635
     - 107,796
   * - Cell area
     - 21,614 um2
     - 21,898 um2
   * - Power (TT, workload)
     - 222.9 mW
     - 225.4 mW
   * - Static IR drop, worst rail
     - 1.31% (VDD)
     - 1.59% (VSS)
   * - Port registers off the mean ``clk`` arrival, SS
     - 28.3 ps
     - 18.7 ps

The worst paths per mode and corner are in ``worst_paths_s22.rst``. The setup path at SS runs
from ``ptp_time[20]`` to the shaper's time register, as in r16 to r20.

The project's own checks in the same ``make signoff`` passed: the shift of all 16 chains of the
routed netlist (15 chains of 2,334 or 2,326 flops on ``clk`` and 93 on ``pclk``), the four-state
reset simulation (22 of 22 outputs known after each reset in every stream mode), the floorplan
check (utilization 62.8%, SLVT share 6.3%), the clock report (west port registers within 11.8 ps
of the mean at the slow corner and 10.7 ps at the fast one, east within 19.1 and 15.1 ps, against
30 ps), the bus slack and the worst-path report.

Equivalence and views
=====================

The routed netlist of r20 proved equal to the RTL of commit 2cd0553 in the flow's equivalence step
(about 5 minutes), and sign-off's equivalence check passed in s22.

``make views`` built the hand-off views from r20, and ``scripts/check_views`` passed on them. The
LEF abstract is byte for byte the one written from r15. The timing models give ``clk`` to
``mac_tdata[0]`` 659.9 ps late at SS and 344.5 ps at FF (613.0 and 324.2 ps in release 2.1), a
minimum ``clk`` period of 683.9 ps at SS, and rising clock tree delays of 237.6 to 519.3 ps at SS.
The SPEF holds 132,998 nets. *Elblag-VTX integration notes* give the rest.

Formal proofs and the read-side sweep
=====================================

The proofs under ``formal/`` were brought up to release 3.0's RTL without a change to the RTL or
the testbench's checks (commits 8c8125a to 891073d). Each proof folder now holds a mutation that
the proof must reject, and each proof was seen to fail on it. ``formal/README.rst`` gives the
questions, assumptions, engines and times.

.. list-table::
   :header-rows: 1

   * - Proof
     - Release 2.1
     - Release 3.0
   * - ``mac_output`` (survivor 100, formerly 97)
     - equivalent
     - equivalent (``abc pdr``, 413 s)
   * - ``coded_gate`` (survivor 23)
     - equivalent
     - equivalent with the packer's ten flop blocks gated (``abc pdr``, 834 s)
   * - ``rate_loads`` and ``enc_uplink`` (survivor 4, formerly 3)
     - never, always
     - never, always
   * - ``coded_close``
     - held-packet branch unreachable at one and two encoders a stream
     - that branch went with commit-on-close; the two branches that coverage now finds unreached
       are unreachable at one encoder a stream
   * - ``mac_rule``, free bank writes
     - fails at step 33, as the chosen fix allows
     - fails at step 31, as the chosen fix allows
   * - ``mac_rule``, real packers of streams 0 and 3
     - no drop up to step 56, ``abc pdr`` undecided
     - no drop up to step 56 with the banks now released by the real shaper and packers
       (``abc bmc3 -g``, 53 minutes), ``abc pdr`` undecided after 20 minutes

``make formal`` therefore still fails on ``mac_rule`` as a whole. The read-side sweep bench gained
the ports that release 3.0 added to the read side, and ``make read_sweep SWEEP_JOBS=4`` passed::

    read_sweep: PASS  10416 cases, no drop inside a frame

A copy of the sweep's RTL with the MAC output allowed to start a packet at once failed 12 of 672
cases, so the re-wired bench still sees a drop.

Not run or open
===============

* The fixes of H-1 to H-7 and H-10 had no review outside the work that made them.
* ``framenum`` runs in the four-state simulator only, outside the sign-off command's bench.
* A compressed frame's late marker, for a cut before every slice of its row had started, is
  certain only if its last packet's first MAC beat comes more than W + 32 cycles after the start
  of frame. The marker of a compressed frame that overflows rests on a reading of the queue
  depth, not on a proof.
* Sign-off's DRC samples the die's windows, and the SRAMs have a typical timing view only.
