// Unreached branches of the coded packer

module coded_close_check
  import vtx_pkg::*;
#(
  parameter int ENCODERS = 1
) (
  input logic clk,
  input frame_cfg_t [1:0] cfg_bank,
  input logic in_valid,
  input cbus_t in_word,
  input logic slot_avail,
  input logic [2:0] slot_id
);

  // Reset in the first cycle only
  logic rst = 1'b1;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
  end

  logic in_ready;
  logic cod_take;
  logic cod_free;
  logic [2:0] cod_free_slot;
  pbwr_t cod_wr;
  pbcommit_t commit;
  logic tail_mark;
  logic tail_parity;
  logic overflow;
  logic [1:0] dropped;
  logic idle;

  vtx_coded_packer #(
    .STREAM_ENCODERS(ENCODERS)
  ) u_packer (
    .clk(clk),
    .rst(rst),
    .cfg_bank(cfg_bank),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_word(in_word),
    .slot_avail(slot_avail),
    .slot_id(slot_id),
    .cod_take(cod_take),
    .cod_free(cod_free),
    .cod_free_slot(cod_free_slot),
    .cod_wr(cod_wr),
    .commit(commit),
    .tail_mark(tail_mark),
    .tail_parity(tail_parity),
    .overflow(overflow),
    .dropped(dropped),
    .idle(idle)
  );

  // Track the slices on the coded bus, one per half or encoder
  logic [2:0] slice_running = 3'b000;
  logic [2:0] slice_parity;
  logic take;
  logic [1:0] slice;

  assign take = in_valid && in_ready;
  assign slice = (ENCODERS == 1) ? {1'b0, in_word.word.half} : in_word.enc;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_running <= 3'b000;
    end else if (take && !in_word.word.frame_end) begin
      if (in_word.word.sos) begin
        slice_running[slice] <= 1'b1;
        slice_parity[slice] <= in_word.word.parity;
      end
      if (in_word.word.eos) begin
        slice_running[slice] <= 1'b0;
      end
    end
  end

  // Coded words carry one to four bytes, a slice opens with its first word and keeps its frame
  always_comb begin
    if (!rst && in_valid && !in_word.word.frame_end) begin
      assume (in_word.word.nbytes >= 3'd1 && in_word.word.nbytes <= 3'd4);
      assume (slice < 2'(ENCODERS == 1 ? 2 : ENCODERS));
      assume (in_word.word.sos == !slice_running[slice]);
      if (slice_running[slice]) begin
        assume (in_word.word.parity == slice_parity[slice]);
      end
    end
  end

  // The sequencer's default branch, and a frame end that leaves its frame open
  logic phase_default;
  logic end_counted;

  assign phase_default = (u_packer.phase == 2'd3);
  assign end_counted = !u_packer.frame_complete && u_packer.frame_end;

  // Prove both unreachable at one encoder, reach the frame end count at two
  always_comb begin
    if (!rst) begin
      assert (!phase_default);
      if (ENCODERS == 1) begin
        assert (!end_counted);
        cover (u_packer.frame_complete);
        cover ((u_packer.phase == 2'd2) && !u_packer.flush_found);
        cover (commit.valid && commit.last);
      end else begin
        cover (end_counted);
      end
    end
  end

endmodule
