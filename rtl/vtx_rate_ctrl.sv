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
  localparam logic signed [24:0] RESERVE = 25'(RATE_RESERVE);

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

    // Slice contexts per half
    logic signed [26:0] excess [2];
    logic signed [24:0] room [2];
    logic [5:0] fraction [2];
    logic [3:0] step [2];
    logic [5:0] pad_recent [2];
    logic [5:0] pad_middle [2];
    logic [7:0] pending [2];
    logic [19:0] budget_bytes [2];
    logic [11:0] rate [2];
    logic [1:0] frame_parity;
    logic [1:0] loaded;

    // Add the report to the count. The excess holds the count less the target, the room what the
    // budget has left above the reserve, and the fraction the target's 1/64 bits.
    logic signed [26:0] excess_next;
    logic signed [24:0] room_next;
    logic [5:0] fraction_next;

    always_comb begin
      logic signed [26:0] excess_base;
      logic signed [24:0] room_base;
      logic [5:0] fraction_base;
      logic [12:0] target_step;
      excess_base = first ? 27'sd0 : excess[half];
      room_base = first ? $signed({2'b0, budget_bytes[half], 3'b0}) - RESERVE : room[half];
      fraction_base = first ? 6'd0 : fraction[half];
      target_step = {7'b0, fraction_base} + {1'b0, rate[half]};
      excess_next = excess_base + $signed({20'b0, in_word.value[6:0]}) - $signed({20'b0, target_step[12:6]});
      room_next = room_base - $signed({18'b0, in_word.value[6:0]});
      fraction_next = target_step[5:0];
    end

    // Update the count at rate edge 3
    logic report_e3;
    logic half_e3;
    logic [3:0] stamp_e3;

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
    end

    // Decide step and pad
    logic [3:0] step_next;
    logic [3:0] step_out;
    logic [5:0] pad_out;

    always_comb begin
      logic [4:0] qmin;
      logic [4:0] qmax;
      logic [4:0] held;
      logic signed [11:0] excess_near;
      logic signed [11:0] total;
      logic signed [9:0] room_near;
      logic above;
      logic below;
      logic [5:0] pad_raw;
      qmin = {1'b0, cfg_bank[STREAM][frame_parity[half_e3]].regs.qmin};
      qmax = {1'b0, cfg_bank[STREAM][frame_parity[half_e3]].regs.qmax};
      held = {1'b0, step[half_e3]};

      // Clamp both counts, because beyond these limits every comparison below has one outcome.
      if (excess[half_e3] > 27'sd1023) begin
        excess_near = 12'sd1023;
      end else if (excess[half_e3] < -27'sd1024) begin
        excess_near = -12'sd1024;
      end else begin
        excess_near = 12'(excess[half_e3]);
      end
      if (room[half_e3] < 25'sd0) begin
        room_near = -10'sd1;
      end else if (room[half_e3] > 25'sd255) begin
        room_near = 10'sd256;
      end else begin
        room_near = 10'(room[half_e3]);
      end

      total = excess_near + $signed({4'b0, pending[half_e3]});
      above = total > HYSTERESIS;
      below = total < -HYSTERESIS;
      if (above) begin
        step_next = (held + 5'd1 < qmax) ? 4'(held + 5'd1) : qmax[3:0];
      end else if (below) begin
        step_next = (held == 5'd0 || held - 5'd1 < qmin) ? qmin[3:0] : 4'(held - 5'd1);
      end else begin
        step_next = held[3:0];
      end
      if (!below) begin
        pad_raw = 6'd0;
      end else if (total < PAD_FLOOR) begin
        pad_raw = 6'(PAD_LIMIT);
      end else begin
        pad_raw = 6'(-HYSTERESIS - total);
      end
      pad_out = ($signed({2'b0, pending[half_e3]}) + $signed({4'b0, pad_raw}) > room_near) ? 6'd0 : pad_raw;
      step_out = ($signed({2'b0, pending[half_e3]}) <= room_near) ? step_next : STEP_SKIP;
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

    // Update the context registers
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int h = 0; h < 2; h++) begin
          excess[h] <= '0;
          room[h] <= '0;
          fraction[h] <= '0;
          step[h] <= '0;
          pad_recent[h] <= '0;
          pad_middle[h] <= '0;
          pending[h] <= '0;
          budget_bytes[h] <= '0;
          rate[h] <= '0;
        end
      end else begin
        if (report) begin
          excess[half] <= excess_next;
          room[half] <= room_next;
          fraction[half] <= fraction_next;
          if (first) begin
            step[half] <= cfg_bank[STREAM][frame_parity[half]].regs.qinit;
            pad_recent[half] <= '0;
            pad_middle[half] <= '0;
            pending[half] <= '0;
          end
        end
        if (report_e3) begin
          step[half_e3] <= step_next;
          pad_middle[half_e3] <= pad_recent[half_e3];
          pad_recent[half_e3] <= pad_out;
          pending[half_e3] <= {2'b0, pad_middle[half_e3]} + {2'b0, pad_recent[half_e3]} + {2'b0, pad_out};
        end
        for (int h = 0; h < 2; h++) begin
          if (load[2 * e + h]) begin
            budget_bytes[h] <= load_word[2 * e + h][19:0];
            rate[h] <= load_word[2 * e + h][31:20];
          end
        end
      end
    end

    // Drive the down-link at rate edge 4
    logic notice_valid;
    logic notice_half;
    logic [19:0] notice_bytes;

    always_ff @(posedge clk) begin
      if (rst) begin
        dn_valid[e] <= 1'b0;
        dn[e] <= '0;
        notice_valid <= 1'b0;
        notice_half <= 1'b0;
        notice_bytes <= '0;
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
          dn[e].value <= notice_bytes;
          dn[e].stamp <= '0;
          notice_valid <= 1'b0;
        end
        if (load[2 * e] || load[2 * e + 1]) begin
          notice_valid <= 1'b1;
          notice_half <= load[2 * e + 1];
          notice_bytes <= load[2 * e + 1] ? load_word[2 * e + 1][19:0] : load_word[2 * e][19:0];
        end
      end
    end

    budget_ready_check: assert property (@(posedge clk) disable iff (rst) !(report && first && !loaded[half]))
      else $error("vtx_rate_ctrl: first group of a slice reported before its budget was read");
    notice_check: assert property (@(posedge clk) disable iff (rst) !(load[2 * e] && load[2 * e + 1]))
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
  logic [2:0] window_stage [4];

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

    // Serve from cache or read
    for (int c = 0; c < CONTEXTS; c++) begin
      logic fresh;
      fresh = start_valid[c / 2] && (start_half[c / 2] == c[0]);
      wanted[c] = fetch_pending[c] || fresh;
      wanted_row[c] = fresh ? start_row[c / 2] : fetch_row[c];
      wanted_parity[c] = fresh ? start_parity[c / 2] : fetch_parity[c];
      load_word[c] = ram_rdata[(c / 2) % 4];
      load_parity[c] = wanted_parity[c];
      if (wanted[c] && cache_valid[(c / 2) % 4] && cache_row[(c / 2) % 4] == wanted_row[c]
          && cache_parity[(c / 2) % 4] == wanted_parity[c]) begin
        load[c] = 1'b1;
        load_word[c] = cache_word[(c / 2) % 4];
      end else if (wanted[c] && fetch_return[(c / 2) % 4]
                   && flight_row[(c / 2) % 4] == wanted_row[c]
                   && flight_parity[(c / 2) % 4] == wanted_parity[c]) begin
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

    // Give the window free cycles
    for (int s = 0; s < 4; s++) begin
      if (budget_req.req && !window_busy && window_stream == 2'(s) && !fetch_launch[s]) begin
        window_launch[s] = 1'b1;
      end
      ram_ce[s] = fetch_launch[s] || window_launch[s];
      ram_we[s] = window_launch[s] && budget_req.we;
      ram_addr[s] = fetch_launch[s] ? fetch_launch_row[s] : budget_req.addr[7:0];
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
      fetch_parity <= '0;
      cache_valid <= '0;
      cache_parity <= '0;
      flight_valid <= '0;
      flight_stale <= '0;
      flight_parity <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        fetch_row[c] <= '0;
      end
      for (int s = 0; s < 4; s++) begin
        cache_row[s] <= '0;
        cache_word[s] <= '0;
        flight_row[s] <= '0;
        read_stage[s] <= '0;
        window_stage[s] <= '0;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        fetch_pending[c] <= wanted[c] && !load[c];
        fetch_row[c] <= wanted_row[c];
        fetch_parity[c] <= wanted_parity[c];
      end
      for (int s = 0; s < 4; s++) begin
        read_stage[s] <= {read_stage[s][1:0], fetch_launch[s]};
        window_stage[s] <= {window_stage[s][1:0], window_launch[s] && !budget_req.we};

        // Fill the cache
        if (fetch_return[s]) begin
          flight_valid[s] <= 1'b0;
          if (!flight_stale[s]) begin
            cache_valid[s] <= 1'b1;
            cache_row[s] <= flight_row[s];
            cache_parity[s] <= flight_parity[s];
            cache_word[s] <= ram_rdata[s];
          end
        end
        if (fetch_launch[s]) begin
          flight_valid[s] <= 1'b1;
          flight_stale[s] <= 1'b0;
          flight_row[s] <= fetch_launch_row[s];
          flight_parity[s] <= fetch_launch_parity[s];
        end

        // Write the window's word through to the cache. A read already in flight still serves the
        // slices waiting for it, with the old word, but no longer fills the cache.
        if (window_launch[s] && budget_req.we) begin
          if (cache_row[s] == budget_req.addr[7:0] || (fetch_return[s] && flight_row[s] == budget_req.addr[7:0])) begin
            cache_word[s] <= budget_req.wdata[31:0];
          end
          if (flight_valid[s] && flight_row[s] == budget_req.addr[7:0]) begin
            flight_stale[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Serve the budget window

  logic window_return;
  logic [31:0] window_data;

  always_comb begin
    window_return = 1'b0;
    window_data = '0;
    for (int s = 0; s < 4; s++) begin
      if (window_stage[s][2]) begin
        window_return = 1'b1;
        window_data = ram_rdata[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_busy <= 1'b0;
      budget_rsp <= '0;
    end else begin
      budget_rsp.ack <= 1'b0;
      if (window_launch != 4'b0000) begin
        window_busy <= 1'b1;
        if (budget_req.we) begin
          budget_rsp.ack <= 1'b1;
          budget_rsp.rdata <= '0;
        end
      end
      if (window_return) begin
        budget_rsp.ack <= 1'b1;
        budget_rsp.rdata <= {224'b0, window_data};
      end
      if (budget_rsp.ack) begin
        window_busy <= 1'b0;
      end
    end
  end

endmodule
