Netlist simulations
===================

Two simulations run on the routed netlist of Elblag-VTX: a scan shift through all sixteen chains
and a four-state reset check. Both start from X with the platform's cell models and no timing, and
both take the netlist from the build folder, so you can run them on any routed block:

.. code-block:: sh

   make scan_check
   make reset_check
   make scan_check BUILD=/path/to/run NETLIST_SIM_DIR=/path/to/folder

``make signoff`` runs both ahead of the sign-off command, with the reset check held against the
pending list. Before each run ``scripts/netlist_sim_prep`` reads the netlist, writes the LVT and
SLVT cell names as wrappers of the RVT models together with empty fill, decap and tap cells, and
traces every chain from ``scan_out`` back to ``scan_in``. The trace counts the scan flops and every
inverter on the way, which gives each chain's length and inversion parity. A chain that does not
trace, or a scan flop left off every chain, fails the scan check before the simulation starts.

The runs below are on the routed netlist of run r4, built from commit 66bbd67 (``route.v`` of
320,624 instances with fill and tap cells, ``NUM_ENCODERS`` = 4, ID register 0x56540401).

Scan shift
----------

With ``test_mode`` and ``scan_en`` high and both resets inactive, each chain gets its own 32-bit
LFSR stream. ``clk`` (709 ps) runs for the longest chain plus 256 cycles and ``pclk`` (10 ns) runs
at the same time for chain 15 plus 256 cycles. Once a chain is full, every bit that leaves
``scan_out`` is compared with the bit that entered as many cycles before, inverted when the
chain's parity is odd. An X counts as a wrong bit.

Each SDFH flop inverts, and the stitch adds no inverter. Repair later placed 2,539 buffers and
1,184 inverters on the scan paths, an even number of inverters on every chain, so the traced
parity equals the chain length modulo 2.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Parity
     - Bits compared each
     - Result
   * - 0 to 14
     - ``clk``
     - 2,288
     - even
     - 256
     - all returned
   * - 15
     - ``pclk``
     - 91
     - odd
     - 256
     - returned

The 34,411 scan flops of the netlist are all on a chain. The run takes
6 seconds, build included. Every chain returned its stream at exactly its traced length, so the
zero-delay clock tree caused no shift race.

Two damaged copies of the netlist show that the check fails:

.. list-table::
   :header-rows: 1

   * - Damage
     - Outcome
   * - ``SE`` of ``enc_lat_q[0][2]`` tied low, so the flop captures its functional input
     - ``scan: chain  3 FAIL  2288 flops, parity 0, 256 of 256 bits wrong from cycle 2288, stream
       not seen at any delay``, the other fifteen chains pass, exit 2
   * - ``SI`` of ``enc_lat_q[0][3]`` tied low, a broken link
     - ``prep: chain  3, 2132 flops, parity 0, broken, net 1'b0 has no driver`` and ``FAIL: scan
       chains do not trace from scan_in to scan_out``, exit 2 before the simulation

Reset from an unknown state
---------------------------

The reset check runs once for each stream mode (off, raw and compressed), and each run has two
rounds. The first is a power-on reset: both resets are asserted together from an all-X state and
released after their minimum lengths, 16 ``clk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for
``prst_n``, and then ID is read. The second starts from the state the first left and applies
``prst_n`` alone and then ``rst_n`` alone, again for their minimum lengths. The four streams are
then set over APB as *Elblag-VTX ports and registers* specifies (templates, geometry, packet
sizes, and for compressed streams coding and the budgets of rows 0 to 3, then MODE), and one frame
is sent on every input (32 by 4 pixels raw, 48 by 4 compressed) with ``mac_tready`` high.

These outputs are sampled at every falling edge of their clock from the release of their reset to
the end of the run, and any X fails the check:

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Condition
   * - ``vid0_tready`` to ``vid3_tready``, ``mac_tvalid``, ``mac_tlast``, ``mac_tkeep``
     - ``clk``
     - always
   * - ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``pclk``
     - always
   * - ``apb_prdata``
     - ``pclk``
     - while ``apb_pready`` is high

A second-round APB access that ends with an error or no answer also fails the run, because the
mode under test was then not set.

.. list-table::
   :header-rows: 1

   * - Streams
     - Power-on round
     - Second round
     - Traffic in the second round
   * - off
     - ``apb_pready`` and ``apb_pslverr`` X
     - no X
     - 64 beats taken on each input, no frame sent
   * - raw
     - ``apb_pready`` and ``apb_pslverr`` X
     - no X
     - 64 beats on each input, 16 frames (288 beats) out
   * - compressed
     - ``apb_pready`` and ``apb_pslverr`` X
     - no X
     - 96 beats on each input, 8 frames (104 beats) out

The three runs take 12 seconds together. No X reached a video or MAC output in either round of
any mode, and in the second round no control output was X.

Finding: unknown APB handshake after a power-on reset
-----------------------------------------------------

After the power-on round ``apb_pready`` and ``apb_pslverr`` are X from the 6th ``pclk`` edge after
``prst_n`` is released (about 97 ns into the run), during the first access, a read of ID. The
access gets no answer and the two outputs stay X until the second round resets the bridge. This
happens in all three modes, before any stream is set.

The likely source is the ``clk`` side of the APB bridge (``u_bridge``). Probes on the netlist show
this sequence:

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - Event
   * - 16
     - ``rst_n`` released, the core leaves reset about 4 edges later
   * - 20 to 22
     - ``busy`` and ``withdrawn`` become X, because ``request_sync`` is still X
   * - about 37
     - ``request`` is cleared, 3 ``pclk`` edges after ``prst_n`` fell
   * - 40
     - ``request_sync`` is 0, but ``busy`` keeps itself X through its hold term
   * - about 95
     - the first request meets ``busy`` = X, so ``acknowledge``, ``acknowledge_sync``,
       ``apb_pready`` and ``apb_pslverr`` become X

``busy`` is cleared only by ``cmd_done`` or the core reset, and the core leaves reset before the
``pclk`` side has driven ``request`` low. With the minimum lengths asserted together this is
always so, because ``rst_n`` is released after 11.3 ns and ``request`` is cleared after about
26 ns. In silicon a power-up value of ``request`` is a fixed 0 or 1 and is answered with an error
during the core reset, so this may be four-state pessimism rather than a hang. The RTL run from X
with the same testbench shows the same thing as a first read that is never answered. The check
stays in and is listed as pending (``netlist_reset``). The design is not changed here. If you
assert ``prst_n`` first, or hold ``rst_n`` until ``prst_n`` has been low for 3 ``pclk`` edges,
the bridge comes out known, as the second round shows.

To show that the check fails on a real reset fault, a copy of the netlist with the clock pin of
``g_stream[0].u_ingest.vid_tready`` tied low (a flop that never sees its reset) was run with
raw streams. It failed with ``vid0_tready`` X in both rounds (``in turn  vid0_tready  FAIL
unknown on 7612 samples``), the input stalled, and the run exited 2.

Run r5
------

Both checks ran again on the routed netlist of run r5 (commit d7b59e9, the fixed outline). The
set-up at first stopped on a syntax error: r5's reset synchronizers use LVT flops, whose wrapper
copies the ports of the kit's ``DFFHQNx1`` model, and that model declares ``output reg QN``. The
set-up now skips a net type in a port declaration. Then all 16 chains returned their pattern
(``16 passed, 0 failed``), and the reset check failed as on r4::

    reset: power-on round, apb_pready unknown 6 pclk edges after release, in phase first read (mac_tvalid 0 apb_pready x)
    reset: power-on apb_pready   FAIL  unknown on 57 samples, first 6 pclk edges after release in phase first read

Not run
-------

* Verilator was not used, because the simulator ran both checks in seconds.
* The checks ran on the netlists of r4 and r5, both with ``NUM_ENCODERS`` = 4.
* The compressed run sends one frame of two slice rows on each stream, and no mode change,
  overflow or reset in mid-frame was simulated on the netlist.
* Timing was not simulated (``-nospecify``, no SDF).
