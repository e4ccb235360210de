// Packet buffer SRAM wrapper

module vtx_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [127:0] rd_out;

  // Register the request beside the macro pins
  always_ff @(posedge clk) begin
    ce_q <= ce;
    if (ce) begin
      we_q <= we;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  fakeram_256x128 u_macro (
    .rd_out(rd_out),
    .addr_in(addr_q),
    .we_in(we_q),
    .wd_in(wdata_q),
    .clk(clk),
    .ce_in(ce_q)
  );

  // Register the read data beside the macro pins
  // The register loads only after a read, so it holds the word read last until
  // the next read, whatever the macro returns for writes in between.
  logic read_done;

  always_ff @(posedge clk) begin
    read_done <= ce_q && !we_q;
    if (read_done) begin
      rdata <= rd_out;
    end
  end

endmodule
