.. Written by scripts/worst_paths.py from sign-off run s19_eco; do not edit.

func, SS
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Launch clock (ps)
     - Capture clock (ps)
     - Wire share
   * - setup
     - 18.8
     - ``g_stream[1].u_pgroup.raw_wr1[133]$_DFF_P_``
     - ``clockgate$_442``
     - 496.5
     - 329.2
     - 4%
   * - setup
     - 20.1
     - ``g_stream[1].u_pgroup.raw_wr1[133]$_DFF_P_``
     - ``clockgate$_443``
     - 496.5
     - 330.3
     - 4%
   * - setup
     - 22.0
     - ``g_stream[2].u_pgroup.raw_wr1[133]$_DFF_P_``
     - ``g_stream[2].u_pbuf.g_bank[2].u_bank.wdata_q[125]$_DFFE_PP_``
     - 492.4
     - 462.9
     - 7%
   * - setup
     - 24.3
     - ``u_shaper.ptp[11]$_DFF_P_``
     - ``u_shaper.due_reached[2]$_DFF_P_``
     - 500.2
     - 413.8
     - 9%
   * - setup
     - 24.4
     - ``u_shaper.ptp[11]$_DFF_P_``
     - ``u_shaper.due_reached[3]$_DFF_P_``
     - 500.2
     - 413.8
     - 8%
   * - setup
     - 25.6
     - ``g_enc[1].u_enc.phase[0]$_DFFE_PP_``
     - ``g_enc[1].u_enc.edge1_magnitude[9]$_DFFE_PP_``
     - 509.6
     - 437.3
     - 1%
   * - setup
     - 26.9
     - ``g_enc[1].u_enc.phase[0]$_DFFE_PP_``
     - ``g_enc[1].u_enc.edge1_magnitude[8]$_DFFE_PP_``
     - 509.6
     - 437.3
     - 1%
   * - setup
     - 27.9
     - ``u_rate_ctrl.fetch_row[5][4]$_DFF_P_``
     - ``clockgate$_1024``
     - 487.0
     - 336.4
     - 3%
   * - setup
     - 28.3
     - ``g_stream[3].u_pgroup.raw_wr0[134]$_DFF_P_``
     - ``g_stream[3].u_pbuf.g_bank[1].u_bank.wdata_q[27]$_DFFE_PP_``
     - 535.0
     - 482.9
     - 1%
   * - setup
     - 28.9
     - ``g_stream[1].u_pgroup.raw_wr1[133]$_DFF_P_``
     - ``clockgate$_448``
     - 496.5
     - 330.2
     - 4%
   * - hold
     - 19.5
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[190]$_DFF_P_``
     - 274.7
     - 460.8
     - 0%
   * - hold
     - 19.5
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[191]$_DFF_P_``
     - 274.7
     - 460.7
     - 0%
   * - hold
     - 22.9
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[119]$_DFF_P_``
     - 274.7
     - 473.7
     - 7%
   * - hold
     - 24.0
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[196]$_DFF_P_``
     - 274.7
     - 468.5
     - 5%
   * - hold
     - 24.4
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[117]$_DFF_P_``
     - 274.7
     - 473.6
     - 7%

func, TT
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Launch clock (ps)
     - Capture clock (ps)
     - Wire share
   * - setup
     - 124.0
     - ``ptp_time[30]``
     - ``u_shaper.ptp[30]$_DFF_P_``
     - 346.4
     - 306.9
     - 3%
   * - setup
     - 125.9
     - ``ptp_time[79]``
     - ``u_shaper.ptp[79]$_DFF_P_``
     - 346.4
     - 319.2
     - 2%
   * - setup
     - 126.2
     - ``ptp_time[74]``
     - ``u_shaper.ptp[74]$_DFF_P_``
     - 346.4
     - 319.3
     - 2%
   * - setup
     - 126.4
     - ``ptp_time[27]``
     - ``u_shaper.ptp[27]$_DFF_P_``
     - 346.4
     - 306.8
     - 2%
   * - setup
     - 126.6
     - ``ptp_time[20]``
     - ``u_shaper.ptp[20]$_DFF_P_``
     - 346.4
     - 311.5
     - 1%
   * - setup
     - 127.0
     - ``ptp_time[9]``
     - ``u_shaper.ptp[9]$_DFF_P_``
     - 346.4
     - 319.2
     - 2%
   * - setup
     - 127.7
     - ``ptp_time[71]``
     - ``u_shaper.ptp[71]$_DFF_P_``
     - 346.4
     - 318.9
     - 2%
   * - setup
     - 127.9
     - ``ptp_time[58]``
     - ``u_shaper.ptp[58]$_DFF_P_``
     - 346.4
     - 318.7
     - 1%
   * - setup
     - 128.4
     - ``ptp_time[24]``
     - ``u_shaper.ptp[24]$_DFF_P_``
     - 346.4
     - 307.5
     - 1%
   * - setup
     - 128.5
     - ``ptp_time[78]``
     - ``u_shaper.ptp[78]$_DFF_P_``
     - 346.4
     - 319.2
     - 2%
   * - hold
     - 15.3
     - ``vid0_tvalid``
     - ``g_stream[0].u_ingest.load_pending[0]$_DFF_P_``
     - 300.5
     - 359.3
     - 3%
   * - hold
     - 15.8
     - ``vid0_tvalid``
     - ``g_stream[0].u_ingest.load_pending[1]$_DFF_P_``
     - 300.5
     - 359.3
     - 3%
   * - hold
     - 16.0
     - ``apb_paddr[4]``
     - ``u_bridge.hold_addr[4]$_DFFE_PP_``
     - 60.0
     - 70.1
     - 2%
   * - hold
     - 16.3
     - ``apb_paddr[3]``
     - ``u_bridge.hold_addr[3]$_DFFE_PP_``
     - 60.0
     - 70.1
     - 2%
   * - hold
     - 16.9
     - ``apb_pwdata[18]``
     - ``u_bridge.hold_wdata[18]$_DFFE_PP_``
     - 60.0
     - 70.0
     - 2%

func, FF
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Launch clock (ps)
     - Capture clock (ps)
     - Wire share
   * - setup
     - 169.1
     - ``ptp_time[30]``
     - ``u_shaper.ptp[30]$_DFF_P_``
     - 263.2
     - 233.7
     - 4%
   * - setup
     - 170.8
     - ``ptp_time[20]``
     - ``u_shaper.ptp[20]$_DFF_P_``
     - 263.2
     - 237.3
     - 1%
   * - setup
     - 171.2
     - ``ptp_time[13]``
     - ``u_shaper.ptp[13]$_DFF_P_``
     - 263.2
     - 233.4
     - 1%
   * - setup
     - 172.2
     - ``ptp_time[78]``
     - ``u_shaper.ptp[78]$_DFF_P_``
     - 263.2
     - 245.4
     - 3%
   * - setup
     - 172.6
     - ``ptp_time[40]``
     - ``u_shaper.ptp[40]$_DFF_P_``
     - 263.2
     - 237.3
     - 1%
   * - setup
     - 172.6
     - ``ptp_time[27]``
     - ``u_shaper.ptp[27]$_DFF_P_``
     - 263.2
     - 233.6
     - 3%
   * - setup
     - 172.9
     - ``ptp_time[17]``
     - ``u_shaper.ptp[17]$_DFF_P_``
     - 263.2
     - 237.4
     - 1%
   * - setup
     - 173.0
     - ``ptp_time[21]``
     - ``u_shaper.ptp[21]$_DFF_P_``
     - 263.2
     - 237.4
     - 1%
   * - setup
     - 173.1
     - ``ptp_time[19]``
     - ``u_shaper.ptp[19]$_DFF_P_``
     - 263.2
     - 237.4
     - 1%
   * - setup
     - 173.1
     - ``ptp_time[28]``
     - ``u_shaper.ptp[28]$_DFF_P_``
     - 263.2
     - 237.3
     - 1%
   * - hold
     - 8.0
     - ``vid0_tvalid``
     - ``g_stream[0].u_ingest.load_pending[0]$_DFF_P_``
     - 231.2
     - 277.7
     - 4%
   * - hold
     - 8.2
     - ``vid0_tvalid``
     - ``g_stream[0].u_ingest.load_pending[1]$_DFF_P_``
     - 231.2
     - 277.7
     - 4%
   * - hold
     - 8.6
     - ``apb_paddr[4]``
     - ``u_bridge.hold_addr[4]$_DFFE_PP_``
     - 44.8
     - 52.0
     - 3%
   * - hold
     - 8.8
     - ``apb_paddr[3]``
     - ``u_bridge.hold_addr[3]$_DFFE_PP_``
     - 44.8
     - 52.0
     - 3%
   * - hold
     - 9.2
     - ``apb_pwdata[18]``
     - ``u_bridge.hold_wdata[18]$_DFFE_PP_``
     - 44.8
     - 51.9
     - 2%

shift, SS
---------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Launch clock (ps)
     - Capture clock (ps)
     - Wire share
   * - setup
     - 203.9
     - ``rst_n``
     - ``g_stream[0].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 7%
   * - setup
     - 203.9
     - ``rst_n``
     - ``g_stream[0].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 7%
   * - setup
     - 209.6
     - ``rst_n``
     - ``g_stream[2].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 7%
   * - setup
     - 209.6
     - ``rst_n``
     - ``g_stream[2].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 7%
   * - setup
     - 210.3
     - ``rst_n``
     - ``g_stream[1].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 7%
   * - setup
     - 216.3
     - ``rst_n``
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 7%
   * - setup
     - 224.2
     - ``prst_n``
     - ``u_bridge.answer_error$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 225.8
     - ``prst_n``
     - ``u_bridge.answer_rdata[25]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 226.5
     - ``prst_n``
     - ``u_bridge.answer_rdata[27]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 226.7
     - ``prst_n``
     - ``u_bridge.answer_rdata[20]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - hold
     - 19.5
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[190]$_DFF_P_``
     - 274.7
     - 460.8
     - 0%
   * - hold
     - 19.5
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[191]$_DFF_P_``
     - 274.7
     - 460.7
     - 0%
   * - hold
     - 22.9
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[119]$_DFF_P_``
     - 274.7
     - 473.7
     - 7%
   * - hold
     - 24.0
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[196]$_DFF_P_``
     - 274.7
     - 468.5
     - 5%
   * - hold
     - 24.4
     - ``u_transmit.u_template_ram.u_macro``
     - ``u_transmit.u_template_ram.rdata[117]$_DFF_P_``
     - 274.7
     - 473.6
     - 7%

shift, TT
---------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Launch clock (ps)
     - Capture clock (ps)
     - Wire share
   * - setup
     - 351.7
     - ``rst_n``
     - ``g_stream[0].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 10%
   * - setup
     - 351.7
     - ``rst_n``
     - ``g_stream[0].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 10%
   * - setup
     - 356.0
     - ``rst_n``
     - ``g_stream[2].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 10%
   * - setup
     - 356.1
     - ``rst_n``
     - ``g_stream[2].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 10%
   * - setup
     - 357.4
     - ``rst_n``
     - ``g_stream[1].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 10%
   * - setup
     - 360.6
     - ``rst_n``
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 10%
   * - setup
     - 368.4
     - ``rst_n``
     - ``g_stream[3].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 11%
   * - setup
     - 373.6
     - ``rst_n``
     - ``g_stream[3].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 11%
   * - setup
     - 384.4
     - ``prst_n``
     - ``u_bridge.answer_error$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 385.3
     - ``prst_n``
     - ``u_bridge.answer_rdata[25]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - hold
     - 17.5
     - ``g_stream[2].u_pgroup.bank_beats[1][10]$_DFF_P_``
     - ``g_stream[2].u_pgroup.bank_beats[0][8]$_DFF_P_``
     - 302.8
     - 346.0
     - 0%
   * - hold
     - 18.4
     - ``g_stream[1].u_coded.phase[0]$_DFFE_PP_``
     - ``g_stream[1].u_coded.phase[1]$_DFFE_PP_``
     - 277.2
     - 320.3
     - 0%
   * - hold
     - 19.6
     - ``g_enc[1].u_enc.phase[0]$_DFFE_PP_``
     - ``g_enc[1].u_enc.phase[1]$_DFFE_PP_``
     - 313.7
     - 361.7
     - 0%
   * - hold
     - 19.8
     - ``g_enc[3].u_enc.u_packer.bytes[0][15]$_DFFE_PP_``
     - ``g_enc[3].u_enc.u_packer.bytes[1][16]$_DFFE_PP_``
     - 294.0
     - 342.4
     - 0%
   * - hold
     - 20.1
     - ``g_stream[2].u_pgroup.raw_wr1[134]$_DFF_P_``
     - ``g_stream[2].u_pgroup.raw_wr1[133]$_DFF_P_``
     - 292.1
     - 341.0
     - 0%

shift, FF
---------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Launch clock (ps)
     - Capture clock (ps)
     - Wire share
   * - setup
     - 433.6
     - ``rst_n``
     - ``g_stream[0].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 13%
   * - setup
     - 435.6
     - ``rst_n``
     - ``g_stream[0].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 13%
   * - setup
     - 438.9
     - ``rst_n``
     - ``g_stream[1].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 14%
   * - setup
     - 440.1
     - ``rst_n``
     - ``g_stream[2].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 13%
   * - setup
     - 440.1
     - ``rst_n``
     - ``g_stream[2].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 13%
   * - setup
     - 441.8
     - ``rst_n``
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 14%
   * - setup
     - 447.4
     - ``rst_n``
     - ``g_stream[3].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 14%
   * - setup
     - 452.3
     - ``rst_n``
     - ``g_stream[3].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 14%
   * - setup
     - 470.9
     - ``prst_n``
     - ``u_bridge.answer_error$_DFFE_PP_``
     - 0.0
     - 
     - 7%
   * - setup
     - 471.2
     - ``prst_n``
     - ``u_bridge.answer_rdata[25]$_DFFE_PP_``
     - 0.0
     - 
     - 7%
   * - hold
     - 10.7
     - ``g_stream[0].u_pgroup.bank_beats[0][4]$_DFF_P_``
     - ``g_stream[0].u_pgroup.bank_beats[1][5]$_DFF_P_``
     - 220.2
     - 253.5
     - 0%
   * - hold
     - 10.8
     - ``g_enc[0].u_enc.u_packer.bytes[1][11]$_DFFE_PP_``
     - ``g_enc[0].u_enc.u_packer.start_due[1]$_DFFE_PP_``
     - 242.7
     - 280.2
     - 0%
   * - hold
     - 11.2
     - ``g_stream[2].u_pgroup.bank_beats[1][10]$_DFF_P_``
     - ``g_stream[2].u_pgroup.bank_beats[0][8]$_DFF_P_``
     - 231.1
     - 263.6
     - 0%
   * - hold
     - 11.4
     - ``g_stream[2].u_coded.cod_wr[132]$_DFF_P_``
     - ``g_stream[2].u_coded.cod_wr[138]$_DFF_P_``
     - 238.0
     - 274.8
     - 0%
   * - hold
     - 11.6
     - ``g_stream[1].u_coded.phase[0]$_DFFE_PP_``
     - ``g_stream[1].u_coded.phase[1]$_DFFE_PP_``
     - 208.0
     - 240.4
     - 0%

