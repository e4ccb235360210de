// Bus station

module vtx_bus_station #(
  parameter int WIDTH = 51
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic idle
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic take;
  logic out_free;

  assign take = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign idle = !out_valid && !skid_valid;

  // Move the flags
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || take;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (take) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= !skid_valid;
      end
    end
  end

  // Move the data. Both registers load without looking at in_valid, which
  // comes from the far end of the bus. A word loaded without a take is never
  // marked valid, so no stale data is passed on.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // Check the skid entry
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take && skid_valid)) else $error("vtx_bus_station: input taken while the skid entry is full");
    end
  end

endmodule
