// Reset synchronizer

module vtx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Synchronize assertion as well as release, so that reset only changes on a clock edge
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
