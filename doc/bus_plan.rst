===================
Elblag-VTX bus plan
===================

Buses
=====

Five kinds of bus carry data along the Elblag-VTX strip from unit to unit. Each is cut into
single-cycle hops by registered stations, and every station is a ``vtx_bus_station`` with a
two-entry skid buffer unless the table says otherwise. The die is 745.8 um long, so a third of
the strip is about 249 um. The video bus, the read chain and the settings fanout run further than
that, in length or in their longest bit. The coded bus is shorter in r27 (longest bit 191 um) and
the rate bus much shorter, and both are listed because the coded bus has a station and the rate loop
depends on the rate bus having none.

The routed figures in this plan come from layout r27 of release 3.1 (commit 9b08840), timed with
the slow-corner SPEF of sign-off run s31, unless a figure names another layout.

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
     - 160 to 329
     - 332
     - 33.4
   * - Coded bus, per stream
     - 51, valid, ready
     - Coded merge to the coded packer
     - ``u_cstation``
     - 15 to 127
     - 191
     - 120.8
   * - Rate bus, per encoder
     - 15 up and 26 down, each with valid
     - Encoder to the rate controller and back
     - none
     - 4 to 15
     - 37
     - 404.8
   * - Read chain
     - 136, valid, ready
     - Transmit head, through the four packet buffers, to the MAC output stage
     - one stage in each ``u_pbuf`` (``vtx_packet_buffer``)
     - 625
     - 322
     - 45.9
   * - Settings fanout, per stream
     - 258 and ``mode_written``, then two banks of 259
     - Register file to the ingest, then the ingest's banks to every unit of the stream
     - ``regs_snapshot`` and ``bank_held`` in ``u_ingest`` (``vtx_ingest``)
     - 267 to 481
     - 509
     - 23.3

Length is the sum of the hop lengths along the bus to its farthest end, each hop measured between
the centres of its launching and capturing register groups. The longest bit is the farthest single
register pair of any hop. Both are measured in x plus y. The worst slack is setup at the slow
corner in the func mode, over both directions of every hop. The video word is 51 bits (40 data,
four markers, two destination bits, parity and a 4-bit stamp).

Source of the figures
---------------------

Layout r27 keeps the floorplan, pins and macro placement of r10, r14 and r20, with the RTL of
commit 9b32a89 and a new placement and routing. The report's header names the routed block and the
SPEF by path only. The SPEF is the one that record run s31 extracted from the same routed DEF,
which release run s32 rebuilt byte for byte.

Where this plan compares layouts, it also gives r9 (commit 264b870, timed with the slow-corner
SPEF of sign-off run s4), r10 (commit 406da11, timed with that of run s5) and r14 (release 2.0,
commit 7229042, timed with that of run s15), all from the same report. Layout r14 was built at
commit 34f12ae, and nothing that the layout reads changed between that commit and 7229042. The
register positions under Differences from the specification were read from the routed DEF of r20
and not again on r27.
You can repeat the run with:

.. code-block:: text

   make bus_slack BUILD=<folder holding route.odb> BUS_SPEF=<slow-corner SPEF> THREADS=4

The report prints one line per hop as it goes and writes the table to ``$(BUILD)/bus_slack.txt``.
Without ``BUS_SPEF`` it extracts the block with the platform's rules as the routing stage does,
writes the result as a SPEF and reads it back. On r10 that extraction moved the hop slacks by at
most 28 ps either way, and by less than 6 ps in half of them. It read the hop with the least
slack there (stream 0, bank to encoder 0) 14.3 ps better than sign-off's SPEF, so give
``BUS_SPEF`` whenever a sign-off run exists. That comparison has not been repeated since r10.

On r20, none of the hops was among the ten worst setup paths of sign-off run s22 (func mode, slow
corner). This was not checked again on r27, where the hop with the least slack has 23.3 ps (stream
3, bank to pgroup packer) against sign-off's worst setup slack of 7.2 ps (run s31). The ten worst paths of s22 had a slack
of 11.1 to 19.7 ps, and each runs from a ``ptp_time`` input to its PTP time
register in ``u_shaper.ptp``, which is on no bus of this plan. On r20 the hop with the least slack
had 21.5 ps (stream 3, bank to encoder 3), just above the tenth of them, and the report gave the
pin hops 29.6 to 35.8 ps. The ten worst paths only show that s22 reads every path of those hops at 19.7 ps or
more, so they neither confirm nor contradict the report there. On r14 the two disagreed on the pin
hops. The report gave 15.5 ps for the pin hop of stream 3, while run s15 read every path of that hop
at 29.1 ps or more. The report refers the input budgets to the flow's reference register, and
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
worst setup paths, and all three started at the select's register. Run s15 on r14 and run s22
on r20 have none. The same select drives the enables of the packers' clock gates, whose copies by
place (r27) give those enables more of the period.

Routed figures
==============

The columns give the setup and return slack in ps, the distance between the centres of the two
register groups (Centres) and the longest single register pair (Bit) in um, and the layers that
carry at least 10% of the routed wire of the hop's path nets, largest first, in percent.

.. table:: Video bus

   ======  ==========================  ==========  ===========  ============  ========  ========================================
   Stream  Hop                         Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  ==========================  ==========  ===========  ============  ========  ========================================
   0       pins to ingest              33.4        97.5         14            56        M6 28, M5 27, M4 16, M2 13
   0       ingest to station A         117.6       157.4        31            61        M6 31, M3 22, M4 20, M2 16
   0       station A to station B      221.2       353.2        64            107       M4 64, M6 14, M2 12
   0       station A to encoder 0      126.7       287.5        51            131       M4 57, M6 21, M2 12
   0       station B to pgroup packer  89.8        303.4        107           332       M6 47, M4 41
   1       pins to ingest              41.6        105.1        8             91        M5 33, M4 25, M6 13, M2 10, M3 10, M7 10
   1       ingest to station A         95.5        102.6        47            151       M5 27, M6 20, M4 19, M3 16, M7 10
   1       station A to station B      189.3       331.7        86            146       M6 36, M4 22, M3 14, M2 13, M5 12
   1       station A to encoder 1      105.0       219.7        56            108       M6 39, M4 17, M3 15, M5 14, M2 13
   1       station B to pgroup packer  301.6       162.6        19            113       M6 31, M4 27, M3 17, M5 14, M2 11
   2       pins to ingest              35.3        87.7         18            128       M4 37, M2 18, M7 16, M3 15, M6 10
   2       ingest to station A         96.9        84.0         72            233       M6 43, M5 18, M4 13, M7 11, M3 10
   2       station A to station B      143.0       230.8        102           169       M6 38, M4 22, M2 19, M3 10
   2       station A to encoder 2      120.6       229.4        96            157       M6 41, M2 19, M4 19, M3 10
   2       station B to pgroup packer  178.5       175.2        79            185       M6 33, M4 23, M5 18, M2 14
   3       pins to ingest              34.3        117.5        19            65        M4 34, M2 22, M7 16, M3 15
   3       ingest to station A         69.6        113.4        67            196       M6 36, M4 22, M5 15, M3 11, M7 10
   3       station A to station B      98.0        108.0        206           314       M6 57, M4 14, M7 10
   3       station A to encoder 3      121.2       143.1        236           300       M6 60, M4 12, M7 10
   3       station B to pgroup packer  176.6       184.4        37            268       M6 37, M4 19, M5 17, M3 13, M2 11
   ======  ==========================  ==========  ===========  ============  ========  ========================================

.. table:: Coded bus

   ======  =============================  ==========  ===========  ============  ========  =================================
   Stream  Hop                            Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  =============================  ==========  ===========  ============  ========  =================================
   0       merge to coded station         399.1       380.2        9             20        M4 53, M2 27, M3 17
   0       coded station to coded packer  233.8       359.9        65            191       M6 49, M4 33
   1       merge to coded station         391.0       380.8        7             13        M4 44, M2 33, M3 18
   1       coded station to coded packer  297.2       369.2        8             31        M4 47, M2 28, M3 18
   2       merge to coded station         120.8       312.0        77            136       M6 41, M5 18, M4 16, M2 13, M3 10
   2       coded station to coded packer  152.1       192.3        50            152       M6 39, M5 20, M3 16, M4 13
   3       merge to coded station         327.3       432.7        9             18        M3 38, M2 34, M4 23
   3       coded station to coded packer  279.2       300.9        28            40        M4 44, M2 33, M3 15
   ======  =============================  ==========  ===========  ============  ========  =================================

.. table:: Rate bus

   =======  ==========================  ==========  ===========  ============  ========  =================================
   Encoder  Hop                         Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   =======  ==========================  ==========  ===========  ============  ========  =================================
   0        encoder to rate controller  455.0       none         4             29        M5 31, M2 29, M3 15, M6 13, M4 12
   0        rate controller to encoder  404.8       none         2             7         M3 49, M2 45
   1        encoder to rate controller  435.7       none         15            37        M4 47, M3 23, M5 10, M6 10
   1        rate controller to encoder  449.9       none         4             14        M3 47, M2 33, M4 20
   2        encoder to rate controller  430.4       none         9             20        M3 54, M5 26, M2 11
   2        rate controller to encoder  414.9       none         10            30        M3 62, M2 17, M4 12
   3        encoder to rate controller  480.6       none         6             16        M3 53, M2 25, M4 16
   3        rate controller to encoder  470.2       none         6             12        M2 44, M3 41, M4 16
   =======  ==========================  ==========  ===========  ============  ========  =================================

.. table:: Read chain

   =========================  ==========  ===========  ============  ========  =================================  ====
   Hop                        Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)                         SRAM
   =========================  ==========  ===========  ============  ========  =================================  ====
   template to read register  431.3       none         24            45        M5 36, M3 21, M4 20, M7 14         yes
   banks 0 to read registers  405.5       none         30            72        M6 54, M5 28                       yes
   banks 1 to read registers  454.4       none         17            96        M5 39, M3 23, M4 15, M6 14         yes
   banks 2 to read registers  458.2       none         8             87        M5 38, M6 23, M3 19, M7 11         yes
   banks 3 to read registers  459.1       none         14            58        M5 44, M3 27, M4 15                yes
   transmit head to stage 0   115.9       412.8        73            104       M6 46, M4 16, M3 14, M2 11, M5 11  no
   stage 0 to stage 1         119.0       92.8         74            139       M6 45, M4 13, M3 12, M7 12         no
   stage 1 to stage 2         116.4       81.1         164           224       M6 45, M4 16, M3 11, M5 11         no
   stage 2 to stage 3         106.6       65.3         242           269       M6 54, M7 12, M3 10                no
   stage 3 to MAC output      45.9        93.5         72            322       M6 33, M5 26, M3 15, M7 15         no
   =========================  ==========  ===========  ============  ========  =================================  ====

.. table:: Settings fanout

   ======  ==============================  ==========  ===========  ============  ========  =================================
   Stream  Hop                             Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  ==============================  ==========  ===========  ============  ========  =================================
   0       register file to ingest         118.6       none         25            292       M6 32, M4 27, M3 13, M5 12
   0       ingest bank to tile tap         127.4       none         47            117       M6 71, M4 14
   0       ingest bank to encoder 0        29.1        none         112           179       M6 58, M7 15, M3 10
   0       ingest bank to rate controller  32.2        none         197           200       M6 50, M5 14, M3 13
   0       ingest bank to pgroup packer    37.5        none         226           331       M6 56, M4 14, M3 10
   0       ingest bank to coded packer     40.1        none         325           363       M6 60, M4 23
   0       ingest bank to shaper           32.4        none         228           270       M6 37, M3 19, M4 17, M7 11
   1       register file to ingest         85.0        none         32            192       M4 39, M6 24, M3 13, M5 13, M2 10
   1       ingest bank to tile tap         139.4       none         78            108       M6 56, M7 21
   1       ingest bank to encoder 1        28.3        none         91            144       M6 48, M4 18, M3 14
   1       ingest bank to rate controller  55.8        none         121           124       M6 57, M4 21
   1       ingest bank to pgroup packer    55.1        none         141           251       M6 53, M3 14, M4 12
   1       ingest bank to coded packer     84.7        none         167           284       M6 53, M3 14, M4 11
   1       ingest bank to shaper           37.9        none         235           270       M6 38, M4 20, M3 18, M7 11
   2       register file to ingest         95.6        none         21            217       M6 36, M4 28, M3 13, M5 11, M2 10
   2       ingest bank to tile tap         109.8       none         261           325       M6 57, M7 23
   2       ingest bank to encoder 2        34.4        none         277           335       M6 34, M7 20, M3 17, M4 15
   2       ingest bank to rate controller  32.4        none         240           250       M6 39, M3 22, M7 18
   2       ingest bank to pgroup packer    57.8        none         384           509       M6 46, M4 20, M7 14
   2       ingest bank to coded packer     54.9        none         460           499       M6 64, M7 16
   2       ingest bank to shaper           33.5        none         269           314       M6 33, M3 20, M4 18, M7 15
   3       register file to ingest         105.1       none         16            263       M6 37, M4 29, M3 12, M2 10
   3       ingest bank to tile tap         69.6        none         197           359       M6 61, M7 20, M4 13
   3       ingest bank to encoder 3        31.8        none         366           400       M6 47, M4 14, M3 13, M7 13
   3       ingest bank to rate controller  37.9        none         335           338       M6 60, M7 13, M4 10
   3       ingest bank to pgroup packer    23.3        none         390           499       M6 55, M4 20
   3       ingest bank to coded packer     30.6        none         432           469       M6 49, M4 25
   3       ingest bank to shaper           44.5        none         270           315       M6 40, M4 18, M3 15, M7 14
   ======  ==============================  ==========  ===========  ============  ========  =================================

No hop has negative slack in either direction. The SRAM column marks the hops that start at a
macro. Their figures rest on the typical-only timing views of the SRAMs, with the 10% derate that
the constraints give the macros, so they are estimates. Every other hop runs from flop to flop and
does not depend on those views.

Before and after the port boxes
-------------------------------

Run r10 keeps the port registers in boxes at their pins, with the rest of each ingest but its
settings banks in the west box (*Elblag-VTX specification*, section Port registers), and r14 and
r20 keep the same floorplan. The first table compares r9, timed with the SPEF of sign-off run s4,
with r10, timed with that of s5, for the pin hop and the hop to station A of every stream and for
each other hop whose length changed by 100 um or more between the two. The second table gives the
same hops for r14, timed with the SPEF of s15, and r20, timed with that of s22. The settings fanout
is given per stream as its longest hop, longest bit and least slack over the six hops from the
ingest's banks. Slack is the lesser of the setup and return slack.

==========  =========================  =========  ======  ========  ==========  =======  =========
Bus         Hop                        r9 length  r9 bit  r9 slack  r10 length  r10 bit  r10 slack
==========  =========================  =========  ======  ========  ==========  =======  =========
video 0     pins to ingest             74         229     48.4      19          36       43.5
video 1     pins to ingest             151        303     42.4      21          106      32.9
video 2     pins to ingest             170        256     16.9      15          70       39.7
video 3     pins to ingest             267        367     18.3      13          84       24.7
video 0     ingest to station A        16         151     116.1     23          130      103.4
video 1     ingest to station A        124        200     119.9     36          177      81.8
video 2     ingest to station A        120        217     106.0     50          128      96.6
video 3     ingest to station A        179        227     94.3      66          247      85.9
video 2     station A to encoder 2     10         153     153.7     140         185      121.1
video 3     station A to station B     28         205     138.9     226         318      82.4
video 3     station A to encoder 3     6          28      189.3     236         340      83.2
settings 0  ingest bank to every unit  214        229     64.8      323         343      11.7
settings 1  ingest bank to every unit  214        261     39.8      334         341      36.7
settings 2  ingest bank to every unit  309        386     26.5      336         391      25.3
settings 3  ingest bank to every unit  310        349     27.5      310         439      19.7
read chain  stage 2 to stage 3         103        138     100.0     249         279      72.8
==========  =========================  =========  ======  ========  ==========  =======  =========

==========  =========================  ==========  =======  =========  ==========  =======  =========
Bus         Hop                        r14 length  r14 bit  r14 slack  r20 length  r20 bit  r20 slack
==========  =========================  ==========  =======  =========  ==========  =======  =========
video 0     pins to ingest             32          43       23.2       16          41       34.1
video 1     pins to ingest             6           74       21.2       24          87       35.8
video 2     pins to ingest             16          64       20.2       29          73       35.1
video 3     pins to ingest             8           137      15.5       12          133      29.6
video 0     ingest to station A        30          51       105.1      28          34       103.9
video 1     ingest to station A        49          96       130.9      76          176      56.5
video 2     ingest to station A        56          95       105.5      58          94       110.5
video 3     ingest to station A        102         236      89.2       87          269      92.3
video 2     station A to encoder 2     152         213      124.1      163         231      137.1
video 3     station A to station B     208         269      94.6       216         272      90.5
video 3     station A to encoder 3     216         271      68.0       234         305      76.6
settings 0  ingest bank to every unit  341         357      32.9       320         344      28.0
settings 1  ingest bank to every unit  321         326      34.9       420         440      25.9
settings 2  ingest bank to every unit  326         378      29.2       351         359      27.7
settings 3  ingest bank to every unit  381         438      36.0       363         395      21.5
read chain  stage 2 to stage 3         108         260      68.4       183         277      71.1
==========  =========================  ==========  =======  =========  ==========  =======  =========

Lengths and bits are in um and slack in ps. In r10 the pin hops were at most 21 um between
centres, and the least slack of the video bus rose from 16.9 ps to 24.7 ps. Station A of stream 3
followed the ingest west, from 419 um to 69 um, so its hops to station B and encoder 3 grew by 200
to 230 um. The ingest's ``load_pending`` select moved west with the ingest while the banks stayed
in the middle of the strip, so the settings fanout reached up to 439 um and its least slack fell
from 26.5 ps to 11.7 ps, the least of any bus in r10.

In r14 the pin hops were at most 32 um between centres, but their slack fell to 15.5 to 23.2 ps.
The pin hop of stream 3 had the least slack of any hop in the report, 9.2 ps less than its 24.7 ps
in r10. The settings fanout still reached 438 um, while its least slack rose to 29.2 ps (stream 2,
bank to encoder 2). Station A of stream 3 was at 82 um, and its hops to station B and encoder 3
were 208 and 216 um long. Three hops changed length by 100 um or more from r10 to r14. Station A to
station B of stream 0 went from 186 to 82 um, the bank to the pgroup packer of stream 0 from 295 to
193 um, and stage 2 to stage 3 of the read chain from 249 to 108 um.

In r20 the pin hops are at most 29 um between centres, and their slack rose to 29.6 to 35.8 ps.
The settings fanout again has the least slack of any bus, 21.5 ps (stream 3, bank to encoder 3),
and its longest hop grew to 420 um with a longest bit of 440 um (stream 1, bank to coded packer).
Station A of stream 3 is at 75 um, and its hops to station B and encoder 3 are 216 and 234 um
long. The hop to station A of stream 1 lost the most slack of the rows above, from 130.9 to
56.5 ps, while its length grew from 49 to 76 um. One hop changed length by 100 um or more from r14
to r20, the bank to the pgroup packer of stream 0, from 193 to 293 um.

In r27 the pin hops are at most 19 um between centres, with 33.4 to 41.6 ps of slack. The settings
fanout again has the least slack of any bus, 23.3 ps (stream 3, bank to pgroup packer), and its
longest hop is 460 um (stream 2, bank to coded packer) and its longest bit 509 um (stream 2, bank
to pgroup packer). The hops of station A of stream 3 to station B and encoder 3 are 206 and 236 um long. The
figures of r27 are in the tables of section Routed figures and were not set side by side with
r20's hop by hop.

Layers
------

The long hops run mainly on M6, with M7 and M5 at the turns, as the specification expects where
buses cross the macros. Short hops inside a tile or a pin channel run mainly on M4, M3 and M2. No
bus wire is on M1, M8 or M9, because routing is held to M2 to M7.

The layer shares of r27 are in the tables of section Routed figures. The comparisons below are
of r10 to r20. The station hops of streams 0 and 1 have changed between layouts. In r20 M6 comes first on four of
the six, and M4, the horizontal layer below M6, on station A to station B and station A to
encoder 0 of stream 0. In r14 M4 came first on five of them, and in r10 M6 came first on all of
them but station B to the pgroup packer of stream 0.

The pin hop of stream 1 runs mainly on M7 (45%), and that of stream 2 on M5 and M7, the vertical
layers. In r10 the pin hops of streams 0 and 1 both ran mainly on M5 and M7, because their pins and
registers are spread along the west edge and the wires ran north to south inside the west box. In
r20 M6 carries the largest share of the pin hop of stream 0 (29%), ahead of M5 (24%), and M4 that
of stream 3 (32%). In r14 M4 came first on the pin hop of stream 1 (28%), whose pins and registers
were 6 um apart between centres.

The last hop of the read chain turns south from the packet-buffer row to the output stage at the
east edge, and in r10 it ran mainly on M5, M3 and M7. In r20 M6 carries the most of it (36%), ahead
of M5 and M7 (20% each) and M3, much as in r14 (M6 38%). The ``mac_*`` output registers are placed
from 69 um up, against 82 um in r14 and 45 um in r10. The bank read nets leave the macro pins on M5
and run mainly on it, with M3 or M6 next. The banks of stream 0 were the exception in r10 and r14,
with M6 first, and in r20 M5 leads there by a small margin (37% against 34% on M6).

Differences from the specification
==================================

The ingest is at the west pins, as the specification places it, but its settings banks are not.
The floorplan boxes every register of the ingest but ``bank_held`` and ``regs_snapshot`` in the
first 15 um of the core, and the placer put the banks in the middle of the strip, where they feed
every unit of the stream. The table gives the centre and the span in x of the register groups,
read from the routed DEF of r20.

.. list-table::
   :header-rows: 1

   * - Stream
     - ``u_ingest.in_data`` (um)
     - ``u_ingest`` without its banks (um)
     - ``bank_held`` and ``regs_snapshot`` (um)
     - ``u_vstation_a.out_data`` (um)
     - ``u_vstation_b.out_data`` (um)
   * - 0
     - 3 (1 to 12)
     - 11 (1 to 16)
     - 213 (110 to 316)
     - 29 (26 to 32)
     - 172 (87 to 245)
   * - 1
     - 5 (1 to 15)
     - 9 (1 to 16)
     - 215 (116 to 351)
     - 42 (33 to 48)
     - 127 (92 to 136)
   * - 2
     - 7 (1 to 15)
     - 11 (1 to 16)
     - 214 (161 to 336)
     - 38 (27 to 43)
     - 199 (88 to 216)
   * - 3
     - 8 (1 to 15)
     - 11 (1 to 16)
     - 231 (190 to 347)
     - 75 (42 to 95)
     - 291 (89 to 311)

The other port registers are at their pins as well. The x and y spans below are those of the
placed registers in r20, inside the boxes that the floorplan gives them.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Box (um)
     - Placed, x (um)
     - Placed, y (um)
   * - Ingest with its port registers, all four streams
     - 1,460
     - x 1.1 to 16.1, full height
     - 1.2 to 16.0
     - 1.1 to 125.3
   * - ``mac_*`` output registers of ``u_transmit.u_mac_output``
     - 74
     - x 729.7 to 744.7, full height
     - 729.8 to 731.6
     - 68.6 to 125.3
   * - PTP time registers ``u_shaper.ptp``
     - 80
     - x 460.3 to 725.9, y 1.1 to 40.2 (the band under the packet buffers)
     - 460.4 to 473.4
     - 1.1 to 38.3

The pin hop must fit in the 389 ps that the 320 ps input budget leaves. In r27 its longest bit is
128 um (stream 2) and its least margin 33.4 ps (stream 0). In r20 they were 133 um and 29.6 ps,
both in stream 3. In r14 they were 137 um and 15.5 ps, also in
stream 3, and in r10 106 um (stream 1, whose pins spread over the whole west edge) and 24.7 ps
(stream 3).

The settings fanout has no stage per region. The specification asked for one stage per region when
it estimated the register fanout at up to 470 um. The RTL registers the settings only in the ingest,
and its banks drive every unit of the stream in one cycle. No stage is built, because the settings
change only once a frame, when the ingest loads a bank at a start-of-frame beat, and every bit of
the fanout meets a single cycle as routed. In r27 its longest bit is 509 um (stream 2, bank to
pgroup packer) and its least slack 23.3 ps (stream 3, bank to pgroup packer), the least of any hop
in this report. In r20 they were 440 um (stream 1, bank to coded packer) and 21.5 ps (stream 3,
bank to encoder 3). In r14 its least slack was 29.2 ps (stream 2, bank to encoder 2), and the pin hops of the
video bus had less. In r10 it was 11.7 ps (stream 0, bank to encoder 0), the least of any bus and
the worst setup path of sign-off run s5. The ``load_pending`` select of ``cfg_bank`` sits with the
rest of the ingest in the west box (14 to 16 um in r20), so every path that starts at the select runs from the west edge
to a unit of the stream.

A station does not cut its bus at one place. The bits of a station are placed apart, each near its
own driver and loads, so station B of stream 3 spans 89 to 311 um in r20 and station B of stream 0
spans 87 to 245 um. The Bit column, not the Centres column, is the figure to hold against the 300 um
that a segment should not exceed. In r27 three buses exceed it, and every such hop meets timing:

* the video bus from station B to the pgroup packer of stream 0 (332 um) and from station A to
  station B of stream 3 (314 um)
* the settings fanout of streams 0, 2 and 3, on two to six hops of each (314 to 509 um)
* the read chain from stage 3 to the MAC output (322 um)

In r20 the video bus and the settings fanout exceeded it (305 to 440 um), and the read chain
stayed under it. In r14 its hop from stage 3 to the MAC output exceeded it
(318 um, now 296 um). In r10 the video bus exceeded it only from station A of stream 3 (318 and
340 um, now 272 and 305 um), and every hop of the read chain stayed under it.

The read chain is longer than the specification's estimate of about 290 um. Its hops add up to
570 um in r20 (496 um in r14, 613 um in r10 and 417 um in r9), because the stage registers of each
packet buffer are spread along the band, those of stage 3 from 454 to 707 um.

The strip is longer than the specification's 672 um. The die is 745.8 um long (core 743.6 um),
the line SRAMs of the encoder tiles span 18.2 to 391.9 um, the template 411.1 to 444.3 um and the
packet-buffer banks 460.9 to 724.3 um.

Not reported
============

Hold at the fast corner and the shift mode are not part of the report. Other values of
``NUM_ENCODERS`` were not measured, because the block is built at ``NUM_ENCODERS`` = 4, with one
encoder per stream.
