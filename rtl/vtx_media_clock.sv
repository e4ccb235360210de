// RTP media clock

module vtx_media_clock (
  input  logic clk,
  input  logic rst,

  // frame time from the shaper
  input  logic frame_valid,
  output logic frame_ready,
  input  logic [1:0] frame_stream,
  input  logic [31:0] frame_sec,
  input  logic [29:0] frame_ns,

  // 90 kHz timestamp of each stream's current frame
  output logic [3:0] ts_valid,
  output logic [31:0] rtp_timestamp [4]
);

  localparam logic [17:0] DIVISOR = 18'd100000;
  localparam logic [4:0] LAST_STEP = 5'd17;

  logic busy;
  logic accept;
  logic [4:0] step;
  logic [1:0] stream;
  logic [31:0] seconds;
  logic [31:0] product;
  logic [31:0] product_term;
  logic [33:0] scaled_ns;
  logic [16:0] remainder;
  logic [16:0] quotient;
  logic [17:0] trial;
  logic [17:0] difference;

  assign frame_ready = !busy;
  assign accept = frame_valid && frame_ready;
  assign scaled_ns = {1'b0, frame_ns, 3'd0} + 34'(frame_ns);

  // Multiply the seconds by 90000, one set bit a cycle. Only the low 32 bits of
  // the seconds reach a timestamp taken mod 2^32.
  always_comb begin
    case (step)
      5'd0: product_term = seconds << 16;
      5'd1: product_term = seconds << 14;
      5'd2: product_term = seconds << 12;
      5'd3: product_term = seconds << 11;
      5'd4: product_term = seconds << 10;
      5'd5: product_term = seconds << 9;
      5'd6: product_term = seconds << 8;
      5'd7: product_term = seconds << 7;
      5'd8: product_term = seconds << 4;
      default: product_term = '0;
    endcase
  end

  // Divide ns * 9 by 100000, one quotient bit a cycle
  assign trial = {remainder, quotient[16]};
  assign difference = trial - DIVISOR;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      if (step == LAST_STEP) begin
        busy <= 1'b0;
      end
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stream <= frame_stream;
      seconds <= frame_sec;
      product <= '0;
      remainder <= scaled_ns[33:17];
      quotient <= scaled_ns[16:0];
    end else if (busy && step != LAST_STEP) begin
      product <= product + product_term;
      if (!difference[17]) begin
        remainder <= difference[16:0];
      end else begin
        remainder <= trial[16:0];
      end
      quotient <= {quotient[15:0], !difference[17]};
    end
  end

  // Store the timestamp of the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      ts_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        rtp_timestamp[s] <= '0;
      end
    end else if (accept) begin
      ts_valid[frame_stream] <= 1'b0;
    end else if (busy && step == LAST_STEP) begin
      ts_valid[stream] <= 1'b1;
      rtp_timestamp[stream] <= product + 32'(quotient);
    end
  end

endmodule
