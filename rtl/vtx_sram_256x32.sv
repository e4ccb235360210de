// Budget SRAM wrapper

module vtx_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rd_out;

  // Register the request beside the macro pins
  always_ff @(posedge clk) begin
    ce_q <= ce;
    if (ce) begin
      we_q <= we;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  fakeram7_256x32 u_macro (
    .rd_out(rd_out),
    .addr_in(addr_q),
    .we_in(we_q),
    .wd_in(wdata_q),
    .clk(clk),
    .ce_in(ce_q)
  );

  // Register the read data beside the macro pins
  always_ff @(posedge clk) begin
    rdata <= rd_out;
  end

endmodule
