// Coded word merge

module vtx_coded_merge
  import vtx_pkg::*;
#(
  parameter int STREAM_ENCODERS = 2
) (
  input  logic clk,
  input  logic rst,

  input  logic [STREAM_ENCODERS-1:0] enc_valid,
  output logic [STREAM_ENCODERS-1:0] enc_ready,
  input  cword_t [STREAM_ENCODERS-1:0] enc_word,

  output logic out_valid,
  input  logic out_ready,
  output cbus_t out_word,

  output logic idle
);

  logic [1:0] last;
  logic [1:0] grant;
  logic [STREAM_ENCODERS-1:0] grant_onehot;
  logic grant_valid;
  logic load;
  cword_t chosen;

  assign load = !out_valid || out_ready;
  assign idle = !out_valid;

  // Pick the next requester after the last one served
  always_comb begin
    grant_onehot = '0;
    for (int previous = 0; previous < STREAM_ENCODERS; previous++) begin
      if (last == 2'(previous)) begin
        for (int offset = STREAM_ENCODERS; offset >= 1; offset--) begin
          if (enc_valid[(previous + offset) % STREAM_ENCODERS]) begin
            grant_onehot = '0;
            grant_onehot[(previous + offset) % STREAM_ENCODERS] = 1'b1;
          end
        end
      end
    end
  end

  assign grant_valid = (enc_valid != '0);
  assign enc_ready = load ? grant_onehot : '0;

  always_comb begin
    grant = '0;
    chosen = '0;
    for (int j = 0; j < STREAM_ENCODERS; j++) begin
      if (grant_onehot[j]) begin
        grant = grant | 2'(j);
        chosen = chosen | enc_word[j];
      end
    end
  end

  // Register the chosen word
  always_ff @(posedge clk) begin
    if (load) begin
      out_word.word <= chosen;
      out_word.enc <= grant;
    end
    if (rst) begin
      out_valid <= 1'b0;
      last <= 2'(STREAM_ENCODERS - 1);
    end else if (load) begin
      out_valid <= grant_valid;
      if (grant_valid) begin
        last <= grant;
      end
    end
  end

endmodule
