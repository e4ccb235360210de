// Elblag-VTX top-level testbench

`timescale 1ns/1ps

module elblag_vtx_tb;

  import vtx_tb_pkg::*;

  // The core enters reset up to 5 clk cycles after rst_n falls, so ports are judged from the
  // sixth edge. apb_pready goes low at the third pclk edge of prst_n and is sampled from the fourth.
  localparam int RESET_PORT_BOUND = 6;
  localparam int PRST_PREADY_BOUND = 4;
  localparam int APB_WAIT_LIMIT = 6;
  localparam int RAW_PATH_LIMIT = 7;
  localparam int RATE_LOOP_LIMIT = 6;
  localparam int PACING_LATENCY_LIMIT = 300;
  localparam longint SCHEDULE_MARGIN_NS = 1480;
  localparam int DRAIN_MIN_CYCLES = 24;
  localparam int PENDING = 4;
  localparam int SLICE_KEYS = 2048;

  localparam int VID_DEPTH = 1 << 18;
  localparam int EXP_DEPTH = 1 << 22;
  localparam int LEN_DEPTH = 1 << 16;
  localparam int REG_DEPTH = 1 << 14;

  // clocks, resets and ports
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
  logic mac_tready = 1'b0;

  logic [79:0] ptp_time = '0;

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
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .prst_n(prst_n),
    .vid0_tdata(vid_data[0]),
    .vid0_tuser(vid_user[0]),
    .vid0_tvalid(vid_valid[0]),
    .vid0_tready(vid_ready[0]),
    .vid1_tdata(vid_data[1]),
    .vid1_tuser(vid_user[1]),
    .vid1_tvalid(vid_valid[1]),
    .vid1_tready(vid_ready[1]),
    .vid2_tdata(vid_data[2]),
    .vid2_tuser(vid_user[2]),
    .vid2_tvalid(vid_valid[2]),
    .vid2_tready(vid_ready[2]),
    .vid3_tdata(vid_data[3]),
    .vid3_tuser(vid_user[3]),
    .vid3_tvalid(vid_valid[3]),
    .vid3_tready(vid_ready[3]),
    .mac_tdata(mac_tdata),
    .mac_tkeep(mac_tkeep),
    .mac_tlast(mac_tlast),
    .mac_tvalid(mac_tvalid),
    .mac_tready(mac_tready),
    .ptp_time(ptp_time),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  string case_root = "tests/cases";
  real period_ns = 0.709;
  longint period_ps = 709;
  longint cyc = 0;
  longint watchdog_limit = 400000;
  longint last_progress_cyc = 0;
  int stall_limit = 30000;
  int error_count = 0;
  int errors_shown = 12;
  longint mac_rule_cycles = 0;
  longint mac_rule_broken = 0;
  logic [31:0] id_value = 32'h5654_0801;
  bit raw_ran = 1'b0;
  bit coded_ran = 1'b0;

  // Errors are also counted by stream while error_stream names one.
  int stream_errors [STREAMS] = '{0, 0, 0, 0};
  int error_stream = -1;

  function automatic void report_error(string message);
    error_count++;
    if (error_stream >= 0)
      stream_errors[error_stream]++;
    if (error_count <= errors_shown)
      $display("[%0t] ERROR %s", $time, message);
    if (error_count == errors_shown)
      $display("[%0t] further errors are counted but not shown", $time);
  endfunction

  task automatic finish_run();
    $display("[tb] MAC port rules judged in %0d cycles, broken in %0d", mac_rule_cycles, mac_rule_broken);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  initial begin
    string text;
    int seed;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    period_ps = longint'(period_ns * 1000.0);
    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #((period_ps / 2) / 1000.0) clk = 1'b0;
      end
      begin
        // Start pclk off the clk grid so the two clocks keep drifting against each other.
        #1.37;
        forever begin
          #5.0 pclk = 1'b1;
          #5.0 pclk = 1'b0;
        end
      end
    join_none
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  // watchdog and stall detection
  always @(posedge clk) begin
    if (cyc > watchdog_limit) begin
      report_error($sformatf("watchdog: run %s still going after %0d clk cycles", test_name, cyc));
      finish_run();
    end
    if (cyc - last_progress_cyc > stall_limit) begin
      report_error($sformatf("no transfer on any port for %0d clk cycles", stall_limit));
      finish_run();
    end
  end

  // PTP timer, nanoseconds roll into seconds
  longint ptp_sec = 1;
  longint ptp_sub_ps = 0;
  longint ptp_shown_ns = 0;

  always @(posedge clk) begin
    ptp_sub_ps = ptp_sub_ps + period_ps;
    if (ptp_sub_ps >= 64'd1_000_000_000_000) begin
      ptp_sub_ps = ptp_sub_ps - 64'd1_000_000_000_000;
      ptp_sec = ptp_sec + 1;
    end
    ptp_time <= {ptp_sec[47:0], 32'(ptp_sub_ps / 1000)};
    ptp_shown_ns <= ptp_sec * 1_000_000_000 + ptp_sub_ps / 1000;
  end

  task automatic set_ptp(longint sec, longint ns);
    @(posedge clk);
    ptp_sec = sec;
    ptp_sub_ps = ns * 1000;
  endtask

  // ---------------------------------------------------------------------------------------------
  // APB master and register shadow

  longint apb_setup_cyc = 0;
  event apb_setup_event;
  bit apb_abort_on_prst = 1'b1;
  bit pready_check_on = 1'b0;
  bit wait_state_check = 1'b1;
  int prst_low_edges = 0;
  int apb_gap = 1;
  realtime apb_end_time = -1.0;
  int apb_waited = 0;
  longint apb_served_count = 0;
  int apb_back_to_back_count = 0;

  always @(posedge pclk) begin
    prst_low_edges = prst_n ? 0 : prst_low_edges + 1;
    if (pready_check_on && prst_low_edges >= PRST_PREADY_BOUND && apb_pready)
      report_error($sformatf("apb_pready high %0d pclk edges into prst_n", prst_low_edges));
  end

  // APB rules over each pclk cycle, judged only while prst_n has been high since the last one
  // The bus is sampled at the falling edge of pclk, where the master's and the bridge's outputs have
  // settled, because the master changes them in the same time step as the rising edge. The master
  // drops its transfer when prst_n falls, so those cycles are left out.
  logic apb_last_sel = 1'b0;
  logic apb_last_enable = 1'b0;
  logic apb_last_ready = 1'b0;
  logic apb_last_write = 1'b0;
  logic [15:0] apb_last_addr = '0;
  logic [31:0] apb_last_wdata = '0;
  bit apb_last_live = 1'b0;
  longint apb_bus_completions = 0;

  always @(negedge pclk) begin
    if (prst_n && apb_last_live) begin
      if (apb_penable && !apb_psel)
        report_error("apb_penable high without apb_psel");
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        report_error($sformatf("apb_pready high outside an access phase, psel %0d penable %0d", apb_psel, apb_penable));
      if (apb_last_sel && !(apb_last_enable && apb_last_ready) &&
          (!apb_psel || !apb_penable || apb_pwrite !== apb_last_write || apb_paddr !== apb_last_addr ||
           apb_pwdata !== apb_last_wdata))
        report_error($sformatf("APB transfer to 0x%04h changed before apb_pready: psel %0d penable %0d addr 0x%04h",
                               apb_last_addr, apb_psel, apb_penable, apb_paddr));
      if (apb_last_sel && !apb_last_enable && apb_pready === 1'b1)
        report_error($sformatf("apb_pready high in the first access cycle of the transfer to 0x%04h", apb_paddr));
      if (apb_last_sel && apb_last_enable && apb_last_ready && apb_penable)
        report_error("apb_penable still high in the cycle after apb_pready");
      if (apb_psel && apb_penable && apb_pready === 1'b1)
        apb_bus_completions++;
    end
    apb_last_sel = apb_psel;
    apb_last_enable = apb_penable;
    apb_last_ready = apb_pready === 1'b1;
    apb_last_write = apb_pwrite;
    apb_last_addr = apb_paddr;
    apb_last_wdata = apb_pwdata;
    apb_last_live = prst_n;
  end

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit served);
    int waited;
    served = 1'b0;
    slverr = 1'b0;
    rdata = '0;

    // setup phase, in the completing cycle of the last transfer when apb_gap is 0
    if ($realtime != apb_end_time)
      @(posedge pclk);
    else if (apb_gap == 0)
      apb_back_to_back_count++;
    else
      repeat (apb_gap) @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    apb_setup_cyc = cyc;
    ->apb_setup_event;

    // access phase
    @(posedge pclk);
    if (!prst_n && apb_abort_on_prst) begin
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!prst_n && apb_abort_on_prst) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 2000) begin
        report_error($sformatf("APB access to 0x%04h never completed", addr));
        finish_run();
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    served = 1'b1;
    apb_end_time = $realtime;
    apb_waited = waited;
    apb_served_count++;
    if (wait_state_check && waited > APB_WAIT_LIMIT && addr < 16'h1000)
      report_error($sformatf("APB access to 0x%04h took %0d wait states", addr, waited));
    last_progress_cyc = cyc;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // shadow of every register and window the bench wrote
  logic [31:0] sh_stream [STREAMS][12];
  logic [31:0] sh_template [64][8];
  logic [31:0] sh_staging [8];
  logic [31:0] sh_budget [STREAMS][256];
  logic [31:0] sh_irq_enable = '0;
  bit template_known [STREAMS];
  longint mode_write_cyc [STREAMS];

  function automatic logic [31:0] stream_reg_mask(int index);
    case (index)
      0: return 32'h0000_0003;
      1: return 32'h1fff_1fff;
      2: return 32'h000f_ffff;
      3: return 32'h07ff_01ff;
      4: return 32'hffff_ffff;
      5: return 32'h0000_ffff;
      6: return 32'hffff_ffff;
      7: return 32'hffff_ffff;
      8: return 32'h3fff_ffff;
      9: return 32'hffff_ffff;
      10: return 32'h0000_ffff;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void shadow_write(logic [15:0] addr, logic [31:0] data);
    int s;
    int offset;
    int entry;
    int word;
    if (addr == 16'h0008) begin
      sh_irq_enable = data & 32'h0000_0fff;
    end else if (addr >= 16'h0100 && addr < 16'h0200) begin
      s = (addr - 16'h0100) / 16'h40;
      offset = (addr - 16'h0100) % 16'h40;
      if (offset < 16'h2c && offset % 4 == 0) begin
        sh_stream[s][offset / 4] = data & stream_reg_mask(offset / 4);
        if (offset == 0)
          mode_write_cyc[s] = cyc;
      end
    end else if (addr >= 16'h1000 && addr < 16'h2000 && addr[1:0] == 2'b00) begin
      sh_budget[(addr - 16'h1000) / 16'h400][((addr - 16'h1000) % 16'h400) / 4] = data;
    end else if (addr >= 16'h2000 && addr < 16'h2800 && addr[1:0] == 2'b00) begin
      entry = (addr - 16'h2000) / 32;
      word = ((addr - 16'h2000) % 32) / 4;
      if (word < 7) begin
        sh_staging[word] = data;
      end else begin
        for (int w = 0; w < 7; w++)
          sh_template[entry][w] = sh_staging[w];
        sh_template[entry][7] = data;
        if (entry % 16 < 2)
          template_known[entry / 16] = 1'b1;
      end
    end
  endfunction

  function automatic void shadow_reset();
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < 12; i++)
        sh_stream[s][i] = '0;
      mode_write_cyc[s] = cyc;
    end
    sh_irq_enable = '0;
  endfunction

  function automatic logic [7:0] template_byte(int s, int index);
    logic [31:0] word;
    word = sh_template[16 * s + index / 32][(index % 32) / 4];
    return word[8 * (index % 4) +: 8];
  endfunction

  function automatic logic [15:0] stream_addr(int s, int offset);
    return 16'(16'h0100 + 16'h40 * s + offset);
  endfunction

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit served;
    apb_access(1'b1, addr, data, rdata, slverr, served);
    if (!served || slverr)
      report_error($sformatf("APB write 0x%04h = 0x%08h: served %0d PSLVERR %0d", addr, data, served, slverr));
    else
      shadow_write(addr, data);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    bit slverr;
    bit served;
    apb_access(1'b0, addr, '0, data, slverr, served);
    if (!served || slverr)
      report_error($sformatf("APB read 0x%04h: served %0d PSLVERR %0d", addr, served, slverr));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      report_error($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // header image of stream s
  task automatic program_template(int s);
    logic [7:0] image [64];
    logic [31:0] word;
    for (int i = 0; i < 64; i++)
      image[i] = 8'h00;
    image[0] = 8'h01;
    image[1] = 8'h00;
    image[2] = 8'h5e;
    image[3] = 8'h01;
    image[4] = 8'h00;
    image[5] = 8'(8'h10 + s);
    image[6] = 8'h02;
    image[7] = 8'h56;
    image[8] = 8'h54;
    image[9] = 8'h58;
    image[10] = 8'h00;
    image[11] = 8'h01;
    image[12] = 8'h08;
    image[13] = 8'h00;
    image[14] = 8'h45;
    image[15] = 8'hb8;
    image[18] = 8'h00;
    image[19] = 8'(8'h20 + s);
    image[20] = 8'h40;
    image[22] = 8'h40;
    image[23] = 8'h11;
    image[26] = 8'd192;
    image[27] = 8'd168;
    image[28] = 8'd10;
    image[29] = 8'd20;
    image[30] = 8'd239;
    image[31] = 8'd12;
    image[32] = 8'd1;
    image[33] = 8'(8'd100 + s);
    image[34] = 8'hc3;
    image[35] = 8'(8'h50 + s);
    image[36] = 8'h13;
    image[37] = 8'(8'h8c + 2 * s);
    image[42] = 8'h80;
    image[43] = 8'(8'd96 + s);
    image[50] = 8'h5e;
    image[51] = 8'h1b;
    image[52] = 8'h7a;
    image[53] = 8'(8'h40 + s);
    for (int entry = 0; entry < 2; entry++) begin
      for (int w = 0; w < 8; w++) begin
        word = {image[32 * entry + 4 * w + 3], image[32 * entry + 4 * w + 2],
                image[32 * entry + 4 * w + 1], image[32 * entry + 4 * w]};
        reg_write(16'(16'h2000 + 32 * (16 * s + entry) + 4 * w), word);
      end
    end
  endtask

  task automatic program_raw(int s, int width, int lines, int pgroups);
    reg_write(stream_addr(s, 16'h04), {3'b000, 13'(lines), 3'b000, 13'(width)});
    reg_write(stream_addr(s, 16'h0c), {16'h0000, 7'b0000000, 9'(pgroups)});
    reg_write(stream_addr(s, 16'h00), 32'(MODE_RAW));
  endtask

  // ---------------------------------------------------------------------------------------------
  // video sources

  logic [41:0] src_beat [STREAMS][$];
  int src_frame [STREAMS][$];
  int head [STREAMS];
  int gate_frame [STREAMS];
  longint sof_release [STREAMS];
  int next_src_frame [STREAMS];
  bit flush_request [STREAMS];
  int sof_noted [STREAMS];
  int frame_beats [STREAMS];
  int frame_due [STREAMS];
  longint last_sof_cyc [STREAMS];
  bit frame_coded [STREAMS];
  longint drain_from_cyc [STREAMS];
  int drain_checked [STREAMS];
  int last_beat_pause [STREAMS];
  logic [31:0] frame_geometry [STREAMS];
  logic [31:0] frame_coding [STREAMS];
  bit cut_wait_on [STREAMS];
  int cut_sof_head [STREAMS];
  int cut_wait_low [STREAMS];
  int cut_wait_bound [STREAMS];
  int cut_waits_done [STREAMS];
  longint line_release [STREAMS];
  longint pause_until [STREAMS];
  int line_beat [STREAMS];
  int pauses_taken [STREAMS];
  int line_cycles = 0;
  int blank_lines = 0;
  bit pauses_on = 1'b0;
  int pause_min = 20;
  int pause_max = 300;
  bit pauses_from_case = 1'b0;
  int case_pause [STREAMS][$];
  int pause_kept [STREAMS][3][8];
  int pause_broken = 0;
  longint last_take_cyc [STREAMS];
  int beats_accepted [STREAMS];
  bit sof_accepted [STREAMS];
  bit first_line_done [STREAMS];
  int valid_percent = 100;
  bit use_mode_list = 1'b0;
  // A run that places MODE writes against a start of frame lists the frame modes itself.
  bit shadow_frame_modes = 1'b1;
  int fixed_mode [STREAMS];
  int mode_list [STREAMS][$];

  // Line starts wait for their own cycle after pace_base_cyc. The cycle of every beat taken is kept
  // with the count of cycles in which the MAC port carried nothing.
  longint beat_offset [STREAMS][int];
  longint pace_base_cyc = 0;
  bit record_takes = 1'b0;
  longint take_cycle [STREAMS][int];
  longint offer_cycle [STREAMS][int];
  longint take_link_idle [STREAMS][int];
  longint link_idle_cycles = 0;

  bit measure_on = 1'b0;
  longint window_start_cyc = -1;
  longint window_end_cyc = -1;
  longint window_start_beats = 0;
  longint window_end_beats = 0;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      head[s] = 0;
      gate_frame[s] = 32'h7fff_ffff;
      sof_release[s] = 0;
      next_src_frame[s] = 0;
      flush_request[s] = 1'b0;
      sof_noted[s] = -1;
      frame_beats[s] = 0;
      frame_due[s] = 0;
      last_sof_cyc[s] = -1;
      frame_coded[s] = 1'b0;
      drain_from_cyc[s] = -1;
      drain_checked[s] = 0;
      last_beat_pause[s] = 0;
      frame_geometry[s] = '0;
      frame_coding[s] = '0;
      cut_wait_on[s] = 1'b0;
      cut_sof_head[s] = 0;
      cut_wait_low[s] = 0;
      cut_wait_bound[s] = 0;
      cut_waits_done[s] = 0;
      line_release[s] = 0;
      pause_until[s] = 0;
      line_beat[s] = 0;
      pauses_taken[s] = 0;
      last_take_cyc[s] = 0;
      beats_accepted[s] = 0;
      sof_accepted[s] = 1'b0;
      first_line_done[s] = 1'b0;
      fixed_mode[s] = MODE_RAW;
    end
  end

  function automatic bit source_done(int s);
    return head[s] >= src_beat[s].size();
  endfunction

  // Bound the drain after a compressed frame is cut short during a mode change
  // The bound is that of the last slice row, with every open slice filled to its whole budget.
  function automatic void start_cut_wait(int s);
    int width;
    int lines;
    int slice_lines;
    int row;
    int budget;
    int design_encoders;
    int encoders;
    int halves;
    width = int'(frame_geometry[s][12:0]);
    lines = (frame_beats[s] + width / 2 - 1) / (width / 2);
    slice_lines = frame_coding[s][7:0] == 0 ? 1 : int'(frame_coding[s][7:0]);
    row = (lines - 1) / slice_lines;
    budget = int'(sh_budget[s][row][19:0]);
    design_encoders = int'(id_value[15:8]);
    encoders = design_encoders / 4 + (s < design_encoders % 4 ? 1 : 0);
    halves = width / encoders > 1920 ? 2 : 1;
    cut_wait_bound[s] = 64 + encoders * halves * ((budget + 3) / 4 + 2);
    cut_wait_low[s] = 0;
    cut_sof_head[s] = head[s];
    cut_wait_on[s] = 1'b1;
    $display("[tb] stream %0d: compressed frame cut after %0d beats in slice row %0d, drain bound %0d cycles", s,
             frame_beats[s], row, cut_wait_bound[s]);
  endfunction

  function automatic longint total_beats();
    longint total;
    total = 0;
    for (int s = 0; s < STREAMS; s++)
      total += beats_accepted[s];
    return total;
  endfunction

  function automatic bit line_start(int s, int index);
    return index == 0 || src_beat[s][index - 1][41] || src_beat[s][index][40];
  endfunction

  // choose a pause after beat index of stream s, often at line and group ends, seldom elsewhere
  function automatic void plan_pause(int s, int index, logic [41:0] beat);
    int odds;
    odds = 400;
    if (beat[41])
      odds = 2;
    else if (line_beat[s] == 0)
      odds = 4;
    else if (line_beat[s] % 3 == 2)
      odds = 40;
    if ($urandom_range(odds - 1) == 0) begin
      pause_until[s] = cyc + $urandom_range(pause_max, pause_min);
      pauses_taken[s]++;
    end
  endfunction

  // Hold the source for the case's pause after beat index, and check the pause before it
  // A raw stream is never held back, so a beat inside a frame must be taken exactly as many idle
  // cycles after the one before it as the case pauses. Pauses are counted by place in the line:
  // right after a packet closes inside the line, at the line end, and elsewhere.
  function automatic void keep_case_pause(int s, int index);
    int idle;
    int place;
    int pgroups;
    if (index > 0 && !src_beat[s][index][40]) begin
      idle = int'(cyc - last_take_cyc[s]) - 1;
      if (idle != case_pause[s][index - 1]) begin
        pause_broken++;
        report_error($sformatf("stream %0d beat %0d taken %0d idle cycles after the beat before it, the case pauses %0d",
                               s, index, idle, case_pause[s][index - 1]));
      end
    end
    pause_until[s] = cyc + case_pause[s][index];
    if (case_pause[s][index] == 0)
      return;
    pgroups = int'(sh_stream[s][3][8:0]);
    if (src_beat[s][index][41])
      place = 1;
    else if (pgroups > 0 && ((src_beat[s][index][40] ? 0 : line_beat[s]) + 1) % pgroups == 0)
      place = 0;
    else
      place = 2;
    pause_kept[s][place][case_pause[s][index] > 6 ? 7 : case_pause[s][index]]++;
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      bit take;
      bit ready_to_offer;
      bit cut_restart;
      bit cut_frame_coded;
      logic [41:0] beat;
      take = vid_valid[s] && vid_ready[s] && rst_n;

      // tready held low after a cut, until the beat after the cutting start of frame is taken
      if (cut_wait_on[s]) begin
        if (take && head[s] > cut_sof_head[s]) begin
          cut_wait_on[s] = 1'b0;
          cut_waits_done[s]++;
          $display("[tb] stream %0d: tready low for %0d cycles after the cut, bound %0d", s, cut_wait_low[s],
                   cut_wait_bound[s]);
          if (cut_wait_low[s] > cut_wait_bound[s])
            report_error($sformatf("stream %0d: tready low for %0d cycles after a compressed frame was cut during a mode change, bound %0d",
                                   s, cut_wait_low[s], cut_wait_bound[s]));
        end else if (!vid_ready[s]) begin
          cut_wait_low[s]++;
        end
      end

      // pace lines and place pauses
      if (take && line_cycles > 0 && line_start(s, head[s]))
        line_release[s] += line_cycles;
      if (take && line_cycles > 0 && vid_user[s][1] && head[s] + 1 < src_beat[s].size() &&
          src_beat[s][head[s] + 1][40])
        line_release[s] += longint'(blank_lines) * line_cycles;
      if (take && pauses_on)
        plan_pause(s, head[s], src_beat[s][head[s]]);
      if (take && pauses_from_case)
        keep_case_pause(s, head[s]);
      if (take)
        line_beat[s] = vid_user[s][1] ? 0 : (vid_user[s][0] ? 1 : line_beat[s] + 1);

      // count the accepted beat
      if (take) begin
        if (record_takes) begin
          take_cycle[s][head[s]] = cyc;
          take_link_idle[s][head[s]] = link_idle_cycles;
        end
        beats_accepted[s]++;
        head[s]++;
        last_take_cyc[s] = cyc;
        last_progress_cyc = cyc;
        if (vid_user[s][0])
          sof_accepted[s] = 1'b1;

        // The last sample of a compressed frame alone needs the coding of its beat, the encoder
        // pipeline, the coded packer and the idle flags, so a mode change holds the next start
        // of frame back for at least that long.
        if (vid_user[s][0] && drain_from_cyc[s] >= 0) begin
          drain_checked[s]++;
          $display("[tb] stream %0d: start of frame taken %0d cycles after the last beat before a mode change", s,
                   cyc - drain_from_cyc[s]);
          if (cyc - drain_from_cyc[s] < DRAIN_MIN_CYCLES)
            report_error($sformatf("stream %0d: start of frame taken %0d cycles after the last compressed beat before a mode change, the frame cannot have drained",
                                   s, cyc - drain_from_cyc[s]));
          drain_from_cyc[s] = -1;
        end
        frame_beats[s] = vid_user[s][0] ? 1 : frame_beats[s] + 1;
        if (!vid_user[s][0] && frame_beats[s] == frame_due[s] && frame_coded[s] && mode_write_cyc[s] > last_sof_cyc[s] &&
            shadow_frame_modes)
          drain_from_cyc[s] = cyc;
        if (vid_user[s][1] && sof_accepted[s])
          first_line_done[s] = 1'b1;
      end

      // offer the next beat
      ready_to_offer = 1'b0;
      beat = '0;
      if (head[s] < src_beat[s].size()) begin
        beat = src_beat[s][head[s]];
        ready_to_offer = src_frame[s][head[s]] < gate_frame[s] && (!beat[40] || cyc >= sof_release[s]);

        // A pause before a frame's last beat lets the ingest queue empty, so the beat is taken
        // with room to spare and only a mode-change wait can hold tready low after it.
        if (last_beat_pause[s] > 0 && cyc - last_take_cyc[s] < last_beat_pause[s] &&
            (head[s] + 1 == src_beat[s].size() || src_beat[s][head[s] + 1][40]))
          ready_to_offer = 1'b0;
        if (line_cycles > 0 && line_start(s, head[s]) && cyc < line_release[s])
          ready_to_offer = 1'b0;
        if (cyc < pause_until[s])
          ready_to_offer = 1'b0;
        if (beat_offset[s].exists(head[s]) && cyc < pace_base_cyc + beat_offset[s][head[s]])
          ready_to_offer = 1'b0;
      end
      if (flush_request[s]) begin
        head[s] = src_beat[s].size();
        flush_request[s] = 1'b0;
        vid_valid[s] <= 1'b0;
      end else if (vid_valid[s] && !take) begin
        vid_valid[s] <= 1'b1;
      end else if (ready_to_offer && $urandom_range(99) < valid_percent) begin
        vid_valid[s] <= 1'b1;
        vid_data[s] <= beat[39:0];
        vid_user[s] <= beat[41:40];
        if (beat[40] && sof_noted[s] != head[s]) begin
          sof_noted[s] = head[s];
          if (record_takes)
            offer_cycle[s][head[s]] = cyc;

          // A start of frame that cuts the last frame short while a mode write waits drops its frame
          cut_restart = frame_due[s] > 0 && frame_beats[s] < frame_due[s] && mode_write_cyc[s] > last_sof_cyc[s];
          cut_frame_coded = frame_coded[s];
          frame_due[s] = int'(sh_stream[s][1][12:1]) * int'(sh_stream[s][1][28:16]);
          frame_coded[s] = sh_stream[s][0][1:0] == 2'(MODE_CODED);
          last_sof_cyc[s] = cyc;
          if (cut_restart)
            $display("[tb] stream %0d: frame offered at cycle %0d cuts the last one during a mode change, expected dropped", s, cyc);
          if (cut_restart && cut_frame_coded)
            start_cut_wait(s);
          frame_geometry[s] = sh_stream[s][1];
          frame_coding[s] = sh_stream[s][2];
          if (!cut_restart && shadow_frame_modes &&
              (sh_stream[s][0][1:0] == 2'(MODE_RAW) || sh_stream[s][0][1:0] == 2'(MODE_CODED)))
            mode_list[s].push_back(int'(sh_stream[s][0][1:0]));
          if (sh_stream[s][0][1:0] == 2'(MODE_RAW))
            raw_ran = 1'b1;
          if (sh_stream[s][0][1:0] == 2'(MODE_CODED))
            coded_ran = 1'b1;
        end
      end else begin
        vid_valid[s] <= 1'b0;
      end
    end

    // throughput window, from the end of every first line to the first source that runs dry
    if (measure_on && window_start_cyc < 0 && first_line_done[0] && first_line_done[1] &&
        first_line_done[2] && first_line_done[3]) begin
      window_start_cyc = cyc;
      window_start_beats = total_beats();
    end
    if (measure_on && window_start_cyc >= 0 && window_end_cyc < 0 &&
        (source_done(0) || source_done(1) || source_done(2) || source_done(3))) begin
      window_end_cyc = cyc;
      window_end_beats = total_beats();
    end
  end

  // queue one generated frame
  task automatic queue_frame(int s, int pattern, int width, int lines);
    int beats;
    logic [41:0] beat;
    beats = width / 2;
    for (int line = 0; line < lines; line++) begin
      for (int b = 0; b < beats; b++) begin
        beat[39:0] = beat_pattern(s, pattern, line, b);
        beat[40] = line == 0 && b == 0;
        beat[41] = b == beats - 1;
        src_beat[s].push_back(beat);
        src_frame[s].push_back(next_src_frame[s]);
      end
    end
    next_src_frame[s]++;
  endtask

  function automatic bit sources_idle();
    for (int s = 0; s < STREAMS; s++) begin
      if (!source_done(s) || vid_valid[s])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // MAC sink and packet checks

  int ready_percent = 100;
  bit mac_hold_low = 1'b0;
  byte unsigned mac_bytes [$];
  bit in_packet = 1'b0;
  longint packet_first_cyc = 0;
  longint packet_first_ptp = 0;
  longint packet_link_free_ptp = 0;
  longint link_free_ptp = 0;
  longint packet_link_idle = 0;
  longint packet_drop_cyc = -1;
  int packet_drop_bytes = 0;
  longint last_mac_cyc = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data;
  logic [7:0] held_keep;
  logic held_last;
  bit mac_hold_reported = 1'b0;
  bit mac_drop_reported = 1'b0;
  int rst_low_edges = 0;
  int rst_high_edges = 100;
  bit check_ports_in_reset = 1'b1;
  int port_errors_in_reset = 0;

  // tready and mac_tvalid come from flops, so they change only at a rising clk edge, also when
  // rst_n falls between edges
  realtime last_rise = 0.0;

  always @(posedge clk) last_rise = $realtime;

  always @(vid_ready or mac_tvalid) begin
    if (cyc > 2 && $realtime != last_rise)
      report_error($sformatf("vid_tready %b mac_tvalid %b changed between clk edges at %0t",
                             vid_ready, mac_tvalid, $realtime));
  end

  // name the stream of the frame on the MAC port by its destination MAC address and UDP
  // destination port, as far as its bytes have been taken or are held on the port
  function automatic string mac_frame_stream();
    byte unsigned seen [$];
    int fields [8] = '{0, 1, 2, 3, 4, 5, 36, 37};
    int found;
    int compared;
    bit same;
    seen = mac_bytes;
    if (held_valid) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (held_keep[lane] === 1'b1)
          seen.push_back(held_data[8 * lane +: 8]);
      end
    end
    found = -1;
    for (int s = 0; s < STREAMS; s++) begin
      same = template_known[s];
      compared = 0;
      foreach (fields[i]) begin
        if (fields[i] < seen.size()) begin
          compared++;
          if (seen[fields[i]] != template_byte(s, fields[i]))
            same = 1'b0;
        end
      end
      if (same && compared > 0)
        found = found < 0 ? s : -2;
    end
    return found >= 0 ? $sformatf("stream %0d", found) : "stream not known";
  endfunction

  // AXI4-Stream rules of the MAC port, judged at every clk edge outside reset
  // A beat offered and not taken stays as it is until it is taken, and once the first beat of a
  // frame is taken mac_tvalid stays high until its last beat is taken. The first cycle of each
  // kind of break in a frame is reported, and every broken cycle is counted.
  function automatic void check_mac_rules();
    string what;
    mac_rule_cycles++;
    what = "";
    if (held_valid && mac_tvalid !== 1'b1)
      what = "mac_tvalid fell before the offered beat was taken";
    else if (held_valid && (mac_tdata !== held_data || mac_tkeep !== held_keep || mac_tlast !== held_last))
      what = $sformatf("the offered beat changed before it was taken (tdata 0x%016h to 0x%016h, tkeep 0x%02h to 0x%02h, tlast %0d to %0d)",
                       held_data, mac_tdata, held_keep, mac_tkeep, held_last, mac_tlast);
    if (what != "") begin
      mac_rule_broken++;
      if (!mac_hold_reported)
        report_error($sformatf("MAC rule broken at cycle %0d: %s, %s, %0d bytes of the frame taken", cyc, what,
                               mac_frame_stream(), mac_bytes.size()));
      mac_hold_reported = 1'b1;
    end

    if (in_packet && mac_tvalid !== 1'b1) begin
      mac_rule_broken++;
      if (!mac_drop_reported)
        report_error($sformatf("MAC rule broken at cycle %0d: mac_tvalid dropped inside a frame, %s, %0d bytes of the frame taken",
                               cyc, mac_frame_stream(), mac_bytes.size()));
      mac_drop_reported = 1'b1;
      if (packet_drop_cyc < 0) begin
        packet_drop_cyc = cyc;
        packet_drop_bytes = mac_bytes.size();
      end
    end

    held_valid = mac_tvalid === 1'b1 && !mac_tready;
    held_data = mac_tdata;
    held_keep = mac_tkeep;
    held_last = mac_tlast;
  endfunction

  always @(posedge clk) begin
    // port rules while the core is in reset
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      rst_high_edges++;
    end
    if (check_ports_in_reset && pready_check_on &&
        ((!rst_n && rst_low_edges >= RESET_PORT_BOUND) || (rst_n && rst_high_edges <= 1 && cyc > 40))) begin
      if (vid_ready !== 4'b0000 || mac_tvalid !== 1'b0) begin
        port_errors_in_reset++;
        report_error($sformatf("core reset: vid_tready %b mac_tvalid %b, %0d edges after rst_n fell",
                               vid_ready, mac_tvalid, rst_low_edges));
      end
    end

    if (mac_tvalid !== 1'b1)
      link_idle_cycles++;

    if (!rst_n) begin
      mac_bytes.delete();
      in_packet = 1'b0;
      held_valid = 1'b0;
      packet_drop_cyc = -1;
      mac_hold_reported = 1'b0;
      mac_drop_reported = 1'b0;
    end else begin
      check_mac_rules();

      if (mac_tvalid === 1'b1 && mac_tready) begin
        last_mac_cyc = cyc;
        last_progress_cyc = cyc;
        if (!in_packet) begin
          in_packet = 1'b1;
          packet_first_cyc = cyc;
          packet_first_ptp = ptp_shown_ns;
          packet_link_free_ptp = link_free_ptp;
          packet_link_idle = link_idle_cycles;
          packet_drop_cyc = -1;
        end
        if (!(mac_tkeep inside {8'h01, 8'h03, 8'h07, 8'h0f, 8'h1f, 8'h3f, 8'h7f, 8'hff}) ||
            (!mac_tlast && mac_tkeep != 8'hff))
          report_error($sformatf("mac_tkeep 0x%02h with mac_tlast %0d", mac_tkeep, mac_tlast));
        for (int lane = 0; lane < 8; lane++) begin
          if (mac_tkeep[lane])
            mac_bytes.push_back(mac_tdata[8 * lane +: 8]);
        end
        if (mac_tlast) begin
          in_packet = 1'b0;
          link_free_ptp = ptp_shown_ns;
          process_mac_frame();
          mac_bytes.delete();
          mac_hold_reported = 1'b0;
          mac_drop_reported = 1'b0;
        end
      end
    end

    if (mac_hold_low)
      mac_tready <= 1'b0;
    else
      mac_tready <= $urandom_range(99) < ready_percent;
  end

  // packet store
  packet_t pkts [$];
  byte unsigned pool [$];
  int canon [STREAMS][$];
  frame_t frames [STREAMS][$];
  int unsigned next_sequence [STREAMS];
  int epoch_frame [STREAMS];
  longint prev_frame_first_cyc [STREAMS];
  int done_frames [STREAMS];
  int packets_seen [STREAMS];
  bit allow_open_frames = 1'b0;
  bit check_pacing_latency = 1'b0;
  int pacing_checked = 0;
  bit check_schedule_margin = 1'b0;
  int margin_checked = 0;
  longint latest_ns [STREAMS];
  int header_errors = 0;

  int pend_base [STREAMS];
  int pend_count [STREAMS];
  int pend_pkts [STREAMS][PENDING][$];
  bit pend_open [STREAMS][PENDING][SLICE_KEYS];
  bit pend_closed [STREAMS][PENDING][SLICE_KEYS];
  int pend_next [STREAMS][PENDING][SLICE_KEYS];
  bit pend_ended [STREAMS][PENDING];
  int pend_mode [STREAMS][PENDING];

  // case data
  bit case_run = 1'b0;
  // The case's frames are a library that the run sends again and again, each frame checked
  // against its copy in the mode it took.
  bit library_run = 1'b0;
  byte unsigned exp_bytes [STREAMS][$];
  int exp_len [STREAMS][$];
  int exp_start [STREAMS][$];
  int exp_pos [STREAMS];
  int payload_errors = 0;

  // send-order receiver counts
  int last_coded_slot [STREAMS];
  int last_coded_key [STREAMS];
  int interleaved [STREAMS];
  int interleave_min [STREAMS];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      next_sequence[s] = 0;
      epoch_frame[s] = 0;
      prev_frame_first_cyc[s] = -1;
      latest_ns[s] = -64'd1_000_000_000;
      mode_write_cyc[s] = 0;
      done_frames[s] = 0;
      packets_seen[s] = 0;
      pend_base[s] = 0;
      pend_count[s] = 0;
      exp_pos[s] = 0;
      last_coded_slot[s] = -1;
      last_coded_key[s] = -1;
      interleaved[s] = 0;
      interleave_min[s] = 0;
      template_known[s] = 1'b0;
      for (int r = 0; r < PENDING; r++)
        clear_pending_slot(s, r);
      for (int i = 0; i < 12; i++)
        sh_stream[s][i] = '0;
    end
  end

  function automatic void clear_pending_slot(int s, int slot);
    pend_pkts[s][slot].delete();
    pend_ended[s][slot] = 1'b0;
    pend_mode[s][slot] = MODE_OFF;
    for (int k = 0; k < SLICE_KEYS; k++) begin
      pend_open[s][slot][k] = 1'b0;
      pend_closed[s][slot][k] = 1'b0;
      pend_next[s][slot][k] = 0;
    end
  endfunction

  function automatic int payload_byte(int p, int index);
    return int'(pool[pkts[p].start + index]);
  endfunction

  function automatic int payload_word(int p, int index);
    return 256 * payload_byte(p, index) + payload_byte(p, index + 1);
  endfunction

  function automatic string packet_name(int p);
    return $sformatf("stream %0d packet seq %0d (%0d payload bytes, cycle %0d)", pkts[p].stream,
                     pkts[p].seq_number, pkts[p].length, pkts[p].first_cycle);
  endfunction

  function automatic int mode_of_frame(int s, int frame);
    if (!use_mode_list)
      return fixed_mode[s];
    if (frame < mode_list[s].size())
      return mode_list[s][frame];
    return MODE_OFF;
  endfunction

  // mode of a frame, read from the packet p that opens it when the run left it open
  function automatic int frame_mode(int s, int frame, int p);
    int mode;
    mode = mode_of_frame(s, frame);
    if (mode == MODE_EITHER)
      mode = resolve_frame_mode(s, frame, p);
    return mode;
  endfunction

  // START_NS of received frame k of a stream, where a run rewrites it between frames
  longint frame_start_ns [STREAMS][int];

  // frame time F(n) of stream s, as seconds and nanoseconds with 16 fraction bits
  // Frame k takes its START_NS from frame_start_ns when the run kept one for it, and from the
  // register shadow otherwise (k is -1 where no frame is named).
  function automatic void frame_time(int s, int n, int k, output longint sec, output longint ns_frac);
    longint unsigned total;
    longint unsigned second;
    longint start;
    second = 64'd1_000_000_000 * 64'd65536;
    sec = longint'({sh_stream[s][10][15:0], sh_stream[s][9]});
    start = frame_start_ns[s].exists(k) ? frame_start_ns[s][k] : longint'(sh_stream[s][8][29:0]);
    total = longint'(start) * 65536 +
            longint'(n) * (longint'(sh_stream[s][4]) * 65536 + longint'(sh_stream[s][5][15:0]));
    sec = sec + longint'(total / second);
    ns_frac = longint'(total % second);
  endfunction

  function automatic int unsigned frame_timestamp(int s, int n, int k);
    longint sec;
    longint ns_frac;
    frame_time(s, n, k, sec, ns_frac);
    return rtp_timestamp(sec, ns_frac / 65536);
  endfunction

  // due time of packet j of frame n in nanoseconds since 0 s, fraction dropped
  function automatic longint due_ns(int s, int n, int j, int k);
    longint sec;
    longint ns_frac;
    longint spacing;
    frame_time(s, n, k, sec, ns_frac);
    spacing = longint'(j) * longint'(sh_stream[s][6]) * 256;
    return sec * 1_000_000_000 + (ns_frac + longint'(sh_stream[s][7]) * 65536 + spacing) / 65536;
  endfunction

  // number of the frame whose RTP timestamp is ts, -1 when no frame up to limit has it
  function automatic int timestamp_number(int s, int k, int unsigned ts, int limit);
    for (int n = 0; n <= limit; n++) begin
      if (frame_timestamp(s, n, k) == ts)
        return n;
    end
    return -1;
  endfunction

  function automatic void process_mac_frame();
    int n;
    int s;
    int plen;
    int checksum;
    int mismatches;
    packet_t pkt;
    n = mac_bytes.size();
    s = -1;
    if (n < HEADER_BYTES + PAYLOAD_HEADER_BYTES) begin
      report_error($sformatf("MAC frame of %0d bytes is too short for the headers", n));
      return;
    end
    for (int st = 0; st < STREAMS; st++) begin
      if (template_known[st] && mac_bytes[36] == template_byte(st, 36) && mac_bytes[37] == template_byte(st, 37))
        s = st;
    end
    if (s < 0) begin
      report_error($sformatf("MAC frame with UDP destination port %0d matches no stream",
                             256 * mac_bytes[36] + mac_bytes[37]));
      return;
    end
    plen = n - HEADER_BYTES;

    // template bytes sent as written
    mismatches = 0;
    for (int i = 0; i < HEADER_BYTES; i++) begin
      if (i inside {16, 17, 24, 25, 38, 39, 40, 41, 44, 45, 46, 47, 48, 49})
        continue;
      if (i == 43 ? (mac_bytes[i][6:0] != template_byte(s, i)[6:0]) : (mac_bytes[i] != template_byte(s, i))) begin
        if (mismatches == 0)
          report_error($sformatf("stream %0d header byte %0d is 0x%02h, template has 0x%02h", s, i,
                                 mac_bytes[i], template_byte(s, i)));
        mismatches++;
      end
    end

    // replaced fields
    if (256 * mac_bytes[16] + mac_bytes[17] != 40 + plen)
      report_error($sformatf("stream %0d IPv4 total length %0d for %0d payload bytes", s,
                             256 * mac_bytes[16] + mac_bytes[17], plen));
    checksum = 0;
    for (int i = 14; i < 34; i += 2) begin
      if (i != 24)
        checksum += 256 * mac_bytes[i] + mac_bytes[i + 1];
    end
    while (checksum > 16'hffff)
      checksum = (checksum & 16'hffff) + (checksum >> 16);
    checksum = (~checksum) & 16'hffff;
    if (256 * mac_bytes[24] + mac_bytes[25] != checksum)
      report_error($sformatf("stream %0d IPv4 checksum 0x%04h, expected 0x%04h", s,
                             256 * mac_bytes[24] + mac_bytes[25], checksum));
    if (256 * mac_bytes[38] + mac_bytes[39] != 20 + plen)
      report_error($sformatf("stream %0d UDP length %0d for %0d payload bytes", s,
                             256 * mac_bytes[38] + mac_bytes[39], plen));
    if (mac_bytes[40] != 0 || mac_bytes[41] != 0)
      report_error($sformatf("stream %0d UDP checksum not zero", s));

    pkt.stream = s;
    pkt.start = pool.size();
    pkt.length = plen;
    pkt.marker = mac_bytes[43][7];
    pkt.seq_number = {mac_bytes[54], mac_bytes[55], mac_bytes[44], mac_bytes[45]};
    pkt.timestamp = {mac_bytes[46], mac_bytes[47], mac_bytes[48], mac_bytes[49]};
    pkt.first_cycle = packet_first_cyc;
    pkt.last_cycle = cyc;
    pkt.first_ptp_ns = packet_first_ptp;
    pkt.link_free_ptp_ns = packet_link_free_ptp;
    pkt.link_idle_count = packet_link_idle;
    pkt.frame = -1;
    if (pkt.seq_number != next_sequence[s])
      report_error($sformatf("stream %0d extended sequence number %0d, expected %0d", s, pkt.seq_number,
                             next_sequence[s]));
    next_sequence[s] = pkt.seq_number + 1;
    packets_seen[s]++;
    for (int i = HEADER_BYTES; i < n; i++)
      pool.push_back(mac_bytes[i]);
    pkts.push_back(pkt);
    if (packet_drop_cyc >= 0)
      $display("[tb] %s: mac_tvalid first dropped at cycle %0d after %0d bytes", packet_name(pkts.size() - 1),
               packet_drop_cyc, packet_drop_bytes);
    error_stream = s;
    file_packet(pkts.size() - 1);
    error_stream = -1;
  endfunction

  // sort a new packet into its frame
  function automatic void file_packet(int p);
    int s;
    int mode;
    int r;
    int slot;
    int key;
    int flags;
    s = pkts[p].stream;
    mode = pend_count[s] > 0 ? pend_mode[s][pend_base[s]] : frame_mode(s, done_frames[s], p);

    if (mode == MODE_RAW) begin
      slot = pend_base[s];
      if (payload_word(p, 2) != pkts[p].length - PAYLOAD_HEADER_BYTES || payload_byte(p, 4) >= 128 ||
          payload_byte(p, 6) >= 128 || (pkts[p].length - PAYLOAD_HEADER_BYTES) % 5 != 0)
        report_error($sformatf("%s: raw payload header length %0d line 0x%04h offset 0x%04h",
                               packet_name(p), payload_word(p, 2), payload_word(p, 4), payload_word(p, 6)));

      // a new frame that starts without the marker on the last one
      if (pend_count[s] > 0 && pend_pkts[s][slot].size() > 0 && payload_word(p, 4) == 0 && payload_word(p, 6) == 0) begin
        if (!allow_open_frames)
          report_error($sformatf("%s starts a frame, but the previous frame had no RTP marker", packet_name(p)));
        flush_frame(s, 1'b0);
        slot = pend_base[s];
        mode = frame_mode(s, done_frames[s], p);
        if (mode != MODE_RAW) begin
          report_error($sformatf("%s: raw packet where a frame of mode %0d was due", packet_name(p), mode));
          return;
        end
      end
      if (pend_count[s] == 0) begin
        pend_count[s] = 1;
        pend_mode[s][slot] = MODE_RAW;
      end
      pend_pkts[s][slot].push_back(p);
      if (pkts[p].marker)
        flush_frame(s, 1'b1);
      return;
    end

    if (mode != MODE_CODED) begin
      report_error($sformatf("%s arrived while its stream has no raw or compressed frame", packet_name(p)));
      return;
    end

    // compressed: a slice belongs to the oldest open frame that has not closed it
    flags = payload_byte(p, 2);
    key = 8 * payload_byte(p, 3) + 2 * ((flags >> 2) & 3) + ((flags >> 1) & 1);
    if ((flags & 8'h31) != 0 || payload_word(p, 6) != pkts[p].length - PAYLOAD_HEADER_BYTES ||
        payload_word(p, 6) == 0)
      report_error($sformatf("%s: compressed payload header 0x%02h%02h%04h%04h", packet_name(p), flags,
                             payload_byte(p, 3), payload_word(p, 4), payload_word(p, 6)));
    r = 0;
    while (r < pend_count[s] && (pend_ended[s][(pend_base[s] + r) % PENDING] ||
                                 pend_closed[s][(pend_base[s] + r) % PENDING][key]))
      r++;
    if (r >= PENDING) begin
      report_error($sformatf("%s: more than %0d compressed frames open at once", packet_name(p), PENDING));
      return;
    end
    slot = (pend_base[s] + r) % PENDING;
    if (r == pend_count[s]) begin
      if (frame_mode(s, done_frames[s] + r, p) != MODE_CODED)
        report_error($sformatf("%s: compressed packet where a frame of mode %0d was due", packet_name(p),
                               mode_of_frame(s, done_frames[s] + r)));
      pend_count[s]++;
      pend_mode[s][slot] = MODE_CODED;
    end
    if (((flags >> 7) & 1) != (payload_word(p, 4) == 0 ? 1 : 0) ||
        payload_word(p, 4) != pend_next[s][slot][key] || (((flags >> 7) & 1) == 1 && pend_open[s][slot][key]))
      report_error($sformatf("%s: slice row %0d encoder %0d half %0d packet index %0d, expected index %0d",
                             packet_name(p), payload_byte(p, 3), (flags >> 2) & 3, (flags >> 1) & 1,
                             payload_word(p, 4), pend_next[s][slot][key]));
    // Only the last packet of a slice may be short, also when an overflow cuts the slice.
    if (payload_word(p, 6) < int'(sh_stream[s][3][26:16]) && ((flags >> 6) & 1) == 0)
      report_error($sformatf("%s: %0d coded bytes of %0d, yet not marked as the slice's last packet", packet_name(p),
                             payload_word(p, 6), sh_stream[s][3][26:16]));

    // A packet that follows one of another slice still open in its frame shows two slices interleaved.
    if (last_coded_slot[s] == slot && last_coded_key[s] != key && pend_open[s][slot][last_coded_key[s]] &&
        !pend_closed[s][slot][last_coded_key[s]])
      interleaved[s]++;
    last_coded_slot[s] = slot;
    last_coded_key[s] = key;

    pend_open[s][slot][key] = 1'b1;
    pend_next[s][slot][key] = payload_word(p, 4) + 1;
    if ((flags >> 6) & 1)
      pend_closed[s][slot][key] = 1'b1;
    pend_pkts[s][slot].push_back(p);
    // A frame that overflowed loses the rest of its slices.
    if (pkts[p].marker) begin
      for (int k = 0; k < SLICE_KEYS && !allow_open_frames; k++) begin
        if (pend_open[s][slot][k] && !pend_closed[s][slot][k]) begin
          report_error($sformatf("%s carries the RTP marker while slice key %0d of its frame is open",
                                 packet_name(p), k));
          break;
        end
      end
      pend_ended[s][slot] = 1'b1;
    end
    while (pend_count[s] > 0 && pend_ended[s][pend_base[s]])
      flush_frame(s, 1'b1);
  endfunction

  function automatic int slice_order(int p);
    int flags;
    flags = payload_byte(p, 2);
    return (payload_byte(p, 3) << 24) | (((flags >> 2) & 3) << 22) | (((flags >> 1) & 1) << 21) | payload_word(p, 4);
  endfunction

  // close the oldest open frame of stream s and put its packets in canonical order
  function automatic void flush_frame(int s, bit complete);
    int slot;
    int list [$];
    int n;
    int held;
    frame_t fr;
    int unsigned ts;
    slot = pend_base[s];
    list = pend_pkts[s][slot];
    fr.first = canon[s].size();
    fr.count = list.size();
    fr.complete = complete;
    fr.mode = pend_mode[s][slot];
    fr.timestamp = list.size() > 0 ? pkts[list[0]].timestamp : 0;

    // timestamp and pacing, packets in send order
    if (list.size() > 0) begin
      ts = pkts[list[0]].timestamp;
      // A library run gives the number of every frame from the outcome of its trial.
      if (library_run) begin
        n = library_number(s, frames[s].size(), fr.mode);
        if (ts == frame_timestamp(s, n, frames[s].size())) begin
          note_frame_number(s, frames[s].size(), n);
        end else begin
          note_frame_number(s, frames[s].size(), timestamp_number(s, frames[s].size(), ts, n + 4));
          report_error($sformatf("%s: RTP timestamp %0d, expected %0d of frame %0d, shaper's frame %s",
                                 packet_name(list[0]), ts, frame_timestamp(s, n, frames[s].size()), n,
                                 number_text(s, frames[s].size())));
        end
      end else begin
        n = -1;
        if (mode_write_cyc[s] > prev_frame_first_cyc[s] && ts == frame_timestamp(s, 0, -1))
          n = 0;
        else if (ts == frame_timestamp(s, epoch_frame[s], -1))
          n = epoch_frame[s];
        if (n < 0) begin
          report_error($sformatf("%s: RTP timestamp %0d, expected %0d (frame %0d of its epoch)", packet_name(list[0]),
                                 ts, frame_timestamp(s, epoch_frame[s], -1), epoch_frame[s]));
          n = epoch_frame[s];
        end
      end
      epoch_frame[s] = n + 1;
      prev_frame_first_cyc[s] = pkts[list[0]].first_cycle;
      for (int j = 0; j < list.size(); j++) begin
        longint due;
        int p;
        p = list[j];
        if (pkts[p].timestamp != ts)
          report_error($sformatf("%s: RTP timestamp %0d differs from its frame's %0d", packet_name(p),
                                 pkts[p].timestamp, ts));
        due = due_ns(s, n, j, frames[s].size());
        if (pkts[p].first_ptp_ns < due)
          report_error($sformatf("%s sent at PTP %0d ns, before its due time %0d ns (frame %0d packet %0d)",
                                 packet_name(p), pkts[p].first_ptp_ns, due, n, j));
        if (check_schedule_margin) begin
          margin_checked++;
          if (pkts[p].first_ptp_ns - due > latest_ns[s])
            latest_ns[s] = pkts[p].first_ptp_ns - due;
          if (pkts[p].first_ptp_ns - due > SCHEDULE_MARGIN_NS)
            report_error($sformatf("%s sent at PTP %0d ns, %0d ns after its due time %0d ns (frame %0d packet %0d), margin %0d ns",
                                   packet_name(p), pkts[p].first_ptp_ns, pkts[p].first_ptp_ns - due, due, n, j,
                                   SCHEDULE_MARGIN_NS));
        end
        if (check_pacing_latency && pkts[p].link_free_ptp_ns <= due) begin
          pacing_checked++;
          if (pkts[p].first_ptp_ns - due > longint'(PACING_LATENCY_LIMIT) * period_ps / 1000)
            report_error($sformatf("%s started %0d ns after its due time on an idle link", packet_name(p),
                                   pkts[p].first_ptp_ns - due));
        end
      end
    end

    // canonical order: raw as sent, compressed by row, encoder, half and packet index
    if (fr.mode == MODE_CODED) begin
      for (int i = 1; i < list.size(); i++) begin
        held = list[i];
        n = i - 1;
        while (n >= 0 && slice_order(list[n]) > slice_order(held)) begin
          list[n + 1] = list[n];
          n--;
        end
        list[n + 1] = held;
      end
    end
    foreach (list[i]) begin
      pkts[list[i]].frame = frames[s].size();
      canon[s].push_back(list[i]);
    end
    frames[s].push_back(fr);
    if (case_run && (!library_run || choose_library_frame(s, frames[s].size() - 1, fr))) begin
      foreach (list[i])
        compare_with_case(s, list[i], fr.mode == MODE_RAW);
    end

    clear_pending_slot(s, slot);
    if (last_coded_slot[s] == slot)
      last_coded_slot[s] = -1;
    pend_base[s] = (pend_base[s] + 1) % PENDING;
    pend_count[s]--;
    done_frames[s]++;
  endfunction

  // close every open frame, as a reset does
  function automatic void abandon_open_frames();
    for (int s = 0; s < STREAMS; s++) begin
      while (pend_count[s] > 0)
        flush_frame(s, 1'b0);
    end
  endfunction

  // raw packet e of the case ends its frame unless the next one continues its line
  function automatic bit case_frame_end(int s, int e);
    int a;
    int b;
    int line;
    int offset;
    int pixels;
    if (e + 1 >= exp_len[s].size())
      return 1'b1;
    a = exp_start[s][e];
    b = exp_start[s][e + 1];
    line = 256 * exp_bytes[s][a + 4] + exp_bytes[s][a + 5];
    offset = 256 * exp_bytes[s][a + 6] + exp_bytes[s][a + 7];
    pixels = 2 * ((exp_len[s][e] - PAYLOAD_HEADER_BYTES) / 5);
    if (256 * exp_bytes[s][b + 4] + exp_bytes[s][b + 5] == line &&
        256 * exp_bytes[s][b + 6] + exp_bytes[s][b + 7] == offset + pixels)
      return 1'b0;
    if (256 * exp_bytes[s][b + 4] + exp_bytes[s][b + 5] == line + 1 &&
        256 * exp_bytes[s][b + 6] + exp_bytes[s][b + 7] == 0)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void compare_with_case(int s, int p, bit raw);
    int e;
    int a;
    string context_text;
    e = exp_pos[s];
    if (e >= exp_len[s].size()) begin
      report_error($sformatf("%s: more packets than the case expects (%0d)", packet_name(p), exp_len[s].size()));
      payload_errors++;
      return;
    end
    exp_pos[s]++;
    a = exp_start[s][e];
    if (pkts[p].length != exp_len[s][e]) begin
      report_error($sformatf("%s: canonical packet %0d has %0d payload bytes, expected %0d", packet_name(p), e,
                             pkts[p].length, exp_len[s][e]));
      payload_errors++;
      return;
    end
    for (int i = 2; i < pkts[p].length; i++) begin
      if (payload_byte(p, i) != exp_bytes[s][a + i]) begin
        context_text = "";
        for (int k = (i > 4 ? i - 4 : 0); k < i + 4 && k < pkts[p].length; k++)
          context_text = {context_text, $sformatf(" %02h/%02h", payload_byte(p, k), exp_bytes[s][a + k])};
        report_error($sformatf("%s: canonical packet %0d payload byte %0d is 0x%02h, expected 0x%02h (got/exp:%s)",
                               packet_name(p), e, i, payload_byte(p, i), exp_bytes[s][a + i], context_text));
        payload_errors++;
        return;
      end
    end
    if (raw) begin
      if (pkts[p].marker != case_frame_end(s, e))
        report_error($sformatf("%s: RTP marker %0d on raw packet %0d of the case", packet_name(p), pkts[p].marker, e));
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // expected raw frames for generated traffic

  byte unsigned gen_bytes [$];
  int gen_len [$];
  int gen_start [$];

  function automatic void build_raw_frame(int s, int pattern, int width, int lines, int pgroups);
    int beats;
    int count;
    logic [39:0] group;
    gen_bytes.delete();
    gen_len.delete();
    gen_start.delete();
    beats = width / 2;
    for (int line = 0; line < lines; line++) begin
      for (int first = 0; first < beats; first += pgroups) begin
        count = beats - first < pgroups ? beats - first : pgroups;
        gen_start.push_back(gen_bytes.size());
        gen_len.push_back(PAYLOAD_HEADER_BYTES + 5 * count);
        gen_bytes.push_back(8'h00);
        gen_bytes.push_back(8'h00);
        gen_bytes.push_back(8'((5 * count) >> 8));
        gen_bytes.push_back(8'(5 * count));
        gen_bytes.push_back(8'(line >> 8));
        gen_bytes.push_back(8'(line));
        gen_bytes.push_back(8'((2 * first) >> 8));
        gen_bytes.push_back(8'(2 * first));
        for (int b = first; b < first + count; b++) begin
          group = pgroup_bytes(beat_pattern(s, pattern, line, b));
          for (int k = 0; k < 5; k++)
            gen_bytes.push_back(group[8 * k +: 8]);
        end
      end
    end
  endfunction

  // observed frame k of stream s against the frame built last
  function automatic bit frame_matches(int s, int k, bit prefix_ok, int min_packets);
    frame_t fr;
    int p;
    fr = frames[s][k];
    if (fr.mode != MODE_RAW)
      return 1'b0;
    if (prefix_ok) begin
      if (fr.count > gen_len.size() || fr.count < min_packets)
        return 1'b0;
    end else begin
      if (fr.count != gen_len.size() || !fr.complete)
        return 1'b0;
    end
    for (int j = 0; j < fr.count; j++) begin
      p = canon[s][fr.first + j];

      // the last packet of a cut frame may hold only its first pgroups
      if (prefix_ok && j == fr.count - 1 && pkts[p].length < gen_len[j]) begin
        for (int i = 4; i < pkts[p].length; i++) begin
          if (payload_byte(p, i) != gen_bytes[gen_start[j] + i])
            return 1'b0;
        end
        return 1'b1;
      end
      if (pkts[p].length != gen_len[j])
        return 1'b0;
      for (int i = 2; i < gen_len[j]; i++) begin
        if (payload_byte(p, i) != gen_bytes[gen_start[j] + i])
          return 1'b0;
      end
    end
    if (fr.count == gen_len.size() && !fr.complete)
      return 1'b0;
    return 1'b1;
  endfunction

  frame_spec_t specs [STREAMS][$];
  int spec_outcome [STREAMS][$];
  int spec_frame [STREAMS][$];

  function automatic string frame_summary(int s, int k);
    frame_t fr;
    int p;
    if (k >= frames[s].size())
      return "no further frame was received";
    fr = frames[s][k];
    if (fr.count == 0)
      return $sformatf("frame %0d is empty", k);
    p = canon[s][fr.first];
    return $sformatf("received frame %0d: %0d packets, marker %0d, first packet %0d bytes line %0d offset %0d",
                     k, fr.count, fr.complete, pkts[p].length, payload_word(p, 4), payload_word(p, 6));
  endfunction

  // match received frames against the generated expectations in order
  function automatic void judge_stream(int s);
    int k;
    bit matched;
    int outcome;
    frame_spec_t spec;
    k = 0;
    spec_outcome[s].delete();
    spec_frame[s].delete();
    for (int j = 0; j < specs[s].size(); j++) begin
      spec = specs[s][j];
      matched = 1'b0;
      outcome = 0;
      if (k < frames[s].size() && spec.present_old) begin
        build_raw_frame(s, spec.pattern, spec.width, spec.lines_old, spec.pgroups_old);
        if (frame_matches(s, k, spec.prefix_ok, spec.min_packets)) begin
          matched = 1'b1;
          outcome = 1;
        end
      end
      if (!matched && k < frames[s].size() && spec.present_new) begin
        build_raw_frame(s, spec.pattern, spec.width, spec.lines_new, spec.pgroups_new);
        if (frame_matches(s, k, spec.prefix_ok, spec.min_packets)) begin
          matched = 1'b1;
          outcome = 2;
        end
      end
      spec_outcome[s].push_back(outcome);
      spec_frame[s].push_back(matched ? k : -1);
      if (matched) begin
        k++;
      end else if (!(spec.optional || !spec.present_old || !spec.present_new)) begin
        build_raw_frame(s, spec.pattern, spec.width, spec.lines_old, spec.pgroups_old);
        report_error($sformatf("stream %0d frame %0d (pattern %0d) expected with %0d packets: %s", s, j,
                               spec.pattern, gen_len.size(), frame_summary(s, k)));
        if (k < frames[s].size())
          describe_first_difference(s, k);
        return;
      end
    end
    if (k < frames[s].size())
      report_error($sformatf("stream %0d: %0d frames more than expected, first %s", s, frames[s].size() - k,
                             frame_summary(s, k)));
  endfunction

  function automatic void describe_first_difference(int s, int k);
    frame_t fr;
    int p;
    fr = frames[s][k];
    for (int j = 0; j < fr.count && j < gen_len.size(); j++) begin
      p = canon[s][fr.first + j];
      if (pkts[p].length != gen_len[j]) begin
        $display("  packet %0d: %0d payload bytes, expected %0d", j, pkts[p].length, gen_len[j]);
        return;
      end
      for (int i = 2; i < gen_len[j]; i++) begin
        if (payload_byte(p, i) != gen_bytes[gen_start[j] + i]) begin
          $display("  packet %0d byte %0d: 0x%02h, expected 0x%02h", j, i, payload_byte(p, i),
                   gen_bytes[gen_start[j] + i]);
          return;
        end
      end
    end
  endfunction

  function automatic void add_spec(int s, int pattern, int width, int lines_old, int pgroups_old, bit present_old,
                                   int lines_new, int pgroups_new, bit present_new, bit prefix_ok,
                                   int min_packets, bit optional);
    frame_spec_t spec;
    spec.pattern = pattern;
    spec.width = width;
    spec.lines_old = lines_old;
    spec.pgroups_old = pgroups_old;
    spec.present_old = present_old;
    spec.lines_new = lines_new;
    spec.pgroups_new = pgroups_new;
    spec.present_new = present_new;
    spec.prefix_ok = prefix_ok;
    spec.min_packets = min_packets;
    spec.optional = optional;
    specs[s].push_back(spec);
  endfunction

  // queue a raw frame that must arrive whole
  task automatic send_raw_frame(int s, int width, int lines, int pgroups);
    int pattern;
    pattern = next_src_frame[s];
    add_spec(s, pattern, width, lines, pgroups, 1'b1, lines, pgroups, 1'b1, 1'b0, 0, 1'b0);
    queue_frame(s, pattern, width, lines);
  endtask

  // ---------------------------------------------------------------------------------------------
  // common steps

  task automatic power_on_reset();
    rst_n = 1'b0;
    prst_n = 1'b0;
    repeat (6) @(posedge pclk);
    #1.13 prst_n = 1'b1;
    #0.41 rst_n = 1'b1;
    shadow_reset();
    repeat (40) @(posedge clk);
    pready_check_on = 1'b1;
    last_progress_cyc = cyc;
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(16'h0000, id);
    if (id[31:16] != 16'h5654 || id[7:0] != 8'h01 || id[15:8] < 4 || id[15:8] > 10)
      report_error($sformatf("ID register 0x%08h", id));
    else
      id_value = id;
  endtask

  // wait until the sources are empty and the MAC port has been quiet for a while
  task automatic wait_drained(int quiet_cycles);
    longint idle_start;
    while (!sources_idle())
      @(posedge clk);
    idle_start = cyc;
    while (in_packet || cyc - (last_mac_cyc > idle_start ? last_mac_cyc : idle_start) <= quiet_cycles) begin
      @(posedge clk);
      if (!in_packet)
        last_progress_cyc = cyc;
    end
  endtask

  // read LATENCY and print the figures for the traffic that ran
  task automatic latency_figures();
    logic [31:0] latency;
    reg_read(16'h000c, latency);
    if (raw_ran) begin
      $display("FIGURE raw_path_cycles %0d", latency[3:0]);
      if (latency[3:0] == 0 || latency[3:0] > RAW_PATH_LIMIT)
        report_error($sformatf("LATENCY raw path %0d cycles, limit %0d", latency[3:0], RAW_PATH_LIMIT));
    end
    if (coded_ran) begin
      $display("FIGURE rate_loop_cycles %0d", latency[11:8]);
      if (latency[11:8] == 0 || latency[11:8] > RATE_LOOP_LIMIT)
        report_error($sformatf("LATENCY rate loop %0d cycles, limit %0d", latency[11:8], RATE_LOOP_LIMIT));
    end
  endtask

  `include "vtx_tb_runs.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    $display("[tb] run %s, clk period %0d ps", test_name, period_ps);
    case (test_name)
      "workload": run_case("workload", 100, 100, 1'b1);
      "raw": run_case("raw", 100, 100, 1'b0);
      "mixed": run_case("mixed", 70, 85, 1'b0);
      "modechange": run_case("modechange", 100, 100, 1'b0);
      "coded": run_case("coded", 90, 100, 1'b0);
      "interleave": begin
        interleave_min[0] = 2;
        interleave_min[1] = 2;
        run_case("interleave", 100, 100, 1'b0);
      end
      "interleave8": begin
        interleave_min[0] = 2;
        interleave_min[1] = 2;
        interleave_min[3] = 2;
        run_case("interleave8", 100, 100, 1'b0);
      end
      "modecut": run_case("modecut", 100, 100, 1'b0);
      "cutline": run_case("cutline", 90, 100, 1'b0);
      "rawcut": run_case("rawcut", 50, 100, 1'b0);
      "rawgap": run_rawgap();
      "flat": begin
        pace_from_case = 1'b1;
        check_schedule_margin = 1'b1;
        run_case("flat", 100, 28, 1'b0);
      end
      "steady": begin
        ptp_lead_ns = 1_000_000;
        run_case("flat", 100, 100, 1'b0);
      end
      "stall": begin
        ptp_lead_ns = 1_000_000;
        pauses_on = 1'b1;
        run_case("flat", 100, 100, 1'b0);
      end
      "reserve": run_case("reserve", 100, 100, 1'b0);
      "budgetrow": run_budgetrow();
      "modeedge": run_modeedge();
      "framenum": run_framenum();
      "restartlost": run_restartlost();
      "rawline": run_rawline();
      "rawlinecut": run_rawlinecut();
      "settings": run_settings();
      "overflow": run_overflow();
      "ptp": run_ptp();
      "pacing": run_pacing();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "regs": run_regs();
      "apb": run_apb();
      "overflowslices": run_overflowslices();
      "cutmark": run_cutmark();
      "modeready": run_modeready();
      "roundrobin": run_roundrobin();
      "slicehold": run_slicehold();
      "templatewait": run_templatewait();
      "framesettings": run_framesettings();
      "modeback": run_modeback();
      "keptbank": run_keptbank();
      "dropopen": run_dropopen();
      "cutclosed": run_cutclosed();
      "markpatch": run_markpatch();
      "rawdoublecut": run_rawdoublecut();
      "halvestight": run_halvestight();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
