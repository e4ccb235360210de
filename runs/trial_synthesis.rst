Trial synthesis and the encoder count
=====================================

The first synthesis of the full RTL (commit b9d9504, eight encoders) came out at twice the
planned size. The same RTL was then built at every legal ``NUM_ENCODERS`` with the team's
synthesis script (SS libraries, RVT, LVT and SLVT, registers kept as written, ideal clocks), one
run per value, and the value nearest 80,000 cells was chosen.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENCODERS``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 4
     - 135,879
     - 36,673
     - 56,236
   * - 5
     - 145,717
     - 38,466
     - 57,483
   * - 6
     - 152,017
     - 40,259
     - 58,517
   * - 7
     - 161,177
     - 42,052
     - 59,719
   * - 8
     - 170,229
     - 43,845
     - 60,903
   * - 9
     - 177,264
     - 45,998
     - 62,030
   * - 10
     - 187,249
     - 48,151
     - 63,361

Every value is above the plan, so ``NUM_ENCODERS`` is 4, one encoder per stream. That still carries
four 4K60 inputs, and the per-encoder throughput goal does not depend on the count.

Cause
-----

About a fifth of the registers are the flops that the SRAM wrappers put beside every macro pin
(7,320 bits). The rest are spread over all units, and each unit came in at 1.5 to 2.5 times its
estimate. The library has no flip-flop with an enable and only inverting outputs, so every register
that holds its value costs a flop, an inverter and a multiplexer. The encoder's bit packer and the
rate controller's decision cycle are the latest paths (about 40 ps over the period in the synthesis
estimate of the layout).

Fix
---

Synthesis now turns register enables into clock gates (groups of 16 bits or more). At four
encoders that gives 108,804 cells in place of 135,879, with 1,797 gates, the same registers and
about 5% less area. The units are being narrowed as well; the results are in the placement records.

.. list-table::
   :header-rows: 1

   * - Build (four encoders)
     - Cells
     - Clock gates
     - Area with macros (um2)
     - Layout estimate of the worst path
   * - No inferred gates
     - 135,879
     - 12 (instantiated)
     - 56,236
     - 41 ps late
   * - Gates for 16 bits or more
     - 108,804
     - 1,809
     - 53,650
     - 31 ps late

The area figures include the 36,670 um2 of the 41 macros. Without them the cells of the gated
build take 16,980 um2 after synthesis and 19,238 um2 once placed with scan flops and repair
buffers, against the plan's estimate of about 10,000 um2. The trial outline is derived from the
placed area, as the placement records say.

Cells per encoder on the released RTL
-------------------------------------

The released RTL (commit 406da11, with clock gating, W-1 and the changes after freeze) was
synthesized again at five and eight encoders with ``make trial_synth NUM_ENCODERS=N``, which builds
the netlist alone and lays nothing out. The four-encoder figure is that of the flow's own synthesis
of the same RTL.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENCODERS``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 4
     - 106,099
     - 34,417
     - 52,990
   * - 5
     - 111,166
     - 35,657
     - 53,729
   * - 8
     - 128,169
     - 39,377
     - 56,101

From four to eight encoders the count grows by 22,070 cells, about 5,500 cells and 1,240
registers per encoder. The part that does not scale is about 84,000 cells, above the plan's whole
estimate of 80,000 at eight encoders. The released block has 4 encoders, one per stream, which
carries four 4K60 inputs and not a 4K120 input. A derivative with two encoders on one stream
(five in all) would take about 5,000 cells more. Eight encoders, 128,169 cells, are beyond the
110,000 cells that sign-off fits on this machine in one level.
