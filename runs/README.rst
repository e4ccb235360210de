Runs
====

Each row is one run of the flow on the full design at ``NUM_ENCODERS`` = 4, at the slow corner.
Placement rows read ideal clocks, and their hold column is not repaired at that stage. Routed rows
give the router's own extraction at the end of the flow, then the sign-off run's figure where one
was made. Overflow is global routing's, and DRC the detailed router's count. Area is the
standard-cell area without the 36,668 um2 of macros, and without fill in routed rows. From r7 on it is
the detailed placer's movable area plus the tap cells, read before fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - p1
     - 17c0c16
     - placement
     - -678
     - -204
     - -5
     - not run
     - not run
     - 19,245
   * - p2
     - 3cdaf4d
     - placement
     - -734
     - -196
     - -5
     - not run
     - not run
     - 19,239
   * - p3
     - 3cdaf4d, 736 x 124 outline given to make
     - placement
     - -824
     - -295
     - -9
     - not run
     - not run
     - 19,101
   * - p4
     - not committed
     - placement
     - -2,768
     - -2,847
     - -10
     - not run
     - not run
     - 22,959
   * - p5
     - 7e88732
     - placement
     - -782
     - -266
     - -5
     - not run
     - not run
     - 19,329
   * - p6
     - a89ca19
     - placement
     - -781
     - -121
     - -5
     - not run
     - not run
     - 20,709
   * - p7
     - not committed
     - placement
     - -1,171
     - -1,575
     - -6
     - not run
     - not run
     - 21,963
   * - p8
     - acf1c25
     - placement
     - -828
     - -255
     - -4
     - not run
     - not run
     - 20,655

   * - p9
     - 1e9b936
     - placement
     - +18
     - 0
     - -7
     - not run
     - not run
     - 20,620
   * - r1
     - 541e55c
     - detailed route, fill, GDS
     - +0.4 (sign-off: -11)
     - 0 (sign-off: -0.12)
     - +8.9 (sign-off shift mode: -87)
     - 0
     - 0
     - 21,496
   * - r4
     - 66bbd67
     - detailed route, fill, GDS
     - +5.3 (sign-off: met, run s2)
     - 0
     - +9.5
     - 0
     - 0
     - 21,794
   * - r5
     - d7b59e9, outline fixed
     - detailed route, fill, GDS
     - +20.8 (sign-off: +14.9, run s3)
     - 0 (sign-off: 0)
     - +8.1 (sign-off: +7.5)
     - 0
     - 0
     - 21,804
   * - r6
     - bdeb9c4, APB hold-off and early tready drop
     - detailed route, fill, GDS
     - +15.4
     - 0
     - +10.5
     - not read
     - not read
     - not read
   * - r7
     - f5d4052, coded packets released when they close
     - detailed route, fill, GDS
     - +15.9 (-16 after the tree, -38 at global route)
     - 0
     - +11.1
     - 0
     - 0
     - 21,528
   * - r8
     - ec76e9f, port registers balanced in the clock tree stage
     - detailed route, fill, GDS
     - +15.4 (+7.8 after the tree, -6.5 at global route)
     - 0
     - +10.2
     - 0
     - 0
     - 21,654
   * - r9
     - 264b870, leaf nets named apart from their buffers
     - detailed route, fill, GDS
     - +15.4 (sign-off: +4.8, run s4)
     - 0
     - +10.2 (sign-off: +10.9)
     - 0
     - 0
     - 21,654
   * - t1
     - trial, port registers boxed at their pins
     - detailed route, fill, GDS
     - +14.1 (sign-off: -4.6)
     - 0
     - +5.6 (sign-off: +7.9)
     - 0
     - 0
     - 22,260
   * - t2
     - trial, t1 without hold repair at global routing
     - detailed route, fill, GDS
     - +19.2 (sign-off: -6.1)
     - 0
     - +4.5 (sign-off: +4.4)
     - 0
     - 0
     - 22,196
   * - t3
     - trial, constraints read again after each estimate, ``test_mode`` free
     - detailed route
     - -9.5 (sign-off: -10.3)
     - -0.01
     - +8.6 (sign-off: +4.6)
     - 0
     - 0
     - not read
   * - t4
     - trial, t3 with the ingest at the west edge (commit 1737a9e)
     - detailed route, fill, GDS
     - +17.2 (sign-off: +11.9)
     - 0
     - +7.7 (sign-off: +5.5)
     - 0
     - 0
     - 22,228
   * - r10
     - 406da11, fresh clone (sign-off run s5); d74cbfc, fresh clone (release run s6); 848f93b,
       fresh clone (release run s10)
     - detailed route, fill, GDS
     - +17.2 (sign-off: +11.9)
     - 0
     - +7.7 (sign-off: +5.5)
     - 0
     - 0
     - 22,228

   * - e1
     - not committed, ECO 1 on r10 with repair aimed at 15 ps
     - ECO: netlist taken in, placed, routed, repaired, filled
     - +15.0
     - 0
     - +7.2
     - 0
     - 0
     - 1,607 cells added, 32 removed
   * - e2
     - 5b458df, ECO 1 on r10, repair aimed at 6 ps
     - ECO: netlist taken in, placed, routed, repaired, filled, GDS
     - +6.95 (sign-off run s7: slack passed; clock slew failed at one pin)
     - 0
     - +7.14
     - 0
     - 0
     - 261 cells added, 32 removed
   * - e3
     - 35e1398, ECO 1 on r10 (release 1.1); rebuilt byte for byte by release run s10 on a fresh
       clone of 848f93b
     - ECO: netlist taken in, placed, routed, repaired, filled, GDS
     - +7.60 (sign-off: +5.3, release run s10)
     - 0
     - +5.59 (sign-off: +4.0)
     - 0
     - 0
     - 271 cells added, 32 removed
   * - r11
     - 4e09fa3 (release 2.0, first read side)
     - placement, stopped
     - -330
     - -10.1
     - -7
     - not run
     - not run
     - 20,553
   * - r12
     - d0c655e
     - detailed route, fill, GDS
     - +26.4 (sign-off: +12.0, run s12)
     - 0
     - +6.5 (sign-off: -1.0)
     - 0
     - 0
     - 21,613
   * - r13
     - 64097b0, video inputs padded for hold
     - detailed route, fill, GDS
     - +27.2
     - 0
     - +7.9
     - 0
     - 0
     - 21,614
   * - r14
     - 34f12ae, release 1.0's pin places (release 2.0); 7229042, fresh clone (release run s16)
     - detailed route, fill, GDS
     - +17.8 (sign-off: +19.0, run s14)
     - 0
     - +9.0 (sign-off: +8.7)
     - 0
     - 0
     - 21,614
   * - g1
     - not committed, ECO 2 on r14, one-bit epoch
     - ECO: netlist taken in, placed, routed, repaired
     - -333
     - -4.9
     - +7.0
     - 14
     - 0
     - 523 cells added, 43 removed
   * - g2
     - not committed, ECO 2 on r14, epoch compared across the strip
     - ECO: netlist taken in, placed, routed, repaired
     - -431
     - -5.7
     - +7.3
     - 12
     - 0
     - 525 cells added, 38 removed
   * - g3
     - not committed, ECO 2 on r14, epoch copied beside the shaper
     - ECO: netlist taken in, placed, routed, repaired
     - -139
     - -2.1
     - +6.7
     - 0
     - 0
     - 430 cells added, 36 removed
   * - g4
     - not committed, ECO 2 on r14, epoch compared a cycle ahead
     - ECO: netlist taken in, placed, routed, repaired
     - -101
     - -1.8
     - +9.0
     - 3
     - 0
     - 384 cells added, 33 removed
   * - g5
     - not committed, ECO 2 on r14, two-bit epoch
     - ECO: netlist taken in, placed, routed, repaired
     - -188
     - -4.1
     - +9.0
     - 15
     - 0
     - 486 cells added, 38 removed
   * - g6
     - not committed, ECO 2 on r14, comparison masked
     - ECO: netlist taken in, placed, routed, repaired
     - -186
     - -4.4
     - +9.0
     - 1
     - 0
     - 509 cells added, 37 removed
   * - g7
     - not committed, ECO 2 on r14, no epoch, tready low after a start of frame
     - ECO: netlist taken in, placed, routed, repaired
     - -172
     - -1.2
     - +9.0
     - 0
     - 0
     - 198 cells added, 29 removed
   * - g8
     - not committed, ECO 2 on r14, tready as released, mode a cycle late
     - ECO: netlist taken in, placed, routed, repaired
     - -89
     - -0.8
     - +9.0
     - 0
     - 0
     - 190 cells added, 7 removed
   * - g9
     - not committed, ECO 2 on r14, mode a cycle late in the register file
     - ECO: netlist taken in, placed, routed, repaired
     - -89 (sign-off: -87.6, run s17)
     - -0.9
     - +9.0
     - 0
     - 0
     - 189 cells added, 7 removed
   * - g10
     - 6b5582b, ECO 2 on r14 (release 2.1)
     - ECO: netlist taken in, placed, routed, repaired, filled, GDS
     - +17.8 (sign-off: +19.0, run s18)
     - 0
     - +9.0 (sign-off: +6.7)
     - 0
     - 0
     - 65 cells added, 7 removed
   * - r15
     - 3baee48, release 2.1's RTL with the reset synchronizers scanned
     - detailed route, fill, GDS
     - +11.4 (sign-off run s21 stopped before its timing check)
     - 0
     - +8.6
     - 0
     - 0
     - 21,550
   * - r16
     - not committed, r15 with the coded packer, marker and template window mends
     - detailed route
     - +2.1
     - 0
     - +9.4
     - 0
     - 0
     - not kept
   * - r17
     - not committed, r16 with the tready and round-robin mends
     - detailed route
     - +14.4
     - 0
     - +9.8
     - 0
     - 0
     - not kept
   * - r18
     - c886dbb, every mend of release 3.0 but H-10
     - detailed route
     - +20.2
     - 0
     - -2.8 (``ptp_time`` input at SS)
     - 0
     - 0
     - 22,114
   * - r19
     - af3a899, with H-10
     - placement (stopped: -176 ps on the late-mark compare)
     - -176
     - not kept
     - -8
     - not run
     - not run
     - not kept
   * - r20
     - 2cd0553, the late-mark compare registered (release 3.0)
     - detailed route, fill, GDS
     - +9.4 (sign-off run s22: +11.1)
     - 0
     - +9.4 (s22: +9.4)
     - 0
     - 0
     - 21,898
   * - r21
     - fe857c7's RTL (release 3.1), flow of release 3.0
     - detailed route, fill, GDS
     - +0.7 (sign-off run s24: +0.2)
     - 0
     - +10.3 (s24: +9.6)
     - 0
     - 0
     - not kept
   * - r22
     - 33adb81, PTP time inputs left out of the tree stage's hold repair (release 3.1)
     - detailed route, fill, GDS
     - +12.7 (sign-off runs s25 and s27: +12.1)
     - 0
     - +9.8 (s27: +9.7)
     - 0
     - 0
     - 21,988
   * - r23
     - 9b32a89, the bit packer's swap mended (I-5), flow of r22
     - detailed route, fill, GDS
     - -88.1 (a packer clock gate's enable)
     - -1.99
     - +10.2
     - 0
     - 0
     - not kept
   * - r24
     - not committed, r23 with the tree builder's gate copies
     - detailed route, fill, GDS
     - -20.8
     - not kept
     - +5.2
     - 0
     - 0
     - not kept
   * - r25
     - not committed, r24 with 71 ps of useful skew allowed
     - detailed route, fill, GDS
     - -20.8 (the same layout as r24)
     - not kept
     - +5.2
     - 0
     - 0
     - not kept
   * - r26
     - not committed, long RTL clock gates copied by place before the tree, and r24's copies
     - detailed route, fill, GDS
     - +19.1 (sign-off run s28: hold -1.5 at FF)
     - 0
     - +5.8
     - 0
     - 0
     - not kept
   * - r27
     - 0891860, long RTL clock gates copied by place (release 3.1)
     - detailed route, fill, GDS
     - +8.7 (sign-off runs s29 and s31: +7.2)
     - 0
     - +9.8 (s31: +4.2)
     - 0
     - 0
     - 22,860

Run r8 was cut short in sign-off, whose netlist reader refused a cell and a net of one name made
by the clock tree stage. r9 differs only in that name and gives the same figures.

Trials t1 to t4 are described in `closure.rst <closure.rst>`_, with their sign-off timing runs.

Records: `first_pass.rst <first_pass.rst>`_ (legalization, SRAM clocks, routing and the whole
sign-off runs s1 to s3), `second_review.rst <second_review.rst>`_ (the directed runs of the second
review and the RTL changes after freeze), `closure.rst <closure.rst>`_ (the gap between the
flow's timing and sign-off's, the port registers at their pins and sign-off run s5),
`port_skew.rst <port_skew.rst>`_ (the port-register
clock balance and sign-off run s4), `trial_synthesis.rst <trial_synthesis.rst>`_ (cell counts at every encoder count and the
clock gating), `placement.rst <placement.rst>`_ (outline and placed timing), `mutants.rst
<mutants.rst>`_ (the mutant runs), `netlist_sims.rst <netlist_sims.rst>`_ (scan shift and reset
simulations of the routed netlist), `eco1.rst <eco1.rst>`_ (ECO 1: the fault, the patch, its
netlist and layout, layouts e1 to e3, and sign-off runs s7 to s10), `release2.rst
<release2.rst>`_ (release 2.0: the read side of row E-9, the options' trial synthesis, layouts r11
to r14, sign-off runs s12 to s16), `eco2.rst <eco2.rst>`_ (ECO 2: the faults F-9, F-10 and E-7,
the patch, layouts g1 to g10 and sign-off runs s17 to s20), `release3.rst <release3.rst>`_
(release 3.0: the faults at the ports, layouts r15 to r20 and sign-off runs s21 to s23),
`release3_1.rst <release3_1.rst>`_ (release 3.1: five faults of release 3.0, layouts r21 to
r27, sign-off runs s24 to s32).

``signoff.csv`` holds the figures of sign-off run s31 (release 3.1, layout r27) under
``elblag_vtx``, written by ``signoff run --record`` with the checks that give them (``--only``)
over those of runs s27 (layout r22) and s22 (release 3.0, layout r20), and those of run s19 (ECO 2, layout g10) under ``elblag_vtx_eco``, which no
configuration at this commit reads. The record check compares later runs, the release runs among
them, against it.
