// Register file

module vtx_regs
  import vtx_pkg::*;
#(
  parameter int NUM_ENCODERS = 8
) (
  input  logic         clk,
  input  logic         rst,

  // access from the bridge
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,
  output logic         cmd_error,

  // live settings
  output stream_regs_t regs_cfg [4],
  output logic [3:0]   mode_written,

  // status and interrupt
  input  logic [3:0]   overflow,
  input  logic [3:0]   marker_error,
  input  logic [3:0]   cut_short,
  input  logic         raw_lat_valid,
  input  logic [3:0]   raw_lat,
  input  logic         rate_lat_valid,
  input  logic [3:0]   rate_lat,
  input  logic [31:0]  seq [4],
  output logic         irq,

  // memory windows
  output win_req_t     budget_req,
  input  win_rsp_t     budget_rsp,
  output win_req_t     template_req,
  input  win_rsp_t     template_rsp
);

  localparam logic [31:0] ID_VALUE = {16'h5654, 8'(NUM_ENCODERS), 8'h01};
  localparam logic [3:0] LAST_STREAM_REG = 4'd11;
  localparam logic [2:0] TEMPLATE_LAST_WORD = 3'd7;

  stream_regs_t cfg [4];
  logic [11:0] irq_status;
  logic [11:0] irq_enable;
  logic [3:0] max_raw_lat;
  logic [3:0] max_rate_lat;
  logic [223:0] staging;
  logic budget_pending;
  logic template_pending;

  // Decode the address
  logic aligned;
  logic hit_global;
  logic hit_stream;
  logic hit_budget;
  logic hit_template;
  logic [1:0] global_index;
  logic [1:0] stream;
  logic [3:0] stream_index;
  logic [2:0] template_word;
  logic staging_write;
  logic window_access;
  logic bad_address;

  assign aligned = cmd_addr[1:0] == 2'b00;
  assign global_index = cmd_addr[3:2];
  assign stream = cmd_addr[7:6];
  assign stream_index = cmd_addr[5:2];
  assign template_word = cmd_addr[4:2];
  assign hit_global = aligned && cmd_addr[15:4] == 12'h000;
  assign hit_stream = aligned && cmd_addr[15:8] == 8'h01 && stream_index <= LAST_STREAM_REG;
  assign hit_budget = aligned && cmd_addr[15:12] == 4'h1;
  assign hit_template = aligned && cmd_addr[15:11] == 5'b00100;
  assign bad_address = !(hit_global || hit_stream || hit_budget || hit_template);
  assign staging_write = hit_template && cmd_write && template_word != TEMPLATE_LAST_WORD;
  assign window_access = hit_budget || (hit_template && !staging_write);

  // Qualify writes
  logic write;
  logic status_write;
  logic enable_write;
  logic latency_write;
  logic stream_write;

  assign write = cmd_valid && cmd_write;
  assign status_write = write && hit_global && global_index == 2'd1;
  assign enable_write = write && hit_global && global_index == 2'd2;
  assign latency_write = write && hit_global && global_index == 2'd3;
  assign stream_write = write && hit_stream;

  // Select read data in two steps. The first step picks a word beside each
  // stream's own registers, and the second picks among the five words one
  // cycle later, because the registers lie along the whole block.
  logic [31:0] stream_word [4];
  logic [31:0] global_word;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      for (int s = 0; s < 4; s++) begin
        case (stream_index)
          4'd0: stream_word[s] <= {30'd0, cfg[s].mode};
          4'd1: stream_word[s] <= {3'd0, cfg[s].height, 3'd0, cfg[s].width};
          4'd2: stream_word[s] <= {12'd0, cfg[s].qinit, cfg[s].qmax, cfg[s].qmin, cfg[s].slice_lines};
          4'd3: stream_word[s] <= {5'd0, cfg[s].coded_bytes, 7'd0, cfg[s].raw_pgroups};
          4'd4: stream_word[s] <= cfg[s].frame_ns;
          4'd5: stream_word[s] <= {16'd0, cfg[s].frame_frac};
          4'd6: stream_word[s] <= cfg[s].trs;
          4'd7: stream_word[s] <= cfg[s].tro;
          4'd8: stream_word[s] <= {2'd0, cfg[s].start_ns};
          4'd9: stream_word[s] <= cfg[s].start_sec[31:0];
          4'd10: stream_word[s] <= {16'd0, cfg[s].start_sec[47:32]};
          default: stream_word[s] <= seq[s];
        endcase
      end
      case (global_index)
        2'd0: global_word <= ID_VALUE;
        2'd1: global_word <= {20'd0, irq_status};
        2'd2: global_word <= {20'd0, irq_enable};
        default: global_word <= {20'd0, max_rate_lat, 4'd0, max_raw_lat};
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    if (hit_global) begin
      read_value = global_word;
    end
    if (hit_stream) begin
      read_value = stream_word[stream];
    end
  end

  // Write stream settings
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        cfg[s] <= '0;
      end
    end else if (stream_write) begin
      case (stream_index)
        4'd0: cfg[stream].mode <= cmd_wdata[1:0];
        4'd1: begin
          cfg[stream].width <= cmd_wdata[12:0];
          cfg[stream].height <= cmd_wdata[28:16];
        end
        4'd2: begin
          cfg[stream].slice_lines <= cmd_wdata[7:0];
          cfg[stream].qmin <= cmd_wdata[11:8];
          cfg[stream].qmax <= cmd_wdata[15:12];
          cfg[stream].qinit <= cmd_wdata[19:16];
        end
        4'd3: begin
          cfg[stream].raw_pgroups <= cmd_wdata[8:0];
          cfg[stream].coded_bytes <= cmd_wdata[26:16];
        end
        4'd4: cfg[stream].frame_ns <= cmd_wdata;
        4'd5: cfg[stream].frame_frac <= cmd_wdata[15:0];
        4'd6: cfg[stream].trs <= cmd_wdata;
        4'd7: cfg[stream].tro <= cmd_wdata;
        4'd8: cfg[stream].start_ns <= cmd_wdata[29:0];
        4'd9: cfg[stream].start_sec[31:0] <= cmd_wdata;
        4'd10: cfg[stream].start_sec[47:32] <= cmd_wdata[15:0];
        default: ;
      endcase
    end
  end

  assign regs_cfg = cfg;

  // Pulse mode_written for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_written <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        mode_written[s] <= stream_write && stream_index == 4'd0 && stream == 2'(s);
      end
    end
  end

  // Collect status, events win over a clear in the same cycle
  logic [11:0] status_events;
  logic [11:0] status_clear;

  assign status_events = {cut_short, marker_error, overflow};
  assign status_clear = status_write ? cmd_wdata[11:0] : 12'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | status_events;
      if (enable_write) begin
        irq_enable <= cmd_wdata[11:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Track the longest latencies, a report in the cycle of a clear is kept
  logic [3:0] raw_base;
  logic [3:0] rate_base;

  assign raw_base = latency_write ? 4'd0 : max_raw_lat;
  assign rate_base = latency_write ? 4'd0 : max_rate_lat;

  always_ff @(posedge clk) begin
    if (rst) begin
      max_raw_lat <= '0;
      max_rate_lat <= '0;
    end else begin
      max_raw_lat <= raw_base;
      max_rate_lat <= rate_base;
      if (raw_lat_valid && raw_lat > raw_base) begin
        max_raw_lat <= raw_lat;
      end
      if (rate_lat_valid && rate_lat > rate_base) begin
        max_rate_lat <= rate_lat;
      end
    end
  end

  // Stage template words 0 to 6
  // Each word has its own constant select, because one synthesis reading sized the product
  // 32*template_word to the three bits of template_word and wrote every word into word 0.
  for (genvar w = 0; w < 7; w++) begin : g_staging
    always_ff @(posedge clk) begin
      if (rst) begin
        staging[32*w +: 32] <= '0;
      end else if (cmd_valid && staging_write && template_word == 3'(w)) begin
        staging[32*w +: 32] <= cmd_wdata;
      end
    end
  end

  // Hold window requests until acknowledged
  always_ff @(posedge clk) begin
    if (rst) begin
      budget_pending <= 1'b0;
      template_pending <= 1'b0;
    end else begin
      if (cmd_valid && hit_budget) begin
        budget_pending <= 1'b1;
      end else if (budget_rsp.ack) begin
        budget_pending <= 1'b0;
      end
      if (cmd_valid && hit_template && !staging_write) begin
        template_pending <= 1'b1;
      end else if (template_rsp.ack) begin
        template_pending <= 1'b0;
      end
    end
  end

  // The bridge holds cmd_addr and cmd_wdata until cmd_done, so the window fields need no flops of their own
  assign budget_req.req = budget_pending;
  assign budget_req.we = cmd_write;
  assign budget_req.addr = cmd_addr[11:2];
  assign budget_req.wdata = {224'd0, cmd_wdata};
  assign template_req.req = template_pending;
  assign template_req.we = cmd_write;
  assign template_req.addr = {4'd0, cmd_addr[10:5]};
  assign template_req.wdata = {cmd_wdata, staging};

  // Capture the whole template entry, pick one word of each quarter in the
  // next cycle and answer in the one after. The entry comes from the far
  // side of the block and its read register also feeds the header checksum,
  // so no logic is left between the two, and each pick stays beside its own
  // quarter of the entry.
  logic budget_done;
  logic template_done;
  logic register_done;
  logic [7:0] template_lane;
  logic template_picked;
  logic template_answer;
  logic [255:0] template_entry;
  logic [31:0] template_quarter [4];
  logic [31:0] template_rdata;

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      template_lane <= 8'b1 << template_word;
    end
    if (template_done) begin
      template_entry <= template_rsp.rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (template_picked) begin
      for (int q = 0; q < 4; q++) begin
        template_quarter[q] <= (template_entry[64*q +: 32] & {32{template_lane[2*q]}})
                             | (template_entry[64*q+32 +: 32] & {32{template_lane[2*q+1]}});
      end
    end
  end

  assign template_rdata = template_quarter[0] | template_quarter[1] | template_quarter[2] | template_quarter[3];

  // Answer the bridge, a register access one cycle after its word is picked
  assign budget_done = budget_pending && budget_rsp.ack;
  assign template_done = template_pending && template_rsp.ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      register_done <= 1'b0;
      template_picked <= 1'b0;
      template_answer <= 1'b0;
    end else begin
      register_done <= cmd_valid && !window_access;
      template_picked <= template_done;
      template_answer <= template_picked;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
      cmd_rdata <= '0;
      cmd_error <= 1'b0;
    end else begin
      cmd_done <= register_done || budget_done || template_answer;
      if (register_done) begin
        cmd_rdata <= cmd_write ? 32'd0 : read_value;
        cmd_error <= bad_address;
      end
      if (budget_done) begin
        cmd_rdata <= cmd_write ? 32'd0 : budget_rsp.rdata[31:0];
        cmd_error <= 1'b0;
      end
      if (template_answer) begin
        cmd_rdata <= cmd_write ? 32'd0 : template_rdata;
        cmd_error <= 1'b0;
      end
    end
  end

endmodule
