First pass to GDS
=================

These runs take the placed block of commit 1e9b936 through the clock tree, global and detailed
routing, fill and the GDS stream, and end in the first whole sign-off run. Every stage runs at
eight threads on the full design (``NUM_ENCODERS`` = 4). Each stage from the floorplan to the
routed database takes about a minute, so a change is judged on the routed result.

Legalization undid setup repair
-------------------------------

Run p8 placed at -828 ps. Its log showed that setup repair had reached +13 ps before
legalization, and that legalization moved cells 6.8 um on average and up to 138 um, adding 34% to
the wire length::

    final |  1018 |  371 |  1839 |  0 |  23 |  +0.1% |  13.270 |  0.0 |  0 | u_media_clock.product[31]
    average displacement        7.0 u
    max displacement          133.8 u
    delta HPWL                   34 %

Of the cells moved more than 20 um, about half had been placed inside the pin channels. The floorplan
held those channels to 60% with partial keep-outs, which the global placer ignores and the
legalizer honours, so every cell over the 60% went elsewhere. Without the keep-outs the same
legalization moves cells 0.2 um on average (wire length +1%). Repair now also runs after a first
legalization. Placed setup is met (run p9).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Legalization (average, max)
     - WNS (ps)
     - TNS (ns)
   * - p8
     - as committed at acf1c25
     - 7.0 um, 134 um
     - -828
     - -255
   * - trial
     - repair after a first legalization
     - 6.8 um, 139 um
     - -74
     - -4.5
   * - trial
     - lower global placement overflow (0.03, 0.05)
     - 6.7 um, 120 um
     - -774, -804
     - not read
   * - p9
     - pin-channel keep-outs removed, repair after a first legalization
     - 0.2 um, 20 um
     - +18
     - 0

The floorplan check holds each pin channel to 75% cell fill in place of the keep-outs (the fullest,
beside the template SRAM, is at 69%), and was seen to fail at a limit of 20%.

SRAM clocks
-----------

The clock tree script took the SRAM clock pins off the tree and hung each one on the leaf net of the
flop that drives its address. Tracing that net back showed it to be the output of a clock gate that
synthesis had inferred for the address register, so each SRAM would have been clocked only in the
cycles in which its address register loads. The equivalence check in the landing checks proves the
placed netlist, before the tree, so it could not see this. The script now hangs each SRAM, through
a BUFx8 of its own beside the clock pin, on an inner net of the tree of the clock net that the SRAM
had in the netlist (its unit's own gate, or ``clk``): the one nearest the pin among those that arrive
60 to 120 ps before the address flop at the fast corner. The lower bound pays the SRAMs' 50 ps input
hold, and the upper bound stays well inside the 218 ps read access, which would otherwise break hold
at the read registers.

.. list-table::
   :header-rows: 1

   * - SRAM clock tap
     - Hold buffers after the tree
     - Of which ahead of SRAM pins
     - Setup WNS after the tree (ps)
   * - leaf net of the address flop (behind an inferred gate, wrong)
     - 15,560
     - 13,130
     - -34
   * - inner net, no lead bound, pin on the net
     - 16,731
     - 2,501
     - -152
   * - inner net, 60 ps lead, own buffer
     - 5,416
     - 678
     - -73
   * - inner net, 60 to 120 ps lead, own buffer
     - 3,982
     - 774
     - -72

Without its own buffer, the 25 fF clock pin slowed the inner net and skewed every register below it.
Without the upper bound, SRAMs placed far down the strip were tapped near the root, and the read
registers of the packet buffers took 895 hold buffers.

Routing
-------

Detailed routing ends with ``repair_routed_timing`` on the router's extraction, which reroutes late
nets on faster layers and repairs the last paths. Estimates read the platform's extraction rules.
Fill uses the fill and decap cells of all three threshold flavours, because each row keeps the
implant of its cells. The one router violation left at first (RightWayOnGridOnly on M5 at the
``clk`` pin) came from a pin placed off the M5 track grid, which the floorplan now snaps to.

.. list-table::
   :header-rows: 1

   * - Stage (run r1, commit 541e55c)
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - +10
     - 0
     - -7 (ideal clocks, not repaired)
   * - clock tree
     - -3
     - -0.006
     - +6.9
   * - global route
     - -125
     - -1.8
     - +7.0
   * - detailed route, router's extraction
     - +0.4
     - 0
     - +8.9

Global routing reports 954 gcell edges over their adjusted capacity, all with free tracks left, so
no overflow. The router finishes with no violation, and the routed netlist proves equal to the RTL
in 43 s.

Clock trunk
-----------

The plan's clock is a trunk from the ``clk`` pin that splits three times to eight taps, with a tree
below each tap. A trial on the placement of run r4 laid that trunk (BUFx16f buffers at the middle
of each half, quarter and eighth, on M6 and M7), moved the 7,369 registers and gates on ``clk`` to
the tap of their eighth, and had the tree builder build below the eight taps, below every clock
gate and on ``pclk``. Named nets are built apart, so the 1,559 gated branches were not balanced
against the taps:

.. list-table::
   :header-rows: 1

   * - Clock tree (run r4's placement)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS after repair (ps)
     - Hold buffers
   * - tree builder from the pin (kept)
     - +0.5
     - 0
     - +5.8
     - 6,063
   * - trunk to eight taps, trees below taps and gates
     - -176
     - -110
     - -248
     - 26,328

The tree that the builder grows from the pin already holds the port registers close to the mean
arrival (``make clock_report`` on run r4: west edge within 12.8 ps at the slow corner and 6.9 ps at
the fast one, east edge within 11.5 and 5.0 ps, against 30 ps allowed), so it is kept. The trunk
stays open until the gated branches can be balanced below it.

First whole sign-off runs
-------------------------

Run s1 judged the routed block of run r1 (commit 541e55c, GDS streamed at 9affe2c) in both modes.
It was stopped during DRC after 64 minutes, because its GDS held the cells' LEF views (see below)
and a newer layout was ready. What it had judged by then, in the command's words::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": apb_penable
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 147 crossings with no [[crossing]] entry
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 288 cells differ between the GDS and the database
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 100 pins over; worst clockgate$_1388/SE 0.4591 ns (at most 0.32)
            fail port_buffers: 59 ports meet logic with no buffer or pad between
    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.011309 ns (at least 0), ptp_time[77] to u_shaper.ptp[77]$_DFF_P_/D
            fail hold/shift/SS: -0.0869 ns (at least 0), scan_in[3] to g_stream[3].u_ingest.in_data[38]$_DFF_P_/SI
    ERROR mutants      0 of 1 items passed
            error run: run test=coded of elblag_vtx_tb passed once and then did not

The mutant error came from the bench files being changed in the checkout while the run was still
going, not from the design. The rest passed: size, placement, design, equivalence, grid, bench,
parasitics, corners, coverage, power, RTL, macros, routing and gate simulation.

Each miss was answered before the next run:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - ``apb_penable`` unread
     - The bridge starts an access on ``apb_psel`` so that an access caught in its access phase by
       the end of ``prst_n`` is served.
     - Listed under ``[[allow]]`` with that reason.
   * - 147 crossings unlisted
     - No ``[[crossing]]`` entries yet.
     - Entries for the handshake and interrupt synchronizers, both reset synchronizers, the reset
       fanout behind the ``test_mode`` bypass, and the held APB command and answer.
   * - 288 cells differ in LVS
     - The stream kept the cells' LEF views.
     - The stream copies each cell's layout from the platform's cell GDS.
   * - Slew on ``scan_en`` at clock gates, 59 unbuffered ports, shift hold at the chain heads
     - The flow held ``scan_en`` at 0 and never timed ``scan_in`` for hold, and buffered no port.
     - The layout reads its own constraints with ``scan_en`` free and ``scan_in`` timed for hold,
       and placement buffers every port.
   * - Setup -11 ps on ``ptp_time``
     - The router's extraction read the block 12 ps better than sign-off's.
     - Routed repair aims 15 ps past zero.

Run s2 judged run r4 (commit 66bbd67, the frozen RTL, trial outline) in both modes, on four cores
in 83 minutes. It passed 27 checks and failed two::

    PASS  lvs          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 193 of the die's 962 windows; --seed draws others
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 204 pin shapes on M7; VSS over its 204 pin shapes on M7
    PASS  mutants      2 of 2 items passed
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/SS/clk: 0.064182 ns (at most 0.03545), g_stream[1].u_ingest.in_user[1]$_DFF_P_/CLK at 0.4961, mean 0.432; 220 of 354 port registers over
            fail port_skew/func/TT/clk: 0.044313 ns (at most 0.03545), g_stream[1].u_ingest.in_user[1]$_DFF_P_/CLK at 0.3447, mean 0.3004; 116 of 354 port registers over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for elblag_vtx: run once with --record, and commit it
    figures: setup_slack_ns=0.009428 hold_slack_ns=0.007343 power_mw=227.42 cell_area_um2=21374 synth_cells=1.0457e+05

The other passing checks were lock, size, structure, design, placement, grid, equivalence,
coverage, parasitics, corners, bench, RTL, macros, power, exceptions, sdc, constrained, routing,
gate simulation and goals. Two of the passes judged less than a chip would. DRC ran on a sample of
windows, and the static IR drop fed the grid at every M7 pin rather than at the chip's M8 crossings.

The port-register skew stands in the pending list. The project's own clock report read run r4's
video and MAC registers within 13 ps of the mean with the router's extraction, so it measures
a different set of registers in a different way and did not show this miss. A tree builder bound
of 20 ps skew (trial on run r5's placement) moved the east edge to 45 ps off the mean by that
report and cost 56 ps of setup after the tree, so it was not kept. The record check needs a first
run with ``--record``, which run s3 makes.

Run s3 judged run r5 (commit d7b59e9, the frozen RTL on the fixed outline) in both modes, on four
cores in 92 minutes, with ``--record``, which wrote ``runs/signoff.csv``. It ends open, with every
miss in the pending list::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 195 of the die's 975 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.072534 ns (at most 0.03545), g_stream[3].u_ingest.in_data[1]$_DFF_P_/CLK at 0.3624, mean 0.4349; 161 of 354 port registers over
            fail port_skew/func/TT/clk: 0.058931 ns (at most 0.03545), ...; 158 of 354 port registers over
            fail port_skew/func/FF/clk: 0.051067 ns (at most 0.03545), ...; 91 of 354 port registers over
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN elblag_vtx (not signed off): 27 passed; open: clocks
    figures: setup_slack_ns=0.014932 hold_slack_ns=0.007514 power_mw=228.44 cell_area_um2=21381 die_area_um2=94239

On the fixed outline the worst port register arrives early (the west edge of stream 3), where in
run s2 it arrived late, so the tree gives no consistent bias that a fixed offset could remove.
