// Encoder against its copy with the held last-row flag inverted

module enc_last_row_miter
  import vtx_pkg::*;
(
  input logic clk,
  input stream_regs_t settings,
  input logic [1:0] rewrite,
  input logic in_valid,
  input vbus_t in_beat,
  input logic dn_valid,
  input downlink_t dn,
  input logic out_ready
);

  // Reset in the first cycle only
  logic rst = 1'b1;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
  end

  // Rewrite a bank only while the encoder holds no frame or beat of its parity
  frame_cfg_t [1:0] bank;
  logic [1:0] in_use;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      in_use[p] = (u_original.frame_open && u_original.frame_parity == 1'(p))
                  || (u_original.fifo_valid && u_original.fifo_beat.parity == 1'(p));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst || rewrite[p]) begin
        bank[p].regs <= settings;
        bank[p].restart <= 1'b0;
      end
    end
  end

  function automatic logic legal(stream_regs_t regs);
    return regs.width != 13'd0 && regs.width <= 13'd3840 && regs.width % 13'd12 == 13'd0
           && (regs.width <= 13'd1920 || regs.width % 13'd24 == 13'd0)
           && regs.height != 13'd0;
  endfunction

  always_comb begin
    assume (legal(settings));
    if (!rst) begin
      assume (!(rewrite[0] && in_use[0]));
      assume (!(rewrite[1] && in_use[1]));
    end
  end

  // Both copies on the same inputs
  logic ready_a, ready_b;
  logic up_valid_a, up_valid_b;
  uplink_t up_a, up_b;
  logic out_valid_a, out_valid_b;
  cword_t out_a, out_b;
  logic idle_a, idle_b;
  logic lat_valid_a, lat_valid_b;
  logic [3:0] lat_a, lat_b;

  vtx_encoder #(
    .STREAM(1),
    .INDEX(0),
    .STREAM_ENCODERS(1),
    .LINE_RAMS(6)
  ) u_original (
    .clk(clk),
    .rst(rst),
    .cfg_bank(bank),
    .in_valid(in_valid),
    .in_ready(ready_a),
    .in_beat(in_beat),
    .up_valid(up_valid_a),
    .up(up_a),
    .dn_valid(dn_valid),
    .dn(dn),
    .out_valid(out_valid_a),
    .out_ready(out_ready),
    .out(out_a),
    .idle(idle_a),
    .rate_lat_valid(lat_valid_a),
    .rate_lat(lat_a)
  );

`ifndef LEMMAS_ONLY
  vtx_encoder_mutant #(
    .STREAM(1),
    .INDEX(0),
    .STREAM_ENCODERS(1),
    .LINE_RAMS(6)
  ) u_mutant (
    .clk(clk),
    .rst(rst),
    .cfg_bank(bank),
    .in_valid(in_valid),
    .in_ready(ready_b),
    .in_beat(in_beat),
    .up_valid(up_valid_b),
    .up(up_b),
    .dn_valid(dn_valid),
    .dn(dn),
    .out_valid(out_valid_b),
    .out_ready(out_ready),
    .out(out_b),
    .idle(idle_b),
    .rate_lat_valid(lat_valid_b),
    .rate_lat(lat_b)
  );

`ifdef CUT_CONTROL
  // Tie the mutant's cut signals to the original's
  always_comb begin
    assume (u_mutant.above_ready == u_original.above_ready);
    assume (u_mutant.above == u_original.above);
    assume (u_mutant.store_running == u_original.store_running);
    assume (u_mutant.store_width == u_original.store_width);
    assume (u_mutant.store_quiet == u_original.store_quiet);
    assume (u_mutant.chunk_length == u_original.chunk_length);
    assume (u_mutant.code_value == u_original.code_value);
    assume (u_mutant.frame_open == u_original.frame_open);
    assume (u_mutant.frame_parity == u_original.frame_parity);
    assume (u_mutant.line == u_original.line);
    assume (u_mutant.row_line == u_original.row_line);
    assume (u_mutant.fifo_valid == u_original.fifo_valid);
    assume (u_mutant.fifo_beat == u_original.fifo_beat);
    assume (u_mutant.head_settled == u_original.head_settled);
    assume (u_mutant.beat_valid == u_original.beat_valid);
    assume (u_mutant.phase == u_original.phase);
    assume (u_mutant.credits == u_original.credits);
    assume (u_mutant.close_due == u_original.close_due);
    assume (u_mutant.frame_end_due == u_original.frame_end_due);
    assume (u_mutant.restart_wanted_q == u_original.restart_wanted_q);
    assume (u_mutant.slice_blocked_q == u_original.slice_blocked_q);
  end
`endif

`ifdef SHARED_CHECK
  // Signals that the other tasks cut and share: the line store's inputs, and the code lengths and
  // values of the coding pipeline
  always_comb begin
    if (!rst) begin
      assert (u_original.store_restart == u_mutant.store_restart);
      assert (u_original.head_width == u_mutant.head_width);
      assert (u_original.beat_take == u_mutant.beat_take);
      assert (u_original.recon_to_store == u_mutant.recon_to_store);
      assert (u_original.recon_chroma == u_mutant.recon_chroma);
      assert (u_original.recon_line_last == u_mutant.recon_line_last);
      assert (u_original.recon_value == u_mutant.recon_value);
      assert (u_original.chunk_length == u_mutant.chunk_length);
      assert (u_original.code_value == u_mutant.code_value);
      assert (u_original.frame_open == u_mutant.frame_open);
      assert (u_original.frame_parity == u_mutant.frame_parity);
      assert (u_original.line == u_mutant.line);
      assert (u_original.row_line == u_mutant.row_line);
      assert (u_original.fifo_valid == u_mutant.fifo_valid);
      assert (u_original.fifo_beat == u_mutant.fifo_beat);
      assert (u_original.head_settled == u_mutant.head_settled);
      assert (u_original.beat_valid == u_mutant.beat_valid);
      assert (u_original.phase == u_mutant.phase);
      assert (u_original.credits == u_mutant.credits);
      assert (u_original.close_due == u_mutant.close_due);
      assert (u_original.frame_end_due == u_mutant.frame_end_due);
      assert (u_original.restart_wanted_q == u_mutant.restart_wanted_q);
      assert (u_original.slice_blocked_q == u_mutant.slice_blocked_q);
    end
  end
`elsif FRONT_CHECK
  // Every chunk that can start a slice's filler carries the same last-row flag in both copies.
  // The mutant's held flag differs from the original's by bit 1 of the position on the later
  // lines of a slice row, and a legal width brings that bit back to 0 at every line end.
  logic held_differs;
  logic judged_differs;

  assign held_differs = u_original.row_last_held ^ u_mutant.row_last_held;
  assign judged_differs = u_original.head_last_row ^ u_mutant.head_last_row;

  always_comb begin
    if (!rst) begin
      held_lemma: assert (!u_original.frame_open
                          || held_differs == (u_original.row_line != 8'd0 && u_original.position[1]));
      judged_lemma: assert (!u_original.head_settled
                            || judged_differs == (!u_original.judge_row_first && !held_differs));
      beat_lemma: assert (!u_original.beat_slice_end || u_original.beat_last_row == u_mutant.beat_last_row);
      edge1_lemma: assert (u_original.edge1_kind == 2'd0 && !u_original.edge1_slice_end
                           || u_original.edge1_last_row == u_mutant.edge1_last_row);
      edge2_lemma: assert (u_original.edge2_kind == 2'd0 && !u_original.edge2_slice_end
                           || u_original.edge2_last_row == u_mutant.edge2_last_row);
    end
  end
`elsif FRONT_ASSUMED
  // The flags are cut in both copies and held to what the front task proves
  always_comb begin
    if (!rst && u_original.edge2_valid && (u_original.edge2_kind != 2'd0 || u_original.edge2_slice_end)) begin
      assume (u_original.edge2_last_row == u_mutant.edge2_last_row);
    end
  end

  // Same ports in every cycle after reset
  always_comb begin
    if (!rst) begin
      assert (ready_a == ready_b);
      assert (up_valid_a == up_valid_b);
      assert (up_a == up_b);
      assert (out_valid_a == out_valid_b);
      assert (out_a == out_b);
      assert (idle_a == idle_b);
      assert (lat_valid_a == lat_valid_b);
      assert (lat_a == lat_b);
    end
  end
`elsif REACH
  // Reach a held flag that differs, so the mutation is live. The task runs this as a bounded check
  // that must fail, and its counterexample is the cover trace. It holds the smallest legal frame
  // with two-line slices and a running line store, so any trace it finds is a trace of the full
  // model.
  always_comb begin
    assume (settings.width == 13'd12 && settings.height == 13'd4 && settings.slice_lines == 8'd2);
    assume (rewrite == 2'b00 && !in_beat.abort && out_ready);
    assume (u_original.above_ready && u_original.store_running && u_original.store_quiet);
    assume (u_original.store_width == 13'd12);
    if (!rst) begin
      assert (u_original.row_last_held == u_mutant.row_last_held);
    end
  end
`endif
`endif

  // Lemmas of the original copy
  logic bank_ok;
  logic fifo_ok;
  logic align_ok;
  logic head_ok;
  logic end_ok;

  always_comb begin
    bank_ok = legal(bank[0].regs) && legal(bank[1].regs);
    fifo_ok = (u_original.fifo_valid == (u_original.u_in_fifo.count != '0))
              && (u_original.fifo_full == (u_original.u_in_fifo.count == 1'b1));
    align_ok = !u_original.frame_open
               || (!u_original.position[0] && u_original.position < {1'b0, u_original.width});
    head_ok = !u_original.head_settled
              || (u_original.head_first_index == u_original.judge_first_index
                  && u_original.head_half == u_original.judge_half
                  && u_original.head_line_last == u_original.judge_line_last
                  && u_original.head_half_last == u_original.judge_half_last
                  && u_original.head_row_first == u_original.judge_row_first
                  && u_original.head_row_last == u_original.judge_row_last
                  && u_original.head_frame_last == u_original.judge_frame_last
                  && u_original.head_row_wrap == u_original.judge_row_wrap
                  && u_original.head_width == u_original.width);
    end_ok = !u_original.head_settled || !u_original.head_half_last
             || (u_original.frame_open && u_original.position[1]);
  end

  // Proven by k-induction in their own task and taken as given by the equivalence
`ifdef LEMMAS_ASSUMED
  always_comb begin
    if (!rst) begin
      assume (bank_ok && fifo_ok && align_ok && head_ok && end_ok);
    end
  end
`elsif LEMMAS_ONLY
  always_comb begin
    if (!rst) begin
      bank_lemma: assert (bank_ok);
      fifo_lemma: assert (fifo_ok);
      align_lemma: assert (align_ok);
      head_lemma: assert (head_ok);
      end_lemma: assert (end_ok);
    end
  end
`endif

endmodule
