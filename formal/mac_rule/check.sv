// MAC output rule over the read chain

module mac_rule_check
  import vtx_pkg::*;
#(
  parameter logic [3:0] REAL_STREAMS = 4'b0000
) (
  input logic clk,
  input pbwr_t [3:0] raw_wr0,
  input pbwr_t [3:0] raw_wr1,
  input pbwr_t [3:0] cod_wr,
  input logic [3:0][3:0] raw_stamp,
  input logic [3:0] raw_take,
  input logic [3:0] cod_take,
  input pbcommit_t [3:0] raw_commit,
  input pbcommit_t [3:0] cod_commit,
  input logic [3:0] raw_cut_mark,
  input logic [3:0] cod_free,
  input logic [3:0][2:0] cod_free_slot,
  input logic [3:0] cod_tail_mark,
  input logic [3:0] cod_tail_parity,
  input logic [79:0] ptp_time,
  input frame_cfg_t [3:0][1:0] cfg_bank,
  input logic [3:0] ts_valid,
  input logic frame_ready,
  input logic [3:0][31:0] rtp_timestamp,
  input win_req_t template_req,
  input logic mac_tready,
  output logic [3:0] slot_avail,
  output logic [2:0] slot_id [4],
  output logic [3:0] settings_done,
  output logic settings_parity
);

  // Reset in the first cycle only
  logic rst = 1'b1;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
  end

  pbcommit_t head [4];
  logic [3:0] head_take;
  logic [3:0] late_mark;
  logic [4:0] late_number [4];
  logic [4:0] chain_valid;
  logic [4:0] chain_ready;
  logic [135:0] chain_data [5];

  // Packet buffers in chain order
  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic lat_valid;
    logic [3:0] lat;

    vtx_packet_buffer #(
      .STREAM(s)
    ) u_pbuf (
      .clk(clk),
      .rst(rst),
      .raw_wr0(raw_wr0[s]),
      .raw_wr1(raw_wr1[s]),
      .cod_wr(cod_wr[s]),
      .raw_stamp(raw_stamp[s]),
      .slot_avail(slot_avail[s]),
      .slot_id(slot_id[s]),
      .raw_take(raw_take[s]),
      .cod_take(cod_take[s]),
      .cod_free(cod_free[s]),
      .cod_free_slot(cod_free_slot[s]),
      .raw_commit(raw_commit[s]),
      .cod_commit(cod_commit[s]),
      .raw_cut_mark(raw_cut_mark[s]),
      .cod_tail_mark(cod_tail_mark[s]),
      .cod_tail_parity(cod_tail_parity[s]),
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
      .raw_lat_valid(lat_valid),
      .raw_lat(lat)
    );
  end

  // Shaper and transmit
  frame_cfg_t cfg_shaper [4][2];
  logic [31:0] rtp_time [4];
  logic frame_valid;
  logic [1:0] frame_stream;
  logic [31:0] frame_sec;
  logic [29:0] frame_ns;
  logic send_valid;
  logic send_ready;
  logic [1:0] send_stream;
  logic [10:0] send_bytes;
  logic send_marker;
  logic [31:0] seq [4];
  win_rsp_t template_rsp;
  logic [63:0] mac_tdata;
  logic [7:0] mac_tkeep;
  logic mac_tlast;
  logic mac_tvalid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cfg_shaper[s][0] = cfg_bank[s][0];
      cfg_shaper[s][1] = cfg_bank[s][1];
      rtp_time[s] = rtp_timestamp[s];
    end
  end

  vtx_shaper u_shaper (
    .clk(clk),
    .rst(rst),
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

  vtx_transmit u_transmit (
    .clk(clk),
    .rst(rst),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_stream(send_stream),
    .send_bytes(send_bytes),
    .send_marker(send_marker),
    .rtp_timestamp(rtp_time),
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

  // Follow the slots each stream's packers have taken and not yet committed
  logic [7:0] open_slots [4];

  for (genvar s = 0; s < 4; s++) begin : g_slots
    always_ff @(posedge clk) begin
      if (rst) begin
        open_slots[s] <= '0;
      end else begin
        if (raw_take[s] || cod_take[s]) begin
          open_slots[s][slot_id[s]] <= 1'b1;
        end
        if (raw_commit[s].valid) begin
          open_slots[s][raw_commit[s].slot] <= 1'b0;
        end else if (cod_commit[s].valid) begin
          open_slots[s][cod_commit[s].slot] <= 1'b0;
        end
        if (cod_free[s]) begin
          open_slots[s][cod_free_slot[s]] <= 1'b0;
        end
      end
    end

    // Keep the free packers to their own rules
    logic [8:0] rules;

    always_comb begin
      rules[0] = !(raw_take[s] && cod_take[s]);
      rules[1] = !(raw_take[s] || cod_take[s]) || slot_avail[s];
      rules[2] = !(raw_commit[s].valid && cod_commit[s].valid);
      rules[3] = !raw_commit[s].valid || (open_slots[s][raw_commit[s].slot]
                 && raw_commit[s].bytes >= 11'd8 && raw_commit[s].bytes <= 11'(SLOT_WORDS * 16));
      rules[4] = !cod_commit[s].valid || (open_slots[s][cod_commit[s].slot]
                 && cod_commit[s].bytes >= 11'd8 && cod_commit[s].bytes <= 11'(SLOT_WORDS * 16));
      rules[5] = !(raw_wr0[s].valid && raw_wr1[s].valid && raw_wr0[s].word % 3 == raw_wr1[s].word % 3);
      rules[6] = !(raw_wr0[s].valid && cod_wr[s].valid && raw_wr0[s].word % 3 == cod_wr[s].word % 3);
      rules[7] = !(raw_wr1[s].valid && cod_wr[s].valid && raw_wr1[s].word % 3 == cod_wr[s].word % 3);
      rules[8] = !cod_free[s] || (open_slots[s][cod_free_slot[s]]
                 && !(raw_commit[s].valid && raw_commit[s].slot == cod_free_slot[s])
                 && !(cod_commit[s].valid && cod_commit[s].slot == cod_free_slot[s]));
    end

    if (!REAL_STREAMS[s]) begin : g_assumed
      always_comb begin
        if (!rst) begin
          assume (&rules);
        end
      end
    end
  end

  // Offer any packet length at the head of a free stream, and only while the read side is idle
  for (genvar s = 0; s < 4; s++) begin : g_heads
    if (!REAL_STREAMS[s]) begin : g_free
      always_comb begin
        if (!rst) begin
          assume (head[s].bytes >= 11'd8 && head[s].bytes <= 11'(SLOT_WORDS * 16));
          assume (!head[s].valid || !g_stream[s].u_pbuf.read_open);
        end
      end
    end
  end

  // Watch the MAC port
  logic in_frame;
  logic offered;
  logic [63:0] offered_data;
  logic [7:0] offered_keep;
  logic offered_last;
  logic [1:0] stalls;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      offered <= 1'b0;
      stalls <= '0;
    end else begin
      if (mac_tvalid && mac_tready) begin
        in_frame <= !mac_tlast;
      end
      offered <= mac_tvalid && !mac_tready;
      if (mac_tvalid && mac_tready && mac_tlast) begin
        stalls <= '0;
      end else if (in_frame && !mac_tready && stalls != 2'd3) begin
        stalls <= stalls + 2'd1;
      end
    end
    offered_data <= mac_tdata;
    offered_keep <= mac_tkeep;
    offered_last <= mac_tlast;
  end

  // Hold the beat until it is taken, and hold mac_tvalid to the end of the frame
  always_comb begin
    if (!rst) begin
`ifdef DATA_HOLD
      assert (!offered || mac_tdata == offered_data);
`else
      assert (!offered || mac_tvalid);
      assert (!offered || (mac_tkeep == offered_keep && mac_tlast == offered_last));
      assert (!in_frame || mac_tvalid);
`endif
    end
  end

  // Reach the end of a frame after three cycles of mac_tready low inside it
  logic stalled_end;

  assign stalled_end = stalls == 2'd3 && mac_tvalid && mac_tready && mac_tlast;

  always_comb begin
    if (!rst) begin
`ifdef REACH
      assert (!stalled_end);
`else
      cover (stalled_end);
`endif
    end
  end

endmodule
