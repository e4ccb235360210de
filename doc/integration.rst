=============================
Elblag-VTX integration notes
=============================

Elblag-VTX is a flat ASAP7 block with a die of 745.794 um by 126.36 um, fixed at RTL freeze, placed
as a strip between the video front end on the north and the CPU and DDR subsystem on the south.
The scaler abuts its west edge and the MAC lies past its east edge. The block routes on M1 to M7
and leaves M8 and M9 to the chip. The north edge has no signal pins, and the power pins are the
block's M7 straps.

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

``vid{s}_tready`` and every ``mac_*`` output come straight from a flop beside the pin. The
video ports abut the scaler, and the MAC ports are timed as a synchronous ``clk`` interface, so
the MAC's transmit input must be clocked by the same ``clk``.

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
the block alone against the limit of 3%, so the share rests on the block's design target, which
is not yet measured.

Source pitch
------------

The block's M7 straps run north to south with one VDD and one VSS strap every 10.8 um, 69 pairs
in all. The IR-drop analysis assumes that the chip places M8 VDD and VSS straps east to west at a
pitch of 24 um per net over the block, with VDD straps at y = 12, 36, 60, 84 and 108 um and VSS
straps 12 um above them, so each M7 strap has five sources over the 126.36 um height. A wider M8
pitch must be agreed with the block owner, because it moves the sources apart and raises the
block's own drop. Sign-off feeds the grid at exactly those crossings, which
``scripts/ir_sources.py`` writes into the sign-off configuration from the routed DEF.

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

The packet buffers (24 mW) are in the north half of the east region, from 415 um to 655 um. The
cells' power comes from the workload run's activity once the block has been routed.

Test
====

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 shift on ``clk``
and chain 15 on ``pclk``, both at 10 ns with ``scan_en`` high. ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` is the test enable of every clock gate. The flops of the reset
synchronizers are not in any chain. Tie ``scan_en`` and ``test_mode`` low in functional use.

Hand-off views
==============

The Makefile builds the hand-off views from the routed block. Only the bus plan has been built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Status
   * - GDS
     - Routed block, SRAM layouts merged
     - not yet built
   * - LEF
     - Abstract with pins on the west, east and south edges, M7 power pins, obstructions on M1
       to M7
     - not yet built
   * - Liberty
     - Timing model at the slow and fast corners, modes func and shift
     - not yet built
   * - Netlist
     - Routed Verilog netlist, with the SRAM macros as black boxes
     - not yet built
   * - SPEF
     - Parasitics of the routed block at each corner
     - not yet built
   * - SDC
     - Constraints for modes func and shift
     - not yet built
   * - Bus plan
     - Stations, layers and routed worst slack of every bus longer than a third of the strip
     - built from run r4 (commit 66bbd67), in *Elblag-VTX bus plan*
