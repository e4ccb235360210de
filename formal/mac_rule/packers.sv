// Read chain with real packers

module mac_rule_packers
  import vtx_pkg::*;
#(
  parameter logic [3:0] REAL_STREAMS = 4'b1001
) (
  input logic clk,

  // video ports, registers and encoder side of each stream
  input logic [3:0][39:0] vid_tdata,
  input logic [3:0][1:0] vid_tuser,
  input logic [3:0] vid_tvalid,
  input stream_regs_t [3:0] regs_cfg,
  input logic [3:0] mode_written,
  input logic [3:0] tap_ready,
  input logic [3:0] coded_valid,
  input cbus_t [3:0] coded_word,
  input logic [3:0] coded_path_idle,

  // schedule and MAC
  input logic [79:0] ptp_time,
  input logic [3:0] ts_valid,
  input logic frame_ready,
  input logic [3:0][31:0] rtp_timestamp,
  input win_req_t template_req,
  input logic mac_tready
);

  // Reset in the first cycle only, as the check does
  logic rst = 1'b1;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
  end

  pbwr_t [3:0] raw_wr0;
  pbwr_t [3:0] raw_wr1;
  pbwr_t [3:0] cod_wr;
  logic [3:0][3:0] raw_stamp;
  logic [3:0] raw_take;
  logic [3:0] cod_take;
  pbcommit_t [3:0] raw_commit;
  pbcommit_t [3:0] cod_commit;
  logic [3:0] raw_cut_mark;
  logic [3:0] cod_free;
  logic [3:0][2:0] cod_free_slot;
  logic [3:0] cod_tail_mark;
  logic [3:0] cod_tail_parity;
  logic [3:0] slot_avail;
  logic [2:0] slot_id [4];
  logic [3:0] settings_done;
  logic settings_parity;

  // Give each chosen stream its front end, and leave the others without writes
  for (genvar s = 0; s < 4; s++) begin : g_stream
    if (REAL_STREAMS[s]) begin : g_real
      mac_rule_source #(
        .STREAM(s)
      ) u_source (
        .clk(clk),
        .rst(rst),
        .vid_tdata(vid_tdata[s]),
        .vid_tuser(vid_tuser[s]),
        .vid_tvalid(vid_tvalid[s]),
        .regs_cfg(regs_cfg[s]),
        .mode_written(mode_written[s]),
        .tap_ready(tap_ready[s]),
        .coded_valid(coded_valid[s]),
        .coded_word(coded_word[s]),
        .coded_path_idle(coded_path_idle[s]),
        .slot_avail(slot_avail[s]),
        .slot_id(slot_id[s]),
        .raw_take(raw_take[s]),
        .cod_take(cod_take[s]),
        .raw_wr0(raw_wr0[s]),
        .raw_wr1(raw_wr1[s]),
        .cod_wr(cod_wr[s]),
        .raw_stamp(raw_stamp[s]),
        .raw_commit(raw_commit[s]),
        .cod_commit(cod_commit[s]),
        .raw_cut_mark(raw_cut_mark[s]),
        .cod_free(cod_free[s]),
        .cod_free_slot(cod_free_slot[s]),
        .cod_tail_mark(cod_tail_mark[s]),
        .cod_tail_parity(cod_tail_parity[s]),
        .settings_done(settings_done[s]),
        .settings_parity(settings_parity)
      );
    end else begin : g_quiet
      assign raw_take[s] = 1'b0;
      assign cod_take[s] = 1'b0;
      assign raw_wr0[s] = '0;
      assign raw_wr1[s] = '0;
      assign cod_wr[s] = '0;
      assign raw_stamp[s] = '0;
      assign raw_commit[s] = '0;
      assign cod_commit[s] = '0;
      assign raw_cut_mark[s] = 1'b0;
      assign cod_free[s] = 1'b0;
      assign cod_free_slot[s] = '0;
      assign cod_tail_mark[s] = 1'b0;
      assign cod_tail_parity[s] = 1'b0;
    end
  end

  mac_rule_check #(
    .REAL_STREAMS(REAL_STREAMS)
  ) u_check (
    .clk(clk),
    .raw_wr0(raw_wr0),
    .raw_wr1(raw_wr1),
    .cod_wr(cod_wr),
    .raw_stamp(raw_stamp),
    .raw_take(raw_take),
    .cod_take(cod_take),
    .raw_commit(raw_commit),
    .cod_commit(cod_commit),
    .raw_cut_mark(raw_cut_mark),
    .cod_free(cod_free),
    .cod_free_slot(cod_free_slot),
    .cod_tail_mark(cod_tail_mark),
    .cod_tail_parity(cod_tail_parity),
    .ptp_time(ptp_time),
    .cfg_bank('0),
    .ts_valid(ts_valid),
    .frame_ready(frame_ready),
    .rtp_timestamp(rtp_timestamp),
    .template_req(template_req),
    .mac_tready(mac_tready),
    .slot_avail(slot_avail),
    .slot_id(slot_id),
    .settings_done(settings_done),
    .settings_parity(settings_parity)
  );

`ifdef REAL_END
  // Reach the last beat of a packet that a real packer wrote
  logic real_end;

  assign real_end = u_check.mac_tvalid && mac_tready && u_check.mac_tlast
                    && REAL_STREAMS[u_check.u_transmit.u_mac_output.payload_stream];

  always_comb begin
    if (!rst) begin
      assert (!real_end);
    end
  end
`endif

endmodule
