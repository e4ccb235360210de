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

The clock tree of r13, by ``make clock_report``: 34,481 registers on ``clk`` with a mean arrival
of 503.8 ps at SS and 233.5 ps at FF. The 172 port registers at the west edge arrive 486.1 to 500.8
ps at SS, up to 17.7 ps off the mean, and the 74 at the east edge 501.0 to 513.0 ps, up to 9.1 ps
off it.
