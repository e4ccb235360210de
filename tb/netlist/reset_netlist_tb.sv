// Netlist reset testbench

`timescale 1ps / 1ps

module reset_netlist_tb;

  localparam int STREAMS = 4;
  localparam int CLK_PERIOD = 709;
  localparam int PCLK_PERIOD = 10000;
  localparam int RST_CYCLES = 16;
  localparam int PRST_CYCLES = 4;
  localparam int OUTPUTS = 11;
  localparam int MODE_OFF = 0;
  localparam int MODE_RAW = 1;
  localparam int MODE_CODED = 2;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;

  logic [39:0] vid_data [STREAMS];
  logic [1:0] vid_user [STREAMS];
  logic [STREAMS-1:0] vid_valid = '0;
  wire [STREAMS-1:0] vid_ready;

  wire [63:0] mac_tdata;
  wire [7:0] mac_tkeep;
  wire mac_tlast;
  wire mac_tvalid;
  logic mac_tready = 1'b1;
  logic [79:0] ptp_time = {48'd1, 32'd0};

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [15:0] scan_out;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      vid_data[s] = '0;
      vid_user[s] = '0;
    end
  end

  elblag_vtx dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .prst_n(prst_n),
    .vid0_tdata(vid_data[0]), .vid0_tuser(vid_user[0]), .vid0_tvalid(vid_valid[0]), .vid0_tready(vid_ready[0]),
    .vid1_tdata(vid_data[1]), .vid1_tuser(vid_user[1]), .vid1_tvalid(vid_valid[1]), .vid1_tready(vid_ready[1]),
    .vid2_tdata(vid_data[2]), .vid2_tuser(vid_user[2]), .vid2_tvalid(vid_valid[2]), .vid2_tready(vid_ready[2]),
    .vid3_tdata(vid_data[3]), .vid3_tuser(vid_user[3]), .vid3_tvalid(vid_valid[3]), .vid3_tready(vid_ready[3]),
    .mac_tdata(mac_tdata), .mac_tkeep(mac_tkeep), .mac_tlast(mac_tlast), .mac_tvalid(mac_tvalid),
    .mac_tready(mac_tready),
    .ptp_time(ptp_time),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // Clocks, pclk off the clk grid
  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #1370;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Count ns on ptp_time
  always @(posedge clk) ptp_time[31:0] <= ptp_time[31:0] + 1;

  // Run state
  string mode_name = "off";
  int mode = MODE_OFF;
  string phase = "reset";
  longint clk_edges = 0;
  longint pclk_edges = 0;
  longint rst_release_edge = -1;
  longint prst_release_edge = -1;
  int mac_beats = 0;
  int mac_frames = 0;
  int beats_taken [STREAMS];

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // Control outputs, their domain and first unknown sample in each round
  localparam int ROUNDS = 2;
  string round_name [ROUNDS] = '{"power-on", "in turn"};
  int round = 0;
  string output_name [OUTPUTS] = '{"vid0_tready", "vid1_tready", "vid2_tready", "vid3_tready",
                                   "mac_tvalid", "mac_tlast", "mac_tkeep", "apb_pready",
                                   "apb_pslverr", "irq", "apb_prdata"};
  bit output_on_pclk [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
  longint first_unknown [ROUNDS][OUTPUTS];
  string first_unknown_phase [ROUNDS][OUTPUTS];
  int unknown_samples [ROUNDS][OUTPUTS];

  initial begin
    for (int r = 0; r < ROUNDS; r++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        first_unknown[r][i] = -1;
        unknown_samples[r][i] = 0;
      end
    end
    for (int s = 0; s < STREAMS; s++) beats_taken[s] = 0;
  end

  function automatic bit output_unknown(int index);
    case (index)
      0, 1, 2, 3: return $isunknown(vid_ready[index]);
      4: return $isunknown(mac_tvalid);
      5: return $isunknown(mac_tlast);
      6: return $isunknown(mac_tkeep);
      7: return $isunknown(apb_pready);
      8: return $isunknown(apb_pslverr);
      9: return $isunknown(irq);
      default: return apb_pready === 1'b1 && $isunknown(apb_prdata);
    endcase
  endfunction

  // Note the first unknown sample after each reset's release
  function automatic void sample_outputs(bit on_pclk, longint count, longint release_edge);
    if (release_edge < 0) return;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (output_on_pclk[i] != on_pclk || !output_unknown(i)) continue;
      unknown_samples[round][i]++;
      if (first_unknown[round][i] < 0) begin
        first_unknown[round][i] = count - release_edge;
        first_unknown_phase[round][i] = phase;
        $display("reset: %s round, %s unknown %0d %s edges after release, in phase %s (mac_tvalid %b apb_pready %b)",
                 round_name[round], output_name[i], count - release_edge, on_pclk ? "pclk" : "clk", phase,
                 mac_tvalid, apb_pready);
      end
    end
  endfunction

  // Sample mid-cycle, away from the edges
  always @(negedge clk) sample_outputs(1'b0, clk_edges, rst_release_edge);
  always @(negedge pclk) sample_outputs(1'b1, pclk_edges, prst_release_edge);

  // MAC port and video acceptance
  always @(posedge clk) begin
    if (mac_tvalid === 1'b1 && mac_tready) begin
      mac_beats++;
      if (mac_tlast === 1'b1) mac_frames++;
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (vid_valid[s] && vid_ready[s] === 1'b1) beats_taken[s]++;
    end
  end

  // APB master
  // Give up on the port after one access with no answer, so that an unknown apb_pready does not
  // cost a full timeout on every later access.
  bit apb_stuck = 1'b0;

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited = 0;
    rdata = 'x;
    slverr = 1'bx;
    if (apb_stuck) return;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    if (apb_pready === 1'b1) begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
    end else begin
      $display("reset: APB access to 0x%04h abandoned after %0d pclk cycles, apb_pready %b", addr, waited, apb_pready);
      apb_stuck = 1'b1;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  int apb_errors = 0;

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr !== 1'b0) begin
      apb_errors++;
      if (apb_errors <= 4) $display("reset: write 0x%04h = 0x%08h ended with pslverr %b", addr, data, slverr);
    end
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, addr, '0, data, slverr);
    if (slverr !== 1'b0) begin
      apb_errors++;
      if (apb_errors <= 4) $display("reset: read 0x%04h ended with pslverr %b", addr, slverr);
    end
  endtask

  function automatic logic [15:0] stream_addr(int s, int offset);
    return 16'(16'h0100 + 16'h40 * s + offset);
  endfunction

  // Write both header entries of a stream
  task automatic program_template(int s);
    logic [7:0] image [64];
    for (int i = 0; i < 64; i++) image[i] = 8'h00;
    image[0] = 8'h01;
    image[2] = 8'h5e;
    image[5] = 8'(8'h10 + s);
    image[12] = 8'h08;
    image[14] = 8'h45;
    image[22] = 8'h40;
    image[23] = 8'h11;
    image[26] = 8'd192;
    image[27] = 8'd168;
    image[30] = 8'd239;
    image[33] = 8'(8'd100 + s);
    image[42] = 8'h80;
    image[43] = 8'(8'd96 + s);
    for (int entry = 0; entry < 2; entry++) begin
      for (int w = 0; w < 8; w++) begin
        reg_write(16'(16'h2000 + 32 * (16 * s + entry) + 4 * w),
                  {image[32 * entry + 4 * w + 3], image[32 * entry + 4 * w + 2],
                   image[32 * entry + 4 * w + 1], image[32 * entry + 4 * w]});
      end
    end
  endtask

  // Offer one frame of two-pixel beats on every stream at once
  task automatic send_frames(int width, int lines);
    int beats = width / 2;
    int waited = 0;
    for (int line = 0; line < lines && waited < 200; line++) begin
      for (int beat = 0; beat < beats && waited < 200; beat++) begin
        @(posedge clk);
        for (int s = 0; s < STREAMS; s++) begin
          vid_valid[s] <= 1'b1;
          vid_data[s] <= {8'(s), 8'(line), 8'(beat), 16'h5a3c};
          vid_user[s] <= {beat == beats - 1, line == 0 && beat == 0};
        end
        waited = 0;
        @(negedge clk);
        while (vid_ready !== '1 && mode != MODE_OFF && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (waited == 200) $display("reset: video inputs stalled at line %0d beat %0d, tready %b", line, beat, vid_ready);
      end
    end
    @(posedge clk);
    vid_valid <= '0;
  endtask

  // Stop a run that hangs
  initial begin
    #(100_000_000);
    $fatal(1, "FAIL: run still going at %0t, phase %s", $time, phase);
  end

  task automatic apply_rst();
    rst_release_edge = -1;
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    rst_release_edge = clk_edges;
    $display("reset: rst_n released after %0d clk cycles", RST_CYCLES);
  endtask

  task automatic apply_prst();
    prst_release_edge = -1;
    prst_n = 1'b0;
    repeat (PRST_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4) prst_n = 1'b1;
    prst_release_edge = pclk_edges;
    $display("reset: prst_n released after %0d pclk cycles", PRST_CYCLES);
  endtask

  // Apply both resets together for their minimum length
  task automatic apply_resets();
    rst_release_edge = -1;
    prst_release_edge = -1;
    rst_n = 1'b0;
    prst_n = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b1;
        rst_release_edge = clk_edges;
        $display("reset: rst_n released after %0d clk cycles", RST_CYCLES);
      end
      begin
        repeat (PRST_CYCLES) @(posedge pclk);
        #(PCLK_PERIOD / 4) prst_n = 1'b1;
        prst_release_edge = pclk_edges;
        $display("reset: prst_n released after %0d pclk cycles", PRST_CYCLES);
      end
    join
  endtask

  // Set every stream to the mode under test
  task automatic configure(int width, int lines);
    logic [31:0] id;
    reg_read(16'h0000, id);
    $display("reset: ID 0x%08h", id);
    reg_write(16'h0008, 32'h0000_0fff);
    for (int s = 0; s < STREAMS; s++) begin
      case (mode)
        MODE_RAW: begin
          program_template(s);
          reg_write(stream_addr(s, 16'h04), {3'b000, 13'(lines), 3'b000, 13'(width)});
          reg_write(stream_addr(s, 16'h0c), 32'd16);
        end
        MODE_CODED: begin
          program_template(s);
          for (int row = 0; row < 4; row++) reg_write(16'(16'h1000 + 16'h400 * s + 4 * row), {12'd640, 20'd40});
          reg_write(stream_addr(s, 16'h04), {3'b000, 13'(lines), 3'b000, 13'(width)});
          reg_write(stream_addr(s, 16'h08), {12'h000, 4'd2, 4'd9, 4'd0, 8'd2});
          reg_write(stream_addr(s, 16'h0c), {5'b00000, 11'd64, 16'h0000});
        end
        default: ;
      endcase
      reg_write(stream_addr(s, 16'h00), 32'(mode));
    end
  endtask

  initial begin
    int failed;
    int passed;
    int width;
    logic [31:0] id;
    logic [31:0] status;
    if ($value$plusargs("mode=%s", mode_name)) begin
      case (mode_name)
        "off": mode = MODE_OFF;
        "raw": mode = MODE_RAW;
        "compressed": mode = MODE_CODED;
        default: $fatal(1, "FAIL: unknown mode %s", mode_name);
      endcase
    end
    failed = 0;
    passed = 0;
    width = mode == MODE_CODED ? 48 : 32;

    // Power-on reset from an unknown state, then one read
    $display("reset: streams %s, power-on round from an unknown state", mode_name);
    phase = "reset";
    apply_resets();
    phase = "settle";
    repeat (20) @(posedge clk);
    phase = "first read";
    reg_read(16'h0000, id);
    $display("reset: ID 0x%08h", id);
    repeat (20) @(posedge pclk);

    // Reset again from what power-on left, prst_n alone and then rst_n alone, and run the mode
    // This order clears the APB request before the core leaves reset.
    round = 1;
    apb_errors = 0;
    apb_stuck = 1'b0;
    $display("reset: streams %s, second round, prst_n then rst_n", mode_name);
    phase = "reset";
    apply_prst();
    repeat (4) @(posedge pclk);
    apply_rst();
    phase = "settle";
    repeat (20) @(posedge clk);
    phase = "configure";
    configure(width, 4);
    $display("reset: %s configured at clk edge %0d", mode_name, clk_edges);
    phase = "traffic";
    send_frames(width, 4);
    repeat (600) @(posedge clk);
    reg_read(16'h0004, status);
    $display("reset: IRQ_STATUS 0x%08h, beats taken %0d %0d %0d %0d, %0d MAC beats in %0d frames",
             status, beats_taken[0], beats_taken[1], beats_taken[2], beats_taken[3], mac_beats, mac_frames);

    // Report every control output in both rounds
    for (int r = 0; r < ROUNDS; r++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (first_unknown[r][i] < 0) begin
          $display("reset: %-8s %-12s ok", round_name[r], output_name[i]);
          passed++;
        end else begin
          $display("reset: %-8s %-12s FAIL  unknown on %0d samples, first %0d %s edges after release in phase %s",
                   round_name[r], output_name[i], unknown_samples[r][i], first_unknown[r][i],
                   output_on_pclk[i] ? "pclk" : "clk", first_unknown_phase[r][i]);
          failed++;
        end
      end
    end
    if (apb_errors) begin
      $display("reset: FAIL  %0d APB accesses ended with an error or no answer, so the streams were not set up", apb_errors);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) $error("FAIL: %0d control output checks saw X with streams %s", failed, mode_name);
    $finish;
  end

endmodule
