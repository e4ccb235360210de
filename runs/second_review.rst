Second review cases and the RTL changes after freeze
=====================================================

The second review of the plan (rows R2-1 to R2-6 of *Elblag-VTX design review*) had been
answered in the specification, but most rows were covered only by runs that were not aimed at
them. Each row now has a directed run, and the RTL was changed three times after freeze, each for
a finding that a run showed. Runs named here are testbench runs (``+test=NAME``) on the RTL.

Directed runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Row
     - Run
     - What it holds the design to
     - Result
   * - R2-1
     - flat
     - Four compressed streams paced at a real line time (4,400 cycles a line), flat, flat with
       noise on the top line of every slice (qmax 9 and 6), and natural content, with TRS and TRO
       set from the frame's fixed packet count as the specification's section Settings for a
       compressed stream says. Every packet must leave within the schedule margin (1,480 ns) of
       its due time, with no overflow and every payload equal to the model.
     - failed (W-4), passes after the coded packer change
   * - R2-2
     - interleave, interleave8
     - Slices rebuilt from the packets in send order using only the payload header, each packet
       from one slice, and at least two packets of one stream sent while another slice of the same
       frame is open. interleave8 runs at ``NUM_ENCODERS`` = 8 through ``make bench``.
     - passes (6 and 4 interleaved packets on streams 0 and 1, 5, 7 and 12 at 8 encoders)
   * - R2-3
     - reset_core
     - ``tready`` and ``mac_tvalid`` change only at a rising ``clk`` edge while ``rst_n`` falls
       between edges, and an assertion in the ingest holds ``tready`` low whenever its reset is high.
     - the assertion failed on the frozen RTL, passes after the early tready drop
   * - R2-4
     - stall, steady
     - The paced case fed with 144 to 174 pauses of 20 to 300 cycles a stream, placed mostly at line
       and group boundaries, and with none. Both must equal the model byte for byte. The decoder
       rebuilds every step from the group sizes it parses.
     - passes
   * - R2-5
     - modecut, cutline
     - A compressed stream cut two lines into a slice row, and in the middle of a line, while a
       MODE write waits. ``tready`` must come back within the specification's bound, the cut frame
       keeps its fixed packet counts, the cutting frame is dropped and the other streams are exact.
     - passes (516 cycles against a bound of 1,040, and 339 against 554)
   * - R2-6
     - reserve
     - 68 one-line slices at step 0, every coded group 48 bits, with budgets sweeping 24 to 59 bytes
       and rows that leave the count 88, 96 and 104 bits below the budget with three or four groups
       to go. Every slice must be exactly its budget and decode.
     - passes (0 spare bits in the tightest slice)

Each new check was seen to fail once on a bad input: a model copy with R far too low (flat, a
packet 5,831 ns late), a 96-bit reserve (reserve, 288 bits over a 24-byte budget), swapped
payload headers (interleave), a shortened drain bound (modecut), and a copy of the RTL with
``tready`` gated by ``rst_n`` (reset_core, tready changed between clock edges).

Changes to the frozen RTL
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Row
     - Cause
     - Change and result
   * - W-3
     - At power-up the core left reset before the APB side had cleared its unknown request, so the
       first APB access was never answered in four-state simulation (reset_apb, and
       ``make reset_check`` on the routed netlists of r4 and r5).
     - The core side follows ``prst_n`` through its own synchronizer and takes no request while it
       is low. reset_apb passes in the four-state simulator, and the reset check of the routed
       netlist passes in every stream mode (22 of 22 outputs known, runs r6 and r7).
   * - R2-3
     - ``tready`` fell at the edge that cleared the ingest, so a beat could be taken in the cycle in
       which the ingest's reset was high.
     - The ``tready`` flops are cleared from the synchronizer, one stage ahead of the ingest.
   * - W-4
     - The coded packer held every packet until the next packet of its frame closed, so that the
       frame's last packet could carry the marker. flat saw the latest packets of streams 0 to 3
       leave 2,280, 2,266, 1,477 and 1,952 ns after their due times.
     - Only the last packet of a slice is held, and it leaves when more bytes of its frame arrive.
       flat passes with the latest packets 24, 286, 544 and 764 ns after their due times.
   * - W-1
     - A raw frame cut exactly at a packet boundary had no open packet when the abort token came, so
       none of its packets carried the marker. rawcut failed with 4 errors on stream 0 (cut at the
       boundary 80 beats into line 1) and stream 3 (cut at the end of line 0), and passed on streams
       1 and 2, cut one beat before and after the boundary.
     - The pgroup packer keeps a packet that closes before the frame's last beat in its first
       commit stage until the next bus word, which releases it unmarked if it is a beat of the
       frame and with the marker if it is the abort token. rawcut passes in both simulators with
       the marker on packet 4 of stream 0's cut frame and packet 2 of stream 3's.

Equivalence of the routed netlist of r7 with the changed RTL passes, as do the scan shift
simulation (16 of 16 chains) and the reset simulation. The layout of the changed RTL reached
+15.9 ps setup and +11.1 ps hold at the router (run r7).

The W-1 change came after run r9 and has been run in the testbench only. The sign-off bench
check passes its twelve runs, the eight runs of the extra bench pass in Verilator (rawcut in
0.16 s of wall time, 11,193 clock cycles) and every run, ``interleave8`` included, passes in the
four-state simulator. rawcut gives a raw path of 7 cycles against 6 in every other run, because
the start-of-frame beat behind each abort token waits a cycle on the video bus, which the design
did before the change as well. The new assertion in the pgroup packer, that no commit overwrites
a held packet, fired on a copy whose hold was released only by an abort token. The sign-off
coverage check, which runs the extra bench too, passes at 99.1% of lines and 97.7% of branches.
Synthesis, layout, equivalence, the netlist simulations and the mutant check have not been run on
the changed RTL.
