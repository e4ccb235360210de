===================
Elblag-VTX bus plan
===================

Buses
=====

Five kinds of bus carry data along the Elblag-VTX strip from unit to unit. Each is cut into
single-cycle hops by registered stations, and every station is a ``vtx_bus_station`` with a
two-entry skid buffer unless the table says otherwise. The routed block is 737.7 um long, so a third
of the strip is about 246 um. The video bus, the read chain and the settings fanout run further than
that, in length or in their longest bit, and so does the coded bus of stream 1 (280 um). The rate bus
is shorter, and it is listed because the rate loop depends on it having no station.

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
     - 357 to 575
     - 500
     - 1.3
   * - Coded bus, per stream
     - 51, valid, ready
     - Coded merge to the coded packer
     - ``u_cstation``
     - 78 to 206
     - 280
     - 20.7
   * - Rate bus, per encoder
     - 15 up and 26 down, each with valid
     - Encoder to the rate controller and back
     - none
     - 2 to 43
     - 108
     - 183.0
   * - Read chain
     - 136, valid, ready
     - Transmit head, through the four packet buffers, to the MAC output stage
     - one stage in each ``u_pbuf`` (``vtx_packet_buffer``)
     - 400
     - 169
     - 51.4
   * - Settings fanout, per stream
     - 258 and ``mode_written``, then two banks of 259
     - Register file to the ingest, then the ingest's banks to every unit of the stream
     - ``regs_snapshot`` and ``bank_held`` in ``u_ingest`` (``vtx_ingest``)
     - 215 to 322
     - 330
     - 17.4

Length is the sum of the hop lengths along the bus to its farthest end, each hop measured between
the centres of its launching and capturing register groups. The longest bit is the farthest single
register pair of any hop. The worst slack is setup at the slow corner in the func mode, over both
directions of every hop. The video word is 51 bits (40 data, four markers, two destination bits,
parity and a 4-bit stamp).

Source of the figures
---------------------

Every figure comes from run r4, the routed layout of commit 66bbd67, timed with sign-off's own
extraction of that layout (the slow-corner SPEF of the whole sign-off run on r4). You can repeat the
run with:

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

   ======  ==========================  ==========  ===========  ============  ========  ========================================
   Stream  Hop                         Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  ==========================  ==========  ===========  ============  ========  ========================================
   0       pins to ingest              29.9        20.6         91            278       M6 70, M4 18
   0       ingest to station A         63.7        82.6         37            167       M4 30, M3 26, M6 23, M2 16
   0       station A to station B      77.7        316.7        174           275       M6 54, M4 33
   0       station A to encoder 0      103.8       128.1        5             92        M4 46, M6 37
   0       station B to pgroup packer  120.2       95.3         55            209       M4 60, M6 12, M2 12
   1       pins to ingest              22.0        88.4         154           289       M6 76, M4 16
   1       ingest to station A         136.7       132.0        62            140       M6 35, M4 24, M3 22, M2 11
   1       station A to station B      133.9       343.4        81            172       M6 31, M4 31, M3 17, M5 11
   1       station A to encoder 1      118.9       271.0        19            88        M3 32, M4 29, M6 15, M5 13
   1       station B to pgroup packer  83.4        270.0        79            307       M6 30, M4 22, M5 19, M3 12, M7 10
   2       pins to ingest              42.2        37.3         149           324       M6 64, M4 24
   2       ingest to station A         69.4        95.1         62            137       M6 37, M4 17, M3 13, M5 12, M2 11, M7 10
   2       station A to station B      23.9        123.4        149           229       M6 47, M7 22, M4 11, M5 10
   2       station A to encoder 2      47.6        126.7        11            91        M6 43, M7 22, M4 15, M5 11
   2       station B to pgroup packer  199.2       170.7        77            164       M4 39, M2 24, M3 14, M5 11, M6 10
   3       pins to ingest              1.3         55.6         319           500       M6 84
   3       ingest to station A         21.1        80.6         140           229       M6 39, M7 28, M5 17
   3       station A to station B      152.4       324.8        31            197       M4 56, M2 20, M3 11
   3       station A to encoder 3      180.3       202.5        5             28        M4 44, M3 26, M2 20, M5 10
   3       station B to pgroup packer  158.8       158.9        85            197       M4 59, M2 21
   ======  ==========================  ==========  ===========  ============  ========  ========================================

.. table:: Coded bus

   ======  =============================  ==========  ===========  ============  ========  ==========================
   Stream  Hop                            Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  =============================  ==========  ===========  ============  ========  ==========================
   0       merge to coded station         273.6       362.0        20            42        M4 53, M3 21, M2 16
   0       coded station to coded packer  29.9        109.3        106           238       M6 40, M7 17, M4 16, M5 14
   1       merge to coded station         136.7       376.6        46            131       M6 34, M5 25, M3 19, M4 12
   1       coded station to coded packer  20.7        107.7        160           280       M6 47, M7 28, M4 11
   2       merge to coded station         329.6       400.6        43            57        M4 60, M2 18, M6 13
   2       coded station to coded packer  275.7       176.0        41            143       M4 53, M2 20, M6 14, M3 10
   3       merge to coded station         289.8       365.8        17            29        M4 45, M2 38, M3 15
   3       coded station to coded packer  167.3       241.3        61            183       M4 51, M6 25, M2 16
   ======  =============================  ==========  ===========  ============  ========  ==========================

.. table:: Rate bus

   =======  ==========================  ==========  ===========  ============  ========  =================================
   Encoder  Hop                         Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   =======  ==========================  ==========  ===========  ============  ========  =================================
   0        encoder to rate controller  376.6       none         11            21        M4 54, M3 20, M2 15
   0        rate controller to encoder  391.6       none         5             13        M4 36, M2 36, M3 26
   1        encoder to rate controller  386.4       none         5             10        M3 76, M2 16
   1        rate controller to encoder  395.4       none         2             15        M3 51, M2 30, M4 15
   2        encoder to rate controller  344.7       none         21            54        M5 35, M3 33, M4 14
   2        rate controller to encoder  390.8       none         16            57        M3 35, M5 24, M6 15, M4 13, M2 12
   3        encoder to rate controller  360.6       none         32            102       M4 64, M2 15, M3 12
   3        rate controller to encoder  183.0       none         43            108       M4 40, M2 31, M6 14
   =======  ==========================  ==========  ===========  ============  ========  =================================

.. table:: Read chain

   =========================  ==========  ===========  ============  ========  =================================  ====
   Hop                        Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)                         SRAM
   =========================  ==========  ===========  ============  ========  =================================  ====
   template to read register  467.0       none         31            46        M4 27, M5 24, M3 21, M6 19         yes
   banks 0 to read registers  372.7       none         15            96        M5 46, M3 30, M4 10                yes
   banks 1 to read registers  382.3       none         12            51        M5 47, M3 26, M7 11                yes
   banks 2 to read registers  456.6       none         13            49        M5 50, M3 27, M4 11                yes
   banks 3 to read registers  460.3       none         19            101       M5 39, M3 30, M4 14, M6 12         yes
   transmit head to stage 0   162.8       399.6        82            169       M6 53, M4 13, M7 12                no
   stage 0 to stage 1         66.9        99.0         89            153       M6 40, M4 20, M3 13, M2 13, M5 10  no
   stage 1 to stage 2         120.6       51.4         92            161       M6 50, M4 16                       no
   stage 2 to stage 3         157.9       138.6        116           132       M6 54, M4 14, M5 11                no
   stage 3 to MAC output      161.0       114.7        21            105       M3 38, M5 35, M4 14                no
   =========================  ==========  ===========  ============  ========  =================================  ====

.. table:: Settings fanout

   ======  ==============================  ==========  ===========  ============  ========  =================================
   Stream  Hop                             Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  ==============================  ==========  ===========  ============  ========  =================================
   0       register file to ingest         85.6        none         4             108       M4 42, M3 18, M2 18, M5 11, M6 10
   0       ingest bank to tile tap         63.7        none         104           167       M6 48, M4 20, M7 10, M3 10
   0       ingest bank to encoder 0        39.2        none         137           176       M6 54, M7 18, M4 11, M5 10
   0       ingest bank to rate controller  51.6        none         67            116       M6 38, M4 24, M7 16
   0       ingest bank to pgroup packer    21.7        none         168           210       M6 41, M7 20, M5 19, M3 10
   0       ingest bank to coded packer     23.7        none         211           256       M6 48, M7 24, M4 11
   0       ingest bank to shaper           22.4        none         62            120       M6 34, M4 21, M7 14, M3 14, M5 11
   1       register file to ingest         122.3       none         9             152       M4 29, M6 18, M5 18, M3 18, M2 12
   1       ingest bank to tile tap         217.4       none         50            69        M4 34, M5 21, M6 18, M3 17, M2 10
   1       ingest bank to encoder 1        27.4        none         66            94        M6 42, M4 19, M3 14, M7 10
   1       ingest bank to rate controller  20.2        none         68            69        M6 24, M4 21, M7 19, M3 15, M2 12
   1       ingest bank to pgroup packer    17.4        none         36            179       M6 38, M3 19, M7 14, M5 14, M4 10
   1       ingest bank to coded packer     28.1        none         313           319       M6 44, M4 23, M7 13
   1       ingest bank to shaper           20.6        none         75            106       M6 32, M4 22, M3 14, M5 13, M7 12
   2       register file to ingest         93.1        none         6             148       M4 38, M2 23, M3 21, M5 12
   2       ingest bank to tile tap         96.2        none         51            149       M6 49, M7 30
   2       ingest bank to encoder 2        24.5        none         61            108       M6 50, M7 17, M4 15
   2       ingest bank to rate controller  27.6        none         74            76        M6 30, M3 21, M5 15, M7 14, M4 12
   2       ingest bank to pgroup packer    24.0        none         105           230       M6 31, M4 26, M2 17
   2       ingest bank to coded packer     37.5        none         238           311       M6 41, M4 28, M7 12
   2       ingest bank to shaper           24.6        none         57            98        M6 33, M4 22, M3 14, M7 13, M5 12
   3       register file to ingest         154.4       none         17            124       M4 41, M2 27, M3 22
   3       ingest bank to tile tap         111.8       none         71            83        M6 41, M4 20, M5 16, M3 15
   3       ingest bank to encoder 3        21.5        none         31            80        M6 45, M4 25, M3 12
   3       ingest bank to rate controller  103.9       none         106           111       M6 43, M4 32, M3 12
   3       ingest bank to pgroup packer    22.5        none         111           211       M6 40, M4 32, M3 11, M2 10
   3       ingest bank to coded packer     63.3        none         280           330       M6 54, M4 25
   3       ingest bank to shaper           39.2        none         57            123       M6 32, M4 23, M3 14, M5 13, M7 10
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
registers, inside the 389 ps that the 320 ps input budget leaves. For stream 3 it runs 500 um and
leaves 1.3 ps (0.06 ps in OpenSTA), the least margin of any bus. The port registers must be held at
the west edge, or the pins given a register stage there, before the next layout.

The settings fanout has no stage per region. The specification gives the register fanout one stage
per region, but the RTL registers the settings only in the ingest, and its banks drive every unit
of the stream in one cycle. It meets timing in r4 by 17.4 ps over up to 330 um, with the ingest near
the middle. With the ingest held at the west edge, the path from its banks to the coded packers
would grow to about 600 um, so the fanout needs its stages before the ingest can move.

A station does not cut its bus at one place. The bits of a station are placed apart, each near its
own driver and loads, so station B of stream 0 spans 207 to 390 um. The Bit column, not the Centres
column, is the figure to hold against the 300 um that a segment should not exceed.

The strip is longer than the specification's 672 um. The routed outline is 737.7 um, the encoder
tiles span 18 to 388 um, the template 407 to 440 um and the packet-buffer banks 456 to 716 um.

Not reported
============

Hold at the fast corner and the shift mode are not part of the report. Other values of
``NUM_ENCODERS`` were not measured, because r4 is built at ``NUM_ENCODERS`` = 4, with one encoder
per stream.
