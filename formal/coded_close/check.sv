// Held packet at a packet close in the coded packer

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
  pbwr_t cod_wr;
  pbcommit_t commit;
  logic overflow;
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
    .cod_wr(cod_wr),
    .commit(commit),
    .overflow(overflow),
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

  // The branch of a held packet when another packet closes
  logic held_close;

  assign held_close = (u_packer.phase == 2'd1) && !u_packer.close_tail
                      && u_packer.held_valid[u_packer.closed.parity];

  // Prove it unreachable at one and two encoders, and reach it at three
  always_comb begin
    if (!rst) begin
      if (ENCODERS < 3) begin
        assert (!held_close);
        cover ((u_packer.phase == 2'd1) && !u_packer.close_tail && u_packer.close_to_flush);
        cover ((u_packer.phase == 2'd1) && !u_packer.close_tail && u_packer.held_valid[!u_packer.closed.parity]);
      end else begin
        cover (held_close);
      end
    end
  end

endmodule
