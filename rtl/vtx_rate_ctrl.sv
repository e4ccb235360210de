// Rate controller

module vtx_rate_ctrl
  import vtx_pkg::*;
#(
  parameter int NUM_ENCODERS = 8
) (
  input  logic clk,
  input  logic rst,
  input  frame_cfg_t [3:0][1:0] cfg_bank,
  input  logic [NUM_ENCODERS-1:0] up_valid,
  input  uplink_t up [NUM_ENCODERS],
  output logic [NUM_ENCODERS-1:0] dn_valid,
  output downlink_t dn [NUM_ENCODERS],
  input  win_req_t budget_req,
  output win_rsp_t budget_rsp
);

  localparam int N = NUM_ENCODERS;
  localparam int CONTEXTS = 2 * N;
  localparam logic signed [11:0] HYSTERESIS = 12'(RATE_HYSTERESIS);
  localparam logic signed [11:0] PAD_FLOOR = 12'(-RATE_HYSTERESIS - PAD_LIMIT);
  localparam logic signed [23:0] RESERVE = 24'(RATE_RESERVE);

  // Slice starts and budget loads
  logic [N-1:0] start_valid;
  logic [N-1:0] start_half;
  logic [7:0] start_row [N];
  logic [N-1:0] start_parity;
  logic [CONTEXTS-1:0] load;
  logic [31:0] load_word [CONTEXTS];
  logic [CONTEXTS-1:0] load_parity;

  for (genvar e = 0; e < N; e++) begin : g_encoder
    localparam int STREAM = e % 4;
    localparam bit SPLIT = (stream_encoders(N, STREAM) == 1);

    // Register the up-link at rate edge 2
    logic in_valid;
    uplink_t in_word;

    always_ff @(posedge clk) begin
      if (rst) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= up_valid[e];
      end
    end

    always_ff @(posedge clk) begin
      in_word <= up[e];
    end

    logic half;
    logic report;
    logic first;

    assign half = SPLIT && in_word.half;
    assign report = in_valid && (in_word.kind == UP_SIZE);
    assign first = in_word.value[7];
    assign start_valid[e] = in_valid && (in_word.kind == UP_SLICE);
    assign start_half[e] = half;
    assign start_row[e] = in_word.value;
    assign start_parity[e] = in_word.parity;

    // Slice contexts per half. A slice has at most 326,400 groups of at most 64 target bits, and its
    // count stays within its budget of under 2^23 bits, so 26 bits hold the excess and 24 the room.
    logic signed [25:0] excess [2];
    logic signed [23:0] room [2];
    logic [5:0] fraction [2];
    logic [3:0] step [2];
    logic [5:0] pad_recent [2];
    logic [5:0] pad_middle [2];
    logic [5:0] pad_oldest [2];
    logic [19:0] budget_bytes [2];
    logic [11:0] rate [2];
    logic [1:0] frame_parity;
    logic [1:0] loaded;

    // Add the report to the count. The excess holds the count less the target, the room what the
    // budget has left above the reserve, and the fraction the target's 1/64 bits.
    logic signed [25:0] excess_next;
    logic signed [23:0] room_next;
    logic [5:0] fraction_next;

    // Subtract the target's whole bits as an inverted operand, and its carry out of the fraction as
    // the adder's carry in, so that the fraction sum stays off the excess path.
    always_comb begin
      logic signed [25:0] excess_base;
      logic signed [23:0] room_base;
      logic [6:0] fraction_sum;
      excess_base = first ? 26'sd0 : excess[half];
      room_base = first ? $signed({1'b0, budget_bytes[half], 3'b0}) - RESERVE : room[half];
      fraction_sum = {1'b0, first ? 6'd0 : fraction[half]} + {1'b0, rate[half][5:0]};
      excess_next = excess_base + $signed({19'b0, in_word.value[6:0]}) + $signed({20'hfffff, ~rate[half][11:6]})
                    + $signed({25'b0, !fraction_sum[6]});
      room_next = room_base - $signed({17'b0, in_word.value[6:0]});
      fraction_next = fraction_sum[5:0];
    end

    // Update the count at rate edge 3. The decision reads copies of the reported context, so that
    // no half multiplexer sits in front of it. Reports of one half are at least three cycles apart,
    // so the copies never miss a decision of the report before.
    logic report_e3;
    logic half_e3;
    logic [3:0] stamp_e3;
    logic signed [25:0] excess_e3;
    logic signed [23:0] room_e3;
    logic [3:0] step_e3;
    logic [7:0] pending_e3;
    logic parity_e3;

    always_ff @(posedge clk) begin
      if (rst) begin
        report_e3 <= 1'b0;
      end else begin
        report_e3 <= report;
      end
    end

    always_ff @(posedge clk) begin
      half_e3 <= half;
      stamp_e3 <= in_word.stamp;
      if (report) begin
        excess_e3 <= excess_next;
        room_e3 <= room_next;
        step_e3 <= first ? cfg_bank[STREAM][frame_parity[half]].regs.qinit : step[half];
        pending_e3 <= first ? 8'd0 : {2'b0, pad_recent[half]} + {2'b0, pad_middle[half]} + {2'b0, pad_oldest[half]};
        parity_e3 <= load[2 * e + 32'(half)] ? load_parity[2 * e + 32'(half)] : frame_parity[half];
      end
    end

    report_spacing_check: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(report && report_e3 && half == half_e3))
      else $error("vtx_rate_ctrl: two reports of one half in consecutive cycles");

    // Decide step and pad
    logic [3:0] step_next;
    logic [3:0] step_out;
    logic [5:0] pad_out;

    // Clamping the excess to 12 bits and the room to 10 bits leaves every outcome as it is, so only
    // the flags of the clamp and the low bits take part.
    always_comb begin
      logic [4:0] qmin;
      logic [4:0] qmax;
      logic [4:0] held;
      logic signed [25:0] excess_now;
      logic signed [23:0] room_now;
      logic [7:0] pending;
      logic over;
      logic under;
      logic room_negative;
      logic room_large;
      logic signed [11:0] total;
      logic signed [11:0] reach;
      logic above;
      logic below;
      logic floor;
      logic fits;
      qmin = {1'b0, cfg_bank[STREAM][parity_e3].regs.qmin};
      qmax = {1'b0, cfg_bank[STREAM][parity_e3].regs.qmax};
      held = {1'b0, step_e3};
      excess_now = excess_e3;
      room_now = room_e3;
      pending = pending_e3;

      // Compare the excess and pending pads with the hysteresis
      over = !excess_now[25] && (excess_now[24:10] != '0);
      under = excess_now[25] && (excess_now[24:10] != '1);
      total = $signed(excess_now[11:0]) + $signed({4'b0, pending});
      above = over || (!under && total > HYSTERESIS);
      below = under || (!over && total < -HYSTERESIS);
      floor = under || (!over && total < PAD_FLOOR);
      if (above) begin
        step_next = (held + 5'd1 < qmax) ? 4'(held + 5'd1) : qmax[3:0];
      end else if (below) begin
        step_next = (held == 5'd0 || held - 5'd1 < qmin) ? qmin[3:0] : 4'(held - 5'd1);
      end else begin
        step_next = held[3:0];
      end

      // Check the pads against the room. Below the floor the pad is the limit, and above it the pad
      // and the pending pads add up to exactly -96 less the excess.
      room_negative = room_now[23];
      room_large = !room_negative && (room_now[22:8] != '0);
      reach = $signed(excess_now[11:0]) + $signed({3'b0, room_now[8:0]});
      if (floor) begin
        fits = !room_negative && (room_large || {1'b0, pending} + 9'(PAD_LIMIT) <= room_now[8:0]);
      end else begin
        fits = !room_negative && (room_large || reach >= -HYSTERESIS);
      end
      if (!below || !fits) begin
        pad_out = 6'd0;
      end else if (floor) begin
        pad_out = 6'(PAD_LIMIT);
      end else begin
        pad_out = 6'(-HYSTERESIS - total);
      end
      step_out = (!room_negative && (room_large || {1'b0, pending} <= room_now[8:0])) ? step_next : STEP_SKIP;
    end

    // Track budget loads
    always_ff @(posedge clk) begin
      if (rst) begin
        frame_parity <= '0;
        loaded <= '0;
      end else begin
        if (start_valid[e]) begin
          loaded[half] <= 1'b0;
        end
        for (int h = 0; h < 2; h++) begin
          if (load[2 * e + h]) begin
            frame_parity[h] <= load_parity[2 * e + h];
            loaded[h] <= 1'b1;
          end
        end
      end
    end

    // Update the context registers. The first report of a slice sets every count and pad, and the
    // budget and rate are loaded before it, so only the step and budget take a reset.
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int h = 0; h < 2; h++) begin
          step[h] <= '0;
          budget_bytes[h] <= '0;
        end
      end else begin
        if (report && first) begin
          step[half] <= cfg_bank[STREAM][frame_parity[half]].regs.qinit;
        end
        if (report_e3) begin
          step[half_e3] <= step_next;
        end
        for (int h = 0; h < 2; h++) begin
          if (load[2 * e + h]) begin
            budget_bytes[h] <= load_word[2 * e + h][19:0];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (report) begin
        excess[half] <= excess_next;
        room[half] <= room_next;
        fraction[half] <= fraction_next;
        if (first) begin
          pad_recent[half] <= '0;
          pad_middle[half] <= '0;
          pad_oldest[half] <= '0;
        end
      end
      if (report_e3) begin
        pad_oldest[half_e3] <= pad_middle[half_e3];
        pad_middle[half_e3] <= pad_recent[half_e3];
        pad_recent[half_e3] <= pad_out;
      end
      for (int h = 0; h < 2; h++) begin
        if (load[2 * e + h]) begin
          rate[h] <= load_word[2 * e + h][31:20];
        end
      end
    end

    // Drive the down-link at rate edge 4. A notice takes its bytes from the context it was loaded
    // into, which no other load can change before the notice leaves.
    logic notice_valid;
    logic notice_half;

    always_ff @(posedge clk) begin
      if (rst) begin
        dn_valid[e] <= 1'b0;
        dn[e] <= '0;
        notice_valid <= 1'b0;
        notice_half <= 1'b0;
      end else begin
        dn_valid[e] <= report_e3 || notice_valid;
        if (report_e3) begin
          dn[e].kind <= DN_DECISION;
          dn[e].half <= half_e3;
          dn[e].value <= {10'b0, pad_out, step_out};
          dn[e].stamp <= stamp_e3;
        end else begin
          dn[e].kind <= DN_BUDGET;
          dn[e].half <= notice_half;
          dn[e].value <= budget_bytes[notice_half];
          dn[e].stamp <= '0;
          notice_valid <= 1'b0;
        end
        if (load[2 * e] || load[2 * e + 1]) begin
          notice_valid <= 1'b1;
          notice_half <= load[2 * e + 1];
        end
      end
    end

    budget_ready_check: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(report && first && !loaded[half]))
      else $error("vtx_rate_ctrl: first group of a slice reported before its budget was read");
    notice_check: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(load[2 * e] && load[2 * e + 1]))
      else $error("vtx_rate_ctrl: two budget notices for one encoder in one cycle");
  end

  // Fetch slice budgets

  logic [CONTEXTS-1:0] fetch_pending;
  logic [7:0] fetch_row [CONTEXTS];
  logic [CONTEXTS-1:0] fetch_parity;

  logic [3:0] cache_valid;
  logic [7:0] cache_row [4];
  logic [3:0] cache_parity;
  logic [31:0] cache_word [4];

  logic [3:0] flight_valid;
  logic [3:0] flight_stale;
  logic [7:0] flight_row [4];
  logic [3:0] flight_parity;

  logic [3:0] ram_ce;
  logic [3:0] ram_we;
  logic [7:0] ram_addr [4];
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata [4];
  logic [2:0] read_stage [4];
  logic [3:0] window_stage [4];

  logic [CONTEXTS-1:0] wanted;
  logic [7:0] wanted_row [CONTEXTS];
  logic [CONTEXTS-1:0] wanted_parity;
  logic [3:0] fetch_launch;
  logic [7:0] fetch_launch_row [4];
  logic [3:0] fetch_launch_parity;
  logic [3:0] fetch_return;

  logic window_busy;
  logic [1:0] window_stream;
  logic [3:0] window_launch;

  assign window_stream = budget_req.addr[9:8];

  always_comb begin
    load = '0;
    fetch_launch = '0;
    window_launch = '0;
    for (int s = 0; s < 4; s++) begin
      fetch_return[s] = read_stage[s][2];
      fetch_launch_row[s] = '0;
      fetch_launch_parity[s] = 1'b0;
    end

    // Serve from cache or read. The row compares are made for the new start and the waiting fetch
    // side by side, and the start only picks the result, to keep the compare off the load path.
    for (int c = 0; c < CONTEXTS; c++) begin
      int s;
      logic fresh;
      logic cache_hit;
      logic flight_hit;
      s = (c / 2) % 4;
      fresh = start_valid[c / 2] && (start_half[c / 2] == c[0]);
      wanted[c] = fetch_pending[c] || fresh;
      wanted_row[c] = fresh ? start_row[c / 2] : fetch_row[c];
      wanted_parity[c] = fresh ? start_parity[c / 2] : fetch_parity[c];
      if (fresh) begin
        cache_hit = cache_row[s] == start_row[c / 2] && cache_parity[s] == start_parity[c / 2];
        flight_hit = flight_row[s] == start_row[c / 2] && flight_parity[s] == start_parity[c / 2];
      end else begin
        cache_hit = cache_row[s] == fetch_row[c] && cache_parity[s] == fetch_parity[c];
        flight_hit = flight_row[s] == fetch_row[c] && flight_parity[s] == fetch_parity[c];
      end
      load_word[c] = ram_rdata[s];
      load_parity[c] = wanted_parity[c];
      if (wanted[c] && cache_valid[s] && cache_hit) begin
        load[c] = 1'b1;
        load_word[c] = cache_word[s];
      end else if (wanted[c] && fetch_return[s] && flight_hit) begin
        load[c] = 1'b1;
      end
    end

    // Start one read per stream
    for (int c = 0; c < CONTEXTS; c++) begin
      int s;
      logic covered;
      s = (c / 2) % 4;
      covered = flight_valid[s] && flight_row[s] == wanted_row[c] && flight_parity[s] == wanted_parity[c];
      if (wanted[c] && !load[c] && !covered && !flight_valid[s] && !fetch_launch[s]) begin
        fetch_launch[s] = 1'b1;
        fetch_launch_row[s] = wanted_row[c];
        fetch_launch_parity[s] = wanted_parity[c];
      end
    end

    // Give the window the cycles in which no slice of its stream wants a budget. The test uses the
    // wanted flags and not the read launch, which settles too late for the write into the cache.
    for (int s = 0; s < 4; s++) begin
      logic stream_wanted;
      stream_wanted = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if ((c / 2) % 4 == s) begin
          stream_wanted = stream_wanted || wanted[c];
        end
      end
      if (budget_req.req && !window_busy && window_stream == 2'(s) && !stream_wanted) begin
        window_launch[s] = 1'b1;
      end
      ram_ce[s] = fetch_launch[s] || window_launch[s];
      ram_we[s] = window_launch[s] && budget_req.we;
      ram_addr[s] = window_launch[s] ? budget_req.addr[7:0] : fetch_launch_row[s];
    end
    ram_wdata = budget_req.wdata[31:0];
  end

  vtx_sram_256x32 u_budget_ram_0 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata),
    .rdata(ram_rdata[0])
  );

  vtx_sram_256x32 u_budget_ram_1 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata),
    .rdata(ram_rdata[1])
  );

  vtx_sram_256x32 u_budget_ram_2 (
    .clk(clk),
    .ce(ram_ce[2]),
    .we(ram_we[2]),
    .addr(ram_addr[2]),
    .wdata(ram_wdata),
    .rdata(ram_rdata[2])
  );

  vtx_sram_256x32 u_budget_ram_3 (
    .clk(clk),
    .ce(ram_ce[3]),
    .we(ram_we[3]),
    .addr(ram_addr[3]),
    .wdata(ram_wdata),
    .rdata(ram_rdata[3])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= '0;
      cache_valid <= '0;
      flight_valid <= '0;
      flight_stale <= '0;
      for (int s = 0; s < 4; s++) begin
        read_stage[s] <= '0;
        window_stage[s] <= '0;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        fetch_pending[c] <= wanted[c] && !load[c];
      end
      for (int s = 0; s < 4; s++) begin
        read_stage[s] <= {read_stage[s][1:0], fetch_launch[s]};
        window_stage[s] <= {window_stage[s][2:0], window_launch[s] && !budget_req.we};
        if (fetch_return[s]) begin
          flight_valid[s] <= 1'b0;
          if (!flight_stale[s]) begin
            cache_valid[s] <= 1'b1;
          end
        end
        if (fetch_launch[s]) begin
          flight_valid[s] <= 1'b1;
          flight_stale[s] <= 1'b0;
        end
        if (window_launch[s] && budget_req.we && flight_valid[s] && flight_row[s] == budget_req.addr[7:0]) begin
          flight_stale[s] <= 1'b1;
        end
      end
    end
  end

  // Rows, parities and words are read only under their valid flags, so they take no reset.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      fetch_row[c] <= wanted_row[c];
      fetch_parity[c] <= wanted_parity[c];
    end
    for (int s = 0; s < 4; s++) begin

      // Fill the cache
      if (fetch_return[s] && !flight_stale[s]) begin
        cache_row[s] <= flight_row[s];
        cache_parity[s] <= flight_parity[s];
        cache_word[s] <= ram_rdata[s];
      end
      if (fetch_launch[s]) begin
        flight_row[s] <= fetch_launch_row[s];
        flight_parity[s] <= fetch_launch_parity[s];
      end

      // Write the window's word through to the cache, matching the row that the cache holds after
      // this edge. A read already in flight still serves the slices waiting for it, with the old
      // word, but no longer fills the cache.
      if (window_launch[s] && budget_req.we) begin
        if ((fetch_return[s] && !flight_stale[s]) ? (flight_row[s] == budget_req.addr[7:0])
                                                   : (cache_row[s] == budget_req.addr[7:0])) begin
          cache_word[s] <= budget_req.wdata[31:0];
        end
      end
    end
  end

  // Serve the budget window. Each read word is registered per SRAM before the multiplexer, which
  // splits the wires from the four budget SRAMs in their tiles along the strip over two cycles.
  logic window_return;
  logic [31:0] window_data;
  logic window_ack;
  logic [31:0] window_rdata;
  logic [31:0] window_word [4];

  assign budget_rsp.ack = window_ack;
  assign budget_rsp.rdata = {224'b0, window_rdata};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (window_stage[s][2]) begin
        window_word[s] <= ram_rdata[s];
      end
    end
  end

  always_comb begin
    window_return = 1'b0;
    window_data = '0;
    for (int s = 0; s < 4; s++) begin
      if (window_stage[s][3]) begin
        window_return = 1'b1;
        window_data = window_word[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_busy <= 1'b0;
      window_ack <= 1'b0;
      window_rdata <= '0;
    end else begin
      window_ack <= 1'b0;
      if (window_launch != 4'b0000) begin
        window_busy <= 1'b1;
        if (budget_req.we) begin
          window_ack <= 1'b1;
          window_rdata <= '0;
        end
      end
      if (window_return) begin
        window_ack <= 1'b1;
        window_rdata <= window_data;
      end
      if (window_ack) begin
        window_busy <= 1'b0;
      end
    end
  end

endmodule
