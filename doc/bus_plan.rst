===================
Elblag-VTX bus plan
===================

Buses
=====

Five kinds of bus carry data along the Elblag-VTX strip from unit to unit. Each is cut into
single-cycle hops by registered stations, and every station is a ``vtx_bus_station`` with a
two-entry skid buffer unless the table says otherwise. The routed block is 737.7 um long, so a third
of the strip is about 246 um. The video bus, the read chain and the settings fanout run further than
that, in length or in their longest bit. The coded bus is shorter in r9 (longest bit 229 um) and
the rate bus much shorter, and both are listed because the coded bus has a station and the rate loop
depends on the rate bus having none.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 20 8 8 8

   * - Bus
     - Width (bits)
     - From, to
     - Stations
     - Length (um)
     - Longest bit (um)
     - Worst slack (ps)
   * - Video bus, per stream
     - 51, valid, ready
     - West pins, ingest, encoders of the stream and its pgroup packer
     - ``u_vstation_a``, ``u_vstation_b``
     - 319 to 561
     - 367
     - 16.9
   * - Coded bus, per stream
     - 51, valid, ready
     - Coded merge to the coded packer
     - ``u_cstation``
     - 88 to 168
     - 229
     - 64.0
   * - Rate bus, per encoder
     - 15 up and 26 down, each with valid
     - Encoder to the rate controller and back
     - none
     - 9 to 20
     - 51
     - 389.5
   * - Read chain
     - 136, valid, ready
     - Transmit head, through the four packet buffers, to the MAC output stage
     - one stage in each ``u_pbuf`` (``vtx_packet_buffer``)
     - 417
     - 189
     - 87.8
   * - Settings fanout, per stream
     - 258 and ``mode_written``, then two banks of 259
     - Register file to the ingest, then the ingest's banks to every unit of the stream
     - ``regs_snapshot`` and ``bank_held`` in ``u_ingest`` (``vtx_ingest``)
     - 216 to 332
     - 386
     - 26.5

Length is the sum of the hop lengths along the bus to its farthest end, each hop measured between
the centres of its launching and capturing register groups. The longest bit is the farthest single
register pair of any hop. The worst slack is setup at the slow corner in the func mode, over both
directions of every hop. The video word is 51 bits (40 data, four markers, two destination bits,
parity and a 4-bit stamp).

Source of the figures
---------------------

The routed figures come from run r9, the routed layout of commit 264b870, timed with sign-off's own
extraction of that layout (the slow-corner SPEF of sign-off run s4). The register positions under
Differences from the specification come from the earlier run r4 (commit 66bbd67) and were not
read again. You can repeat the run with:

.. code-block:: text

   make bus_slack BUILD=<folder holding route.odb> BUS_SPEF=<slow-corner SPEF> THREADS=4

The report prints one line per hop as it goes and writes the table to ``$(BUILD)/bus_slack.txt``.
Without ``BUS_SPEF`` it extracts the block with the platform's rules as the routing stage does,
writes the result as a SPEF and reads it back. On r4 that extraction moved the hop slacks by at
most 29 ps, and lower in most hops. OpenSTA, reading the same SPEF with sign-off's netlist, found
the four hops it was given within 1.3 ps of the report (0.06 ps for the pins of stream 3).

The report stops with an error when a name pattern finds no register, when a hop has no timed
path, or when more than 1% of the nets carry no parasitics. It was seen to stop on a misspelt
station name and on an extraction that had not been read back into the timer.

Hops and registers
==================

A hop's setup slack covers the forward paths (data and valid) from its launch registers to its
capture registers. Its return slack covers the paths back, which carry the ready of the handshake.
Synthesis moves wide register enables into clock gates, so many ready paths end at the enable of a
gate (``clockgate$_N``) that clocks the data registers instead of at a flop. Both are counted.

.. list-table:: Video bus, stream ``s`` and encoder ``e`` of the stream
   :header-rows: 1
   :widths: 20 40 40

   * - Hop
     - Launch registers
     - Capture registers
   * - pins to ingest
     - ports ``vid{s}_tdata``, ``vid{s}_tuser``, ``vid{s}_tvalid``
     - ``u_ingest.in_data``, ``in_user``, ``in_valid``, ``ready``, ``vid_tready``
   * - ingest to station A
     - ``u_ingest.in_data`` (queue bypass), ``head_word``, ``count``, ``load_pending``
     - ``u_vstation_a.out_data``, ``skid_data``, ``out_valid``, ``skid_valid``, ``in_ready``
   * - station A to station B
     - ``u_vstation_a.out_data``, ``out_valid``
     - ``u_vstation_b.out_data``, ``skid_data``, ``out_valid``, ``skid_valid``, ``in_ready``
   * - station A to encoder
     - ``u_vstation_a.out_data``, ``out_valid``
     - ``g_enc[e].u_enc.u_in_fifo`` (``entry``, ``count``, ``full``, ``not_empty``), ``idle``
   * - station B to pgroup packer
     - ``u_vstation_b.out_data``, ``out_valid``
     - ``u_pgroup.beat_data`` and the other ``beat_*`` registers

The return paths start at ``in_ready`` of each station, ``g_enc[e].u_enc.active`` and
``u_pgroup.in_ready``, and the last one ends at the port ``vid{s}_tready``. Names without a prefix
are under ``g_stream[s]``.

.. list-table:: Coded bus, stream ``s``
   :header-rows: 1
   :widths: 20 40 40

   * - Hop
     - Launch registers
     - Capture registers
   * - merge to coded station
     - ``u_merge.out_word``, ``out_valid``
     - ``u_cstation.out_data``, ``skid_data``, ``out_valid``, ``skid_valid``, ``in_ready``
   * - coded station to coded packer
     - ``u_cstation.out_data``, ``out_valid``
     - ``u_coded.word_*``, ``spare``, ``spare_valid``, ``in_ready``

.. list-table:: Rate bus, encoder ``e``
   :header-rows: 1
   :widths: 20 40 40

   * - Hop
     - Launch registers
     - Capture registers
   * - encoder to rate controller
     - ``g_enc[e].u_enc.up``, ``up_valid`` (edge 1)
     - ``u_rate_ctrl.g_encoder[e].in_word``, ``in_valid`` (edge 2)
   * - rate controller to encoder
     - ``u_rate_ctrl.dn``, ``dn_valid`` (edge 4)
     - ``g_enc[e].u_enc.dn_e5``, ``dn_e5_valid`` (edge 5)

.. list-table:: Read chain
   :header-rows: 1
   :widths: 20 40 40

   * - Hop
     - Launch registers
     - Capture registers
   * - template to read register
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata``
   * - banks to read registers
     - ``g_stream[s].u_pbuf.g_bank[b].u_bank.u_macro``
     - ``g_stream[s].u_pbuf.g_bank[b].u_bank.rdata``
   * - transmit head to stage 0
     - ``u_transmit.head_out``, ``head_out_valid``
     - ``g_stream[0].u_pbuf.out_word``, ``out_valid``, ``inject``
   * - stage ``s`` to stage ``s + 1``
     - ``g_stream[s].u_pbuf.out_word``, ``out_valid``
     - ``g_stream[s+1].u_pbuf.out_word``, ``out_valid``, ``inject``
   * - stage 3 to MAC output
     - ``g_stream[3].u_pbuf.out_word``, ``out_valid``
     - ``u_transmit.u_mac_output.out_fifo``, ``fifo_count``, ``fifo_write``, ``push_index``

A stage is ready while its ``out_valid`` and ``inject`` are low, so the return paths start at
``out_valid`` of the next stage and at ``fifo_count`` of the output stage.

.. list-table:: Settings fanout, stream ``s``
   :header-rows: 1
   :widths: 20 40 40

   * - Hop
     - Launch registers
     - Capture registers
   * - register file to ingest
     - ``u_regs.cfg[s]``, ``u_regs.mode_written[s]``
     - ``u_ingest.regs_snapshot``, ``shadow_*``, ``restart_snapshot``, ``restart_pending``
   * - ingest bank to tile tap
     - ``u_ingest.load_pending``, ``regs_snapshot``, ``bank_held``
     - ``u_vstation_a`` and ``u_vstation_b`` flags, which the mode steers
   * - ingest bank to encoder
     - as above
     - ``g_enc[e].u_enc`` step and slice registers, the gate ``g_enc[e].u_cg_enc``
   * - ingest bank to rate controller
     - as above
     - ``u_rate_ctrl.g_encoder[e].step``, ``step_e3``, ``u_rate_ctrl.dn``
   * - ingest bank to pgroup packer
     - as above
     - ``u_pgroup.bank_raw``, ``bank_beats``, ``bank_pgroups``, the gate ``u_cg_pgroup``
   * - ingest bank to coded packer
     - as above
     - ``u_coded.packet_limit``, the gate ``u_cg_coded``
   * - ingest bank to shaper
     - as above
     - ``u_shaper.work_*``, ``operand``

The bank reaches its loads through the ``load_pending`` select of ``cfg_bank``, with no register
between the ingest and any unit, so the select is where most worst paths start.

Routed figures
==============

The columns give the setup and return slack in ps, the distance between the centres of the two
register groups (Centres) and the longest single register pair (Bit) in um, and the layers that
carry at least 10% of the routed wire of the hop's path nets, largest first, in percent.

.. table:: Video bus

   ======  ==========================  ==========  ===========  ============  ========  =================================
   Stream  Hop                         Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  ==========================  ==========  ===========  ============  ========  =================================
   0       pins to ingest              48.4        112.9        74            229       M6 75, M4 15
   0       ingest to station A         144.9       116.1        16            151       M4 40, M6 26, M2 16, M3 16
   0       station A to station B      92.2        321.1        154           226       M6 65, M4 26
   0       station A to encoder 0      160.4       209.6        4             87        M6 60, M4 32
   0       station B to pgroup packer  175.5       108.1        75            194       M4 64, M6 14, M2 10
   1       pins to ingest              42.4        110.5        151           303       M6 75, M4 18
   1       ingest to station A         120.8       119.9        124           200       M6 33, M7 20, M4 19, M3 10
   1       station A to station B      100.5       299.0        159           239       M6 49, M7 17, M4 16
   1       station A to encoder 1      136.8       182.0        9             50        M6 46, M4 24, M3 10
   1       station B to pgroup packer  141.6       118.8        52            179       M4 26, M6 26, M2 20, M3 11, M7 10
   2       pins to ingest              16.9        101.0        170           256       M6 81, M4 13
   2       ingest to station A         106.0       152.9        120           217       M6 22, M4 20, M7 19, M3 17, M5 12
   2       station A to station B      117.1       177.0        120           308       M6 49, M4 21, M5 12
   2       station A to encoder 2      153.7       158.6        10            153       M6 41, M5 22, M4 13, M7 10
   2       station B to pgroup packer  146.8       105.3        136           323       M6 39, M4 32, M5 11
   3       pins to ingest              18.3        71.7         267           367       M6 90
   3       ingest to station A         94.3        104.2        179           227       M6 49, M7 23, M4 10, M5 10
   3       station A to station B      138.9       350.9        28            205       M6 49, M4 31
   3       station A to encoder 3      189.3       254.5        6             28        M4 49, M3 27, M2 17
   3       station B to pgroup packer  163.4       215.8        87            208       M4 50, M6 27, M2 15
   ======  ==========================  ==========  ===========  ============  ========  =================================

.. table:: Coded bus

   ======  =============================  ==========  ===========  ============  ========  ==========================
   Stream  Hop                            Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  =============================  ==========  ===========  ============  ========  ==========================
   0       merge to coded station         195.6       349.6        51            145       M4 46, M6 21, M2 15
   0       coded station to coded packer  80.9        64.0         117           229       M4 49, M6 33
   1       merge to coded station         194.0       282.4        26            98        M4 33, M6 22, M5 21, M3 14
   1       coded station to coded packer  195.4       169.6        62            160       M4 60, M2 28
   2       merge to coded station         379.7       403.7        35            48        M4 48, M2 45
   2       coded station to coded packer  201.5       206.8        98            154       M4 56, M6 29, M2 11
   3       merge to coded station         361.4       374.5        30            51        M4 71, M2 16
   3       coded station to coded packer  112.2       261.8        73            192       M4 54, M2 21, M6 18
   ======  =============================  ==========  ===========  ============  ========  ==========================

.. table:: Rate bus

   =======  ==========================  ==========  ===========  ============  ========  ==========================
   Encoder  Hop                         Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   =======  ==========================  ==========  ===========  ============  ========  ==========================
   0        encoder to rate controller  444.8       none         9             24        M3 59, M5 22, M2 12
   0        rate controller to encoder  432.5       none         5             12        M3 56, M2 31
   1        encoder to rate controller  432.4       none         12            26        M3 40, M5 28, M2 16, M4 10
   1        rate controller to encoder  442.2       none         6             12        M3 58, M2 30, M4 13
   2        encoder to rate controller  397.0       none         20            50        M6 34, M5 26, M3 20, M4 13
   2        rate controller to encoder  389.5       none         11            22        M4 35, M3 28, M2 22, M5 13
   3        encoder to rate controller  418.6       none         18            47        M2 49, M4 36, M3 14
   3        rate controller to encoder  399.7       none         13            51        M4 36, M2 33, M3 26
   =======  ==========================  ==========  ===========  ============  ========  ==========================

.. table:: Read chain

   =========================  ==========  ===========  ============  ========  ==========================  ====
   Hop                        Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)                  SRAM
   =========================  ==========  ===========  ============  ========  ==========================  ====
   template to read register  492.4       none         31            44        M5 36, M4 27, M3 21         yes
   banks 0 to read registers  456.4       none         17            50        M5 37, M3 36, M4 17         yes
   banks 1 to read registers  453.7       none         14            66        M5 47, M3 32, M4 12         yes
   banks 2 to read registers  456.4       none         16            46        M5 41, M3 33, M4 16         yes
   banks 3 to read registers  458.3       none         20            77        M3 35, M5 32, M4 14, M6 11  yes
   transmit head to stage 0   153.1       327.6        89            160       M6 46, M4 17, M3 13, M7 13  no
   stage 0 to stage 1         115.5       87.8         104           156       M6 43, M3 17, M2 14, M4 10  no
   stage 1 to stage 2         137.4       92.5         95            189       M6 49, M7 17, M4 12         no
   stage 2 to stage 3         120.5       100.0        103           138       M6 49, M4 17, M2 15         no
   stage 3 to MAC output      133.5       100.2        26            110       M5 27, M3 25, M6 24, M4 15  no
   =========================  ==========  ===========  ============  ========  ==========================  ====

.. table:: Settings fanout

   ======  ==============================  ==========  ===========  ============  ========  =================================
   Stream  Hop                             Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  ==============================  ==========  ===========  ============  ========  =================================
   0       register file to ingest         89.7        none         7             118       M4 49, M3 18, M2 16
   0       ingest bank to tile tap         173.2       none         43            110       M6 55, M4 17, M5 11
   0       ingest bank to encoder 0        67.8        none         80            116       M6 44, M4 28, M3 11
   0       ingest bank to rate controller  64.8        none         51            53        M4 30, M6 23, M3 20, M7 11, M2 10
   0       ingest bank to pgroup packer    93.4        none         117           204       M6 40, M4 35
   0       ingest bank to coded packer     69.0        none         214           229       M6 62, M4 16
   0       ingest bank to shaper           70.9        none         85            120       M3 25, M4 25, M6 22, M2 12, M5 12
   1       register file to ingest         149.0       none         2             81        M4 42, M3 18, M2 15, M5 13, M6 11
   1       ingest bank to tile tap         137.2       none         76            116       M6 43, M4 22, M7 14, M5 11
   1       ingest bank to encoder 1        40.9        none         91            115       M6 44, M7 17, M5 14, M3 11, M4 10
   1       ingest bank to rate controller  81.6        none         62            75        M6 30, M3 28, M4 17, M2 13
   1       ingest bank to pgroup packer    39.8        none         96            205       M6 26, M5 20, M3 17, M7 16, M4 14
   1       ingest bank to coded packer     51.6        none         214           261       M6 44, M4 24, M7 14
   1       ingest bank to shaper           71.3        none         68            113       M4 27, M3 21, M6 20, M5 13, M2 11
   2       register file to ingest         112.8       none         6             279       M4 46, M3 17, M2 12, M6 12, M5 11
   2       ingest bank to tile tap         144.5       none         24            115       M6 50, M3 15, M4 13
   2       ingest bank to encoder 2        26.5        none         24            109       M6 32, M3 20, M5 16, M4 15, M7 11
   2       ingest bank to rate controller  59.7        none         24            26        M3 33, M4 25, M2 18, M6 12, M5 11
   2       ingest bank to pgroup packer    40.9        none         71            251       M4 39, M6 29, M2 15
   2       ingest bank to coded packer     50.7        none         309           386       M6 68, M4 10, M7 10
   2       ingest bank to shaper           67.1        none         65            100       M3 25, M4 25, M6 18, M5 13, M2 12
   3       register file to ingest         105.5       none         22            241       M4 45, M3 17, M2 16, M6 12
   3       ingest bank to tile tap         114.9       none         85            94        M6 61, M7 16
   3       ingest bank to encoder 3        27.5        none         44            95        M6 47, M4 20, M3 14
   3       ingest bank to rate controller  68.5        none         14            16        M6 53, M3 11, M4 11, M7 10
   3       ingest bank to pgroup packer    47.9        none         69            195       M6 43, M4 29, M2 12
   3       ingest bank to coded packer     56.4        none         310           349       M6 55, M4 22
   3       ingest bank to shaper           90.7        none         65            122       M4 26, M6 23, M3 21, M5 13, M2 11
   ======  ==============================  ==========  ===========  ============  ========  =================================

No hop has negative slack in either direction. The SRAM column marks the hops that start at a macro. Their
figures rest on the typical-only timing views of the SRAMs, with the 10% derate that the
constraints give the macros, so they are estimates. Every other hop runs from flop to flop and does
not depend on those views.

Layers
------

The long hops run mainly on M6, with M7 and M5 at the turns, as the specification expects where
buses cross the macros. Short hops inside a tile or a pin channel run mainly on M4, M3 and M2. No
bus wire is on M1, M8 or M9, because routing is held to M2 to M7. The last hop of the read chain
runs mainly on M3 and M5, the vertical layers, because it turns south from the packet-buffer row to
the output stage, and the bank read nets leave the macro pins on M5 and M3.

Differences from the specification
==================================

The ingest is not at the west pins. The specification places the ingest registers at 0 to 15 um,
but placement drew each ingest toward the middle of the strip, where its bank registers feed every
unit of the stream. The table gives the centre and the span in x of the register groups, read from
the routed database of r4.

.. list-table::
   :header-rows: 1

   * - Stream
     - ``u_ingest.in_data`` (um)
     - ``u_ingest.bank_held`` (um)
     - ``u_vstation_a.out_data`` (um)
     - ``u_vstation_b.out_data`` (um)
   * - 0
     - 69 (60 to 117)
     - 288 (177 to 411)
     - 143 (116 to 204)
     - 314 (207 to 390)
   * - 1
     - 142 (88 to 214)
     - 285 (201 to 487)
     - 210 (201 to 223)
     - 278 (224 to 339)
   * - 2
     - 136 (84 to 217)
     - 297 (223 to 441)
     - 228 (206 to 300)
     - 390 (303 to 434)
   * - 3
     - 300 (215 to 396)
     - 317 (248 to 449)
     - 413 (408 to 417)
     - 467 (421 to 611)

The long wire of the video bus therefore lies between the west pins and the ingest's port
registers, inside the 389 ps that the 320 ps input budget leaves. In r4 it ran 500 um for stream 3
and left 1.3 ps. In r9, with the port registers clocked at the mean arrival, its longest bit is
367 um (stream 3) and the least margin is 16.9 ps (stream 2), still the least of any bus. The port
registers should be held at the west edge, or the pins given a register stage there.

The settings fanout has no stage per region. The specification gives the register fanout one stage
per region, but the RTL registers the settings only in the ingest, and its banks drive every unit
of the stream in one cycle. It meets timing in r9 by 26.5 ps over up to 386 um, with the ingest near
the middle. With the ingest held at the west edge, the path from its banks to the coded packers
would grow to about 600 um, so the fanout needs its stages before the ingest can move.

A station does not cut its bus at one place. The bits of a station are placed apart, each near its
own driver and loads, so station B of stream 0 spanned 207 to 390 um in r4. The Bit column, not the Centres
column, is the figure to hold against the 300 um that a segment should not exceed.

The strip is longer than the specification's 672 um. The routed outline is 737.7 um, the encoder
tiles span 18 to 388 um, the template 407 to 440 um and the packet-buffer banks 456 to 716 um.

Not reported
============

Hold at the fast corner and the shift mode are not part of the report. Other values of
``NUM_ENCODERS`` were not measured, because the block is built at ``NUM_ENCODERS`` = 4, with one
encoder per stream.
