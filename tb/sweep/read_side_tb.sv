// Read-side sweep of the packet buffers

module read_side_tb;
  import vtx_pkg::*;

  logic clk = 1'b0;
  logic rst;
  int cyc = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // Case from the command line
  int first_pgroups = 290;
  int first_width = 1920;
  int next_pgroups = 4;
  int next_width = 8;
  int next_lines = 40;
  int next_beats = 400;
  int gap = 20;
  int ready_random = 0;

  initial begin
    void'($value$plusargs("first_pgroups=%d", first_pgroups));
    void'($value$plusargs("first_width=%d", first_width));
    void'($value$plusargs("next_pgroups=%d", next_pgroups));
    void'($value$plusargs("next_width=%d", next_width));
    void'($value$plusargs("next_lines=%d", next_lines));
    void'($value$plusargs("next_beats=%d", next_beats));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("ready_random=%d", ready_random));
  end

  // Stream 0's pgroup packer and the whole read chain
  frame_cfg_t [3:0][1:0] cfg;
  frame_cfg_t cfg_shaper [4][2];
  logic in_valid;
  logic in_ready;
  vbus_t in_word;
  pbcommit_t head [4];
  logic [3:0] head_take;
  logic [3:0] slot_avail;
  logic [2:0] slot_id [4];
  logic raw_take;
  pbwr_t raw_wr0;
  pbwr_t raw_wr1;
  logic [3:0] raw_stamp;
  pbcommit_t raw_commit;
  logic cut_mark;
  logic overflow;
  logic [1:0] dropped;
  logic idle;
  logic [3:0] late_mark;
  logic [4:0] late_number [4];
  logic [4:0] chain_valid;
  logic [4:0] chain_ready;
  logic [135:0] chain_data [5];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        cfg_shaper[s][p] = cfg[s][p];
      end
    end
  end

  vtx_pgroup_packer u_pgroup (
    .clk(clk),
    .rst(rst),
    .cfg_bank(cfg[0]),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_word(in_word),
    .slot_avail(slot_avail[0]),
    .slot_id(slot_id[0]),
    .raw_take(raw_take),
    .raw_wr0(raw_wr0),
    .raw_wr1(raw_wr1),
    .raw_stamp(raw_stamp),
    .commit(raw_commit),
    .cut_mark(cut_mark),
    .overflow(overflow),
    .dropped(dropped),
    .idle(idle)
  );

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic latency_valid;
    logic [3:0] latency;

    vtx_packet_buffer #(.STREAM(s)) u_pbuf (
      .clk(clk),
      .rst(rst),
      .raw_wr0(s == 0 ? raw_wr0 : '0),
      .raw_wr1(s == 0 ? raw_wr1 : '0),
      .cod_wr('0),
      .raw_stamp(raw_stamp),
      .slot_avail(slot_avail[s]),
      .slot_id(slot_id[s]),
      .raw_take(s == 0 ? raw_take : 1'b0),
      .cod_take(1'b0),
      .cod_free(1'b0),
      .cod_free_slot('0),
      .raw_commit(s == 0 ? raw_commit : '0),
      .cod_commit('0),
      .raw_cut_mark(s == 0 ? cut_mark : 1'b0),
      .cod_tail_mark(1'b0),
      .cod_tail_parity(1'b0),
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
      .raw_lat_valid(latency_valid),
      .raw_lat(latency)
    );
  end

  logic [79:0] ptp_time;
  logic frame_valid;
  logic [1:0] frame_stream;
  logic [31:0] frame_sec;
  logic [29:0] frame_ns;
  logic send_valid;
  logic send_ready;
  logic [1:0] send_stream;
  logic [10:0] send_bytes;
  logic send_marker;
  logic [3:0] settings_done;
  logic settings_parity;
  logic [31:0] rtp_timestamp [4];
  logic [31:0] sequence_count [4];
  win_rsp_t template_rsp;
  logic [63:0] mac_tdata;
  logic [7:0] mac_tkeep;
  logic mac_tlast;
  logic mac_tvalid;
  logic mac_tready;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rtp_timestamp[s] = '0;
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
    .frame_ready(1'b1),
    .frame_stream(frame_stream),
    .frame_sec(frame_sec),
    .frame_ns(frame_ns),
    .ts_valid(4'hf),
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
    .rtp_timestamp(rtp_timestamp),
    .seq(sequence_count),
    .template_req('0),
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

  always_ff @(posedge clk) begin
    ptp_time <= rst ? {48'd1, 2'd0, 30'd0} : ptp_time + 80'd1;
    mac_tready <= ready_random != 0 ? ($urandom % 4 != 0) : 1'b1;
  end

  // Count frames and drops inside a frame at the MAC port
  logic in_frame;
  int drops = 0;
  int frames = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end else begin
      if (mac_tvalid && mac_tready) begin
        in_frame <= !mac_tlast;
        if (mac_tlast) begin
          frames++;
        end
      end
      if (in_frame && !mac_tvalid) begin
        drops++;
        $display("[sweep] mac_tvalid dropped inside a frame at cycle %0d", cyc);
      end
    end
  end

  // Send raw beats at one a cycle
  task automatic send_beat(bit sof, bit eol, bit eof, bit parity);
    #0.1;
    in_valid = 1'b1;
    in_word = '0;
    in_word.data = 40'(cyc);
    in_word.sof = sof;
    in_word.eol = eol;
    in_word.eof = eof;
    in_word.parity = parity;
    in_word.stamp = 4'(g_stream[0].u_pbuf.cycle_count - 4'd3);
    @(posedge clk);
  endtask

  task automatic send_frame(int width, int lines, bit parity, int beat_limit);
    int beats;
    int sent;
    beats = width / 2;
    sent = 0;
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < beats; beat++) begin
        if (beat_limit > 0 && sent == beat_limit) begin
          return;
        end
        send_beat(line == 0 && beat == 0, beat == beats - 1, line == lines - 1 && beat == beats - 1, parity);
        sent++;
      end
    end
  endtask

  // Run one line of long packets, a gap, then a frame of the next settings
  initial begin
    cfg = '0;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        cfg[s][p].regs.mode = MODE_RAW;
        cfg[s][p].regs.width = 13'd1920;
        cfg[s][p].regs.trs = 32'd64;
        cfg[s][p].regs.frame_ns = 32'd100000;
        cfg[s][p].restart = 1'b1;
      end
    end
    cfg[0][0].regs.raw_pgroups = 9'(first_pgroups);
    cfg[0][0].regs.width = 13'(first_width);
    cfg[0][1].regs.raw_pgroups = 9'(next_pgroups);
    cfg[0][1].regs.width = 13'(next_width);
    for (int i = 0; i < 64; i++) begin
      u_transmit.u_template_ram.u_macro.mem[i] = 256'(i * 77 + 5);
    end

    rst = 1'b1;
    in_valid = 1'b0;
    in_word = '0;
    repeat (8) @(posedge clk);
    #0.1 rst = 1'b0;
    repeat (4) @(posedge clk);

    send_frame(first_width, 1, 1'b0, 0);
    #0.1 in_valid = 1'b0;
    in_word = '0;
    repeat (gap) @(posedge clk);
    send_frame(next_width, next_lines, 1'b1, next_beats);
    #0.1 in_valid = 1'b0;
    in_word = '0;
    repeat (3000) @(posedge clk);

    $display("SWEEP first_pgroups %0d next_pgroups %0d next_width %0d gap %0d ready_random %0d frames %0d drops %0d",
             first_pgroups, next_pgroups, next_width, gap, ready_random, frames, drops);
    $finish;
  end

endmodule
