// Elblag-VTX video sender

module elblag_vtx
  import vtx_pkg::*;
#(
  parameter int NUM_ENCODERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic prst_n,

  input  logic [39:0] vid0_tdata,
  input  logic [1:0] vid0_tuser,
  input  logic vid0_tvalid,
  output logic vid0_tready,
  input  logic [39:0] vid1_tdata,
  input  logic [1:0] vid1_tuser,
  input  logic vid1_tvalid,
  output logic vid1_tready,
  input  logic [39:0] vid2_tdata,
  input  logic [1:0] vid2_tuser,
  input  logic vid2_tvalid,
  output logic vid2_tready,
  input  logic [39:0] vid3_tdata,
  input  logic [1:0] vid3_tuser,
  input  logic vid3_tvalid,
  output logic vid3_tready,

  output logic [63:0] mac_tdata,
  output logic [7:0] mac_tkeep,
  output logic mac_tlast,
  output logic mac_tvalid,
  input  logic mac_tready,

  input  logic [79:0] ptp_time,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int VBUS_BITS = $bits(vbus_t);
  localparam int CBUS_BITS = $bits(cbus_t);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Main reset synchronizer
  logic rst_n_sync;
  logic rst_root;

  vtx_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_sync)
  );

  assign rst_root = ~rst_n_sync;

  // Reset fanout, one register per unit at equal depth
  logic [3:0] rst_ingest;
  logic [3:0] rst_path;
  logic [3:0] rst_pgroup;
  logic [3:0] rst_coded;
  logic [3:0] rst_pbuf;
  logic [NUM_ENCODERS-1:0] rst_enc;
  logic rst_rate;
  logic rst_regs;
  logic rst_transmit;
  logic rst_shaper;

  always_ff @(posedge clk) begin
    rst_ingest <= {4{rst_root}};
    rst_path <= {4{rst_root}};
    rst_pgroup <= {4{rst_root}};
    rst_coded <= {4{rst_root}};
    rst_pbuf <= {4{rst_root}};
    rst_enc <= {NUM_ENCODERS{rst_root}};
    rst_rate <= rst_root;
    rst_regs <= rst_root;
    rst_transmit <= rst_root;
    rst_shaper <= rst_root;
  end

  // Video ports as arrays
  logic [39:0] vid_tdata [4];
  logic [1:0] vid_tuser [4];
  logic [3:0] vid_tvalid;
  logic [3:0] vid_tready;

  assign vid_tdata[0] = vid0_tdata;
  assign vid_tdata[1] = vid1_tdata;
  assign vid_tdata[2] = vid2_tdata;
  assign vid_tdata[3] = vid3_tdata;
  assign vid_tuser[0] = vid0_tuser;
  assign vid_tuser[1] = vid1_tuser;
  assign vid_tuser[2] = vid2_tuser;
  assign vid_tuser[3] = vid3_tuser;
  assign vid_tvalid = {vid3_tvalid, vid2_tvalid, vid1_tvalid, vid0_tvalid};
  assign vid0_tready = vid_tready[0];
  assign vid1_tready = vid_tready[1];
  assign vid2_tready = vid_tready[2];
  assign vid3_tready = vid_tready[3];

  // Registers and APB bridge
  logic cmd_valid;
  logic cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic cmd_done;
  logic [31:0] cmd_rdata;
  logic cmd_error;
  logic core_irq;
  stream_regs_t regs_cfg [4];
  logic [3:0] mode_written;
  logic [3:0] overflow;
  logic [3:0] marker_error;
  logic [3:0] cut_short;
  logic raw_lat_valid;
  logic [3:0] raw_lat;
  logic rate_lat_valid;
  logic [3:0] rate_lat;
  logic [31:0] seq [4];
  win_req_t budget_req;
  win_rsp_t budget_rsp;
  win_req_t template_req;
  win_rsp_t template_rsp;

  vtx_apb_bridge u_bridge (
    .pclk(pclk),
    .prst_n(prst_n),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .clk(clk),
    .rst(rst_regs),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_done(cmd_done),
    .cmd_rdata(cmd_rdata),
    .cmd_error(cmd_error),
    .core_irq(core_irq)
  );

  vtx_regs #(
    .NUM_ENCODERS(NUM_ENCODERS)
  ) u_regs (
    .clk(clk),
    .rst(rst_regs),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_done(cmd_done),
    .cmd_rdata(cmd_rdata),
    .cmd_error(cmd_error),
    .regs_cfg(regs_cfg),
    .mode_written(mode_written),
    .overflow(overflow),
    .marker_error(marker_error),
    .cut_short(cut_short),
    .raw_lat_valid(raw_lat_valid),
    .raw_lat(raw_lat),
    .rate_lat_valid(rate_lat_valid),
    .rate_lat(rate_lat),
    .seq(seq),
    .irq(core_irq),
    .budget_req(budget_req),
    .budget_rsp(budget_rsp),
    .template_req(template_req),
    .template_rsp(template_rsp)
  );

  // Per-stream settings banks and encoder links
  frame_cfg_t [1:0] cfg_bank [4];
  frame_cfg_t [3:0][1:0] cfg_all;
  frame_cfg_t cfg_shaper [4][2];

  logic [NUM_ENCODERS-1:0] enc_in_valid;
  logic [NUM_ENCODERS-1:0] enc_in_ready;
  vbus_t enc_in_beat [NUM_ENCODERS];
  logic [NUM_ENCODERS-1:0] enc_out_valid;
  logic [NUM_ENCODERS-1:0] enc_out_ready;
  cword_t enc_out [NUM_ENCODERS];
  logic [NUM_ENCODERS-1:0] enc_idle;
  logic [NUM_ENCODERS-1:0] enc_lat_valid;
  logic [3:0] enc_lat [NUM_ENCODERS];
  logic [NUM_ENCODERS-1:0] up_valid;
  uplink_t up [NUM_ENCODERS];
  logic [NUM_ENCODERS-1:0] dn_valid;
  downlink_t dn [NUM_ENCODERS];

  logic [3:0] pbuf_lat_valid;
  logic [3:0] pbuf_lat [4];

  pbcommit_t head [4];
  logic [3:0] late_mark;
  logic [4:0] late_number [4];
  logic [3:0] head_take;
  logic [3:0] settings_done;
  logic settings_parity;
  logic [4:0] chain_valid;
  logic [4:0] chain_ready;
  logic [135:0] chain_data [5];

  for (genvar s = 0; s < 4; s++) begin : g_stream
    localparam int K = stream_encoders(NUM_ENCODERS, s);

    // Ingest
    logic bus_valid;
    logic bus_ready;
    vbus_t bus;
    logic idle_q;
    logic [1:0] release_q;
    logic [1:0] dropped_q;
    logic refused;

    vtx_ingest #(
      .STREAM(s),
      .STREAM_ENCODERS(K)
    ) u_ingest (
      .clk(clk),
      .rst(rst_ingest[s]),
      .rst_port(rst_root),
      .vid_tdata(vid_tdata[s]),
      .vid_tuser(vid_tuser[s]),
      .vid_tvalid(vid_tvalid[s]),
      .vid_tready(vid_tready[s]),
      .regs_cfg(regs_cfg[s]),
      .mode_written(mode_written[s]),
      .cfg_bank(cfg_bank[s]),
      .bus_valid(bus_valid),
      .bus_ready(bus_ready),
      .bus(bus),
      .idle_in(idle_q),
      .bank_release(release_q),
      .bank_dropped(dropped_q),
      .marker_error(marker_error[s]),
      .cut_short(cut_short[s]),
      .frame_refused(refused)
    );

    assign cfg_all[s] = cfg_bank[s];
    assign cfg_shaper[s][0] = cfg_bank[s][0];
    assign cfg_shaper[s][1] = cfg_bank[s][1];

    // Video bus station beside the tile
    logic a_valid;
    logic a_ready;
    logic [VBUS_BITS-1:0] a_data;
    logic a_idle;
    vbus_t a_beat;

    vtx_bus_station #(
      .WIDTH(VBUS_BITS)
    ) u_vstation_a (
      .clk(clk),
      .rst(rst_path[s]),
      .in_valid(bus_valid),
      .in_ready(bus_ready),
      .in_data(bus),
      .out_valid(a_valid),
      .out_ready(a_ready),
      .out_data(a_data),
      .idle(a_idle)
    );

    assign a_beat = vbus_t'(a_data);

    // Tile tap: compressed beats to the encoders, raw beats on east
    logic coded_beat;
    logic [K-1:0] tap_valid;
    logic [K-1:0] tap_ready;
    logic all_ready;
    logic b_in_valid;
    logic b_in_ready;

    assign coded_beat = cfg_bank[s][a_beat.parity].regs.mode == MODE_CODED;
    assign all_ready = &tap_ready;

    for (genvar j = 0; j < K; j++) begin : g_tap
      assign tap_ready[j] = enc_in_ready[4 * j + s];
      assign tap_valid[j] = a_valid & coded_beat & (a_beat.abort ? all_ready : (a_beat.dest == 2'(j)));
      assign enc_in_valid[4 * j + s] = tap_valid[j];
      assign enc_in_beat[4 * j + s] = a_beat;
    end

    logic dest_ready;

    always_comb begin
      dest_ready = 1'b0;
      for (int j = 0; j < K; j++) begin
        if (a_beat.dest == 2'(j)) begin
          dest_ready = tap_ready[j];
        end
      end
    end

    assign b_in_valid = a_valid & ~coded_beat;
    assign a_ready = coded_beat ? (a_beat.abort ? all_ready : dest_ready) : b_in_ready;

    // Video bus station before the packers
    logic b_valid;
    logic b_ready;
    logic [VBUS_BITS-1:0] b_data;
    logic b_idle;

    vtx_bus_station #(
      .WIDTH(VBUS_BITS)
    ) u_vstation_b (
      .clk(clk),
      .rst(rst_path[s]),
      .in_valid(b_in_valid),
      .in_ready(b_in_ready),
      .in_data(a_data),
      .out_valid(b_valid),
      .out_ready(b_ready),
      .out_data(b_data),
      .idle(b_idle)
    );

    // Coded words merged onto the coded bus
    logic [K-1:0] merge_valid;
    logic [K-1:0] merge_ready;
    cword_t [K-1:0] merge_word;
    logic m_valid;
    logic m_ready;
    cbus_t m_word;
    logic m_idle;
    logic [K-1:0] k_idle;

    for (genvar j = 0; j < K; j++) begin : g_merge
      assign merge_valid[j] = enc_out_valid[4 * j + s];
      assign merge_word[j] = enc_out[4 * j + s];
      assign enc_out_ready[4 * j + s] = merge_ready[j];
      assign k_idle[j] = enc_idle[4 * j + s];
    end

    vtx_coded_merge #(
      .STREAM_ENCODERS(K)
    ) u_merge (
      .clk(clk),
      .rst(rst_path[s]),
      .enc_valid(merge_valid),
      .enc_ready(merge_ready),
      .enc_word(merge_word),
      .out_valid(m_valid),
      .out_ready(m_ready),
      .out_word(m_word),
      .idle(m_idle)
    );

    logic c_valid;
    logic c_ready;
    logic [CBUS_BITS-1:0] c_data;
    logic c_idle;

    vtx_bus_station #(
      .WIDTH(CBUS_BITS)
    ) u_cstation (
      .clk(clk),
      .rst(rst_path[s]),
      .in_valid(m_valid),
      .in_ready(m_ready),
      .in_data(m_word),
      .out_valid(c_valid),
      .out_ready(c_ready),
      .out_data(c_data),
      .idle(c_idle)
    );

    // Packers, each behind its own clock gate
    logic raw_mode;
    logic coded_mode;
    logic pgroup_idle;
    logic coded_idle;
    logic pgroup_clk;
    logic coded_clk;

    assign raw_mode = (cfg_bank[s][0].regs.mode == MODE_RAW) | (cfg_bank[s][1].regs.mode == MODE_RAW);
    assign coded_mode = (cfg_bank[s][0].regs.mode == MODE_CODED) | (cfg_bank[s][1].regs.mode == MODE_CODED);

    vtx_clock_gate u_cg_pgroup (
      .clk(clk),
      .en(rst_pgroup[s] | raw_mode | ~pgroup_idle),
      .test_en(scan_en),
      .gclk(pgroup_clk)
    );

    vtx_clock_gate u_cg_coded (
      .clk(clk),
      .en(rst_coded[s] | coded_mode | ~coded_idle),
      .test_en(scan_en),
      .gclk(coded_clk)
    );

    logic slot_avail;
    logic [2:0] slot_id;
    logic raw_take;
    logic cod_take;
    pbwr_t raw_wr0;
    pbwr_t raw_wr1;
    pbwr_t cod_wr;
    logic [3:0] raw_stamp;
    pbcommit_t raw_commit;
    pbcommit_t cod_commit;
    logic raw_cut_mark;
    logic cod_free;
    logic [2:0] cod_free_slot;
    logic cod_tail_mark;
    logic cod_tail_parity;
    logic raw_overflow;
    logic cod_overflow;
    logic [1:0] raw_dropped;
    logic [1:0] cod_dropped;

    vtx_pgroup_packer u_pgroup (
      .clk(pgroup_clk),
      .rst(rst_pgroup[s]),
      .cfg_bank(cfg_bank[s]),
      .in_valid(b_valid),
      .in_ready(b_ready),
      .in_word(vbus_t'(b_data)),
      .slot_avail(slot_avail),
      .slot_id(slot_id),
      .raw_take(raw_take),
      .raw_wr0(raw_wr0),
      .raw_wr1(raw_wr1),
      .raw_stamp(raw_stamp),
      .commit(raw_commit),
      .cut_mark(raw_cut_mark),
      .overflow(raw_overflow),
      .dropped(raw_dropped),
      .idle(pgroup_idle)
    );

    vtx_coded_packer #(
      .STREAM_ENCODERS(K)
    ) u_coded (
      .clk(coded_clk),
      .rst(rst_coded[s]),
      .cfg_bank(cfg_bank[s]),
      .in_valid(c_valid),
      .in_ready(c_ready),
      .in_word(cbus_t'(c_data)),
      .slot_avail(slot_avail),
      .slot_id(slot_id),
      .cod_take(cod_take),
      .cod_free(cod_free),
      .cod_free_slot(cod_free_slot),
      .cod_wr(cod_wr),
      .commit(cod_commit),
      .tail_mark(cod_tail_mark),
      .tail_parity(cod_tail_parity),
      .overflow(cod_overflow),
      .dropped(cod_dropped),
      .idle(coded_idle)
    );

    assign overflow[s] = raw_overflow | cod_overflow | refused;

    // Packet buffer and its stage of the read chain
    vtx_packet_buffer #(
      .STREAM(s)
    ) u_pbuf (
      .clk(clk),
      .rst(rst_pbuf[s]),
      .raw_wr0(raw_wr0),
      .raw_wr1(raw_wr1),
      .cod_wr(cod_wr),
      .raw_stamp(raw_stamp),
      .slot_avail(slot_avail),
      .slot_id(slot_id),
      .raw_take(raw_take),
      .cod_take(cod_take),
      .cod_free(cod_free),
      .cod_free_slot(cod_free_slot),
      .raw_commit(raw_commit),
      .cod_commit(cod_commit),
      .raw_cut_mark(raw_cut_mark),
      .cod_tail_mark(cod_tail_mark),
      .cod_tail_parity(cod_tail_parity),
      .head(head[s]),
      .head_take(head_take[s]),
      .late_mark(late_mark[s]),
      .late_number(late_number[s]),
      .chain_in_valid(chain_valid[s]),
      .chain_in_ready(chain_ready[s]),
      .chain_in(chain_data[s]),
      .chain_out_valid(chain_valid[s + 1]),
      .chain_out_ready(chain_ready[s + 1]),
      .chain_out(chain_data[s + 1]),
      .raw_lat_valid(pbuf_lat_valid[s]),
      .raw_lat(pbuf_lat[s])
    );

    // Drain status for the mode change, registered once
    always_ff @(posedge clk) begin
      idle_q <= (&k_idle) & a_idle & b_idle & m_idle & c_idle & pgroup_idle & coded_idle;
    end

    // Bank releases back to the ingest, registered once on the way west
    always_ff @(posedge clk) begin
      release_q[0] <= settings_done[s] && !settings_parity;
      release_q[1] <= settings_done[s] && settings_parity;
      dropped_q <= raw_dropped | cod_dropped;
    end

  end

  // Encoders, each behind its own clock gate
  for (genvar e = 0; e < NUM_ENCODERS; e++) begin : g_enc
    localparam int S = e % 4;
    localparam int K = stream_encoders(NUM_ENCODERS, S);
    logic enc_clk;
    logic coded_mode;

    assign coded_mode = (cfg_bank[S][0].regs.mode == MODE_CODED) | (cfg_bank[S][1].regs.mode == MODE_CODED);

    vtx_clock_gate u_cg_enc (
      .clk(clk),
      .en(rst_enc[e] | coded_mode | ~enc_idle[e]),
      .test_en(scan_en),
      .gclk(enc_clk)
    );

    vtx_encoder #(
      .STREAM(S),
      .INDEX(e / 4),
      .STREAM_ENCODERS(K),
      .LINE_RAMS(6 / K)
    ) u_enc (
      .clk(enc_clk),
      .rst(rst_enc[e]),
      .cfg_bank(cfg_bank[S]),
      .in_valid(enc_in_valid[e]),
      .in_ready(enc_in_ready[e]),
      .in_beat(enc_in_beat[e]),
      .up_valid(up_valid[e]),
      .up(up[e]),
      .dn_valid(dn_valid[e]),
      .dn(dn[e]),
      .out_valid(enc_out_valid[e]),
      .out_ready(enc_out_ready[e]),
      .out(enc_out[e]),
      .idle(enc_idle[e]),
      .rate_lat_valid(enc_lat_valid[e]),
      .rate_lat(enc_lat[e])
    );
  end

  // Rate controller
  vtx_rate_ctrl #(
    .NUM_ENCODERS(NUM_ENCODERS)
  ) u_rate_ctrl (
    .clk(clk),
    .rst(rst_rate),
    .cfg_bank(cfg_all),
    .up_valid(up_valid),
    .up(up),
    .dn_valid(dn_valid),
    .dn(dn),
    .budget_req(budget_req),
    .budget_rsp(budget_rsp)
  );

  // Shaper, media clock and transmit
  logic frame_valid;
  logic frame_ready;
  logic [1:0] frame_stream;
  logic [31:0] frame_sec;
  logic [29:0] frame_ns;
  logic [3:0] ts_valid;
  logic [31:0] rtp_timestamp [4];
  logic send_valid;
  logic send_ready;
  logic [1:0] send_stream;
  logic [10:0] send_bytes;
  logic send_marker;

  vtx_shaper u_shaper (
    .clk(clk),
    .rst(rst_shaper),
    .ptp_time(ptp_time),
    .cfg_bank(cfg_shaper),
    .head(head),
    .head_take(head_take),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_stream(frame_stream),
    .frame_sec(frame_sec),
    .frame_ns(frame_ns),
    .ts_valid(ts_valid),
    .settings_done(settings_done),
    .settings_parity(settings_parity),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_stream(send_stream),
    .send_bytes(send_bytes),
    .send_marker(send_marker)
  );

  vtx_media_clock u_media_clock (
    .clk(clk),
    .rst(rst_shaper),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_stream(frame_stream),
    .frame_sec(frame_sec),
    .frame_ns(frame_ns),
    .ts_valid(ts_valid),
    .rtp_timestamp(rtp_timestamp)
  );

  vtx_transmit u_transmit (
    .clk(clk),
    .rst(rst_transmit),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_stream(send_stream),
    .send_bytes(send_bytes),
    .send_marker(send_marker),
    .rtp_timestamp(rtp_timestamp),
    .seq(seq),
    .template_req(template_req),
    .template_rsp(template_rsp),
    .chain_out_valid(chain_valid[0]),
    .chain_out_ready(chain_ready[0]),
    .chain_out(chain_data[0]),
    .chain_in_valid(chain_valid[4]),
    .chain_in_ready(chain_ready[4]),
    .chain_in(chain_data[4]),
    .late_mark(late_mark),
    .late_number(late_number),
    .mac_tdata(mac_tdata),
    .mac_tkeep(mac_tkeep),
    .mac_tlast(mac_tlast),
    .mac_tvalid(mac_tvalid),
    .mac_tready(mac_tready)
  );

  // Latency reports, worst of the cycle. The reports are registered before
  // the compare because they come from units at both ends of the block.
  logic [3:0] pbuf_lat_valid_q;
  logic [3:0] pbuf_lat_q [4];
  logic [NUM_ENCODERS-1:0] enc_lat_valid_q;
  logic [3:0] enc_lat_q [NUM_ENCODERS];
  logic [3:0] raw_lat_max;
  logic [3:0] rate_lat_max;

  always_ff @(posedge clk) begin
    pbuf_lat_q <= pbuf_lat;
    enc_lat_q <= enc_lat;
    if (rst_regs) begin
      pbuf_lat_valid_q <= '0;
      enc_lat_valid_q <= '0;
    end else begin
      pbuf_lat_valid_q <= pbuf_lat_valid;
      enc_lat_valid_q <= enc_lat_valid;
    end
  end

  // Find the worst report by threshold, since a compare chain over ten
  // encoders does not fit the cycle. Bit k of the worst value is set where a
  // threshold with bit k set is reached and the next multiple of 2^(k+1) is not.
  logic [16:0] raw_reach;
  logic [16:0] rate_reach;

  always_comb begin
    raw_reach = '0;
    rate_reach = '0;
    for (int t = 1; t < 16; t++) begin
      for (int s = 0; s < 4; s++) begin
        if (pbuf_lat_valid_q[s] && pbuf_lat_q[s] >= 4'(t)) begin
          raw_reach[t] = 1'b1;
        end
      end
      for (int e = 0; e < NUM_ENCODERS; e++) begin
        if (enc_lat_valid_q[e] && enc_lat_q[e] >= 4'(t)) begin
          rate_reach[t] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    raw_lat_max = '0;
    rate_lat_max = '0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < (8 >> k); j++) begin
        if (raw_reach[j * (2 << k) + (1 << k)] && !raw_reach[(j + 1) * (2 << k)]) begin
          raw_lat_max[k] = 1'b1;
        end
        if (rate_reach[j * (2 << k) + (1 << k)] && !rate_reach[(j + 1) * (2 << k)]) begin
          rate_lat_max[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_regs) begin
      raw_lat_valid <= 1'b0;
      rate_lat_valid <= 1'b0;
      raw_lat <= '0;
      rate_lat <= '0;
    end else begin
      raw_lat_valid <= |pbuf_lat_valid_q;
      rate_lat_valid <= |enc_lat_valid_q;
      raw_lat <= raw_lat_max;
      rate_lat <= rate_lat_max;
    end
  end

endmodule
