Port-register clock skew
========================

Elblag-VTX times its ports against the mean clock arrival over all ``clk`` registers, so sign-off
holds every register on a port path within 5% of the period (35.45 ps) of that mean, at SS, TT
and FF in the func mode. There are 354 such registers: the ingest registers of the four video
streams, the 80 PTP time registers under the packet buffers and the MAC output registers at the
east edge. Run s3 on run r5 failed this at every corner.

Cause
-----

The clock tree is grown by the tree builder from the ``clk`` pin in the middle of the south edge.
It balances its leaves to about 47 ps, but nothing in it knows which registers face a port, and
the long wires mended after it add delay to the branch towards the east edge. At the clock tree
stage the port registers of run r5 arrived between 362 and 495 ps at the slow corner, against a
mean of 433 ps. Stream 3's ingest registers were early and the MAC registers late. A skew bound
on the tree builder and a trunk of our own did not help (see First pass to GDS).

Fix
---

The clock tree stage now balances the port registers after the tree is built and its long wires
are mended, and before timing repair. It finds them from the video, MAC and PTP ports through
buffers and logic, groups them by branch and by place (at most 16 registers within 20 um), and
gives each group a leaf buffer of its own. A head buffer placed at a tap on the same branch feeds
the leaf, so the group stays behind any clock gate it was behind. The four gates that clock only
MAC data registers are fed the same way. The taps are chosen over six passes from the measured
arrivals, so that the wire to each group is counted. The last pass tries each group that is still
more than 10 ps off the mean on its eight best taps in place and keeps the best one, because the
slow edges on the outer branches change a head's delay more than the estimate can tell.

You can follow it in the stage log (``logs/cts.log``), where ``port_clock`` lines give the port
registers against the mean at both corners, after the tree, after balancing and after repair::

    port_clock: tree, slow: mean 429.1 ps over 34363 registers, 354 port registers at 360.2 to 488.8 ps, worst -68.9 ps ..., 163 over 35.45 ps
    port_clock: tree, fast: mean 228.2 ps over 34363 registers, 354 port registers at 182.0 to 270.0 ps, worst -46.2 ps ..., 92 over 35.45 ps
    port_clock: repaired, slow: mean 429.9 ps over 34363 registers, 354 port registers at 403.9 to 444.7 ps, worst -25.9 ps at u_transmit.u_mac_output.in_packet ...
    port_clock: repaired, fast: mean 228.7 ps over 34363 registers, 354 port registers at 221.7 to 252.2 ps, worst +23.5 ps at u_transmit.u_mac_output.mac_tkeep[2] ...

Runs
----

Both trials start from the placed block of run r5 and go through the clock tree, routing and the
GDS stream. They were then judged by ``signoff run ... --only clocks,slack``. The stages were run
by their commands as the Makefile gives them, because the RTL has changed since run r5 and make
would synthesize it again. The layouts therefore hold the RTL of run r5 (commit d7b59e9).

Trial 1 (commit e515a9c) placed every head at its tap and chose taps from the estimate alone. At
the clock tree stage it left the east groups 15 ps late at the slow corner and 28 ps late at the
fast one. After routing they came out about 10 ps later still, which passed SS but failed TT and FF.

Trial 2 (commit 5f00874) adds the trials in place and lets a group go without a head or through
two. It puts the east groups early at the slow corner, to leave room for the lateness that routing
adds there.

.. list-table:: Sign-off's port_skew items (func mode, clk) and slack
   :header-rows: 1

   * - Run
     - SS
     - TT
     - FF
     - Setup
     - Hold
   * - s3 on r5
     - 72.5 ps, 161 over
     - 58.9 ps, 158 over
     - 51.1 ps, 91 over
     - +14.9 ps
     - +7.5 ps
   * - Trial 1
     - 25.7 ps, 0 over
     - 36.0 ps, 16 over
     - 40.0 ps, 86 over
     - +23.1 ps
     - +3.8 ps
   * - Trial 2
     - 30.0 ps, 0 over
     - 28.9 ps, 0 over
     - 31.6 ps, 0 over
     - +13.3 ps
     - +8.3 ps

In trial 1 the worst register was ``u_transmit.u_mac_output.phase[1]`` at every corner::

    fail port_skew/func/TT/clk: 0.036014 ns (at most 0.03545), u_transmit.u_mac_output.phase[1]$_DFFE_PP_/CLK at 0.3425, mean 0.3065; 16 of 354 port registers over
    fail port_skew/func/FF/clk: 0.039994 ns (at most 0.03545), u_transmit.u_mac_output.phase[1]$_DFFE_PP_/CLK at 0.2736, mean 0.2336; 86 of 354 port registers over

Trial 2 passed every port_skew item. Its clocks check failed only on the pending row, which
nothing failed under any more, so the row is removed::

    pass port_skew/func/SS/clk: 0.030037 ns (at most 0.03545), g_stream[3].u_ingest.in_data[1]$_DFF_P_/CLK at 0.4679, mean 0.4379; 0 of 354 port registers over
    pass port_skew/func/TT/clk: 0.028948 ns (at most 0.03545), u_transmit.u_mac_output.mac_tkeep[5]$_DFFE_PP_/CLK at 0.3363, mean 0.3073; 0 of 354 port registers over
    pass port_skew/func/FF/clk: 0.031589 ns (at most 0.03545), u_transmit.u_mac_output.mac_tkeep[5]$_DFFE_PP_/CLK at 0.2656, mean 0.234; 0 of 354 port registers over

The margins are small (4 to 7 ps), so a change to the tree or the placement can lose them.

The clock cells that the step adds are listed below. The routed block of trial 1 has 258,139
cells without fill, taps and decaps, 2,557 more than run r5, and 1,378 more buffers. Trial 2 has
257,371 such cells.

.. list-table:: Clock cells of the step
   :header-rows: 1

   * - Run
     - Leaf buffers (BUFx8)
     - Heads (BUFx12, BUFx8)
     - Tree buffers removed
   * - Trial 1
     - 31
     - 35, 2
     - 13
   * - Trial 2
     - 31
     - 25, 3
     - 13

Unchecked
---------

- The east edge is the weak point. Its branch of the tree has 85 to 120 ps edges, and its wires
  make it late at the fast corner relative to the slow one, so the east groups cannot sit at the
  mean at both corners at once. Routing then adds about 10 ps there that the placement estimate
  does not show.
- Only the clocks and slack checks were run on these layouts. DRC, LVS, IR, equivalence and the
  netlist simulations were not repeated.
- The layouts hold the RTL of run r5, not the two later RTL changes.
- The project's ``make clock_report`` was not run on them. It reads only the video and MAC
  registers that a port reaches through buffers and inverters, so it did not show this miss.

On the changed RTL
------------------

Run r9 takes the step through the whole flow on the RTL with the three changes after freeze. The
clock tree stage puts the port registers within 19.4 ps of the mean at the slow corner and
11.4 ps at the fast one::

    port_clock: repaired, slow: mean 435.4 ps over 34365 registers, 354 port registers at 416.0 to 446.7 ps, worst -19.4 ps ..., 0 over 35.45 ps
    port_clock: repaired, fast: mean 231.2 ps over 34365 registers, 354 port registers at 224.9 to 242.5 ps, worst +11.4 ps ..., 0 over 35.45 ps

The first layout of this kind (r8) named the leaf buffer ``port_clkleaf_0`` and its net the same,
which the sign-off command's netlist reader refuses. Its rtl, structure, crossings, equivalence,
power and IR checks could not run, and the run was stopped. The nets are now ``port_clknet_N``,
and r9 gives the same figures as r8.

The project's ``make clock_report`` had never given the timer its extraction, so its arrivals
carried no wire delay. On r9 it read a 266 ps mean and the east edge 50.5 ps off it, and failed.
With the extraction read back it reads a 473 ps mean, the west edge within 19.4 ps and the east
edge within 27.6 ps, against the plan's 30 ps. Sign-off's measure (all registers on port paths,
its own extraction) is the one of record, below.

Sign-off run s4 on r9 (``make signoff SIGNOFF_ARGS=--record``, 4 cores, commit 620142b) passes
every check, the clocks check among them::

    PASS  clocks       16 of 16 items passed, 3316 s
    SIGNOFF PASS elblag_vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off's port_skew items (func mode, clk) on the changed RTL
   :header-rows: 1

   * - Run
     - SS
     - TT
     - FF
     - Setup
     - Hold
   * - s3 on r5, tree builder alone
     - 72.5 ps, 161 over
     - 58.9 ps, 158 over
     - 51.1 ps, 91 over
     - +14.9 ps
     - +7.5 ps
   * - s4 on r9, balanced
     - 23.3 ps, 0 over
     - 19.6 ps, 0 over
     - 16.8 ps, 0 over
     - +4.8 ps
     - +10.9 ps

Setup at sign-off is 10.6 ps below the router's own figure for r9 (+15.4 ps), where r5 had 5.9 ps
between them, so the margin left to an ECO is small. While s4 ran, a stray ``make clock_report
THREADS=4`` in the same build folder rebuilt the placement and routing databases with four threads,
because the thread count is part of every stage's stamp. The files that s4 reads for the layout
(``final.def`` and ``final.gds``) were not touched, synthesis gives the same netlist at four and
eight threads, and the routing rebuilt at eight threads afterwards is byte for byte the DEF of r9,
so the run stands.
