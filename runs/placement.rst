Placement at 709 ps
===================

These runs take the synthesized block (four encoders) through floorplan, scan swap and stitching,
global placement, repair and legalization, and read setup at the slow corner with ideal clocks,
5% derates and 21 ps of uncertainty. The goal for this stage is a worst slack no worse than about
-35 ps (5% of the period). It is not met yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - What changed
     - Utilization
     - WNS (ps)
     - TNS (ns)
   * - p1
     - 949 x 158
     - first placement, no setup repair
     - 37%
     - -678
     - -204
   * - p2
     - 949 x 158
     - setup repair after placement
     - 37%
     - -734
     - -196
   * - p3
     - 736 x 124
     - outline from the placed area at 62%
     - 62%
     - -824
     - -295
   * - p4
     - 736 x 124
     - units fenced in their tiles and buffer bands (reverted)
     - 66%
     - -2,768
     - -2,847
   * - p5
     - 736 x 124
     - placement density 0.85, encoder and rate controller paths rebalanced
     - 62%
     - -782
     - -266
   * - p6
     - 736 x 124
     - synthesis aims at 0.75 of the period with the LEFs read; transmit checksum, ingest,
       register and report paths shortened
     - 64%
     - -781
     - -121
   * - p8
     - 736 x 124
     - test pins of the inferred clock gates tied to ``scan_en``
     - 64%
     - -828
     - -255

Cause
-----

The first outline came from a misread synthesis report: its area included the 36,670 um2 of
macros, so p1 and p2 ran at 37% utilization and spread the cells over a 949 um strip. p3 used the
placed cell area (19,238 um2) and the macros at 62%, which is the trial outline now.

The failing paths are of two kinds. Some run combinationally from one unit into another, such as
the transmit's payload length into each packet buffer's read side (-782 ps in p5) and the
checksum sum in the transmit (-769 ps). Others are short in logic but long in wire, because a
unit's cells spread between its macros and its partners: one encoder's cells span 200 to 380 um of
the strip, and a stream's coded packer spanned 200 um in p3. For example, in p3 a path of ten gates
in ``g_stream[3].u_coded`` ran from x = 397 um to 600 um and back (-646 ps)::

    g_stream[3].u_coded.packet_limit[1][8]   x 397   -> _142927_ x 566 -> _161007_ x 455
    slack (VIOLATED)                          -646

Fences (p4) kept each encoder in its tile and each stream's buffer and packers under its banks, but
the global placer closes fenced rows to all other cells, so the units left outside (ingest, rate
controller, registers, transmit, shaper) were squeezed into 13,000 um2 of rows and the run
overflowed. It was reverted.

A smaller trial (p7, -1,171 ps) held only the ingests in a 44 um band at the west end and the MAC
output stage at the east end, whose pin registers had landed 230 to 500 um from their pins. The
ingest group grew from its registers through shared logic to 16,223 cells, far more than the
ingests, and it was reverted as well.

p8 fixed a scan fault that the placed netlist showed: synthesis ties the test pin of every clock
gate it infers low, so in shift mode a flop behind a closed gate would miss its shift clock. The
scan swap now ties all 1,559 inferred gates to ``scan_en``. Buffering that fanout moved the
placement to -828 ps worst and -255 ns total; p8 is the current figure.

The synthesis estimate had reported the 709 ps clock met with 5 ps to spare before p6, while
placed gates cost two to four times its delays. Aiming synthesis at 0.75 of the period halved the
total negative slack (p6) but not the worst path, which is still the transmit's checksum sum
(-781 ps, ``u_transmit.checksum_ready``) followed by a packet buffer's read word (-583 ps) and the
encoder's bit packer (-377 ps). Barring the full-adder cells in synthesis and layout gave -885 ps
and -218 ns in a trial and was not kept.

Next
----

Cut the remaining cross-unit combinational paths in RTL (transmit to packet buffer, checksum,
tready ports), then place with every unit given a region sized from its own area so that no unit
is left without rows.
