=====================================
Release 2.0: the read side of row E-9
=====================================

Release 2.0 mends review row E-9 in the RTL and lays the block out again in release 1.0's
outline, pins and floorplan. ECO 1 is part of its RTL (commit d9ce37d, from ECO 1's two patches
unchanged).

Fault and fix
=============

With one raw stream at one beat a cycle, the pgroup packer writes each word of the slot that it
fills two to four times in a row, while another slot of the same banks is read out. Writes win a
bank, and release 1.1's read side kept one word of each bank ahead, so a read that waited more
than two cycles let the MAC output run dry. The testbench run ``rawlinecut`` shows it on release
1.1 (four-state simulator, seed 1)::

    MAC rule broken at cycle 13298: mac_tvalid dropped inside a frame, stream 0, 1216 bytes of the frame taken
    MAC rule broken at cycle 55339: mac_tvalid dropped inside a frame, stream 1, 1072 bytes of the frame taken

Release 2.0 keeps two words of each bank ahead. The second waits in the SRAM wrapper's read
register, which now loads only after a read. The review of the first plan, which let reads win and
held a losing write for one cycle, is rows F-1 to F-8 of the review table. The choice among four
options is in *Elblag-VTX specification*, section Packet buffer.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 2.0
   * - ``rawlinecut``
     - fails, cases 0 and 1
     - passes
   * - Read-side sweep, 10,416 cases (``make read_sweep``)
     - 949 cases drop ``mac_tvalid`` or break an assertion
     - no drop
   * - MAC rule in every run of both benches (25 runs, four-state simulator)
     - ``rawlinecut`` fails
     - every run passes
   * - Raw path, longest (``raw_path_cycles``)
     - 7 (``rawcut``, ``rawlinecut``)
     - 7 (``rawgap``, ``rawcut``, ``rawlinecut``), 6 in every other run

A first version loaded a word into the emptied entry in the cycle that the entry was sent. That
made the entry's load depend on the MAC output's ready at the far end of the read chain, and
placement r11 read -392 ps before repair at stream 3's stage. The repair then stopped early and
left -330 ps on the shaper's due check, which release 1.0's placement repaired to -44 ps. The
word now waits one cycle in the read register (commit d0c655e), and the placed block reads
-10.8 ps.

Size
====

Trial synthesis of each option, with the same script and settings:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
   * - Release 1.1 (ECO 1 in the RTL, no fix)
     - 106,031
     - 34,449
   * - Second prefetch register of 133 bits per bank
     - 112,049
     - 36,237
   * - Second word in the wrapper's read register, first version
     - 105,907
     - 34,533
   * - The same, entry loaded once empty (release 2.0)
     - 106,676
     - 34,533

A second register per bank added 1,788 flops, each with an inverter (the kit's flops have QN
only) and, for the head entry, a two-way multiplexer, which took the block past the 110,000
cells that sign-off fits on this machine. The wrapper's read register is there already and only
gains a load enable, which synthesis turns into a clock gate.

Layout
======

The floorplan, pins, macro placement and scripts are release 1.0's. Placement utilization is
62.5% (floorplan check), and SLVT cells are 5.9% of the placed cells.

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - r11
     - placement
     - -329.8
     - -7.2
     - stopped, see above
   * - r12
     - placement, clock tree, global route, detailed route
     - -10.8, +2.6, -86.0, +26.4
     - -7.5, +6.4, +0.9, +6.5
     - router 0 violations; sign-off slack run s12 below
   * - r13
     - detailed route
     - +27.2
     - +7.9
     - video inputs padded for hold; router 0 violations
   * - r14
     - placement, clock tree, global route, detailed route
     - -36.9, +9.0, -20.6, +17.8
     - -7.2, +6.5, +8.9, +9.0
     - release 1.0's pin places; router 0 violations (release 2.0)

Sign-off's slack check on r12 (run s12, ``signoff run --only slack``) passed setup with +12.0 ps
(func, SS) and failed hold by 1.0 ps (func, FF) at three video inputs::

    fail hold/func/FF: -0.001026 ns (at least 0), vid2_tdata[20] to g_stream[2].u_ingest.in_data[20]$_DFF_P_/D; 3 of 74416 endpoints miss

Sign-off times each corner alone and takes the register nearest that corner's mean clock arrival
as the reference of the input budgets (at FF, a line-RAM read register at 237 ps, derated early),
while the ingest registers at the west pins arrive at 284 ps, derated late. The flow loads both
corners and picks another reference, so it read these paths 7.5 ps better. Of the 42 endpoints
below 8 ps at FF, 40 were video inputs. The routed repair now pads the video inputs for 12 ps more
hold than the constraints ask (``flow/route.tcl``), which they can afford, since they have over
200 ps of setup in hand. Layout r13 is that change alone.

The views of r13 showed that its pins had moved: the pin placer orders the pins inside the spans
that the floorplan gives, by the netlist, so 356 lines of the LEF abstract differed from release
1.0's. The floorplan now sets every signal pin at release 1.0's place, from a list that
``scripts/pin_places.py`` wrote from r10's routed DEF (``flow/pins.tcl``). Layout r14 is r13 with
that change. A LEF written from its floorplan, and the one that ``make views`` wrote from the
routed r14, are byte for byte release 1.0's.

Sign-off
========

Sign-off's slack check on r14 (run s14) passed with +19.0 ps of setup and +8.7 ps of hold in the
func mode, above release 1.0's +11.9 and +5.5. Record run s15 (``make signoff
SIGNOFF_ARGS=--record`` on r14) wrote the 18 figures of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (s5)
     - Release 2.0 (s15)
   * - Setup slack, func SS
     - +11.9 ps
     - +19.0 ps
   * - Hold slack, func FF
     - +5.5 ps
     - +8.7 ps
   * - Cells in sign-off's count of the synthesized netlist
     - 106,058
     - 106,635
   * - Cell area
     - 21,576 um2
     - 21,614 um2
   * - Wire length
     - 1.713 m
     - 1.757 m
   * - Power (TT, workload)
     - 227.0 mW
     - 222.9 mW
   * - Static IR drop, VDD and VSS
     - 1.43%, 1.63%
     - 1.31%, 1.24%

Slack per mode and corner in run s15 (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +19.0
     - +124.2
     - +168.3
     - +18.6
     - +16.5
     - +8.7
   * - shift
     - +204.8
     - +352.5
     - +434.2
     - +18.6
     - +17.5
     - +10.7

The worst setup paths end at the enables of two clock gates, launched from the pgroup packer's
write register of stream 1 (+18.8 and +20.1 ps), whose clock arrives at 496.5 ps against the
gates' 329.2 ps, because a gate sits ahead of its own branch of the tree. Release 1.0's worst path
had 57.6 ps of skew against it and release 1.1's 180 ps. The ten worst paths of each mode and
corner are in ``worst_paths_s15.rst``.

The clock tree, by sign-off (run s15): a mean ``clk`` arrival of 459.0 ps at SS, 323.4 ps at TT and
247.2 ps at FF over 34,574 clock pins, with the 354 port registers within 28.3, 21.6 and 18.3 ps
of it (35.45 ps allowed). By ``make clock_report``: a mean of 485.9 ps at SS and 224.5 ps at FF
over 34,481 registers, the 172 west port registers at 471.8 to 492.9 ps (up to 14.1 ps off the
mean) and the 74 east ones at 484.3 to 499.2 ps (up to 13.4 ps off it).

Run s15 itself ended in SIGNOFF FAIL on two checks, neither of which gives a recorded figure:

* ``crossings`` failed because the reset crossing's entry named ``rst_coded``, ``rst_pbuf`` and
  ``rst_transmit``, and the check reports registers that share a buffered reset net under one of
  their names, which r14 changed. The entry now names the fanout registers by one pattern, and a
  crossings run on r14 (``--only crossings``) passed.
* ``mutants`` could not build the bench, because the directed run ``modeedge`` was being written
  into the testbench while s15 ran. The bench, coverage and gate-level checks of s15 passed, but
  they too read the testbench while it changed. A design and bench run on the finished testbench
  passed 16 of 16 items, with the same bench figures.

Release run s16 is one ``make signoff`` on a fresh clone of commit 7229042 with an empty build
folder, alone on the machine, in 1 hour 56 minutes. It rebuilt r14 with a final DEF byte for byte
the one that s15 read and ran every check with the release bars::

    PASS  mutants      2 of 2 items passed, 6208 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants were caught 28 of 30 and 19 of 20 in control logic, coverage is 97.9% of lines and 96.6%
of branches by the main bench. The survivors (3, 23 and 98 of its draw) are the kinds that
release 1.0 left, each proven or argued in the formal proofs. The project's own checks passed in
the same run: the scan shift through 16 chains, the reset simulation in every stream mode (22 of
22 outputs known), the floorplan and scan check, the clock report, the bus slack and the worst
paths (func SS: setup 18.8 ps, hold 17.8 ps). The listed miss ``modeedge`` ran and failed as
listed (review rows F-9 and F-10).
