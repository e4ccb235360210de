Sign-off margin and the port registers
======================================

Sign-off run s4 passed run r9 with 4.8 ps of setup slack, where the flow's own timing of the same
layout gave 15.4 ps. This record finds where the 10.6 ps went, changes the flow so that its
figure can be trusted, and moves the registers on port paths to their pins. The trial layouts
t1 to t4 below were built from the RTL with the W-1 change (commit 4d5d854 and later) in build
folders of their own, and each was timed by ``signoff run --only slack`` (t1 also ``clocks``).
Their commits are not recorded, because the flow scripts were edited between them. The sign-off
run that closed the work is s5, at the end.

The gap on r9
-------------

Every one of the ten worst setup paths of s4 starts at an input port (``ptp_time`` or video),
see ``worst_paths_s4.rst``. An input budget counts from the clock arrival of one register, the
one nearest the mean arrival of all ``clk`` registers, which the constraints pick when they are
read. The worst path, ``ptp_time[73]`` to ``u_shaper.ptp[73]``, was timed on the r9 database in
four ways. The parasitics are either the flow's own, extracted within the routing stage, or
sign-off's SPEF files of s4.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Constraints read
     - Corners loaded
     - Reference register's arrival (ps, late)
     - Slack (ps)
   * - flow's own
     - before extraction
     - slow and fast
     - 468.2
     - +15.4
   * - sign-off's
     - before the SPEF
     - slow and fast
     - 471.5
     - +11.8
   * - sign-off's
     - after the SPEF
     - slow and fast
     - 475.2
     - +8.2
   * - sign-off's (sign-off run s4)
     - after the SPEF
     - slow alone
     - 478.4
     - +4.8

The flow lost 3.6 ps because the routing stage read its constraints before the wires were
extracted and kept the register that they picked then, 3.6 ps to sign-off's own extraction, and
3.4 ps because sign-off picks the register with one corner loaded, where the flow must pick one
register for both. The same late reading made the flow think the input paths short of hold at
the fast corner: s4 found the PTP inputs 25 ps over their hold need after four hold buffers,
which costs them about twice that in setup at the slow corner. The layout tool's timer and sign-off's
agreed within 0.2 ps on the same SPEF files, so the timer is not a cause.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one before
     - Routed setup, flow (ps)
     - Sign-off setup, func SS (ps)
     - Sign-off setup, shift SS (ps)
     - Sign-off hold, func FF (ps)
   * - t1
     - The port registers (172 west, 74 east, 80 south) boxed at their pins, routed setup margin
       26 ps
     - +14.1
     - -4.6 (``ptp_time[54]``)
     - -79.4 (``prst_n`` to ``u_bridge.apb_state[0]``)
     - +7.9
   * - t2
     - No hold repair at global routing
     - +19.2
     - -6.1 (``ptp_time[78]``)
     - -49.5
     - +4.4
   * - t3
     - Constraints read again after the clock balance, the global-route estimate and the
       extraction, and ``test_mode`` left free in the layout constraints; hold repair at global
       routing back
     - -9.5 (``vid3_tvalid`` to ``vid3_tready``)
     - -10.3 (the same path)
     - +206.5
     - +4.6
   * - t4
     - The rest of each ingest but its settings banks boxed at the west edge
     - +17.2
     - +11.9 (``load_pending`` to encoder 0)
     - +185.0
     - +5.5

Trial t1 boxed only the registers that take a port straight from its pin or drive one. An
earlier placement that boxed every register a port reaches through logic (354) lost 213 ps at
placement, to control flops pulled away from the logic around them, and was not routed. In t1
sign-off still read setup 18.7 ps worse than the flow, and the PTP inputs carried seven hold
buffers that sign-off found 45 ps over their need at the fast corner (t2 gave the same), which
traced the hold buffers, like the setup gap, to the late reading of the constraints. t1 also
showed that the layout constraints, which held ``test_mode`` at 0, never repaired the reset paths
through the synchronizers' bypass, which the shift mode times against one functional period.

In t3, with the constraints read at the right time, the flow and sign-off agreed within 0.8 ps on
the worst path, but that path had become the ``tready`` decision of stream 3. ``tready`` is
decided within the cycle from the video pins through the ingest's frame state and queue count,
so with its flop at the pin and the ingest near the stream's encoder the path crossed the strip
twice. In t4 the ingest sits at the west edge with its port registers, the flow routes at
+17.2 ps and sign-off reads +11.9 ps in func and +185 ps in shift. The worst path is now the
ingest's ``load_pending`` to encoder 0's slice head, 17 cells deep, launched on the port leaf
that the clock balance gives the ingest (537 ps late arrival) and captured behind encoder 0's
clock gate (479 ps early arrival).

The routed repair keeps a 26 ps setup margin, which t4 did not reach (+17.2 ps). The gap between
the flow and sign-off on t4 is 5.3 ps, so ``make ci`` holds the routed setup slack to 6 ps
(``ROUTE_SETUP_MARGIN``), the level at which a layout that the flow calls closed passes
sign-off.

Sign-off runs s5 and s6
-----------------------

Run r10 is t4 built again from a fresh clone of commit 406da11 with an empty build folder, and it
gave t4's figures to the picosecond at every stage (placement -44.3 ps, clock tree -6.0 ps, global
route -50.5 ps, routed +17.2 ps setup and +7.7 ps hold). The first ``make signoff`` there stopped
at once, because the sign-off command refuses ``--record`` together with ``--release``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``), so the record was written in a run of its own. Sign-off run s5,
``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=s5`` on that clone, gave::

    SIGNOFF PASS elblag_vtx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that clone, which lay outside the project's folder. The
project's checks passed: 16 of 16 chains in the scan shift simulation, 22 of 22 outputs known in
each stream mode, the floorplan check (utilization 62.4%, SLVT 9.4%), the clock report (west edge
off the mean by up to 14.6 ps, east edge by up to 17.1 ps, against 30 ps) and the bus slack. The
worst paths per mode and corner are in ``worst_paths_s5.rst``. Its main figures are in
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s4 on r9
     - s5 on r10
   * - Setup, func SS (ps)
     - +4.8
     - +11.9
   * - Setup, shift SS (ps)
     - +95.9
     - +185.0
   * - Hold, func FF (ps)
     - +10.9
     - +5.5
   * - Port registers off the mean, SS / TT / FF (ps)
     - 23.3 / 19.6 / 16.8
     - 21.6 / 21.5 / 19.5
   * - IR drop, VDD / VSS
     - 1.10% / 1.51%
     - 1.43% / 1.63%
   * - Cell area (um2)
     - 21,002
     - 21,576
   * - Utilization, sign-off's figure
     - 62.9%
     - 63.5%

The worst setup path of s5 is no longer a port path: it is the ingest's ``load_pending`` to
encoder 0's slice head, 17 cells deep. The worst port path, ``ptp_time[54]``, has +20.7 ps. Hold is
5.4 ps lower than in s4, at the west port registers (``vid1_tdata[9]``), which now sit at their
pins behind a short wire.

The worst-path report times sign-off's layout and extraction in a session of its own, and its
slacks agree with ``report.json`` to within 0.2 ps in func setup and 1.3 ps in func hold at FF.
In shift at SS it reads 180.3 ps against sign-off's 185.0 ps. The report is a record, and
sign-off's own figures stand.

The release run s6 is ``make signoff`` on a fresh clone of commit d74cbfc, which holds s5's record,
inside the project's parent folder so that the lock check runs. It rebuilt r10 to the same DEF
(equal SHA-256) and gave::

    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``--release``, under which nothing may be open, and with its figures equal to s5's record
(the record check passes 20 of 20 items). Its worst paths, ``worst_paths_s6.rst``, equal those of
s5, and the project's checks passed again. The hand-off views were built by ``make views`` in the
same clone from the same database, and ``scripts/check_views`` passed on them.
