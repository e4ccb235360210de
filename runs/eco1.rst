ECO 1: a raw line's last packet committed at the line end
=========================================================

Release 1.0 (commit d74cbfc, layout r10) held every raw packet that closed before the frame's
last beat until the stream's next word, so that a cut could still mark it. Every line's last
packet closed that way, so a source that pauses between lines had that packet committed only when
the next line began. ECO 1 commits such a packet in the cycle after it closes, and a cut that then
finds no packet to mark marks the frame's newest packet where it waits. It is built on the routed
database of release 1.0, which ``make`` rebuilds unchanged (its DEF hashes as before), and
released as 1.1. Review rows E-1 to E-10 in *Elblag-VTX design review* give the fault, what the
review of the plan found and what the new runs found.

The fault
---------

``rawline`` paces one raw stream of 1,920-pixel lines at 290 pgroups a packet with a line every
4,400 cycles, sends each line in a burst, and sets TRS, the frame period and TRO as the
specification sets them for a compressed stream, TRO being one TRS plus a 10-cycle packing delay.
Paced evenly, a line's last packet is due when the next line begins, which is when release 1.0
let it go, so the run also starts one line 2,600 cycles after its slot, as an uneven source does.
A second phase sends four streams with due times in the past and checks the cycles from each
packet's last beat to its first MAC beat.

.. list-table::
   :header-rows: 1

   * - Figure (four-state simulator, seed 1)
     - Release 1.0
     - Release 1.1
   * - Latest departure after the due time (margin 1,480 ns)
     - 1,862 ns (the line before the late one)
     - 1,288 ns (the late line's own first packet)
   * - Longest last beat to first MAC beat (bound 308 cycles)
     - 12,278 cycles, every line's last packet
     - 155 cycles
   * - Errors
     - 25
     - 0

The patch
---------

``eco/1_raw_line_end.patch`` changes three files:

- ``vtx_pgroup_packer``: the first commit stage loads a register ``held_line_end`` with the
  closing beat's end-of-line marker, and releases its packet in the next cycle when it is set. A
  cut that finds no packet open or held (``late_cut``) sets the marker on the packet in the second
  commit stage, or sends ``cut_mark`` to the packet buffer.
- ``vtx_packet_buffer``: a raw commit that meets ``cut_mark`` enters the queue marked; otherwise
  the newest queued entry is marked by ``mark_valid`` and ``mark_entry``, kept beside the queue
  and read with the head, so the queue entries still change only at a push. ``last_written``
  holds the index of the last push.
- ``elblag_vtx``: the wire from packer to buffer.

``eco/2_tests.patch`` adds ``rawline``, ``rawlinecut`` and ``budgetrow`` and the case that
``budgetrow`` reads.

The plan first tested the beat index for zero inside the enable of the first stage's clock gate
(review row E-8). Laid out, that path missed setup by 301 ps. A first ``late_cut`` also read the
stream's mode, whose net lies on the packer's critical decisions, and a line-start register
loaded from the packer's ``active`` signal. Both loaded critical nets and cost 20 to 50 ps, so the
RTL above takes its terms from registers.

Netlist
-------

The patched RTL is synthesized with the release's script, following the choices of a second
synthesis of the release that comes out equal to the laid-out netlist (``tools/eco_synth.tcl``).
Even so the inferred clock gates come out renumbered and partly regrouped, so
``scripts/eco_netlist.py`` builds the ECO netlist from the release netlist. It simulates both
syntheses from the same register states, ports and macro outputs, over 65,536 random lanes, and
takes the patched cone of each changed register and clock gate. The patch names the registers
whose next state it changes, because a rare condition (a cut that meets a push into one queue
entry) shows in few lanes; the script fails if a listed name matches nothing, and reports any
other register that differs. It also gives the new registers scan flops and links each into a
chain behind a register of its own cone, and copies the routed chains and clock-gate test pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers whose cones change
     - 113: 72 of the first commit stage (behind 8 clock gates whose enables change), 4 second-stage
       valid bits, 4 commit markers, 32 queue-entry markers, the shaper's marker
   * - New registers
     - 32: ``held_line_end``, ``last_written[2:0]``, ``mark_valid`` and ``mark_entry[2:0]`` of
       each stream
   * - Gates of cones copied into the release netlist
     - 848
   * - Registers that differ in the random lanes but are not listed
     - 0

Layout
------

``flow/eco.tcl`` reads the routed release, takes the ECO netlist in (the layout tool keeps every
cell whose signal still serves and proves equal nets with its solver), hangs each group of new
registers on a clock buffer of its own beside the leaf it joins, or beside the register for a
group of fewer than four, locks the release's cells,
places the new ones and routes the changed nets, repairs setup and hold with the release's cells
fixed in place, fills, gives each filler that lies as before its old name, and counts the
changes.

.. list-table::
   :header-rows: 1

   * - Step (flow timing, slow corner)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells added
   * - Release 1.0 routed (r10)
     - +17.2
     - +7.7
     - 
   * - Netlist taken in, placed and routed
     - -31.8
     - +7.7
     - 199 (158 gates, 32 registers, 9 clock buffers)
   * - Repair round 1 (12 new cells sized, 62 buffers, 61 of them for hold)
     - -4.1
     - +7.7
     - 
   * - Repair round 2 (10 buffers)
     - +4.3 (repair's estimate)
     - +7.7
     - 
   * - Final, extracted (layout e3)
     - +7.60
     - +5.59
     - 271

32 release gates lost their loads and were removed, no release cell moved or changed size, and
183,055 of the 183,611 fillers and decaps lie as before under their names. The ECO's own count
gives 672 nets with other wires; sign-off's frozen check counts them by its own rule
(793 on layout e2).

Three layouts came before e3:

.. list-table::
   :header-rows: 1

   * - Layout
     - What differed
     - Result
   * - e1
     - repair aimed at 15 ps
     - its own extraction put about 1,350 of the release's nets below 15 ps, and it buffered them
       all over the strip: 1,607 cells added, 3,151 nets rerouted, +15.0 ps
   * - e2
     - repair aimed at the 6 ps that CI holds
     - 261 cells added, +6.95 ps and +7.14 ps; sign-off run s7 passed every check it finished but
       ``clocks``: the edge at stream 2's ``held_line_end`` was 70.7 ps at TT against 60 ps,
       because that register's own clock buffer stood where the leaf's buffer stands, far from it
   * - (trial)
     - registers of small groups left on the leaf itself
     - repair then needed a round that buffered 1,165 nets: 1,414 cells added, +15.0 ps

Sign-off run s7 (``--record``, on e2) passed lock, design, size, structure, placement, frozen,
crossings, lvs, grid, equiv, rtl (the ECO's netlist against the patched RTL), coverage, bench,
electrical, parasitics, power, slack (36 of 36), corners, routing, ir, macros, gatesim,
exceptions, sdc, constrained and drc, and failed ``clocks`` as above; it was stopped during its
mutant check, and its figures were not recorded.

.. image:: eco1_layout.png
   :alt: ECO 1's cells marked on the routed block

The picture marks the ECO's 271 cells in red. The gates of new logic and most of the new
registers lie at x 300 to 400 um, where the release placed the packers' commit stages and the
packet-buffer queues; the buffers of repair, hold buffers mostly, spread from x 100 to 700 um.

Sign-off
--------

Run s8 (``make signoff SIGNOFF_ONLY=eco SIGNOFF_ARGS=--record`` on layout e3) had passed 26
checks, ``clocks`` (16 of 16, the clock slew that s7 failed now within its limit) among them, when
its record was written; the end of that session stopped it before it wrote any figure. Run s9, the same on e3 run
beside release 1.0's sign-off, was stopped by the machine's memory limit after 20 passed checks.
Its figures were then written by ``signoff run signoff/elblag_vtx_eco.toml --record --only
bench,size,placement,frozen,routing,power,slack,constrained,exceptions,goals`` (ten checks, all
passed), the checks that give the 18 figures that a run compares: they are release 1.1's rows in
``runs/signoff.csv``.

Release run s10 is ``make signoff`` on a fresh clone of commit 848f93b with an empty build folder.
It rebuilt release 1.0 to GDS (its final DEF byte for byte that of layout r10) and signed it off
with ``--release``, then rebuilt ECO 1 on it (its final DEF and netlist byte for byte those of
layout e3) and signed that off with ``--release``. Before the ECO's sign-off ended, the clone was
fast-forwarded to commit 8730238, which adds s9's rows and a change to the integration notes; the
ECO's record check compared 20 of 20 figures with them and passed. Verdict lines:

::

    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS elblag_vtx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on both layouts in the same run: the scan shift through all 16
chains (34,443 scan flops on e3), the four-state reset simulation in every stream mode (22 of 22
outputs known), the clock report (port registers off the mean by up to 17.3 ps against 30), the
floorplan and scan check and the bus slack. The listed miss ``rawlinecut`` ran and failed as
listed (three errors, cases 0 and 1). Worst paths: `worst_paths_s10_eco.rst
<worst_paths_s10_eco.rst>`_ (release 1.1) and `worst_paths_s10.rst <worst_paths_s10.rst>`_
(release 1.0, the same figures as run s6).

Slack at sign-off, release 1.0 against release 1.1, both from run s10:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (r10)
     - Release 1.1 (e3)
   * - Setup, func, SS / TT / FF
     - +11.9 / +112.5 / +161.0 ps
     - +5.3 / +112.2 / +159.4 ps
   * - Hold, func, SS / TT / FF
     - +26.1 / +16.2 / +5.5 ps
     - +26.1 / +16.1 / +4.0 ps
   * - Setup, shift, SS / TT / FF
     - +185.0 / +340.2 / +419.1 ps
     - +185.0 / +340.2 / +419.1 ps
   * - Hold, shift, SS / TT / FF
     - +26.1 / +16.3 / +7.5 ps
     - +26.1 / +16.3 / +7.5 ps

The ECO's goals, measured by sign-off's frozen check in s10: 271 cells added (at most 280), 32
removed (at most 32), 0 moved, 0 resized, 803 nets rerouted (at most 900); ports, pins, pin order,
outline, placement and clock tree show no change beyond the except list (32 placement and 41
clock-tree changes, all named there). Other figures of s10 that differ from release 1.0: 106,938
cells in the synthesized netlist against 106,058, 128,337 placed cells against 128,098, wire
length 1,716,190 um against 1,713,093, power 227.13 mW against 227.03. Mutants 28 of 30 on both,
18 of 20 in control logic against 19 of 20 (limit 14), coverage by the main bench 97.9% of lines
and 96.6% of branches against 98.1% and 96.9% (limit 90%). The new survivor in control logic is
mutant 94, the pgroup packer's first commit stage loading on every cycle (``commit_next.valid``
stuck at 1 in its enable). It throws away a packet held in that stage when the source pauses
right after a packet closes inside a line. Before the ECO every line's last packet was held so;
after it, a line's last packet is released at once, and no run pauses a raw source right after a
packet closes inside a line. A copy of the patched RTL with the mutant, run by hand in the
four-state simulator, passed ``workload``, ``stall`` and ``rawline``. The better test, a raw run
with source gaps at packet closes inside lines in the ECO's main bench, is not written yet.

What is open
------------

- ``rawlinecut`` fails on release 1.1 as on 1.0, only on ``mac_tvalid`` dropping inside a packet
  (review row E-9). It is kept as a listed miss (``signoff/pending``), outside the sign-off
  bench, and ``make signoff`` and CI run it.
- A MODE write within about 300 cycles after a start of frame can give two frames one frame time
  (review row E-7).
- Mutant 94 (the pgroup packer's first commit stage loading on every cycle) survives the ECO's
  bench, because no run pauses a raw source right after a packet closes inside a line (section
  Sign-off). It needs a better test; neither the design nor the draw is changed for it.
- The ``overflow`` run fails in the four-state simulator at seed 1 on both releases, a margin of
  the run (review row E-10).
