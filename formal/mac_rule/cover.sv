// Cover harness on stream 3

module mac_rule_cover
  import vtx_pkg::*;
(
  input logic clk,
  input logic raw_take,
  input pbcommit_t raw_commit,
  input logic [3:0] ts_valid,
  input logic mac_tready
);

  // Silence the writes and the other streams
  mac_rule_check u_check (
    .clk(clk),
    .raw_wr0('0),
    .raw_wr1('0),
    .cod_wr('0),
    .raw_stamp('0),
    .raw_take({raw_take, 3'b000}),
    .cod_take('0),
    .raw_commit({raw_commit, {3{pbcommit_t'('0)}}}),
    .cod_commit('0),
    .raw_cut_mark('0),
    .cod_free('0),
    .cod_free_slot('0),
    .cod_tail_mark('0),
    .cod_tail_parity('0),
    .ptp_time('0),
    .cfg_bank('0),
    .ts_valid(ts_valid),
    .frame_ready(1'b0),
    .rtp_timestamp('0),
    .template_req('0),
    .mac_tready(mac_tready),
    .slot_avail(),
    .slot_id(),
    .settings_done(),
    .settings_parity()
  );

endmodule
