// Encoder bit packer

module vtx_enc_packer #(
  parameter bit HALVES = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic chunk_valid,
  input  logic [1:0] chunk_kind,
  input  logic chunk_half,
  input  logic chunk_first,
  input  logic chunk_last,
  input  logic chunk_last_row,
  input  logic chunk_parity,
  input  logic [7:0] chunk_row,
  input  logic [6:0] chunk_length,
  input  logic [15:0] chunk_value,
  output logic chunk_pop,
  input  logic [1:0] budget_valid,
  input  logic [19:0] budget_bytes_0,
  input  logic [19:0] budget_bytes_1,
  output logic [1:0] budget_pop,
  input  logic out_full,
  output logic out_push,
  output vtx_pkg::cword_t out_word,
  output logic idle
);

  localparam logic [1:0] CHUNK_CLOSE = 2'd1;
  localparam logic [1:0] CHUNK_FRAME_END = 2'd2;
  localparam int HALF_COUNT = HALVES ? 2 : 1;

  // The 96 bits hold a last word that waits for its filler plus the longest chunk (a 48-bit pad
  // and a 16-bit code), so the end of a slice cannot stall the chunks behind it.
  logic current;
  logic [95:0] bits;
  logic [6:0] count;
  logic [31:0] saved_bits;
  logic [5:0] saved_count;
  logic [19:0] bytes [HALF_COUNT];
  logic [HALF_COUNT-1:0] start_due;
  logic [7:0] row [HALF_COUNT];
  logic [HALF_COUNT-1:0] parity;
  logic filling;
  logic fill_last_row;

  logic half;
  logic [19:0] budget;
  logic budget_known;
  logic [19:0] limit;
  logic can_emit;
  logic room;
  logic [19:0] remaining;
  logic [19:0] bytes_now;

  assign half = HALVES ? chunk_half : 1'b0;
  assign budget = current ? budget_bytes_1 : budget_bytes_0;
  assign budget_known = budget_valid[current];
  assign limit = budget_known ? budget : 20'd24;
  assign room = !out_full;
  assign bytes_now = bytes[current];
  assign remaining = budget - bytes_now;
  assign idle = !filling && (count == 7'd0) && (saved_count == 6'd0);

  // Send a full word only while more than one word of budget is left, so that the last word of
  // a slice always waits for the filler and carries eos.
  assign can_emit = (count >= 7'd32) && (bytes_now + 20'd4 < limit) && room;

  logic fits;
  logic [95:0] merged;

  // Judge the fit and place the code against the bits held before this cycle's word leaves, so that
  // the budget compare drives only the last multiplexer and stays off the pop.
  always_comb begin
    logic [6:0] shift;
    fits = ({1'b0, count} + {1'b0, chunk_length}) <= 8'd96;
    shift = 7'd96 - count - chunk_length;
    merged = bits | ({80'b0, chunk_value} << shift);
  end

  // Choose this cycle's work
  logic emit;
  logic emit_last;
  logic emit_frame_end;
  logic append;
  logic swap;
  logic start_fill;

  always_comb begin
    emit = 1'b0;
    emit_last = 1'b0;
    emit_frame_end = 1'b0;
    append = 1'b0;
    swap = 1'b0;
    start_fill = 1'b0;
    chunk_pop = 1'b0;
    budget_pop = 2'b00;
    if (filling) begin
      if (budget_known && room) begin
        emit = 1'b1;
        if (remaining <= 20'd4) begin
          emit_last = 1'b1;
          budget_pop[current] = 1'b1;
        end
      end
    end else if (chunk_valid) begin
      if (chunk_kind == CHUNK_FRAME_END) begin
        if (room) begin
          emit_frame_end = 1'b1;
          chunk_pop = 1'b1;
        end
      end else if (half != current) begin
        // Park a full word too. The open half's last word waits for its filler, which is queued
        // behind the other half's code.
        if (can_emit) begin
          emit = 1'b1;
        end else if (count <= 7'd32) begin
          swap = 1'b1;
        end
      end else if (chunk_kind == CHUNK_CLOSE) begin
        start_fill = 1'b1;
        chunk_pop = 1'b1;
      end else begin
        emit = can_emit;
        if (fits) begin
          append = 1'b1;
          chunk_pop = 1'b1;
          start_fill = chunk_last;
        end
      end
    end else begin
      emit = can_emit;
    end
  end

  // Build the output word
  always_comb begin
    out_word = '0;
    out_word.data = {bits[71:64], bits[79:72], bits[87:80], bits[95:88]};
    out_word.nbytes = emit_last ? remaining[2:0] : 3'd4;
    out_word.half = current;
    out_word.sos = start_due[current];
    out_word.eos = emit_last;
    out_word.row = row[current];
    out_word.last_row = emit_last && fill_last_row;
    out_word.parity = parity[current];
    out_word.frame_end = 1'b0;
    if (emit_frame_end) begin
      out_word.data = '0;
      out_word.nbytes = 3'd0;
      out_word.half = 1'b0;
      out_word.sos = 1'b0;
      out_word.row = '0;
      out_word.last_row = 1'b0;
      out_word.parity = chunk_parity;
      out_word.frame_end = 1'b1;
    end
  end

  assign out_push = emit || emit_frame_end;

  // Hold the bits of the open slice
  always_ff @(posedge clk) begin
    if (rst) begin
      bits <= '0;
      count <= '0;
      filling <= 1'b0;
      fill_last_row <= 1'b0;
    end else if (filling) begin
      if (emit_last) begin
        filling <= 1'b0;
        bits <= '0;
        count <= '0;
      end else if (emit) begin
        bits <= {bits[63:0], 32'b0};
        count <= (count > 7'd32) ? count - 7'd32 : 7'd0;
      end
    end else if (swap) begin
      bits <= {saved_bits, 64'b0};
      count <= {1'b0, saved_count};
    end else begin
      if (append) begin
        bits <= emit ? {merged[63:0], 32'b0} : merged;
        count <= count + chunk_length - (emit ? 7'd32 : 7'd0);
      end else if (emit) begin
        bits <= {bits[63:0], 32'b0};
        count <= count - 7'd32;
      end
      if (start_fill) begin
        filling <= 1'b1;
        fill_last_row <= chunk_last_row;
      end
    end
  end

  // Park the other half's bits
  if (HALVES) begin : g_halves
    always_ff @(posedge clk) begin
      if (rst) begin
        current <= 1'b0;
        saved_bits <= '0;
        saved_count <= '0;
      end else if (swap) begin
        current <= half;
        saved_bits <= bits[95:64];
        saved_count <= count[5:0];
      end
    end
  end else begin : g_single
    assign current = 1'b0;
    assign saved_bits = '0;
    assign saved_count = '0;
  end

  // Count the bytes sent per half
  for (genvar h = 0; h < HALF_COUNT; h++) begin : g_half
    logic open;

    assign open = (current == 1'(h)) && !swap;

    always_ff @(posedge clk) begin
      if (rst) begin
        bytes[h] <= '0;
        start_due[h] <= 1'b0;
      end else if (open) begin
        if (append && chunk_first) begin
          bytes[h] <= '0;
          start_due[h] <= 1'b1;
        end else if (emit_last) begin
          bytes[h] <= '0;
          start_due[h] <= 1'b0;
        end else if (emit) begin
          bytes[h] <= bytes[h] + 20'd4;
          start_due[h] <= 1'b0;
        end
      end
    end

    // Row and parity are read only with words of a slice that has loaded them.
    always_ff @(posedge clk) begin
      if (open && append && chunk_first) begin
        row[h] <= chunk_row;
        parity[h] <= chunk_parity;
      end
    end
  end

  budget_check: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(filling && budget_known && ({bytes_now, 3'b0} + 23'(count) > {budget, 3'b0})))
    else $error("vtx_enc_packer: slice longer than its budget");
  first_check: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(append && chunk_first && count != 7'd0))
    else $error("vtx_enc_packer: slice opened over unsent bits");

endmodule
