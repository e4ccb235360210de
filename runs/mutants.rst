First mutant run
================

The mutant check of the sign-off command ran once the bench passed, first on the RTL of commit
2ca9a60. It stopped on the bench: the
check simulates the RTL as a second synthesis front end reads it, and there the template memory held
only zeros, so every packet went out with UDP port 0::

    error run: with no mutant on, run test=workload of elblag_vtx_tb does not pass on the RTL as Yosys reads it
    [18134000] ERROR MAC frame with UDP destination port 0 matches no stream

A model of the template macro that printed its writes showed each staged entry arriving with only
word 0 filled. That front end sized ``32*template_word`` to the three bits of ``template_word`` in
``staging[32*template_word +: 32]``, so every word was written into word 0. Each word now has a
constant select (commit 08b749a), and the second run, on that commit's RTL, drew its mutants.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Needed
     - Proved equivalent and replaced
   * - 30 over all modules
     - 22
     - 26
     - 4
   * - 20 in control logic
     - 12
     - 14
     - 0

The 16 survivors, in the check's words, are the open work of the bench:

- ``u_rate_ctrl.load_parity[0]`` stuck at 0 (parity of a slice context)
- ``row_head[4]`` inverted in the encoder's chunk row
- ``bytes_now[16]`` stuck at 0 in the packer's remaining budget
- a constant bit in the encoder's decision queue compare
- ``u_shaper.have_frame[3]`` inverted at the start of a schedule
- ``wdata_q[28]`` of a line RAM wrapper stuck at 0
- ``g_stream[0].u_cg_coded`` enable stuck at 1 (a clock gate held open)
- a constant bit in the rate controller's cache row select
- the encoder's ``load_beat || launch_sample`` condition stuck at 0
- the encoder's half test ``pos_now >= half_width`` stuck at 0
- the coded packer's ``flush_found`` arm never taken
- ``u_mac_output.last_buffered`` stuck at 0
- a constant bit in the shaper's ``SEQ_LOAD`` step
- ``regs_cfg.mode == MODE_CODED`` inverted in the ingest's mode-change wait
- a bit of the line store's read position wrap
- the coded packer's ``no_slot`` case stuck at 0

The run took 8 minutes on this machine.

Second run
----------

Two runs were added from the specification (commit a002f38): ``coded``, four compressed streams of
noise and smooth pictures with uneven widths, heights and slice heights, and ``pacing``, all four
streams paced with fractional frame periods. They catch the shaper's ``have_frame`` mutant, which
lived because only stream 0 was paced before, and the line store's read wrap, which needs slices
long enough to read the line above after a wrap. The coded packer's ``no_slot`` mutant is no longer
drawn, because edits elsewhere moved the draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - First run
     - Second run
     - Needed
   * - 30 over all modules
     - 22
     - 23
     - 26
   * - 20 in control logic
     - 12
     - 14
     - 14

The MAC output stage's ``last_buffered`` stuck at 0 may be unobservable: the 54-byte header and the
8-byte payload header fill the four-entry output queue before a packet may start, so the flag never
lets a packet start earlier than a full queue does. That is reasoning, not a proof; the check's own
proof ran out of time on it. The other twelve survivors have no test yet. The all-modules item
stands in ``signoff/pending``.
