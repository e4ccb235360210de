===================
Elblag-VTX bus plan
===================

Buses
=====

Five kinds of bus carry data along the Elblag-VTX strip from unit to unit. Each is cut into
single-cycle hops by registered stations, and every station is a ``vtx_bus_station`` with a
two-entry skid buffer unless the table says otherwise. The die is 745.8 um long, so a third of
the strip is about 249 um. The video bus, the read chain and the settings fanout run further than
that, in length or in their longest bit. The coded bus is shorter in r14 (longest bit 204 um) and
the rate bus much shorter, and both are listed because the coded bus has a station and the rate loop
depends on the rate bus having none.

The routed figures in this plan come from layout r14 of release 2.0 (commit 7229042), timed with
the slow-corner SPEF of sign-off run s15.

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
     - 254 to 350
     - 329
     - 15.5
   * - Coded bus, per stream
     - 51, valid, ready
     - Coded merge to the coded packer
     - ``u_cstation``
     - 57 to 128
     - 204
     - 128.2
   * - Rate bus, per encoder
     - 15 up and 26 down, each with valid
     - Encoder to the rate controller and back
     - none
     - 3 to 20
     - 38
     - 417.3
   * - Read chain
     - 136, valid, ready
     - Transmit head, through the four packet buffers, to the MAC output stage
     - one stage in each ``u_pbuf`` (``vtx_packet_buffer``)
     - 496
     - 318
     - 35.5
   * - Settings fanout, per stream
     - 258 and ``mode_written``, then two banks of 259
     - Register file to the ingest, then the ingest's banks to every unit of the stream
     - ``regs_snapshot`` and ``bank_held`` in ``u_ingest`` (``vtx_ingest``)
     - 344 to 402
     - 438
     - 29.2

Length is the sum of the hop lengths along the bus to its farthest end, each hop measured between
the centres of its launching and capturing register groups. The longest bit is the farthest single
register pair of any hop. Both are measured in x plus y. The worst slack is setup at the slow
corner in the func mode, over both directions of every hop. The video word is 51 bits (40 data,
four markers, two destination bits, parity and a 4-bit stamp).

Source of the figures
---------------------

Layout r14 has release 1.0's floorplan, pins and macro placement, with new RTL on the read side of
the packet buffers and a new placement and routing. It was built at commit 34f12ae, and nothing
that the layout reads changed between that commit and 7229042. The report's header names the
routed block and the SPEF by path only. The SPEF is the one that run s15 extracted from the same
routed DEF.

The comparison under Before and after the port boxes also gives r9 (commit 264b870, timed with the
slow-corner SPEF of sign-off run s4) and r10 (commit 406da11, timed with that of run s5), from the
same report. The register positions under Differences from the specification were read from the
routed DEF of r14. You can repeat the run with:

.. code-block:: text

   make bus_slack BUILD=<folder holding route.odb> BUS_SPEF=<slow-corner SPEF> THREADS=4

The report prints one line per hop as it goes and writes the table to ``$(BUILD)/bus_slack.txt``.
Without ``BUS_SPEF`` it extracts the block with the platform's rules as the routing stage does,
writes the result as a SPEF and reads it back. On r10 that extraction moved the hop slacks by at
most 28 ps either way, and by less than 6 ps in half of them. It read the hop with the least
slack there (stream 0, bank to encoder 0) 14.3 ps better than sign-off's SPEF, so give
``BUS_SPEF`` whenever a sign-off run exists. That comparison has not been repeated on r14.

None of the hops is among the ten worst setup paths of sign-off run s15 (func mode, slow corner).
Those have a slack of 18.8 to 29.1 ps and start in the pgroup packers, the shaper, encoder 1 and the
rate controller. The hop with the least slack between registers has 29.2 ps (stream 2, bank to
encoder 2), just above the tenth of them. On the pin hops the two disagree. The report gives 15.5 ps
for the pin hop of stream 3, while s15 reads every path of that hop at 29.1 ps or more, since none
is among its ten worst. The report refers the input budgets to the flow's reference register, and
sign-off, which times each corner alone, picks another (*Release 2.0: the read side of row E-9*,
section Layout). On r10, sign-off run s5 listed two settings hops among its five worst paths, at
11.9 and 20.4 ps where the report gave 11.7 and 19.7 ps.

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
between the ingest and any unit. Sign-off run s5 on r10 had three fanout paths among its ten
worst setup paths, and all three started at the select's register. Run s15 on r14 has none.

Routed figures
==============

The columns give the setup and return slack in ps, the distance between the centres of the two
register groups (Centres) and the longest single register pair (Bit) in um, and the layers that
carry at least 10% of the routed wire of the hop's path nets, largest first, in percent.

.. table:: Video bus

   ======  ==========================  ==========  ===========  ============  ========  ========================================
   Stream  Hop                         Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  ==========================  ==========  ===========  ============  ========  ========================================
   0       pins to ingest              23.2        110.3        32            43        M7 35, M5 26, M6 25
   0       ingest to station A         105.1       108.2        30            51        M6 30, M4 24, M3 21, M2 13, M5 13
   0       station A to station B      143.9       324.5        82            261       M4 50, M6 28, M2 14
   0       station A to encoder 0      92.5        267.8        59            139       M4 56, M2 19, M6 16
   0       station B to pgroup packer  61.2        218.4        110           329       M4 44, M6 41
   1       pins to ingest              21.2        116.7        6             74        M4 28, M6 16, M7 16, M5 15, M3 14, M2 11
   1       ingest to station A         130.9       175.1        49            96        M5 22, M4 21, M6 20, M3 19, M2 12
   1       station A to station B      138.4       276.9        145           161       M4 34, M6 26, M3 13, M5 13
   1       station A to encoder 1      116.1       225.7        91            118       M4 34, M6 28, M5 13, M3 12
   1       station B to pgroup packer  128.8       314.6        104           243       M6 48, M4 20, M5 11
   2       pins to ingest              20.2        109.0        16            64        M4 41, M2 17, M3 14, M7 11
   2       ingest to station A         119.3       105.5        56            95        M6 25, M3 22, M4 19, M5 17, M2 12
   2       station A to station B      109.4       304.3        152           297       M6 61, M4 16
   2       station A to encoder 2      124.1       273.5        152           213       M6 61, M4 15
   2       station B to pgroup packer  123.3       195.8        77            213       M6 35, M4 21, M5 14, M2 13
   3       pins to ingest              15.5        92.4         8             137       M4 43, M2 16, M3 15, M7 14
   3       ingest to station A         89.2        104.0        102           236       M6 36, M4 23, M5 13, M2 10, M3 10
   3       station A to station B      94.6        146.8        208           269       M6 59, M7 13, M4 12
   3       station A to encoder 3      68.0        117.9        216           271       M6 62, M7 14, M4 10
   3       station B to pgroup packer  271.9       157.8        32            94        M6 39, M3 21, M5 15, M2 12, M4 10
   ======  ==========================  ==========  ===========  ============  ========  ========================================

.. table:: Coded bus

   ======  =============================  ==========  ===========  ============  ========  ==========================
   Stream  Hop                            Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  =============================  ==========  ===========  ============  ========  ==========================
   0       merge to coded station         366.8       395.2        10            47        M3 33, M2 31, M4 29
   0       coded station to coded packer  135.2       177.2        118           173       M6 54, M4 19, M5 14
   1       merge to coded station         365.2       405.5        19            46        M4 65, M2 13, M3 10
   1       coded station to coded packer  128.2       170.1        88            204       M4 52, M6 23, M2 15
   2       merge to coded station         354.7       416.0        8             14        M4 36, M2 29, M3 29
   2       coded station to coded packer  128.9       310.6        52            204       M6 44, M7 17, M4 14, M5 11
   3       merge to coded station         315.5       362.7        22            58        M6 36, M3 24, M4 15, M5 15
   3       coded station to coded packer  237.2       208.9        35            61        M6 35, M5 25, M3 21, M4 11
   ======  =============================  ==========  ===========  ============  ========  ==========================

.. table:: Rate bus

   =======  ==========================  ==========  ===========  ============  ========  ===================
   Encoder  Hop                         Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   =======  ==========================  ==========  ===========  ============  ========  ===================
   0        encoder to rate controller  442.6       none         20            38        M4 50, M3 25, M2 20
   0        rate controller to encoder  417.3       none         11            38        M4 37, M3 33, M2 22
   1        encoder to rate controller  480.9       none         7             14        M4 51, M2 26, M3 23
   1        rate controller to encoder  448.8       none         5             21        M4 48, M2 29, M3 23
   2        encoder to rate controller  432.0       none         3             12        M3 57, M2 38
   2        rate controller to encoder  446.2       none         1             15        M3 51, M2 25, M4 18
   3        encoder to rate controller  424.6       none         10            21        M4 55, M2 20, M3 19
   3        rate controller to encoder  445.9       none         3             7         M3 52, M2 35, M4 13
   =======  ==========================  ==========  ===========  ============  ========  ===================

.. table:: Read chain

   =========================  ==========  ===========  ============  ========  =================================  ====
   Hop                        Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)                         SRAM
   =========================  ==========  ===========  ============  ========  =================================  ====
   template to read register  451.7       none         22            52        M5 32, M6 32, M4 14, M3 13         yes
   banks 0 to read registers  374.1       none         38            101       M6 55, M5 28                       yes
   banks 1 to read registers  397.7       none         20            95        M5 43, M3 21, M6 17, M4 14         yes
   banks 2 to read registers  433.8       none         12            70        M5 39, M6 27, M3 18                yes
   banks 3 to read registers  443.7       none         10            48        M5 51, M3 21, M4 13                yes
   transmit head to stage 0   141.6       384.7        74            108       M6 34, M3 19, M4 15, M5 12, M2 11  no
   stage 0 to stage 1         130.7       105.3        87            187       M6 41, M3 18, M4 14, M7 11         no
   stage 1 to stage 2         108.7       108.7        145           272       M6 45, M4 19, M3 12, M7 12         no
   stage 2 to stage 3         88.1        68.4         108           260       M6 50, M3 13, M4 12, M7 11         no
   stage 3 to MAC output      129.8       35.5         82            318       M6 38, M5 19, M7 17, M3 15         no
   =========================  ==========  ===========  ============  ========  =================================  ====

.. table:: Settings fanout

   ======  ==============================  ==========  ===========  ============  ========  ========================================
   Stream  Hop                             Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  ==============================  ==========  ===========  ============  ========  ========================================
   0       register file to ingest         100.1       none         22            232       M6 37, M4 24, M5 16, M3 13
   0       ingest bank to tile tap         105.1       none         52            155       M6 73, M4 16
   0       ingest bank to encoder 0        42.7        none         116           190       M6 69, M4 15
   0       ingest bank to rate controller  53.8        none         144           147       M6 58, M4 18, M3 11
   0       ingest bank to pgroup packer    38.0        none         193           345       M6 54, M4 25
   0       ingest bank to coded packer     38.8        none         341           357       M6 56, M4 32
   0       ingest bank to shaper           32.9        none         263           302       M6 41, M4 23, M3 15
   1       register file to ingest         103.1       none         23            237       M4 32, M6 31, M5 12, M3 11
   1       ingest bank to tile tap         140.8       none         63            130       M6 80
   1       ingest bank to encoder 1        37.8        none         102           141       M6 54, M4 15, M7 13
   1       ingest bank to rate controller  71.4        none         145           146       M6 63, M4 18
   1       ingest bank to pgroup packer    49.0        none         229           307       M6 42, M4 26, M3 12
   1       ingest bank to coded packer     59.5        none         321           326       M6 55, M4 24
   1       ingest bank to shaper           34.9        none         249           287       M6 42, M4 24, M3 14
   2       register file to ingest         128.5       none         23            244       M6 36, M4 31, M3 12
   2       ingest bank to tile tap         156.5       none         98            202       M6 75, M7 10
   2       ingest bank to encoder 2        29.2        none         184           232       M6 33, M4 19, M3 18, M2 11, M5 10, M7 10
   2       ingest bank to rate controller  52.5        none         175           178       M6 50, M3 18, M5 12, M4 11, M2 10
   2       ingest bank to pgroup packer    44.8        none         259           378       M6 58, M4 18
   2       ingest bank to coded packer     46.7        none         326           360       M6 60, M4 15, M3 10
   2       ingest bank to shaper           36.2        none         273           353       M6 40, M4 25, M3 15
   3       register file to ingest         101.6       none         21            248       M6 31, M4 30, M3 13, M2 12, M5 11
   3       ingest bank to tile tap         89.2        none         205           295       M6 56, M7 15, M4 12
   3       ingest bank to encoder 3        38.0        none         263           336       M6 40, M4 21, M7 15, M3 11
   3       ingest bank to rate controller  58.2        none         206           236       M6 53, M7 15, M4 10
   3       ingest bank to pgroup packer    47.0        none         244           344       M6 40, M7 15, M5 14, M3 12, M4 12
   3       ingest bank to coded packer     38.0        none         381           438       M6 48, M5 17, M4 15, M7 13
   3       ingest bank to shaper           36.0        none         279           351       M6 39, M4 23, M3 17
   ======  ==============================  ==========  ===========  ============  ========  ========================================

No hop has negative slack in either direction. The SRAM column marks the hops that start at a
macro. Their figures rest on the typical-only timing views of the SRAMs, with the 10% derate that
the constraints give the macros, so they are estimates. Every other hop runs from flop to flop and
does not depend on those views.

Before and after the port boxes
-------------------------------

Run r10 keeps the port registers in boxes at their pins, with the rest of each ingest but its
settings banks in the west box (*Elblag-VTX specification*, section Port registers), and r14 keeps
the same floorplan. The table compares r9, timed with the SPEF of sign-off run s4, with r10, timed
with that of s5, for the pin hop and the hop to station A of every stream and for each other hop
whose length changed by 100 um or more between the two. The last three columns add r14, timed with
the SPEF of s15. The settings fanout is given per stream as its longest hop, longest bit and least
slack over the six hops from the ingest's banks. Slack is the lesser of the setup and return slack.

==========  =========================  =========  ======  ========  ==========  =======  =========  ==========  =======  =========
Bus         Hop                        r9 length  r9 bit  r9 slack  r10 length  r10 bit  r10 slack  r14 length  r14 bit  r14 slack
==========  =========================  =========  ======  ========  ==========  =======  =========  ==========  =======  =========
video 0     pins to ingest             74         229     48.4      19          36       43.5       32          43       23.2
video 1     pins to ingest             151        303     42.4      21          106      32.9       6           74       21.2
video 2     pins to ingest             170        256     16.9      15          70       39.7       16          64       20.2
video 3     pins to ingest             267        367     18.3      13          84       24.7       8           137      15.5
video 0     ingest to station A        16         151     116.1     23          130      103.4      30          51       105.1
video 1     ingest to station A        124        200     119.9     36          177      81.8       49          96       130.9
video 2     ingest to station A        120        217     106.0     50          128      96.6       56          95       105.5
video 3     ingest to station A        179        227     94.3      66          247      85.9       102         236      89.2
video 2     station A to encoder 2     10         153     153.7     140         185      121.1      152         213      124.1
video 3     station A to station B     28         205     138.9     226         318      82.4       208         269      94.6
video 3     station A to encoder 3     6          28      189.3     236         340      83.2       216         271      68.0
settings 0  ingest bank to every unit  214        229     64.8      323         343      11.7       341         357      32.9
settings 1  ingest bank to every unit  214        261     39.8      334         341      36.7       321         326      34.9
settings 2  ingest bank to every unit  309        386     26.5      336         391      25.3       326         378      29.2
settings 3  ingest bank to every unit  310        349     27.5      310         439      19.7       381         438      36.0
read chain  stage 2 to stage 3         103        138     100.0     249         279      72.8       108         260      68.4
==========  =========================  =========  ======  ========  ==========  =======  =========  ==========  =======  =========

Lengths and bits are in um and slack in ps. In r10 the pin hops were at most 21 um between
centres, and the least slack of the video bus rose from 16.9 ps to 24.7 ps. Station A of stream 3
followed the ingest west, from 419 um to 69 um, so its hops to station B and encoder 3 grew by 200
to 230 um. The ingest's ``load_pending`` select moved west with the ingest while the banks stayed
in the middle of the strip, so the settings fanout reached up to 439 um and its least slack fell
from 26.5 ps to 11.7 ps, the least of any bus in r10.

In r14 the pin hops are at most 32 um between centres, but their slack fell to 15.5 to 23.2 ps. The
pin hop of stream 3 now has the least slack of any hop in the report, 9.2 ps less than its 24.7 ps
in r10. The settings fanout still reaches 438 um, while its least slack rose to 29.2 ps (stream 2,
bank to encoder 2). Station A of stream 3 is at 82 um, and its hops to station B and encoder 3 are
208 and 216 um long. Three hops changed length by 100 um or more from r10 to r14. Station A to
station B of stream 0 went from 186 to 82 um, the bank to the pgroup packer of stream 0 from 295 to
193 um, and stage 2 to stage 3 of the read chain from 249 to 108 um.

Layers
------

The long hops run mainly on M6, with M7 and M5 at the turns, as the specification expects where
buses cross the macros. Short hops inside a tile or a pin channel run mainly on M4, M3 and M2. No
bus wire is on M1, M8 or M9, because routing is held to M2 to M7.

The station hops of streams 0 and 1 differ in r14. Five of the six run mainly on M4, the
horizontal layer below M6, and only station B to the pgroup packer of stream 1 has M6 first. In
r10 M6 came first on all of them but station B to the pgroup packer of stream 0.

The pin hop of stream 0 runs mainly on M7 and M5, the vertical layers. In r10 the pin hops of
streams 0 and 1 both did, because their pins and registers are spread along the west edge and the
wires ran north to south inside the west box. In r14 the centres of stream 1's pins and registers
are 6 um apart, and M4 carries the largest share of its pin hop (28%).

The last hop of the read chain turns south from the packet-buffer row to the output stage at the
east edge, and in r10 it ran mainly on M5, M3 and M7. In r14 M6 carries the most of it (38%), ahead
of M5, M7 and M3, and the ``mac_*`` output registers are placed from 82 um up instead of from
45 um. The bank read nets leave the macro pins on M5 and run mainly on it, with M3 or M6 next. The
exception is the banks of stream 0, whose read nets run mainly on M6 in both layouts.

Differences from the specification
==================================

The ingest is at the west pins, as the specification places it, but its settings banks are not.
The floorplan boxes every register of the ingest but ``bank_held`` and ``regs_snapshot`` in the
first 15 um of the core, and the placer put the banks in the middle of the strip, where they feed
every unit of the stream. The table gives the centre and the span in x of the register groups,
read from the routed DEF of r14.

.. list-table::
   :header-rows: 1

   * - Stream
     - ``u_ingest.in_data`` (um)
     - ``u_ingest`` without its banks (um)
     - ``bank_held`` and ``regs_snapshot`` (um)
     - ``u_vstation_a.out_data`` (um)
     - ``u_vstation_b.out_data`` (um)
   * - 0
     - 4 (1 to 9)
     - 11 (1 to 16)
     - 239 (163 to 319)
     - 31 (28 to 35)
     - 120 (90 to 288)
   * - 1
     - 4 (1 to 10)
     - 7 (1 to 16)
     - 232 (155 to 332)
     - 30 (24 to 44)
     - 132 (126 to 136)
   * - 2
     - 7 (3 to 13)
     - 11 (1 to 16)
     - 235 (180 to 323)
     - 39 (30 to 46)
     - 192 (129 to 327)
   * - 3
     - 7 (4 to 15)
     - 10 (2 to 16)
     - 242 (196 to 386)
     - 82 (44 to 130)
     - 293 (127 to 343)

The other port registers are at their pins as well. The x and y spans below are those of the
placed registers in r14, inside the boxes that the floorplan gives them.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Box (um)
     - Placed, x (um)
     - Placed, y (um)
   * - Ingest with its port registers, all four streams
     - 1,436
     - x 1.1 to 16.1, full height
     - 1.2 to 16.0
     - 1.1 to 125.3
   * - ``mac_*`` output registers of ``u_transmit.u_mac_output``
     - 74
     - x 729.7 to 744.7, full height
     - 729.8 to 731.9
     - 82.1 to 125.3
   * - PTP time registers ``u_shaper.ptp``
     - 80
     - x 460.3 to 725.9, y 1.1 to 40.2 (the band under the packet buffers)
     - 460.4 to 475.9
     - 1.1 to 40.0

The pin hop must fit in the 389 ps that the 320 ps input budget leaves. In r14 its longest bit is
137 um and its least margin 15.5 ps, both in stream 3. In r10 they were 106 um (stream 1, whose pins
spread over the whole west edge) and 24.7 ps (stream 3).

The settings fanout has no stage per region. The specification asked for one stage per region when
it estimated the register fanout at up to 470 um. The RTL registers the settings only in the ingest,
and its banks drive every unit of the stream in one cycle. No stage is built, because the settings
change only once a frame, when the ingest loads a bank at a start-of-frame beat, and every bit of
the fanout meets a single cycle as routed. In r14 its longest bit is 438 um (stream 3, bank to coded
packer) and its least slack 29.2 ps (stream 2, bank to encoder 2). In r10 the least slack was 11.7
ps (stream 0, bank to encoder 0), the least of any bus and the worst setup path of sign-off run s5.
In r14 the fanout is no longer the tightest bus in this report, since the pin hops of the video bus
have less slack. The ``load_pending`` select of ``cfg_bank`` sits with the rest of the ingest at 14
to 16 um, so every path that starts at the select runs from the west edge to a unit of the stream.

A station does not cut its bus at one place. The bits of a station are placed apart, each near its
own driver and loads, so station B of stream 3 spans 127 to 343 um in r14 and station B of stream 0
spans 90 to 288 um. The Bit column, not the Centres column, is the figure to hold against the 300 um
that a segment should not exceed. In r14 three buses exceed it, and every such hop meets timing:

* the video bus from station B to the pgroup packer of stream 0 (329 um)
* the settings fanout in every stream, on two to four hops of each (302 to 438 um)
* the read chain from stage 3 to the MAC output (318 um)

This differs from r10, where the video bus exceeded it only from station A of stream 3 (318 and
340 um, now 269 and 271 um) and every hop of the read chain stayed under it.

The read chain is longer than the specification's estimate of about 290 um. Its hops add up to
496 um in r14 (613 um in r10 and 417 um in r9), because the stage registers of each packet buffer
are spread along the band, those of stage 3 from 483 to 707 um.

The strip is longer than the specification's 672 um. The die is 745.8 um long (core 743.6 um),
the line SRAMs of the encoder tiles span 18.2 to 391.9 um, the template 411.1 to 444.3 um and the
packet-buffer banks 460.9 to 724.3 um.

Not reported
============

Hold at the fast corner and the shift mode are not part of the report. Other values of
``NUM_ENCODERS`` were not measured, because the block is built at ``NUM_ENCODERS`` = 4, with one
encoder per stream.
