=============================
Elblag-VTX integration notes
=============================

Elblag-VTX is a flat ASAP7 block with a die of 745.794 um by 126.36 um, fixed at RTL freeze, placed
as a strip between the video front end on the north and the CPU and DDR subsystem on the south.
The scaler abuts its west edge and the MAC lies past its east edge. The block routes on M1 to M7
and leaves M8 and M9 to the chip. The north edge has no signal pins, and the power pins are the
block's M7 straps.

Layout figures in these notes are those of layout r27, the routed layout of release 3.1, and of
its sign-off runs, unless a figure names another run or layout. r27 keeps release 1.0's floorplan
and pins, and release 3.0's clock structure with one change, described in section Release 3.1.
Sections Release 3.1, Release 3.0, Release 2.1 and Release 2.0 say what each changes for the chip
top.
The buses inside the block, their stations and their routed slack are given in *Elblag-VTX bus
plan*.

Release 3.1
===========

Release 3.1 keeps release 3.0's ports, registers, die and pin places. What changes at the ports
(*Elblag-VTX ports and registers* gives each rule):

* While a stream is raw, ``tready`` is low for one cycle after a start of frame that cuts a frame,
  so the scaler must be able to hold a raw beat for a cycle. It stays high at every other beat.
* A compressed frame dropped for want of a slot while one of its slices was open no longer stops
  the stream. Before, such a stream dropped every later frame until a core reset.
* A compressed frame cut after some slices of its row had ended carries the marker on its last
  packet, and a late mark that arrives as the stream's previous late mark is applied is kept.
* A compressed stream coded in two halves by one encoder (a picture wider than 1920 pixels at four
  encoders) no longer stops taking beats at some pictures and budgets. Before, its ``tready``
  could stay low until a core reset.

The clock tree stage now gives each RTL clock gate whose registers span more than 120 um of the
strip a copy for each further 120 um (14 copies of nine gates in r27), so the gated branches are
shorter. Nothing of this shows at the pins. The timing models of r27 give a largest clock to
output of 658.1 ps at SS and 345.6 ps at FF (``scripts/check_views``), against 659.9 and 344.5 ps
for ``clk`` to ``mac_tdata[0]`` in release 3.0. The timing models and parasitics of r27 replace
earlier ones as a whole. ``scripts/check_views`` passed on them. The LEF abstract was not compared
with an earlier release's file.

Release 3.0
===========

Release 3.0 keeps the block's ports, registers and their addresses and reset values, and the
die, pins and pin places of release 1.0, which the floorplan sets from one list. The LEF abstract
that ``make views`` writes from layout r20 is byte for byte the one it writes from layout r15
(release 2.1's RTL on the same floorplan). It was not compared with release 2.0's file. What
changes at the ports (*Elblag-VTX ports and registers* gives each rule):

* A template access ends within 3 wait states, or 4 back to back, also while the MAC holds
  ``mac_tready`` low. Firmware that touched a template while the link was paused stalled its
  APB bus for the whole pause before.
* An overflow sends only whole packets of the dropped frame. IRQ_STATUS's overflow bit also
  reports a start of frame dropped because the frame two before it has not reached the shaper,
  which a MAC that holds packets back for more than a frame time can cause.
* ``tready`` stays high over beats that the stream discards after a MODE write, once the frame
  before the write has drained, and a start of frame right behind one dropped at the write waits
  for that drain.
* The RTP marker of a raw frame cut at a line end, or of a compressed frame cut before all its
  slices had started, reaches its packet until the packet's marker byte leaves, so a held MAC no
  longer loses it.
* The six flops of the reset synchronizers join the scan chains, which changes every chain's
  length (section Test). ``test_mode`` still bypasses the synchronizers.

The timing models of layout r20 give ``clk`` to ``mac_tdata[0]`` 659.9 ps late and 624.9 ps early
at SS, and 344.5 and 333.4 ps at FF, and setup at ``vid0_tdata[0]`` -160.7 and -111.4 ps. Release
2.1 gave 613.0 and 324.2 ps late and -175.0 and -116.8 ps, so replace every view as a whole.
``scripts/check_views`` passed on them.

Release 2.1
===========

Release 2.1 changes what a stream does when firmware writes its MODE register, and nothing at the
block's pins. A start of frame that the scaler hands over at the ``clk`` edge after the write
lands is dropped with the rest of its frame, and the stream starts again at the next start of
frame after the drain. Frame 0 of the new schedule is the first frame of the restart, and frames
taken before the write keep their numbers and RTP timestamps (*Elblag-VTX ports and registers*,
section Mode change). To change a stream's mode and settings together, set MODE to off, write the
settings, then write the new mode. Registers, their addresses and their reset values are those of
release 2.0.

ECO 2 keeps release 2.0's ports, pins, pin order, outline, placement and clock tree, which
sign-off's frozen check holds against layout r14. At commit f304735, ``make views`` writes the
views of release 2.1 from the ECO's database in ``build/eco/views``. Its LEF abstract is byte for byte release 2.0's,
and its timing models give release 2.0's port figures to within 0.01 ps (``clk`` to
``mac_tdata[0]`` 613.0 and 324.2 ps late at SS and FF, setup at ``vid0_tdata[0]`` -175.0 and
-116.8 ps). The SPEF holds 132,363 nets against 132,305, and the netlist and GDS change by the
ECO's 65 cells, so replace those views as a whole. ``scripts/check_views`` passed on them.

Release 2.0
===========

Release 2.0 is a new layout of the RTL of release 1.1 with the read side of the packet buffers
mended, so that ``mac_tvalid`` no longer drops inside a frame while a raw stream rewrites a bank
(*Elblag-VTX specification*, section Packet buffer). Registers, their addresses and their reset
values are those of release 1.1, so firmware written for release 1.1 needs no change.

The die, the pins, their places and their order, the floorplan and the macro placement are those
of release 1.0, and the LEF abstract that ``make views`` writes from layout r14 is byte for byte
the one written from release 1.0's layout r10 and release 1.1's layout e3. Everything else is
new, so replace the GDS, netlist, SPEF, SDC and timing models of an earlier release as a whole.
The clock tree is built again, so the figures at the ports change:

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Release 1.0 and 1.1
     - Release 2.0
   * - ``clk`` to ``mac_tdata[0]``, late, SS and FF
     - 667.1 ps, 350.9 ps
     - 613.0 ps, 324.2 ps
   * - ``clk`` to ``mac_tdata[0]``, early, SS and FF
     - 646.1 ps, 338.9 ps
     - 587.2 ps, 311.6 ps
   * - Setup at ``vid0_tdata[0]``, SS and FF
     - -236.4 ps, -148.5 ps
     - -175.0 ps, -116.8 ps
   * - Routed nets in the SPEF
     - 132,259 (1.0), 132,498 (1.1)
     - 132,305

Release 1.1
===========

Release 1.1 changes the block's behaviour at the MAC port and nothing at its pins. For a raw
stream, a line's last packet is committed when the line ends, so a source that pauses between
lines no longer holds it back, and TRO needs no allowance for those pauses (*Elblag-VTX
specification*, section Settings for a raw stream). A raw frame cut at a line end carries the RTP
marker on the line's last packet unless that packet had already been picked for sending, as
*Elblag-VTX ports and registers*, section Frames, states. Registers, their addresses and their
reset values are unchanged, so firmware needs no change.

The ECO keeps the release's ports, pins, pin order, outline, placement and clock tree, which
sign-off's frozen check holds against release 1.0. The LEF abstract that ``make views`` writes
from the ECO's database is byte for byte the one written from release 1.0's. The timing models
give the figures of section Hand-off views to within 0.1 ps (``clk`` to ``mac_tdata[0]`` 667.1 and
646.1 ps late and early at SS, 350.9 and 338.9 ps at FF, setup at ``vid0_tdata[0]`` -236.4 ps at
SS and -148.5 ps at FF), and the SPEF holds 132,498 nets against 132,259 (views of layout e3). Build your top against
release 1.1's views; its GDS, netlist, SPEF and timing models replace release 1.0's as a whole.

Ports and timing budgets
========================

Budgets are the delay outside the block, counted from the mean clock arrival at the block's
port registers, so the block's clock insertion delay does not enter them. Every port is
constrained with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 14 36

   * - Ports
     - Edge
     - Clock
     - Mode
     - Budget outside the block
   * - ``vid{s}_tdata``, ``vid{s}_tuser``, ``vid{s}_tvalid``
     - west
     - ``clk``
     - func
     - 320 ps input delay
   * - ``vid{s}_tready``
     - west
     - ``clk``
     - func
     - 320 ps output delay
   * - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid``
     - east
     - ``clk``
     - func
     - 280 ps output delay
   * - ``mac_tready``
     - east
     - ``clk``
     - func
     - 280 ps input delay
   * - ``ptp_time``
     - south
     - ``clk``
     - func
     - 390 ps input delay
   * - APB inputs and outputs
     - south
     - ``pclk``
     - func
     - 4 ns of 10 ns
   * - ``irq``
     - south
     - ``pclk``
     - func
     - 4 ns of 10 ns
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk``, chain 15 ``pclk``
     - shift
     - 4 ns of 10 ns
   * - ``rst_n``, ``prst_n``
     - south
     - none
     - func
     - asynchronous, at most 709 ps from pin to synchronizer

``vid{s}_tready`` and every ``mac_*`` output come from a flop near its edge, through the flop's
output inverter and a port buffer. In r27 the ``tready`` flops are 1.5 to 14.6 um from the west
edge and the ``mac_*`` flops 14.4 to 14.7 um from the east edge. The video ports abut the
scaler, and the MAC ports are timed as a synchronous ``clk`` interface, so the MAC's transmit input
must be clocked by the same ``clk``.

Pins
----

Release 1.0's floorplan gave each group of pins its edge, span and layer, the pin placer ordered
the pins within the span, and ``clk`` was set at the middle of the south edge. Every later release
keeps those places: the floorplan sets each pin where layout r10 has it, from a list that
``scripts/pin_places.py`` wrote from r10's routed DEF (``flow/pins.tcl``). The table gives the
edge, layer and span of each group, which are the same in r10, r14, r20 and r27. Positions are in um from
the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - Edge
     - Pins
     - Count
     - Layer
     - Span (um)
   * - West
     - ``vid{s}_tdata[39:0]``, ``vid{s}_tuser[1:0]``, ``vid{s}_tvalid``, ``vid{s}_tready``
     - 176
     - M4
     - y 0.7 to 125.5
   * - East
     - ``mac_tdata[63:0]``, ``mac_tkeep[7:0]``, ``mac_tlast``, ``mac_tvalid``, ``mac_tready``
     - 75
     - M4
     - y 96.7 to 124.6
   * - South
     - ``ptp_time[79:0]``
     - 80
     - M5
     - x 460.4 to 475.5, 0.192 um pitch
   * - South
     - APB (85), ``irq``, ``pclk``, ``rst_n``, ``prst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 123
     - M5
     - x 194.8 to 233.4
   * - South
     - ``clk``
     - 1
     - M5
     - x 372.9
   * - North
     - none
     - 0
     -
     -
   * - Power
     - ``VDD`` and ``VSS``, one M7 strap of each every 10.8 um, full height
     - 69 each
     - M7
     - ``VDD`` x 3.88 to 738.28, ``VSS`` x 3.08 to 737.48

The specification asks for the west and east pins on M4 and M6, with stream 0 northmost. In r10,
r14, r20 and r27 they are all on M4, the four streams are interleaved along the west edge and the MAC pins take
the north 28 um of the east edge. Take each pin's position from the LEF abstract.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Uncertainty (setup, hold)
     - Pin
   * - ``clk``
     - 709 ps
     - 10 ns
     - 21 ps, 8 ps
     - south edge, middle of the strip
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 21 ps, 8 ps
     - south edge, rate controller region

Setup is signed off at the slow corner (SS, 0.63 V, 100 C) and hold at both corners, with 5%
on-chip variation. Every crossing between ``clk`` and ``pclk`` is inside the block through a
two-flop synchronizer. The top needs no constraint between the two clocks for this block.

Clock arrival at the port registers
-----------------------------------

The port budgets count from the mean ``clk`` arrival over the block's registers, and the clock
tree stage balances the port registers to that mean. Sign-off holds each of the 360 registers on
a ``clk`` port path within 5% of the period (35.45 ps) of the mean, and ``make clock_report``
holds the west and east port registers within 30 ps of it on the flow's own extraction. In r27:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (func mode)
     - SS
     - TT
     - FF
   * - Mean ``clk`` arrival, sign-off run s33
     - 471.5 ps
     - 332.0 ps
     - 253.0 ps
   * - Largest offset of the 360 port registers from that mean, sign-off run s33
     - 17.9 ps
     - 19.6 ps
     - 19.5 ps
   * - Mean ``pclk`` arrival, sign-off run s33 (87 port registers within 1.4 ps of it)
     - 123.2 ps
     - 85.3 ps
     - 64.0 ps
   * - Mean ``clk`` arrival over 35,116 registers, clock report
     - 498.5 ps
     -
     - 231.0 ps
   * - West port registers (169), clock report
     - 488.9 to 510.1 ps, at most 11.6 ps off the mean
     -
     - at most 15.1 ps off the mean
   * - East port registers (74), clock report
     - 486.3 to 501.5 ps, at most 12.2 ps off the mean
     -
     - at most 6.2 ps off the mean

The two means come from different extractions and timer set-ups. They differ by 27 ps at the slow
corner and 22 ps at the fast one, so hold a register's arrival against the mean of the same
source. The PTP time registers are among the 360 that sign-off checks, but the clock report does
not list them.

Resets
======

``rst_n`` resets the ``clk`` domain and ``prst_n`` the ``pclk`` domain. Both are asynchronous,
active low, and synchronized inside the block on assertion and release. They can be asserted in
any order, alone or together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Block in reset after the fall
     - Block out of reset after the rise
   * - ``rst_n``
     - 16 ``clk`` cycles
     - at most 5 ``clk`` cycles
     - at most 4 ``clk`` cycles
   * - ``prst_n``
     - 4 ``pclk`` cycles
     - at most 4 ``pclk`` cycles
     - at most 3 ``pclk`` cycles

``rst_n`` must also reset the MAC's transmit input, whose ports are on ``clk``. A reset cuts off
any frame on ``mac_*`` with ``mac_tvalid`` dropping before ``mac_tlast``, and the MAC must drop
that frame. After reset the block's output starts at a frame boundary. The chip top can reset
the MAC's input through a synchronizer of its own, provided that the input enters reset within
16 ``clk`` cycles of the fall of ``rst_n``.

With ``test_mode`` high the resets follow the pins with no synchronizer, so the tester owns them
in scan.

Power
=====

IR-drop share
-------------

The requirements allow a static IR drop of 3% per rail from the chip's supply to the cells, and
the drops of the chip grid and the block grid add. The block is designed for at most 2% of its
own, measured with ideal sources at the crossings of the chip's M8 straps and the block's M7
straps. The chip grid must hold its own drop, down to those crossings, within 1%. Sign-off checks
the block alone against the limit of 3%, so the share rests on the block's design target. Fed at
the crossings below, layout r27 drops 1.07% (7.5 mV) on VDD and 1.54% (10.8 mV) on VSS in sign-off
run s33 (the grid, IR and clock checks), whose IR check runs at TT (0.7 V) with the workload's
activity. The worst
point of both rails is a clock leaf buffer at (299.5, 6.2) um near the south edge. Release 3.0
(r20, run s22) dropped 1.25% and 1.59%, release 2.0 (r14, run s15) 1.31% and 1.24%, and release
1.0 (r10, run s5) 1.43% and 1.63%. Both drops are estimates, because they rest on the SRAM power
below.

Source pitch
------------

The block's M7 straps run north to south with one VDD and one VSS strap every 10.8 um, 69 pairs
in all. The IR-drop analysis assumes that the chip places M8 VDD and VSS straps east to west at a
pitch of 24 um per net over the block, with VDD straps at y = 12, 36, 60, 84 and 108 um and VSS
straps 12 um above them, so each M7 strap has five sources over the 126.36 um height. A wider M8
pitch must be agreed with the block owner, because it moves the sources apart and raises the
block's own drop. Sign-off feeds the grid at exactly those crossings, which
``scripts/ir_sources.py`` writes into the sign-off configuration from the routed DEF. They match
the M7 straps of r10, r14, r20 and r27, which share the grid, and each net is fed at 345 points.

SRAM power
----------

The IR-drop analysis uses these estimated powers per macro. The SRAMs have a typical view only,
so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power per macro (estimate)
     - Total (estimate)
   * - ``fakeram_256x64``
     - 24
     - 1.2 mW
     - 28.8 mW
   * - ``fakeram_256x128``
     - 12
     - 2.0 mW
     - 24.0 mW
   * - ``fakeram7_256x32``
     - 4
     - 0.8 mW
     - 3.2 mW
   * - ``fakeram7_64x256``
     - 1
     - 1.5 mW
     - 1.5 mW
   * - All macros
     - 41
     -
     - 57.5 mW

The packet-buffer banks (24 mW of the estimate) fill the north of the east region, at x 460.9 to
724.3 um and y 41.3 to 125.3 um in r10, r14, r20 and r27. The cells' power comes from the workload
run's activity once the block has been routed. Sign-off's power check adds these figures to what
the SRAMs' Liberty models state, and in record run s31 on r27 it counts 183.9 mW for the 41 macros
(126.4 mW from Liberty) of 225.9 mW for the whole block (estimates, TT, the workload's activity).
Release 3.0's run s22 counted 225.4 mW, release 2.0's run s15 222.9 mW and release 1.0's run s5
227.0 mW.

Test
====

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 shift on ``clk``
and chain 15 on ``pclk``, both at 10 ns with ``scan_en`` high. ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` is the test enable of every clock gate. Every flop is in a chain,
the six of the three reset synchronizers among them, and no chain ends on a synchronizer's first
stage. Chains 0 to 14 hold 2,334 or 2,326 flops and chain 15 holds 93. Tie ``scan_en`` and
``test_mode`` low in functional use.

Hand-off views
==============

You build the hand-off views with ``make views``, which reads the routed block in ``build/flow``
and writes the views to ``build/flow/views``. The views are not kept in the repository. Each
SPEF and timing model is written in a layout session that has read the libraries of its own
corner only. The target fails if a view is missing or empty, and it ends with
``scripts/check_views``, which holds the LEF pins to the netlist's ports, reads every timing
model back in the timer and requires the FF clock-to-output to be smaller than the SS one.

The views below were built by ``make views`` from layout r27 (release 3.1), and
``scripts/check_views`` passed on them. To build an earlier release's views, check out its commit
(the README names them) and run ``make views`` there.

.. list-table::
   :header-rows: 1
   :widths: 10 26 50 14

   * - View
     - File
     - Content
     - Size (r27)
   * - GDS
     - ``elblag_vtx.gds``
     - Copy of the routed block's GDS, cell and SRAM layouts merged
     - 215 MB
   * - LEF
     - ``elblag_vtx.lef``
     - Abstract of the 745.794 x 126.36 um die with 455 signal pins (176 west, 75 east,
       204 south, none north), ``VDD`` and ``VSS`` on 69 M7 straps each at a 10.8 um pitch,
       and M1 to M7 closed over the whole die
     - 88 kB
   * - Liberty
     - ``elblag_vtx_func_SS.lib``, ``elblag_vtx_func_FF.lib``, ``elblag_vtx_shift_SS.lib``,
       ``elblag_vtx_shift_FF.lib``
     - Cell ``elblag_vtx`` with port checks, clock-to-output arcs and clock tree delays, one
       file a mode and corner
     - 0.9 to 1.3 MB
   * - Netlist
     - ``elblag_vtx.v``
     - Routed flat netlist with fill, taps and decaps, the 41 SRAM macros as black boxes
     - 26 MB
   * - SPEF
     - ``elblag_vtx_SS.spef``, ``elblag_vtx_FF.spef``
     - Parasitics of the 143,105 routed nets
     - 254 MB each
   * - SDC
     - ``elblag_vtx_func.sdc``, ``elblag_vtx_shift.sdc``
     - The block's own constraints of the mode on the extracted clock tree, without
       ``set_driving_cell``
     - 152 kB, 56 kB
   * - Bus plan
     - *Elblag-VTX bus plan*
     - Stations, layers and routed worst slack of every bus longer than a third of the strip
     - built from layout r27 with the slow-corner SPEF of its release run s32

The timing models of r27 give these figures, which are estimates where a path passes an SRAM,
because the SRAMs have a typical view only. Clock-to-output is read with a propagated clock and
a 5 fF load, and the other figures at zero input slew. The shift models give the same arcs. At
the functional inputs they hold a setup check only, because shift leaves those ports out of hold.

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - SS
     - FF
   * - ``clk`` to ``mac_tdata[0]``, late
     - 658.1 ps
     - 345.6 ps
   * - ``clk`` to ``mac_tdata[0]``, early
     - 619.5 ps
     - 332.5 ps
   * - Setup at ``vid0_tdata[0]``
     - -147.8 ps
     - -108.6 ps

The minimum ``clk`` period and the range of clock tree delays that the models hold were read on
r20 (683.9 ps at SS and 424.5 ps at FF, tree delays 237.6 to 519.3 ps at SS and 124.6 to 290.0 ps
at FF) and not again on r27.

Using the views
---------------

Time the Liberty models with a propagated clock. With an ideal clock the timer takes the
model's clock tree delay off every clock-to-output arc, which then reads 547.5 ps short at SS
(119.7 ps instead of 667.2 ps at ``mac_tdata[0]`` in the models of r10). Each arc has a late timing
group and an early one marked ``sdf_cond : "1'b1"``, so the timer takes the late group for setup
and the early group for hold.

The port delays in the SDC count from a register's clock pin (``-reference_pin``), chosen at the
mean clock arrival of the extracted tree. The SDC therefore applies to the netlist with its SPEF,
not to the Liberty model. It leaves out the ``BUFx2_ASAP7_75t_R`` drivers of the block's own
runs, because they name the SS library and a model written under them carries the driver's
delay into every arc. Your top gives the real drivers.

The models leave out path exceptions that have ``-to`` or ``-through``. They are tighter than
the block's SDC at ``scan_out`` in func and at the functional outputs in shift.

The platform's extraction rules hold one model, so the SS and FF SPEF files carry the same
wires. In r10 they differ in 755 of about 8.1 million lines, in the node numbers of a few nets and
the coupling values that follow from them.
