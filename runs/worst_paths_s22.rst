.. Written by scripts/worst_paths.py from sign-off run s22; do not edit.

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
     - 11.1
     - ``ptp_time[20]``
     - ``u_shaper.ptp[20]$_DFF_P_``
     - 515.1
     - 448.1
     - 0%
   * - setup
     - 13.7
     - ``ptp_time[16]``
     - ``u_shaper.ptp[16]$_DFF_P_``
     - 515.1
     - 448.4
     - 0%
   * - setup
     - 17.8
     - ``ptp_time[67]``
     - ``u_shaper.ptp[67]$_DFF_P_``
     - 515.1
     - 461.7
     - 1%
   * - setup
     - 17.8
     - ``ptp_time[17]``
     - ``u_shaper.ptp[17]$_DFF_P_``
     - 515.1
     - 464.3
     - 1%
   * - setup
     - 18.1
     - ``ptp_time[55]``
     - ``u_shaper.ptp[55]$_DFF_P_``
     - 515.1
     - 448.4
     - 1%
   * - setup
     - 18.1
     - ``ptp_time[19]``
     - ``u_shaper.ptp[19]$_DFF_P_``
     - 515.1
     - 464.3
     - 0%
   * - setup
     - 19.1
     - ``ptp_time[31]``
     - ``u_shaper.ptp[31]$_DFF_P_``
     - 515.1
     - 448.5
     - 1%
   * - setup
     - 19.7
     - ``ptp_time[2]``
     - ``u_shaper.ptp[2]$_DFF_P_``
     - 515.1
     - 464.5
     - 1%
   * - setup
     - 19.7
     - ``ptp_time[1]``
     - ``u_shaper.ptp[1]$_DFF_P_``
     - 515.1
     - 464.4
     - 1%
   * - setup
     - 19.7
     - ``ptp_time[69]``
     - ``u_shaper.ptp[69]$_DFF_P_``
     - 515.1
     - 446.7
     - 1%
   * - hold
     - 23.3
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.rdata[5]$_DFFE_PP_``
     - 299.7
     - 537.8
     - 1%
   * - hold
     - 24.0
     - ``g_stream[1].u_pbuf.g_bank[0].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[0].u_bank.rdata[95]$_DFFE_PP_``
     - 303.3
     - 536.8
     - 0%
   * - hold
     - 24.0
     - ``g_stream[1].u_pbuf.g_bank[0].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[0].u_bank.rdata[85]$_DFFE_PP_``
     - 303.3
     - 536.8
     - 0%
   * - hold
     - 24.3
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.rdata[4]$_DFFE_PP_``
     - 299.7
     - 537.8
     - 1%
   * - hold
     - 24.5
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.rdata[65]$_DFFE_PP_``
     - 299.7
     - 536.3
     - 1%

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
     - 107.3
     - ``ptp_time[20]``
     - ``u_shaper.ptp[20]$_DFF_P_``
     - 360.9
     - 311.6
     - 1%
   * - setup
     - 109.1
     - ``ptp_time[16]``
     - ``u_shaper.ptp[16]$_DFF_P_``
     - 360.9
     - 311.9
     - 1%
   * - setup
     - 111.1
     - ``ptp_time[31]``
     - ``u_shaper.ptp[31]$_DFF_P_``
     - 360.9
     - 312.0
     - 1%
   * - setup
     - 111.5
     - ``ptp_time[69]``
     - ``u_shaper.ptp[69]$_DFF_P_``
     - 360.9
     - 310.9
     - 1%
   * - setup
     - 111.6
     - ``ptp_time[55]``
     - ``u_shaper.ptp[55]$_DFF_P_``
     - 360.9
     - 312.0
     - 1%
   * - setup
     - 111.7
     - ``ptp_time[32]``
     - ``u_shaper.ptp[32]$_DFF_P_``
     - 360.9
     - 311.9
     - 1%
   * - setup
     - 112.2
     - ``ptp_time[63]``
     - ``u_shaper.ptp[63]$_DFF_P_``
     - 360.9
     - 311.6
     - 1%
   * - setup
     - 112.2
     - ``ptp_time[45]``
     - ``u_shaper.ptp[45]$_DFF_P_``
     - 360.9
     - 310.8
     - 1%
   * - setup
     - 112.4
     - ``ptp_time[75]``
     - ``u_shaper.ptp[75]$_DFF_P_``
     - 360.9
     - 326.1
     - 2%
   * - setup
     - 112.7
     - ``ptp_time[67]``
     - ``u_shaper.ptp[67]$_DFF_P_``
     - 360.9
     - 323.1
     - 2%
   * - hold
     - 17.1
     - ``apb_paddr[5]``
     - ``u_bridge.hold_addr[5]$_DFFE_PP_``
     - 59.4
     - 69.9
     - 2%
   * - hold
     - 17.2
     - ``apb_pwdata[22]``
     - ``u_bridge.hold_wdata[22]$_DFFE_PP_``
     - 59.4
     - 69.9
     - 2%
   * - hold
     - 17.3
     - ``g_stream[2].u_pgroup.raw_wr0[133]$_DFF_P_``
     - ``g_stream[2].u_pgroup.word_index[6]$_DFFE_PP_``
     - 304.4
     - 347.0
     - 1%
   * - hold
     - 17.4
     - ``apb_pwdata[5]``
     - ``u_bridge.hold_wdata[5]$_DFFE_PP_``
     - 59.4
     - 69.8
     - 2%
   * - hold
     - 17.4
     - ``apb_pwdata[28]``
     - ``u_bridge.hold_wdata[28]$_DFFE_PP_``
     - 59.4
     - 69.5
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
     - 155.4
     - ``ptp_time[20]``
     - ``u_shaper.ptp[20]$_DFF_P_``
     - 275.8
     - 235.1
     - 1%
   * - setup
     - 156.2
     - ``ptp_time[63]``
     - ``u_shaper.ptp[63]$_DFF_P_``
     - 275.8
     - 235.1
     - 2%
   * - setup
     - 156.6
     - ``ptp_time[49]``
     - ``u_shaper.ptp[49]$_DFF_P_``
     - 275.8
     - 234.9
     - 2%
   * - setup
     - 156.9
     - ``ptp_time[16]``
     - ``u_shaper.ptp[16]$_DFF_P_``
     - 275.8
     - 235.4
     - 1%
   * - setup
     - 157.1
     - ``ptp_time[64]``
     - ``u_shaper.ptp[64]$_DFF_P_``
     - 275.8
     - 235.1
     - 2%
   * - setup
     - 157.2
     - ``ptp_time[31]``
     - ``u_shaper.ptp[31]$_DFF_P_``
     - 275.8
     - 235.5
     - 2%
   * - setup
     - 157.6
     - ``ptp_time[69]``
     - ``u_shaper.ptp[69]$_DFF_P_``
     - 275.8
     - 234.7
     - 2%
   * - setup
     - 157.7
     - ``ptp_time[32]``
     - ``u_shaper.ptp[32]$_DFF_P_``
     - 275.8
     - 235.4
     - 2%
   * - setup
     - 157.8
     - ``ptp_time[50]``
     - ``u_shaper.ptp[50]$_DFF_P_``
     - 275.8
     - 235.4
     - 2%
   * - setup
     - 158.2
     - ``ptp_time[45]``
     - ``u_shaper.ptp[45]$_DFF_P_``
     - 275.8
     - 234.5
     - 2%
   * - hold
     - 9.4
     - ``g_stream[2].u_pgroup.raw_wr0[133]$_DFF_P_``
     - ``g_stream[2].u_pgroup.word_index[6]$_DFFE_PP_``
     - 231.2
     - 263.3
     - 1%
   * - hold
     - 10.3
     - ``apb_paddr[5]``
     - ``u_bridge.hold_addr[5]$_DFFE_PP_``
     - 44.5
     - 52.1
     - 3%
   * - hold
     - 10.3
     - ``apb_pwdata[22]``
     - ``u_bridge.hold_wdata[22]$_DFFE_PP_``
     - 44.5
     - 52.0
     - 3%
   * - hold
     - 10.4
     - ``apb_pwdata[5]``
     - ``u_bridge.hold_wdata[5]$_DFFE_PP_``
     - 44.5
     - 51.9
     - 2%
   * - hold
     - 10.7
     - ``g_stream[0].u_ingest.regs_snapshot[208]$_DFF_P_``
     - ``g_stream[0].u_ingest.bank_held[468]$_DFF_P_``
     - 225.4
     - 286.1
     - 1%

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
     - 212.9
     - ``rst_n``
     - ``g_stream[1].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 8%
   * - setup
     - 220.1
     - ``rst_n``
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 8%
   * - setup
     - 237.7
     - ``rst_n``
     - ``g_stream[3].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 9%
   * - setup
     - 237.7
     - ``rst_n``
     - ``g_stream[3].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 9%
   * - setup
     - 246.8
     - ``rst_n``
     - ``g_stream[0].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 9%
   * - setup
     - 246.8
     - ``rst_n``
     - ``g_stream[0].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 9%
   * - setup
     - 251.6
     - ``rst_n``
     - ``rst_ingest[0]$_DFF_P_``
     - 0.0
     - 
     - 9%
   * - setup
     - 259.5
     - ``rst_n``
     - ``rst_ingest[2]$_DFF_P_``
     - 0.0
     - 
     - 9%
   * - setup
     - 271.8
     - ``prst_n``
     - ``u_bridge.answer_rdata[16]$_DFFE_PP_``
     - 0.0
     - 
     - 2%
   * - setup
     - 279.3
     - ``rst_n``
     - ``rst_pgroup[1]$_DFF_P_``
     - 0.0
     - 
     - 14%
   * - hold
     - 23.3
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.rdata[5]$_DFFE_PP_``
     - 299.7
     - 537.8
     - 1%
   * - hold
     - 24.0
     - ``g_stream[1].u_pbuf.g_bank[0].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[0].u_bank.rdata[95]$_DFFE_PP_``
     - 303.3
     - 536.8
     - 0%
   * - hold
     - 24.0
     - ``g_stream[1].u_pbuf.g_bank[0].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[0].u_bank.rdata[85]$_DFFE_PP_``
     - 303.3
     - 536.8
     - 0%
   * - hold
     - 24.3
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.rdata[4]$_DFFE_PP_``
     - 299.7
     - 537.8
     - 1%
   * - hold
     - 24.5
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[1].u_pbuf.g_bank[1].u_bank.rdata[65]$_DFFE_PP_``
     - 299.7
     - 536.3
     - 1%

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
     - 362.8
     - ``rst_n``
     - ``g_stream[1].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 11%
   * - setup
     - 367.5
     - ``rst_n``
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 11%
   * - setup
     - 371.1
     - ``rst_n``
     - ``g_stream[3].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 12%
   * - setup
     - 371.2
     - ``rst_n``
     - ``g_stream[3].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 12%
   * - setup
     - 378.7
     - ``rst_n``
     - ``g_stream[0].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 12%
   * - setup
     - 378.7
     - ``rst_n``
     - ``g_stream[0].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 12%
   * - setup
     - 391.2
     - ``rst_n``
     - ``rst_ingest[0]$_DFF_P_``
     - 0.0
     - 
     - 12%
   * - setup
     - 396.0
     - ``rst_n``
     - ``rst_ingest[2]$_DFF_P_``
     - 0.0
     - 
     - 12%
   * - setup
     - 402.0
     - ``rst_n``
     - ``rst_transmit$_DFF_P_``
     - 0.0
     - 
     - 31%
   * - setup
     - 404.7
     - ``rst_n``
     - ``g_stream[2].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 12%
   * - hold
     - 17.3
     - ``g_stream[2].u_pgroup.raw_wr0[133]$_DFF_P_``
     - ``g_stream[2].u_pgroup.word_index[6]$_DFFE_PP_``
     - 304.4
     - 347.0
     - 1%
   * - hold
     - 18.4
     - ``g_stream[1].u_pgroup.bank_beats[1][1]$_DFF_P_``
     - ``g_stream[1].u_pgroup.bank_beats[0][0]$_DFF_P_``
     - 313.4
     - 362.3
     - 0%
   * - hold
     - 19.1
     - ``u_bridge.cmd_wdata[17]$_DFFE_PP_``
     - ``u_bridge.cmd_wdata[16]$_DFFE_PP_``
     - 304.2
     - 352.0
     - 0%
   * - hold
     - 19.2
     - ``g_enc[2].u_enc.phase[1]$_DFFE_PP_``
     - ``g_enc[2].u_enc.edge2_negative$_DFF_P_``
     - 328.3
     - 378.3
     - 0%
   * - hold
     - 19.5
     - ``g_enc[1].u_enc.u_line_store.offset[1]$_DFFE_PP_``
     - ``g_enc[1].u_enc.edge2_comp[1]$_DFF_P_``
     - 315.7
     - 364.3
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
     - 443.6
     - ``rst_n``
     - ``g_stream[1].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 15%
   * - setup
     - 445.6
     - ``rst_n``
     - ``g_stream[3].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 15%
   * - setup
     - 445.6
     - ``rst_n``
     - ``g_stream[3].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 15%
   * - setup
     - 448.2
     - ``rst_n``
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 15%
   * - setup
     - 451.8
     - ``rst_n``
     - ``g_stream[0].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 15%
   * - setup
     - 451.8
     - ``rst_n``
     - ``g_stream[0].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 15%
   * - setup
     - 464.6
     - ``rst_n``
     - ``rst_transmit$_DFF_P_``
     - 0.0
     - 
     - 39%
   * - setup
     - 464.8
     - ``rst_n``
     - ``rst_ingest[0]$_DFF_P_``
     - 0.0
     - 
     - 16%
   * - setup
     - 469.7
     - ``rst_n``
     - ``rst_ingest[2]$_DFF_P_``
     - 0.0
     - 
     - 16%
   * - setup
     - 472.9
     - ``rst_n``
     - ``g_stream[2].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 16%
   * - hold
     - 9.4
     - ``g_stream[2].u_pgroup.raw_wr0[133]$_DFF_P_``
     - ``g_stream[2].u_pgroup.word_index[6]$_DFFE_PP_``
     - 231.2
     - 263.3
     - 1%
   * - hold
     - 10.7
     - ``g_stream[0].u_ingest.regs_snapshot[208]$_DFF_P_``
     - ``g_stream[0].u_ingest.bank_held[468]$_DFF_P_``
     - 225.4
     - 286.1
     - 1%
   * - hold
     - 10.8
     - ``g_enc[2].u_enc.phase[1]$_DFFE_PP_``
     - ``g_enc[2].u_enc.edge2_negative$_DFF_P_``
     - 253.0
     - 290.8
     - 0%
   * - hold
     - 11.0
     - ``g_enc[3].u_enc.g_budget[1].u_budget_queue.entry[0][1]$_DFFE_PP_``
     - ``g_enc[3].u_enc.g_budget[1].u_budget_queue.entry[0][18]$_DFFE_PP_``
     - 220.5
     - 250.9
     - 0%
   * - hold
     - 11.0
     - ``g_enc[1].u_enc.u_line_store.offset[1]$_DFFE_PP_``
     - ``g_enc[1].u_enc.edge2_comp[1]$_DFF_P_``
     - 242.2
     - 278.8
     - 0%

