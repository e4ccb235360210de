// Encoder small FIFO

module vtx_enc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit CLEAR_ENTRIES = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic flush,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic not_empty,
  output logic full
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Keep the head in entry 0, so that readers see a flop and no multiplexer.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  assign head = entry[0];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count <= '0;
      not_empty <= 1'b0;
      full <= 1'b0;
    end else begin
      count <= count_next;
      not_empty <= (count_next != '0);
      full <= (count_next == COUNT_BITS'(DEPTH));
    end
  end

  // Shift on pop, write behind
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (CLEAR_ENTRIES && rst) begin
        entry[i] <= '0;
      end else if (pop) begin
        if (push && COUNT_BITS'(i + 1) == count) begin
          entry[i] <= push_data;
        end else if (i < DEPTH - 1) begin
          entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
        end
      end else if (push && COUNT_BITS'(i) == count) begin
        entry[i] <= push_data;
      end
    end
  end

  overflow_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) !(push && full && !pop))
    else $error("vtx_enc_fifo: push into a full FIFO");
  underflow_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) !(pop && !not_empty))
    else $error("vtx_enc_fifo: pop from an empty FIFO");

endmodule
