// MAC output stage against its copy with last_buffered held at 0

module mac_output_miter (
  input logic clk,
  input logic chain_in_valid,
  input logic [135:0] chain_in,
  input logic [3:0] late_mark,
  input logic [4:0] late_number [4],
  input logic mac_tready
);

  // Reset in the first cycle only
  logic rst = 1'b1;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
  end

  logic ready_a, ready_b;
  logic [63:0] tdata_a, tdata_b;
  logic [7:0] tkeep_a, tkeep_b;
  logic tlast_a, tlast_b;
  logic tvalid_a, tvalid_b;

  vtx_mac_output u_original (
    .clk(clk),
    .rst(rst),
    .chain_in_valid(chain_in_valid),
    .chain_in_ready(ready_a),
    .chain_in(chain_in),
    .late_mark(late_mark),
    .late_number(late_number),
    .mac_tdata(tdata_a),
    .mac_tkeep(tkeep_a),
    .mac_tlast(tlast_a),
    .mac_tvalid(tvalid_a),
    .mac_tready(mac_tready)
  );

  vtx_mac_output_mutant u_mutant (
    .clk(clk),
    .rst(rst),
    .chain_in_valid(chain_in_valid),
    .chain_in_ready(ready_b),
    .chain_in(chain_in),
    .late_mark(late_mark),
    .late_number(late_number),
    .mac_tdata(tdata_b),
    .mac_tkeep(tkeep_b),
    .mac_tlast(tlast_b),
    .mac_tvalid(tvalid_b),
    .mac_tready(mac_tready)
  );

  // Count the words of the packet on the chain
  logic [2:0] word_index = 3'd0;
  logic take;

  assign take = chain_in_valid && ready_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= 3'd0;
    end else if (take) begin
      if (chain_in[4]) begin
        word_index <= 3'd0;
      end else if (word_index != 3'd4) begin
        word_index <= word_index + 3'd1;
      end
    end
  end

  // Four header words and at least one payload word before the last flag
  always_comb begin
    if (!rst && chain_in_valid) begin
      assume (!chain_in[4] || word_index == 3'd4);
    end
  end

  // Same ports after reset, data compared on valid beats
  always_comb begin
    if (!rst) begin
      assert (ready_a == ready_b);
      assert (tvalid_a == tvalid_b);
      assert (tlast_a == tlast_b);
      assert (tkeep_a == tkeep_b);
      assert (!tvalid_a || tdata_a == tdata_b);
    end
  end

  // Reach the end of a frame, so that the assumptions leave traffic
  always_comb begin
    if (!rst) begin
      cover (tvalid_a && tlast_a && mac_tready);
    end
  end

endmodule
