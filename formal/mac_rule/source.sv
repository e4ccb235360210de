// Front end of one stream

module mac_rule_source
  import vtx_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic clk,
  input  logic rst,

  // video port and registers
  input  logic [39:0] vid_tdata,
  input  logic [1:0] vid_tuser,
  input  logic vid_tvalid,
  input  stream_regs_t regs_cfg,
  input  logic mode_written,

  // encoder side
  input  logic tap_ready,
  input  logic coded_valid,
  input  cbus_t coded_word,
  input  logic coded_path_idle,

  // packet buffer side
  input  logic slot_avail,
  input  logic [2:0] slot_id,
  output logic raw_take,
  output logic cod_take,
  output pbwr_t raw_wr0,
  output pbwr_t raw_wr1,
  output pbwr_t cod_wr,
  output logic [3:0] raw_stamp,
  output pbcommit_t raw_commit,
  output pbcommit_t cod_commit,
  output logic raw_cut_mark,
  output logic cod_free,
  output logic [2:0] cod_free_slot,
  output logic cod_tail_mark,
  output logic cod_tail_parity,

  // shaper side
  input  logic settings_done,
  input  logic settings_parity
);

  localparam int VBUS_BITS = $bits(vbus_t);

  frame_cfg_t [1:0] cfg_bank;

  // Ingest
  logic vid_tready;
  logic bus_valid;
  logic bus_ready;
  vbus_t bus;
  logic idle_q;
  logic [1:0] release_q;
  logic [1:0] dropped_q;
  logic marker_error;
  logic cut_short;
  logic refused;

  vtx_ingest_formal #(
    .STREAM(STREAM),
    .STREAM_ENCODERS(1)
  ) u_ingest (
    .clk(clk),
    .rst(rst),
    .rst_port(rst),
    .vid_tdata(vid_tdata),
    .vid_tuser(vid_tuser),
    .vid_tvalid(vid_tvalid),
    .vid_tready(vid_tready),
    .regs_cfg(regs_cfg),
    .mode_written(mode_written),
    .cfg_bank(cfg_bank),
    .bus_valid(bus_valid),
    .bus_ready(bus_ready),
    .bus(bus),
    .idle_in(idle_q),
    .bank_release(release_q),
    .bank_dropped(dropped_q),
    .marker_error(marker_error),
    .cut_short(cut_short),
    .frame_refused(refused)
  );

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
    .rst(rst),
    .in_valid(bus_valid),
    .in_ready(bus_ready),
    .in_data(bus),
    .out_valid(a_valid),
    .out_ready(a_ready),
    .out_data(a_data),
    .idle(a_idle)
  );

  assign a_beat = vbus_t'(a_data);

  // Tile tap with the stream's one encoder
  logic coded_beat;
  logic dest_ready;
  logic b_in_valid;
  logic b_in_ready;

  assign coded_beat = cfg_bank[a_beat.parity].regs.mode == MODE_CODED;
  assign dest_ready = (a_beat.dest == 2'd0) && tap_ready;
  assign b_in_valid = a_valid & ~coded_beat;
  assign a_ready = coded_beat ? (a_beat.abort ? tap_ready : dest_ready) : b_in_ready;

  // Video bus station before the packers
  logic b_valid;
  logic b_ready;
  logic [VBUS_BITS-1:0] b_data;
  logic b_idle;

  vtx_bus_station #(
    .WIDTH(VBUS_BITS)
  ) u_vstation_b (
    .clk(clk),
    .rst(rst),
    .in_valid(b_in_valid),
    .in_ready(b_in_ready),
    .in_data(a_data),
    .out_valid(b_valid),
    .out_ready(b_ready),
    .out_data(b_data),
    .idle(b_idle)
  );

  // Packers
  logic coded_ready;
  logic pgroup_idle;
  logic coded_idle;
  logic raw_overflow;
  logic cod_overflow;
  logic [1:0] raw_dropped;
  logic [1:0] cod_dropped;

  vtx_pgroup_packer u_pgroup (
    .clk(clk),
    .rst(rst),
    .cfg_bank(cfg_bank),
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
    .STREAM_ENCODERS(1)
  ) u_coded (
    .clk(clk),
    .rst(rst),
    .cfg_bank(cfg_bank),
    .in_valid(coded_valid),
    .in_ready(coded_ready),
    .in_word(coded_word),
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

  // Report the drain to the ingest, registered once
  always_ff @(posedge clk) begin
    idle_q <= coded_path_idle & a_idle & b_idle & pgroup_idle & coded_idle;
  end

  // Return the banks to the ingest, registered once as the design does
  always_ff @(posedge clk) begin
    release_q[0] <= settings_done && !settings_parity;
    release_q[1] <= settings_done && settings_parity;
    dropped_q <= raw_dropped | cod_dropped;
  end

  // Keep the registers legal, with MODE changed only by a write
  logic [1:0] mode_before = MODE_OFF;

  always_ff @(posedge clk) begin
    mode_before <= regs_cfg.mode;
  end

  always_comb begin
    assume (!rst || !mode_written);
    assume (regs_cfg.mode == mode_before || mode_written);
    if (regs_cfg.mode == MODE_RAW) begin
      assume (!regs_cfg.width[0] && regs_cfg.width >= 13'd2 && regs_cfg.width <= 13'd3840);
      assume (regs_cfg.height >= 13'd1 && regs_cfg.height <= 13'd8191);
      assume (regs_cfg.raw_pgroups >= 9'd1 && regs_cfg.raw_pgroups <= 9'd290);
    end
    if (regs_cfg.mode == MODE_CODED) begin
      assume (regs_cfg.width % 13'd12 == 13'd0 && regs_cfg.width >= 13'd12 && regs_cfg.width <= 13'd3840);
      assume (regs_cfg.width <= 13'd1920 || regs_cfg.width % 13'd24 == 13'd0);
      assume (regs_cfg.height >= 13'd1 && regs_cfg.height <= 13'd8191);
      assume (regs_cfg.coded_bytes >= 11'd1 && regs_cfg.coded_bytes <= 11'd1452);
    end
  end

  // Follow each coded frame from its bank load to its frame end word
  logic [1:0] coded_start;
  logic [1:0] coded_open;
  logic coded_newest;
  logic coded_take;
  logic word_parity;

  assign coded_take = coded_valid && coded_ready;
  assign word_parity = coded_word.word.parity;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign coded_start[p] = u_ingest.load_pending[p] && cfg_bank[p].regs.mode == MODE_CODED;

    always_ff @(posedge clk) begin
      if (rst) begin
        coded_open[p] <= 1'b0;
      end else if (coded_start[p]) begin
        coded_open[p] <= 1'b1;
      end else if (coded_take && coded_word.word.frame_end && word_parity == 1'(p)) begin
        coded_open[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coded_start[0]) begin
      coded_newest <= 1'b0;
    end else if (coded_start[1]) begin
      coded_newest <= 1'b1;
    end
  end

  // Track the slice of each half on the coded bus
  logic [1:0] slice_running;
  logic [1:0] slice_parity;
  logic half;

  assign half = coded_word.word.half;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_running <= '0;
    end else if (coded_take && !coded_word.word.frame_end) begin
      if (coded_word.word.sos) begin
        slice_running[half] <= 1'b1;
        slice_parity[half] <= word_parity;
      end
      if (coded_word.word.eos) begin
        slice_running[half] <= 1'b0;
      end
    end
  end

  // Keep the coded bus to the encoder's rules
  // Two frames of a stream can be in flight, and the encoder finishes the older one first.
  always_comb begin
    if (!rst) begin
      for (int p = 0; p < 2; p++) begin
        assume (!(coded_start[p] && coded_open[p]));
      end
      assume (!(|coded_open) || !coded_path_idle);
      if (coded_valid) begin
        assume (coded_open[word_parity]);
        assume (!(&coded_open) || word_parity != coded_newest);
        assume (coded_word.enc == 2'd0);
        if (coded_word.word.frame_end) begin
          for (int h = 0; h < 2; h++) begin
            assume (!(slice_running[h] && slice_parity[h] == word_parity));
          end
        end else begin
          assume (coded_word.word.nbytes >= 3'd1 && coded_word.word.nbytes <= 3'd4);
          assume (coded_word.word.sos == !slice_running[half]);
          if (slice_running[half]) begin
            assume (coded_word.word.parity == slice_parity[half]);
          end
        end
      end
    end
  end

endmodule
