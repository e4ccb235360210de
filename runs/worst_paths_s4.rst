.. Written by scripts/worst_paths.py from sign-off run s4; do not edit.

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
     - 4.9
     - ``ptp_time[73]``
     - ``u_shaper.ptp[73]$_DFF_P_``
     - 478.5
     - 415.5
     - 2%
   * - setup
     - 7.3
     - ``ptp_time[72]``
     - ``u_shaper.ptp[72]$_DFF_P_``
     - 478.5
     - 415.5
     - 1%
   * - setup
     - 9.2
     - ``ptp_time[71]``
     - ``u_shaper.ptp[71]$_DFF_P_``
     - 478.5
     - 415.5
     - 1%
   * - setup
     - 9.7
     - ``ptp_time[60]``
     - ``u_shaper.ptp[60]$_DFF_P_``
     - 478.5
     - 420.7
     - 1%
   * - setup
     - 9.7
     - ``ptp_time[61]``
     - ``u_shaper.ptp[61]$_DFF_P_``
     - 478.5
     - 421.1
     - 1%
   * - setup
     - 9.9
     - ``vid2_tdata[25]``
     - ``g_stream[2].u_ingest.in_data[25]$_DFF_P_``
     - 478.5
     - 436.1
     - 13%
   * - setup
     - 10.2
     - ``ptp_time[59]``
     - ``u_shaper.ptp[59]$_DFF_P_``
     - 478.5
     - 421.1
     - 1%
   * - setup
     - 10.5
     - ``ptp_time[54]``
     - ``u_shaper.ptp[54]$_DFF_P_``
     - 478.5
     - 420.8
     - 1%
   * - setup
     - 11.2
     - ``ptp_time[76]``
     - ``u_shaper.ptp[76]$_DFF_P_``
     - 478.5
     - 415.5
     - 1%
   * - setup
     - 11.3
     - ``vid3_tdata[4]``
     - ``g_stream[3].u_ingest.in_data[4]$_DFF_P_``
     - 478.5
     - 436.2
     - 13%
   * - hold
     - 19.8
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[116]$_DFF_P_``
     - 268.4
     - 469.8
     - 0%
   * - hold
     - 19.9
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[90]$_DFF_P_``
     - 268.4
     - 469.8
     - 0%
   * - hold
     - 20.0
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[89]$_DFF_P_``
     - 268.4
     - 469.7
     - 0%
   * - hold
     - 20.0
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[108]$_DFF_P_``
     - 268.4
     - 469.2
     - 0%
   * - hold
     - 20.1
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[94]$_DFF_P_``
     - 268.4
     - 469.4
     - 0%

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
     - 106.2
     - ``ptp_time[41]``
     - ``u_shaper.ptp[41]$_DFF_P_``
     - 334.3
     - 292.6
     - 6%
   * - setup
     - 107.5
     - ``ptp_time[73]``
     - ``u_shaper.ptp[73]$_DFF_P_``
     - 334.3
     - 292.3
     - 3%
   * - setup
     - 109.3
     - ``ptp_time[43]``
     - ``u_shaper.ptp[43]$_DFF_P_``
     - 334.3
     - 292.4
     - 6%
   * - setup
     - 109.6
     - ``ptp_time[9]``
     - ``u_shaper.ptp[9]$_DFF_P_``
     - 334.3
     - 294.5
     - 8%
   * - setup
     - 109.7
     - ``ptp_time[44]``
     - ``u_shaper.ptp[44]$_DFF_P_``
     - 334.3
     - 292.5
     - 5%
   * - setup
     - 109.9
     - ``ptp_time[72]``
     - ``u_shaper.ptp[72]$_DFF_P_``
     - 334.3
     - 292.3
     - 2%
   * - setup
     - 110.6
     - ``ptp_time[60]``
     - ``u_shaper.ptp[60]$_DFF_P_``
     - 334.3
     - 296.2
     - 1%
   * - setup
     - 110.8
     - ``ptp_time[71]``
     - ``u_shaper.ptp[71]$_DFF_P_``
     - 334.3
     - 292.2
     - 2%
   * - setup
     - 110.9
     - ``ptp_time[19]``
     - ``u_shaper.ptp[19]$_DFF_P_``
     - 334.3
     - 296.0
     - 5%
   * - setup
     - 110.9
     - ``ptp_time[20]``
     - ``u_shaper.ptp[20]$_DFF_P_``
     - 334.3
     - 296.3
     - 4%
   * - hold
     - 15.8
     - ``apb_pwdata[31]``
     - ``u_bridge.hold_wdata[31]$_DFFE_PP_``
     - 65.3
     - 75.7
     - 4%
   * - hold
     - 18.0
     - ``apb_pwdata[8]``
     - ``u_bridge.hold_wdata[8]$_DFFE_PP_``
     - 65.3
     - 75.7
     - 2%
   * - hold
     - 18.4
     - ``apb_pwdata[26]``
     - ``u_bridge.hold_wdata[26]$_DFFE_PP_``
     - 65.3
     - 76.3
     - 3%
   * - hold
     - 18.4
     - ``g_enc[1].u_enc.g_budget[1].u_budget_queue.entry[0][13]$_DFFE_PP_``
     - ``g_enc[1].u_enc.g_budget[1].u_budget_queue.entry[0][17]$_DFFE_PP_``
     - 284.7
     - 325.9
     - 0%
   * - hold
     - 18.8
     - ``apb_pwdata[27]``
     - ``u_bridge.hold_wdata[27]$_DFFE_PP_``
     - 65.3
     - 75.7
     - 3%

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
     - 155.1
     - ``ptp_time[73]``
     - ``u_shaper.ptp[73]$_DFF_P_``
     - 254.5
     - 222.4
     - 4%
   * - setup
     - 155.4
     - ``ptp_time[41]``
     - ``u_shaper.ptp[41]$_DFF_P_``
     - 254.5
     - 220.9
     - 8%
   * - setup
     - 157.3
     - ``ptp_time[43]``
     - ``u_shaper.ptp[43]$_DFF_P_``
     - 254.5
     - 220.8
     - 8%
   * - setup
     - 158.0
     - ``ptp_time[72]``
     - ``u_shaper.ptp[72]$_DFF_P_``
     - 254.5
     - 222.4
     - 3%
   * - setup
     - 158.0
     - ``ptp_time[71]``
     - ``u_shaper.ptp[71]$_DFF_P_``
     - 254.5
     - 222.4
     - 3%
   * - setup
     - 158.3
     - ``ptp_time[44]``
     - ``u_shaper.ptp[44]$_DFF_P_``
     - 254.5
     - 220.8
     - 7%
   * - setup
     - 158.7
     - ``ptp_time[76]``
     - ``u_shaper.ptp[76]$_DFF_P_``
     - 254.5
     - 222.4
     - 3%
   * - setup
     - 159.0
     - ``ptp_time[52]``
     - ``u_shaper.ptp[52]$_DFF_P_``
     - 254.5
     - 222.6
     - 4%
   * - setup
     - 159.3
     - ``ptp_time[19]``
     - ``u_shaper.ptp[19]$_DFF_P_``
     - 254.5
     - 225.3
     - 7%
   * - setup
     - 159.5
     - ``ptp_time[79]``
     - ``u_shaper.ptp[79]$_DFF_P_``
     - 254.5
     - 226.0
     - 3%
   * - hold
     - 9.4
     - ``apb_pwdata[31]``
     - ``u_bridge.hold_wdata[31]$_DFFE_PP_``
     - 48.6
     - 55.9
     - 6%
   * - hold
     - 10.8
     - ``apb_pwdata[8]``
     - ``u_bridge.hold_wdata[8]$_DFFE_PP_``
     - 48.6
     - 56.0
     - 3%
   * - hold
     - 10.9
     - ``apb_pwdata[26]``
     - ``u_bridge.hold_wdata[26]$_DFFE_PP_``
     - 48.6
     - 56.5
     - 4%
   * - hold
     - 11.1
     - ``g_stream[0].u_coded.cod_wr[134]$_DFF_P_``
     - ``g_stream[0].u_coded.commit_stage1[9]$_DFF_P_``
     - 219.1
     - 251.7
     - 0%
   * - hold
     - 11.1
     - ``g_enc[1].u_enc.phase[0]$_DFFE_PP_``
     - ``g_enc[1].u_enc.edge1_step[0]$_DFF_P_``
     - 231.7
     - 263.6
     - 0%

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
     - 95.7
     - ``prst_n``
     - ``u_bridge.hold_addr[6]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 97.3
     - ``prst_n``
     - ``u_bridge.hold_addr[9]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 98.6
     - ``prst_n``
     - ``u_bridge.hold_addr[13]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 98.7
     - ``prst_n``
     - ``u_bridge.hold_addr[3]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 98.7
     - ``prst_n``
     - ``u_bridge.hold_addr[12]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 98.8
     - ``prst_n``
     - ``u_bridge.hold_wdata[0]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 98.9
     - ``prst_n``
     - ``u_bridge.hold_addr[11]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 99.0
     - ``prst_n``
     - ``u_bridge.hold_addr[10]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 99.1
     - ``prst_n``
     - ``u_bridge.hold_wdata[10]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 99.4
     - ``prst_n``
     - ``u_bridge.hold_wdata[7]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - hold
     - 19.8
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[116]$_DFF_P_``
     - 268.4
     - 469.8
     - 0%
   * - hold
     - 19.9
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[90]$_DFF_P_``
     - 268.4
     - 469.8
     - 0%
   * - hold
     - 20.0
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[89]$_DFF_P_``
     - 268.4
     - 469.7
     - 0%
   * - hold
     - 20.0
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[108]$_DFF_P_``
     - 268.4
     - 469.2
     - 0%
   * - hold
     - 20.1
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.u_macro``
     - ``g_stream[0].u_pbuf.g_bank[1].u_bank.rdata[94]$_DFF_P_``
     - 268.4
     - 469.4
     - 0%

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
     - 298.5
     - ``prst_n``
     - ``u_bridge.hold_addr[6]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 299.0
     - ``prst_n``
     - ``u_bridge.hold_addr[9]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 299.9
     - ``prst_n``
     - ``u_bridge.hold_addr[3]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 299.9
     - ``prst_n``
     - ``u_bridge.hold_addr[13]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 300.0
     - ``prst_n``
     - ``u_bridge.hold_addr[12]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 300.2
     - ``prst_n``
     - ``u_bridge.hold_addr[11]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 300.2
     - ``prst_n``
     - ``u_bridge.hold_wdata[0]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 300.2
     - ``prst_n``
     - ``u_bridge.hold_addr[10]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 300.4
     - ``prst_n``
     - ``u_bridge.hold_wdata[10]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 300.8
     - ``prst_n``
     - ``u_bridge.hold_wdata[7]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - hold
     - 18.4
     - ``g_enc[1].u_enc.g_budget[1].u_budget_queue.entry[0][13]$_DFFE_PP_``
     - ``g_enc[1].u_enc.g_budget[1].u_budget_queue.entry[0][17]$_DFFE_PP_``
     - 284.7
     - 325.9
     - 0%
   * - hold
     - 18.9
     - ``g_enc[1].u_enc.g_budget[0].u_budget_queue.entry[0][13]$_DFFE_PP_``
     - ``g_enc[1].u_enc.g_budget[0].u_budget_queue.entry[0][14]$_DFFE_PP_``
     - 289.7
     - 331.5
     - 0%
   * - hold
     - 19.0
     - ``g_stream[2].u_pgroup.beat_data[12]$_DFF_P_``
     - ``g_stream[2].u_pgroup.beat_data[14]$_DFF_P_``
     - 310.9
     - 347.7
     - 0%
   * - hold
     - 20.1
     - ``g_stream[0].u_coded.cod_wr[134]$_DFF_P_``
     - ``g_stream[0].u_coded.commit_stage1[9]$_DFF_P_``
     - 290.8
     - 335.0
     - 0%
   * - hold
     - 20.3
     - ``g_enc[1].u_enc.phase[0]$_DFFE_PP_``
     - ``g_enc[1].u_enc.edge1_step[0]$_DFF_P_``
     - 306.2
     - 348.7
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
     - 409.5
     - ``prst_n``
     - ``u_bridge.hold_addr[9]$_DFFE_PP_``
     - 0.0
     - 
     - 8%
   * - setup
     - 409.7
     - ``prst_n``
     - ``u_bridge.hold_addr[6]$_DFFE_PP_``
     - 0.0
     - 
     - 7%
   * - setup
     - 410.2
     - ``prst_n``
     - ``u_bridge.hold_addr[3]$_DFFE_PP_``
     - 0.0
     - 
     - 8%
   * - setup
     - 410.2
     - ``prst_n``
     - ``u_bridge.hold_addr[13]$_DFFE_PP_``
     - 0.0
     - 
     - 8%
   * - setup
     - 410.3
     - ``prst_n``
     - ``u_bridge.hold_addr[12]$_DFFE_PP_``
     - 0.0
     - 
     - 8%
   * - setup
     - 410.5
     - ``prst_n``
     - ``u_bridge.hold_addr[10]$_DFFE_PP_``
     - 0.0
     - 
     - 8%
   * - setup
     - 410.5
     - ``prst_n``
     - ``u_bridge.hold_addr[11]$_DFFE_PP_``
     - 0.0
     - 
     - 8%
   * - setup
     - 410.6
     - ``prst_n``
     - ``u_bridge.hold_wdata[0]$_DFFE_PP_``
     - 0.0
     - 
     - 8%
   * - setup
     - 410.8
     - ``prst_n``
     - ``u_bridge.hold_wdata[10]$_DFFE_PP_``
     - 0.0
     - 
     - 8%
   * - setup
     - 411.1
     - ``prst_n``
     - ``u_bridge.hold_wdata[7]$_DFFE_PP_``
     - 0.0
     - 
     - 8%
   * - hold
     - 11.1
     - ``g_stream[0].u_coded.cod_wr[134]$_DFF_P_``
     - ``g_stream[0].u_coded.commit_stage1[9]$_DFF_P_``
     - 219.1
     - 251.7
     - 0%
   * - hold
     - 11.1
     - ``g_enc[1].u_enc.phase[0]$_DFFE_PP_``
     - ``g_enc[1].u_enc.edge1_step[0]$_DFF_P_``
     - 231.7
     - 263.6
     - 0%
   * - hold
     - 11.1
     - ``g_enc[1].u_enc.g_budget[1].u_budget_queue.entry[0][13]$_DFFE_PP_``
     - ``g_enc[1].u_enc.g_budget[1].u_budget_queue.entry[0][17]$_DFFE_PP_``
     - 212.9
     - 243.2
     - 0%
   * - hold
     - 11.4
     - ``scan_in[15]``
     - ``u_bridge.irq$_DFF_P_``
     - 48.6
     - 56.8
     - 1%
   * - hold
     - 11.4
     - ``u_rate_ctrl.g_encoder[1].in_word[13]$_DFF_P_``
     - ``u_rate_ctrl.dn[66]$_DFF_P_``
     - 208.1
     - 238.5
     - 1%

