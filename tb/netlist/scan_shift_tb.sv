// Scan shift testbench

`timescale 1ps / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int PCLK_CHAIN = 15;
  localparam int PATTERN_LENGTH = 256;
  localparam int CLK_HALF = 354;
  localparam int PCLK_HALF = 5000;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int STREAM_LENGTH = longest_chain() + PATTERN_LENGTH;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  elblag_vtx dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .prst_n(1'b1),
    .vid0_tdata('0), .vid0_tuser('0), .vid0_tvalid(1'b0), .vid0_tready(),
    .vid1_tdata('0), .vid1_tuser('0), .vid1_tvalid(1'b0), .vid1_tready(),
    .vid2_tdata('0), .vid2_tuser('0), .vid2_tvalid(1'b0), .vid2_tready(),
    .vid3_tdata('0), .vid3_tuser('0), .vid3_tvalid(1'b0), .vid3_tready(),
    .mac_tdata(), .mac_tkeep(), .mac_tlast(), .mac_tvalid(), .mac_tready(1'b0),
    .ptp_time('0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(), .irq(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Bits shifted in, and what came out, per chain
  bit stream [CHAINS][STREAM_LENGTH];
  logic seen [CHAINS][STREAM_LENGTH];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit clk_done = 1'b0;
  bit pclk_done = 1'b0;

  // Fill each chain's stream from its own LFSR
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] lfsr = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < STREAM_LENGTH; cycle++) begin
        stream[chain][cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  task automatic shift_cycle(input bit on_pclk, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == PCLK_CHAIN) != on_pclk) continue;
      seen[chain][cycle] = scan_out[chain];
      if (cycle >= CHAIN_LENGTH[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== (stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_PARITY[chain])) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
        end
      end
      scan_in[chain] = stream[chain][cycle];
    end
  endtask

  // Shift the clk chains
  initial begin
    #1;
    for (int cycle = 0; cycle < STREAM_LENGTH; cycle++) begin
      shift_cycle(1'b0, cycle);
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
      if (cycle % 500 == 0) $display("scan: clk cycle %0d of %0d", cycle, STREAM_LENGTH);
    end
    clk_done = 1'b1;
  end

  // Shift the pclk chain
  initial begin
    #1;
    for (int cycle = 0; cycle < CHAIN_LENGTH[PCLK_CHAIN] + PATTERN_LENGTH; cycle++) begin
      shift_cycle(1'b1, cycle);
      #(PCLK_HALF) pclk = 1'b1;
      #(PCLK_HALF) pclk = 1'b0;
    end
    pclk_done = 1'b1;
  end

  // Find the delay, if any, at which a failing chain returns the stream
  function automatic int apparent_length(int chain, int cycles);
    for (int delay = 1; delay < cycles - PATTERN_LENGTH / 2; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (seen[chain][cycle] !== (stream[chain][cycle - delay] ^ CHAIN_PARITY[chain])) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  // Report each chain
  initial begin
    automatic int passed = 0;
    automatic int failed = 0;
    wait (clk_done && pclk_done);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int cycles = CHAIN_LENGTH[chain] + PATTERN_LENGTH;
      if (chain != PCLK_CHAIN) cycles = STREAM_LENGTH;
      if (mismatches[chain] == 0 && compared[chain] >= PATTERN_LENGTH) begin
        $display("scan: chain %2d ok    %0d flops, parity %0d, %0d bits returned",
                 chain, CHAIN_LENGTH[chain], CHAIN_PARITY[chain], compared[chain]);
        passed++;
      end else begin
        automatic int delay = apparent_length(chain, cycles);
        $display("scan: chain %2d FAIL  %0d flops, parity %0d, %0d of %0d bits wrong from cycle %0d, %s",
                 chain, CHAIN_LENGTH[chain], CHAIN_PARITY[chain], mismatches[chain], compared[chain],
                 first_mismatch[chain],
                 delay < 0 ? "stream not seen at any delay" : $sformatf("stream seen after %0d cycles", delay));
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) $error("FAIL: %0d scan chains did not return the stream", failed);
    $finish;
  end

endmodule
