.. Written by scripts/worst_paths.py from sign-off run s10; do not edit.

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
     - 11.7
     - ``g_stream[0].u_ingest.load_pending[0]$_DFF_P_``
     - ``g_enc[0].u_enc.head_half_last$_DFF_P_``
     - 537.0
     - 479.4
     - 15%
   * - setup
     - 17.7
     - ``ptp_time[54]``
     - ``u_shaper.ptp[54]$_DFF_P_``
     - 531.3
     - 465.0
     - 1%
   * - setup
     - 19.7
     - ``g_stream[3].u_ingest.load_pending[1]$_SDFF_PP0_``
     - ``u_rate_ctrl.dn[5]$_DFF_P_``
     - 532.3
     - 470.4
     - 7%
   * - setup
     - 21.1
     - ``g_stream[0].u_pgroup.beat_abort$_DFF_P_``
     - ``g_stream[0].u_pgroup.packet_last$_DFFE_PP_``
     - 626.5
     - 455.7
     - 6%
   * - setup
     - 21.9
     - ``g_stream[1].u_ingest.line_count[0]$_DFFE_PP_``
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - 544.4
     - 470.4
     - 1%
   * - setup
     - 22.2
     - ``ptp_time[20]``
     - ``u_shaper.ptp[20]$_DFF_P_``
     - 531.3
     - 465.9
     - 0%
   * - setup
     - 22.4
     - ``g_stream[3].u_ingest.load_pending[1]$_SDFF_PP0_``
     - ``g_enc[3].u_enc.restart_wanted_q$_DFF_P_``
     - 532.3
     - 472.7
     - 8%
   * - setup
     - 24.0
     - ``ptp_time[60]``
     - ``u_shaper.ptp[60]$_DFF_P_``
     - 531.3
     - 465.2
     - 1%
   * - setup
     - 24.2
     - ``g_stream[3].u_ingest.beat_count[0]$_DFFE_PP_``
     - ``g_stream[3].u_ingest.last_in_line$_DFFE_PP_``
     - 544.3
     - 473.8
     - 1%
   * - setup
     - 24.4
     - ``g_enc[2].u_enc.recon_y[3]$_DFFE_PP_``
     - ``g_enc[2].u_enc.edge1_magnitude[8]$_DFFE_PP_``
     - 539.7
     - 465.2
     - 1%
   * - hold
     - 26.1
     - ``g_stream[3].u_ingest.count[0]$_DFF_P_``
     - ``g_stream[0].u_ingest.in_data[17]$_DFF_P_``
     - 470.2
     - 547.4
     - 0%
   * - hold
     - 30.6
     - ``g_stream[3].u_ingest.queue_abort_first[1]$_DFFE_PP_``
     - ``g_stream[3].u_ingest.in_frame$_DFF_P_``
     - 469.0
     - 540.0
     - 0%
   * - hold
     - 31.4
     - ``apb_paddr[9]``
     - ``u_bridge.hold_addr[9]$_DFFE_PP_``
     - 84.5
     - 99.7
     - 1%
   * - hold
     - 31.7
     - ``apb_pwdata[2]``
     - ``u_bridge.hold_wdata[2]$_DFFE_PP_``
     - 84.5
     - 99.7
     - 1%
   * - hold
     - 31.8
     - ``apb_pwdata[13]``
     - ``u_bridge.hold_wdata[13]$_DFFE_PP_``
     - 84.5
     - 99.8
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
     - 112.3
     - ``ptp_time[54]``
     - ``u_shaper.ptp[54]$_DFF_P_``
     - 377.3
     - 329.6
     - 1%
   * - setup
     - 113.9
     - ``ptp_time[20]``
     - ``u_shaper.ptp[20]$_DFF_P_``
     - 377.3
     - 330.3
     - 1%
   * - setup
     - 114.7
     - ``ptp_time[60]``
     - ``u_shaper.ptp[60]$_DFF_P_``
     - 377.3
     - 329.8
     - 1%
   * - setup
     - 115.3
     - ``ptp_time[73]``
     - ``u_shaper.ptp[73]$_DFF_P_``
     - 377.3
     - 330.4
     - 1%
   * - setup
     - 115.6
     - ``ptp_time[66]``
     - ``u_shaper.ptp[66]$_DFF_P_``
     - 377.3
     - 330.3
     - 1%
   * - setup
     - 116.5
     - ``ptp_time[71]``
     - ``u_shaper.ptp[71]$_DFF_P_``
     - 377.3
     - 329.4
     - 1%
   * - setup
     - 116.5
     - ``ptp_time[75]``
     - ``u_shaper.ptp[75]$_DFF_P_``
     - 377.3
     - 328.9
     - 1%
   * - setup
     - 116.7
     - ``ptp_time[56]``
     - ``u_shaper.ptp[56]$_DFF_P_``
     - 377.3
     - 329.5
     - 1%
   * - setup
     - 117.0
     - ``ptp_time[74]``
     - ``u_shaper.ptp[74]$_DFF_P_``
     - 377.3
     - 329.5
     - 1%
   * - setup
     - 117.2
     - ``ptp_time[72]``
     - ``u_shaper.ptp[72]$_DFF_P_``
     - 377.3
     - 329.0
     - 1%
   * - hold
     - 15.9
     - ``vid1_tdata[9]``
     - ``g_stream[1].u_ingest.in_data[9]$_DFF_P_``
     - 325.9
     - 393.4
     - 8%
   * - hold
     - 16.3
     - ``g_stream[3].u_ingest.count[0]$_DFF_P_``
     - ``g_stream[0].u_ingest.in_data[17]$_DFF_P_``
     - 337.7
     - 392.8
     - 1%
   * - hold
     - 16.5
     - ``apb_paddr[9]``
     - ``u_bridge.hold_addr[9]$_DFFE_PP_``
     - 58.9
     - 68.9
     - 2%
   * - hold
     - 16.6
     - ``apb_pwdata[2]``
     - ``u_bridge.hold_wdata[2]$_DFFE_PP_``
     - 58.9
     - 68.8
     - 2%
   * - hold
     - 16.7
     - ``apb_pwdata[7]``
     - ``u_bridge.hold_wdata[7]$_DFFE_PP_``
     - 58.9
     - 69.3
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
     - 159.8
     - ``ptp_time[20]``
     - ``u_shaper.ptp[20]$_DFF_P_``
     - 289.4
     - 253.3
     - 1%
   * - setup
     - 160.0
     - ``ptp_time[54]``
     - ``u_shaper.ptp[54]$_DFF_P_``
     - 289.4
     - 252.7
     - 2%
   * - setup
     - 161.0
     - ``ptp_time[74]``
     - ``u_shaper.ptp[74]$_DFF_P_``
     - 289.4
     - 252.6
     - 2%
   * - setup
     - 161.1
     - ``ptp_time[75]``
     - ``u_shaper.ptp[75]$_DFF_P_``
     - 289.4
     - 252.1
     - 2%
   * - setup
     - 161.6
     - ``ptp_time[61]``
     - ``u_shaper.ptp[61]$_DFF_P_``
     - 289.4
     - 252.2
     - 2%
   * - setup
     - 161.7
     - ``ptp_time[72]``
     - ``u_shaper.ptp[72]$_DFF_P_``
     - 289.4
     - 252.3
     - 2%
   * - setup
     - 161.8
     - ``ptp_time[73]``
     - ``u_shaper.ptp[73]$_DFF_P_``
     - 289.4
     - 253.4
     - 2%
   * - setup
     - 161.9
     - ``ptp_time[60]``
     - ``u_shaper.ptp[60]$_DFF_P_``
     - 289.4
     - 252.9
     - 2%
   * - setup
     - 162.3
     - ``ptp_time[70]``
     - ``u_shaper.ptp[70]$_DFF_P_``
     - 289.4
     - 247.6
     - 3%
   * - setup
     - 162.3
     - ``ptp_time[78]``
     - ``u_shaper.ptp[78]$_DFF_P_``
     - 289.4
     - 252.2
     - 2%
   * - hold
     - 4.2
     - ``vid1_tdata[9]``
     - ``g_stream[1].u_ingest.in_data[9]$_DFF_P_``
     - 251.2
     - 304.2
     - 11%
   * - hold
     - 5.9
     - ``vid1_tdata[33]``
     - ``g_stream[1].u_ingest.in_data[33]$_DFF_P_``
     - 251.2
     - 304.1
     - 11%
   * - hold
     - 7.5
     - ``g_stream[1].u_ingest.shadow_line_last[8]$_DFF_P_``
     - ``g_stream[1].u_ingest.shadow_line_last[11]$_DFF_P_``
     - 257.1
     - 300.8
     - 0%
   * - hold
     - 7.5
     - ``g_stream[3].u_ingest.count[0]$_DFF_P_``
     - ``g_stream[0].u_ingest.in_data[17]$_DFF_P_``
     - 261.5
     - 303.5
     - 1%
   * - hold
     - 8.6
     - ``vid3_tdata[20]``
     - ``g_stream[3].u_ingest.in_data[20]$_DFF_P_``
     - 251.2
     - 306.6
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
     - 180.3
     - ``rst_n``
     - ``g_stream[2].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 9%
   * - setup
     - 180.4
     - ``rst_n``
     - ``g_stream[2].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 9%
   * - setup
     - 244.4
     - ``rst_n``
     - ``g_stream[0].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 11%
   * - setup
     - 251.4
     - ``rst_n``
     - ``g_stream[0].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 11%
   * - setup
     - 264.1
     - ``rst_n``
     - ``g_stream[3].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 11%
   * - setup
     - 266.9
     - ``prst_n``
     - ``u_bridge.cmd_wdata[18]$_DFFE_PP_``
     - 0.0
     - 
     - 3%
   * - setup
     - 268.6
     - ``prst_n``
     - ``u_bridge.cmd_wdata[31]$_DFFE_PP_``
     - 0.0
     - 
     - 4%
   * - setup
     - 269.2
     - ``rst_n``
     - ``g_stream[3].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 11%
   * - setup
     - 278.9
     - ``prst_n``
     - ``u_bridge.cmd_wdata[26]$_DFFE_PP_``
     - 0.0
     - 
     - 4%
   * - setup
     - 280.2
     - ``prst_n``
     - ``u_bridge.cmd_wdata[21]$_DFFE_PP_``
     - 0.0
     - 
     - 4%
   * - hold
     - 26.1
     - ``g_stream[3].u_ingest.count[0]$_DFF_P_``
     - ``g_stream[0].u_ingest.in_data[17]$_DFF_P_``
     - 470.2
     - 547.4
     - 0%
   * - hold
     - 30.6
     - ``g_stream[3].u_ingest.queue_abort_first[1]$_DFFE_PP_``
     - ``g_stream[3].u_ingest.in_frame$_DFF_P_``
     - 469.0
     - 540.0
     - 0%
   * - hold
     - 33.0
     - ``g_enc[3].u_enc.u_chunk_fifo.entry[0][16]$_DFFE_PP_``
     - ``g_enc[3].u_enc.u_chunk_fifo.entry[0][10]$_DFFE_PP_``
     - 473.0
     - 547.4
     - 0%
   * - hold
     - 33.4
     - ``g_enc[2].u_enc.u_packer.bytes[0][6]$_DFFE_PP_``
     - ``g_enc[2].u_enc.u_packer.bytes[0][14]$_DFFE_PP_``
     - 457.3
     - 532.5
     - 0%
   * - hold
     - 33.9
     - ``g_stream[2].u_pgroup.beat_data[11]$_DFF_P_``
     - ``g_stream[2].u_pgroup.beat_data[25]$_DFF_P_``
     - 484.0
     - 551.4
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
     - 336.7
     - ``rst_n``
     - ``g_stream[2].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 13%
   * - setup
     - 336.8
     - ``rst_n``
     - ``g_stream[2].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 13%
   * - setup
     - 376.0
     - ``rst_n``
     - ``g_stream[0].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 15%
   * - setup
     - 381.8
     - ``rst_n``
     - ``g_stream[0].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 15%
   * - setup
     - 392.3
     - ``rst_n``
     - ``g_stream[3].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 16%
   * - setup
     - 393.5
     - ``rst_n``
     - ``g_stream[3].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 16%
   * - setup
     - 410.3
     - ``rst_n``
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 17%
   * - setup
     - 411.3
     - ``rst_n``
     - ``g_stream[1].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 17%
   * - setup
     - 412.3
     - ``prst_n``
     - ``u_bridge.cmd_wdata[18]$_DFFE_PP_``
     - 0.0
     - 
     - 5%
   * - setup
     - 412.8
     - ``prst_n``
     - ``u_bridge.cmd_wdata[31]$_DFFE_PP_``
     - 0.0
     - 
     - 6%
   * - hold
     - 16.3
     - ``g_stream[3].u_ingest.count[0]$_DFF_P_``
     - ``g_stream[0].u_ingest.in_data[17]$_DFF_P_``
     - 337.7
     - 392.8
     - 1%
   * - hold
     - 17.3
     - ``g_stream[3].u_ingest.queue_abort_first[1]$_DFFE_PP_``
     - ``g_stream[3].u_ingest.in_frame$_DFF_P_``
     - 336.5
     - 387.5
     - 0%
   * - hold
     - 18.7
     - ``g_enc[2].u_enc.u_packer.bytes[0][6]$_DFFE_PP_``
     - ``g_enc[2].u_enc.u_packer.bytes[0][14]$_DFFE_PP_``
     - 325.9
     - 379.5
     - 0%
   * - hold
     - 19.1
     - ``g_stream[0].u_pgroup.remaining[0]$_DFFE_PP_``
     - ``g_stream[0].u_pgroup.remaining[1]$_DFFE_PP_``
     - 332.0
     - 383.4
     - 0%
   * - hold
     - 19.1
     - ``g_stream[1].u_ingest.shadow_line_last[8]$_DFF_P_``
     - ``g_stream[1].u_ingest.shadow_line_last[11]$_DFF_P_``
     - 332.2
     - 389.1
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
     - 417.4
     - ``rst_n``
     - ``g_stream[2].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 17%
   * - setup
     - 417.4
     - ``rst_n``
     - ``g_stream[2].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 17%
   * - setup
     - 449.2
     - ``rst_n``
     - ``g_stream[0].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 20%
   * - setup
     - 454.7
     - ``rst_n``
     - ``g_stream[0].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 20%
   * - setup
     - 461.2
     - ``rst_n``
     - ``g_stream[3].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 20%
   * - setup
     - 462.4
     - ``rst_n``
     - ``g_stream[3].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 20%
   * - setup
     - 471.5
     - ``rst_n``
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - 0.0
     - 
     - 22%
   * - setup
     - 472.6
     - ``rst_n``
     - ``g_stream[1].u_ingest.vid_tready$_DFF_P_``
     - 0.0
     - 
     - 22%
   * - setup
     - 482.9
     - ``rst_n``
     - ``rst_ingest[0]$_DFF_P_``
     - 0.0
     - 
     - 22%
   * - setup
     - 483.4
     - ``rst_n``
     - ``rst_ingest[3]$_DFF_P_``
     - 0.0
     - 
     - 22%
   * - hold
     - 7.5
     - ``g_stream[1].u_ingest.shadow_line_last[8]$_DFF_P_``
     - ``g_stream[1].u_ingest.shadow_line_last[11]$_DFF_P_``
     - 257.1
     - 300.8
     - 0%
   * - hold
     - 7.5
     - ``g_stream[3].u_ingest.count[0]$_DFF_P_``
     - ``g_stream[0].u_ingest.in_data[17]$_DFF_P_``
     - 261.5
     - 303.5
     - 1%
   * - hold
     - 8.6
     - ``g_stream[3].u_ingest.queue_abort_first[1]$_DFFE_PP_``
     - ``g_stream[3].u_ingest.in_frame$_DFF_P_``
     - 260.2
     - 299.4
     - 0%
   * - hold
     - 8.8
     - ``g_stream[1].u_ingest.ready$_DFF_P_``
     - ``g_stream[1].u_ingest.vid_tready$_DFF_P_``
     - 261.4
     - 304.3
     - 0%
   * - hold
     - 9.1
     - ``g_stream[3].u_pbuf.g_bank[2].u_bank.wdata_q[26]$_DFFE_PP_``
     - ``g_stream[3].u_pbuf.g_bank[2].u_bank.wdata_q[28]$_DFFE_PP_``
     - 245.0
     - 291.0
     - 0%

