===================
Elblag-VTX bus plan
===================

Buses
=====

Five kinds of bus carry data along the Elblag-VTX strip from unit to unit. Each is cut into
single-cycle hops by registered stations, and every station is a ``vtx_bus_station`` with a
two-entry skid buffer unless the table says otherwise. The die is 745.8 um long, so a third of
the strip is about 249 um. The video bus, the read chain and the settings fanout run further than
that, in length or in their longest bit. The coded bus is shorter in r10 (longest bit 227 um) and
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
     - 298 to 344
     - 340
     - 24.7
   * - Coded bus, per stream
     - 51, valid, ready
     - Coded merge to the coded packer
     - ``u_cstation``
     - 18 to 117
     - 227
     - 120.6
   * - Rate bus, per encoder
     - 15 up and 26 down, each with valid
     - Encoder to the rate controller and back
     - none
     - 6 to 37
     - 98
     - 195.6
   * - Read chain
     - 136, valid, ready
     - Transmit head, through the four packet buffers, to the MAC output stage
     - one stage in each ``u_pbuf`` (``vtx_packet_buffer``)
     - 613
     - 279
     - 47.1
   * - Settings fanout, per stream
     - 258 and ``mode_written``, then two banks of 259
     - Register file to the ingest, then the ingest's banks to every unit of the stream
     - ``regs_snapshot`` and ``bank_held`` in ``u_ingest`` (``vtx_ingest``)
     - 321 to 358
     - 439
     - 11.7

Length is the sum of the hop lengths along the bus to its farthest end, each hop measured between
the centres of its launching and capturing register groups. The longest bit is the farthest single
register pair of any hop. The worst slack is setup at the slow corner in the func mode, over both
directions of every hop. The video word is 51 bits (40 data, four markers, two destination bits,
parity and a 4-bit stamp).

Source of the figures
---------------------

The routed figures come from run r10, the routed layout of commit 406da11, timed with sign-off's
own extraction of that layout (the slow-corner SPEF of sign-off run s5). The figures of r9 in the
comparison below come from the same report on run r9 (commit 264b870) with the slow-corner SPEF
of sign-off run s4. The register positions under Differences from the specification were read
from the routed DEF of r10. You can repeat the run with:

.. code-block:: text

   make bus_slack BUILD=<folder holding route.odb> BUS_SPEF=<slow-corner SPEF> THREADS=4

The report prints one line per hop as it goes and writes the table to ``$(BUILD)/bus_slack.txt``.
Without ``BUS_SPEF`` it extracts the block with the platform's rules as the routing stage does,
writes the result as a SPEF and reads it back. On r10 that extraction moved the hop slacks by at
most 28 ps either way, and by less than 6 ps in half of them. It read the hop with the least
slack (stream 0, bank to encoder 0) 14.3 ps better than sign-off's SPEF, so give ``BUS_SPEF``
whenever a sign-off run exists. Sign-off run s5 lists two of these hops among the five worst
``clk`` paths of its setup report (func mode, slow corner). It finds 11.9 ps from
``load_pending[0]`` of stream 0 to encoder 0, where the report gives the hop 11.7 ps, and 20.4 ps
from ``load_pending[1]`` of stream 3 to the rate controller, where the report gives 19.7 ps.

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
   0       pins to ingest              43.5        121.6        19            36        M5 32, M6 21, M4 19, M3 16, M2 10
   0       ingest to station A         103.4       153.8        23            130       M6 42, M2 17, M4 17, M3 15
   0       station A to station B      104.4       304.1        186           268       M6 53, M4 36
   0       station A to encoder 0      57.7        248.1        59            140       M6 47, M4 40
   0       station B to pgroup packer  105.6       233.1        70            280       M4 57, M2 21, M6 13
   1       pins to ingest              32.9        110.6        21            106       M7 40, M5 25, M6 15
   1       ingest to station A         81.8        84.7         36            177       M6 28, M4 22, M3 15, M2 12, M7 12, M5 11
   1       station A to station B      121.9       251.7        142           231       M6 33, M4 31, M5 13
   1       station A to encoder 1      119.8       198.4        102           137       M6 35, M4 27, M5 15, M7 10
   1       station B to pgroup packer  111.2       119.9        141           263       M6 48, M4 23, M5 12
   2       pins to ingest              39.7        83.5         15            70        M4 45, M2 18, M3 15, M7 11
   2       ingest to station A         96.6        120.6        50            128       M6 30, M5 22, M3 17, M4 17
   2       station A to station B      106.4       270.6        146           205       M6 53, M4 17, M2 11
   2       station A to encoder 2      121.1       195.6        140           185       M6 55, M4 16, M2 10
   2       station B to pgroup packer  169.6       151.4        87            189       M6 31, M4 23, M2 20, M5 15
   3       pins to ingest              24.7        94.7         13            84        M4 42, M2 17, M5 16, M3 13
   3       ingest to station A         85.9        98.0         66            247       M6 35, M4 20, M2 13, M5 13, M3 10
   3       station A to station B      82.4        128.8        226           318       M6 63, M7 15
   3       station A to encoder 3      87.0        83.2         236           340       M6 65, M7 15
   3       station B to pgroup packer  224.3       158.0        39            133       M6 30, M2 23, M5 18, M3 15, M4 13
   ======  ==========================  ==========  ===========  ============  ========  ========================================

.. table:: Coded bus

   ======  =============================  ==========  ===========  ============  ========  =================================
   Stream  Hop                            Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  =============================  ==========  ===========  ============  ========  =================================
   0       merge to coded station         344.3       380.8        21            78        M4 41, M6 23, M2 21, M3 12
   0       coded station to coded packer  120.6       160.8        88            138       M4 46, M6 27, M2 11
   1       merge to coded station         374.5       351.8        24            68        M4 38, M5 23, M3 21, M2 12
   1       coded station to coded packer  138.4       221.0        93            227       M4 41, M6 31, M5 12
   2       merge to coded station         282.6       378.3        56            71        M4 47, M6 23, M2 17, M3 10
   2       coded station to coded packer  216.5       135.8        36            141       M4 69, M2 17
   3       merge to coded station         372.4       403.9        11            35        M3 46, M5 18, M6 16, M2 12
   3       coded station to coded packer  270.6       285.0        7             41        M3 29, M5 24, M6 18, M4 17, M2 12
   ======  =============================  ==========  ===========  ============  ========  =================================

.. table:: Rate bus

   =======  ==========================  ==========  ===========  ============  ========  ==========================
   Encoder  Hop                         Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   =======  ==========================  ==========  ===========  ============  ========  ==========================
   0        encoder to rate controller  431.7       none         6             18        M4 32, M3 27, M2 25, M5 13
   0        rate controller to encoder  422.9       none         5             13        M3 46, M4 29, M2 25
   1        encoder to rate controller  456.9       none         15            29        M4 69, M2 13, M3 11
   1        rate controller to encoder  475.4       none         9             16        M4 41, M2 33, M3 25
   2        encoder to rate controller  456.1       none         5             11        M3 58, M2 18, M4 17
   2        rate controller to encoder  390.1       none         7             16        M3 59, M2 20, M4 11, M5 11
   3        encoder to rate controller  279.0       none         37            94        M4 41, M6 25, M2 15, M3 12
   3        rate controller to encoder  195.6       none         36            98        M6 39, M3 22, M4 19, M5 14
   =======  ==========================  ==========  ===========  ============  ========  ==========================

.. table:: Read chain

   =========================  ==========  ===========  ============  ========  =================================  ====
   Hop                        Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)                         SRAM
   =========================  ==========  ===========  ============  ========  =================================  ====
   template to read register  421.4       none         24            45        M5 34, M6 31, M4 13, M3 12         yes
   banks 0 to read registers  396.0       none         34            97        M6 50, M5 33                       yes
   banks 1 to read registers  450.3       none         21            66        M5 35, M3 33, M4 20                yes
   banks 2 to read registers  445.8       none         14            95        M5 40, M6 28, M3 20                yes
   banks 3 to read registers  387.5       none         17            88        M5 46, M3 22, M4 15, M6 11         yes
   transmit head to stage 0   100.3       403.7        65            91        M6 41, M3 15, M5 13, M7 12, M4 11  no
   stage 0 to stage 1         99.2        89.3         99            171       M6 53, M7 14, M4 11                no
   stage 1 to stage 2         82.7        49.6         135           242       M6 59, M4 14                       no
   stage 2 to stage 3         108.5       72.8         249           279       M6 53, M4 12, M7 12, M5 10         no
   stage 3 to MAC output      106.1       47.1         65            274       M5 32, M6 24, M3 18, M7 18         no
   =========================  ==========  ===========  ============  ========  =================================  ====

.. table:: Settings fanout

   ======  ==============================  ==========  ===========  ============  ========  =================================
   Stream  Hop                             Setup (ps)  Return (ps)  Centres (um)  Bit (um)  Layers (%)
   ======  ==============================  ==========  ===========  ============  ========  =================================
   0       register file to ingest         74.5        none         18            240       M6 34, M4 29, M3 11, M5 11
   0       ingest bank to tile tap         103.4       none         67            151       M6 82
   0       ingest bank to encoder 0        11.7        none         113           189       M6 70, M4 12
   0       ingest bank to rate controller  48.3        none         208           212       M6 49, M3 16, M4 15
   0       ingest bank to pgroup packer    54.6        none         295           343       M6 49, M4 32
   0       ingest bank to coded packer     55.9        none         323           342       M6 66, M4 16
   0       ingest bank to shaper           35.7        none         241           271       M6 35, M4 19, M3 15, M7 15, M5 11
   1       register file to ingest         97.9        none         22            195       M4 35, M6 33, M3 11, M2 10
   1       ingest bank to tile tap         81.8        none         128           222       M6 66, M7 15
   1       ingest bank to encoder 1        48.7        none         114           161       M6 64, M4 13
   1       ingest bank to rate controller  66.4        none         140           146       M6 57, M4 18, M3 13
   1       ingest bank to pgroup packer    37.0        none         281           292       M6 52, M4 28
   1       ingest bank to coded packer     43.8        none         334           341       M6 65, M4 11
   1       ingest bank to shaper           36.7        none         240           281       M6 37, M4 18, M3 15, M7 13, M5 11
   2       register file to ingest         122.4       none         22            252       M4 34, M6 29, M3 13, M5 12, M2 10
   2       ingest bank to tile tap         96.6        none         148           257       M6 59, M4 18, M7 13
   2       ingest bank to encoder 2        25.3        none         222           242       M6 30, M4 22, M3 16, M5 13, M7 12
   2       ingest bank to rate controller  45.3        none         166           168       M6 52, M4 17, M5 13
   2       ingest bank to pgroup packer    41.9        none         254           390       M6 39, M4 19, M7 18
   2       ingest bank to coded packer     38.8        none         336           391       M6 54, M4 19
   2       ingest bank to shaper           38.5        none         244           281       M6 33, M4 19, M3 17, M7 13, M5 12
   3       register file to ingest         109.6       none         11            245       M4 33, M6 25, M5 14, M2 13, M3 11
   3       ingest bank to tile tap         85.9        none         180           342       M6 68, M7 19
   3       ingest bank to encoder 3        22.4        none         310           383       M6 49, M7 19, M3 12
   3       ingest bank to rate controller  19.7        none         245           251       M6 61, M7 15
   3       ingest bank to pgroup packer    41.6        none         245           410       M6 60, M4 11, M7 10
   3       ingest bank to coded packer     39.2        none         302           439       M6 62, M4 18
   3       ingest bank to shaper           39.8        none         255           292       M6 34, M3 18, M4 17, M7 13, M5 12
   ======  ==============================  ==========  ===========  ============  ========  =================================

No hop has negative slack in either direction. The SRAM column marks the hops that start at a
macro. Their figures rest on the typical-only timing views of the SRAMs, with the 10% derate that
the constraints give the macros, so they are estimates. Every other hop runs from flop to flop and
does not depend on those views.

Before and after the port boxes
-------------------------------

Run r10 keeps the port registers in boxes at their pins, with the rest of each ingest but its
settings banks in the west box (*Elblag-VTX specification*, section Port registers). The
table compares r9, timed with the SPEF of sign-off run s4, with r10, timed with that of s5, for
the pin hop and the hop to station A of every stream and for each other hop whose length changed
by 100 um or more. The settings fanout is given per stream as its
longest hop, longest bit and least slack over the six hops from the ingest's banks. Slack is the
lesser of the setup and return slack.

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

Lengths and bits are in um and slack in ps. The pin hops are now at most 21 um between centres,
and the least slack of the video bus rose from 16.9 ps to 24.7 ps. Station A of stream 3 followed
the ingest west, from 419 um to 69 um, so its hops to station B and encoder 3 grew by 200 to
230 um. The ingest's ``load_pending`` select moved west with the ingest while the banks stayed
in the middle of the strip, so the settings fanout reaches up to 439 um and its least slack fell
from 26.5 ps to 11.7 ps, now the least of any bus.

Layers
------

The long hops run mainly on M6, with M7 and M5 at the turns, as the specification expects where
buses cross the macros. Short hops inside a tile or a pin channel run mainly on M4, M3 and M2. No
bus wire is on M1, M8 or M9, because routing is held to M2 to M7. The pin hops of streams 0 and 1
run mainly on M5 and M7, the vertical layers, because their pins and registers are spread along
the west edge and the wires run north to south inside the west box. The last hop of the read chain
runs mainly on M5, M3 and M7 as well, because it turns south from the packet-buffer row to the
output stage at the east edge. The bank read nets leave the macro pins on M5, with M3 or M6 next.

Differences from the specification
==================================

The ingest is at the west pins, as the specification places it, but its settings banks are not.
The floorplan boxes every register of the ingest but ``bank_held`` and ``regs_snapshot`` in the
first 15 um of the core, and the placer put the banks in the middle of the strip, where they feed
every unit of the stream. The table gives the centre and the span in x of the register groups,
read from the routed DEF of r10.

.. list-table::
   :header-rows: 1

   * - Stream
     - ``u_ingest.in_data`` (um)
     - ``u_ingest`` without its banks (um)
     - ``bank_held`` and ``regs_snapshot`` (um)
     - ``u_vstation_a.out_data`` (um)
     - ``u_vstation_b.out_data`` (um)
   * - 0
     - 4 (1 to 10)
     - 11 (1 to 16)
     - 235 (192 to 330)
     - 30 (27 to 34)
     - 222 (137 to 289)
   * - 1
     - 5 (1 to 13)
     - 9 (1 to 16)
     - 226 (153 to 338)
     - 32 (27 to 38)
     - 140 (125 to 221)
   * - 2
     - 8 (5 to 11)
     - 11 (1 to 16)
     - 232 (181 to 334)
     - 45 (36 to 93)
     - 198 (172 to 217)
   * - 3
     - 9 (6 to 15)
     - 12 (2 to 16)
     - 246 (205 to 352)
     - 69 (37 to 95)
     - 300 (137 to 348)

The other port registers are at their pins as well. The x and y spans below are those of the
placed registers in r10, inside the boxes that the floorplan gives them.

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
     - 729.8 to 731.6
     - 44.8 to 125.3
   * - PTP time registers ``u_shaper.ptp``
     - 80
     - x 460.3 to 725.9, y 1.1 to 40.2 (the band under the packet buffers)
     - 460.4 to 474.1
     - 1.1 to 39.7

The pin hop must fit in the 389 ps that the 320 ps input budget leaves. With the ingest at the
pins its longest bit is 106 um (stream 1, whose pins spread over the whole west edge), and the
least margin is 24.7 ps (stream 3).

The settings fanout has no stage per region. The specification asked for one stage per region
when it estimated the register fanout at up to 470 um. The RTL registers the settings only in
the ingest, and its banks drive every unit of the stream in one cycle. No stage is built, because
the settings change only once a frame, when the ingest loads a bank at a start-of-frame beat, and
every bit of the fanout meets a single cycle as routed. In r10 its longest bit is 439 um (stream
3, bank to coded packer) and its least slack 11.7 ps (stream 0, bank to encoder 0). That margin
is the least of any bus, and the same hop holds the worst setup path of sign-off run s5. The
``load_pending`` select of ``cfg_bank`` sits with the rest of the ingest at 14 to 16 um, so every
path that starts at the select runs from the west edge to a unit of the stream.

A station does not cut its bus at one place. The bits of a station are placed apart, each near its
own driver and loads, so station B of stream 3 spans 137 to 348 um in r10. The Bit column, not
the Centres column, is the figure to hold against the 300 um that a segment should not exceed. In
r10 the video bus exceeds it from station A of stream 3 (318 and 340 um) and the settings fanout in
every stream, and every such hop meets timing.

The read chain is longer than the specification's estimate of about 290 um. Its hops add up to
613 um in r10 (417 um in r9), because the stage registers of each packet buffer are spread along
the band, those of stage 3 from 479 to 729 um.

The strip is longer than the specification's 672 um. The die is 745.8 um long (core 743.6 um),
the line SRAMs of the encoder tiles span 18.2 to 391.9 um, the template 411.1 to 444.3 um and the
packet-buffer banks 460.9 to 724.3 um.

Not reported
============

Hold at the fast corner and the shift mode are not part of the report. Other values of
``NUM_ENCODERS`` were not measured, because the block is built at ``NUM_ENCODERS`` = 4, with one
encoder per stream.
