// Coded packer with the gate as a flop enable against a copy clocked in every cycle

module coded_enable_miter
  import vtx_pkg::*;
(
  input logic clk,
  input logic rst_in,
  input frame_cfg_t [1:0] cfg_bank,
  input logic in_valid,
  input cbus_t in_word,
  input logic slot_avail,
  input logic [2:0] slot_id
);

  // Reset in the first cycle, and whenever the input asks for it
  logic first = 1'b1;
  logic rst;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign rst = first || rst_in;

  logic ready_a, ready_b;
  logic take_a, take_b;
  logic free_a, free_b;
  logic [2:0] free_slot_a, free_slot_b;
  pbwr_t wr_a, wr_b;
  pbcommit_t commit_a, commit_b;
  logic tail_mark_a, tail_mark_b;
  logic tail_parity_a, tail_parity_b;
  logic overflow_a, overflow_b;
  logic [1:0] dropped_a, dropped_b;
  logic idle_a, idle_b;

  // The design's gate enable
  logic coded_mode;
  logic enable;

  assign coded_mode = (cfg_bank[0].regs.mode == MODE_CODED) | (cfg_bank[1].regs.mode == MODE_CODED);
  assign enable = rst | coded_mode | ~idle_a;

  vtx_coded_packer_enabled #(
    .STREAM_ENCODERS(1)
  ) u_original (
    .clk(clk),
    .clock_enable(enable),
    .rst(rst),
    .cfg_bank(cfg_bank),
    .in_valid(in_valid),
    .in_ready(ready_a),
    .in_word(in_word),
    .slot_avail(slot_avail),
    .slot_id(slot_id),
    .cod_take(take_a),
    .cod_free(free_a),
    .cod_free_slot(free_slot_a),
    .cod_wr(wr_a),
    .commit(commit_a),
    .tail_mark(tail_mark_a),
    .tail_parity(tail_parity_a),
    .overflow(overflow_a),
    .dropped(dropped_a),
    .idle(idle_a)
  );

  vtx_coded_packer #(
    .STREAM_ENCODERS(1)
  ) u_mutant (
    .clk(clk),
    .rst(rst),
    .cfg_bank(cfg_bank),
    .in_valid(in_valid),
    .in_ready(ready_b),
    .in_word(in_word),
    .slot_avail(slot_avail),
    .slot_id(slot_id),
    .cod_take(take_b),
    .cod_free(free_b),
    .cod_free_slot(free_slot_b),
    .cod_wr(wr_b),
    .commit(commit_b),
    .tail_mark(tail_mark_b),
    .tail_parity(tail_parity_b),
    .overflow(overflow_b),
    .dropped(dropped_b),
    .idle(idle_b)
  );

  // Environment of the stream's coded packer
  logic enable_before = 1'b1;
  logic coded_mode_before = 1'b0;
  logic idle_before = 1'b1;
  logic offered_before = 1'b0;

  always_ff @(posedge clk) begin
    enable_before <= enable;
    coded_mode_before <= coded_mode;
    idle_before <= idle_a;
    offered_before <= in_valid;
  end

  always_comb begin
    assume (!in_valid || (enable && enable_before));
    if (!rst && coded_mode_before && !coded_mode) begin
      assume (idle_before && !offered_before);
    end
  end

  // Same ports after reset. Ready counts only under valid, because the coded station
  // ignores it while it holds no word, and the freed slot and the tail parity only
  // under their flags, as the packet buffer reads them.
  always_comb begin
    if (!rst) begin
      assert (!in_valid || ready_a == ready_b);
      assert (take_a == take_b);
      assert (wr_a.valid == wr_b.valid);
      assert (!wr_a.valid || wr_a == wr_b);
      assert (commit_a.valid == commit_b.valid);
      assert (!commit_a.valid || commit_a == commit_b);
      assert (free_a == free_b);
      assert (!free_a || free_slot_a == free_slot_b);
      assert (tail_mark_a == tail_mark_b);
      assert (!tail_mark_a || tail_parity_a == tail_parity_b);
      assert (overflow_a == overflow_b);
      assert (dropped_a == dropped_b);
      assert (idle_a == idle_b);
    end
  end

  // Reach a gated stretch that ends in a committed packet
  logic gated_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst && !enable) begin
      gated_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!rst) begin
      cover (gated_seen && commit_a.valid);
    end
  end

endmodule
