// Narrow-sender shaper

module vtx_shaper
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [79:0] ptp_time,

  // frame settings
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t cfg_bank [4][2],
  /* verilator lint_on UNUSEDSIGNAL */

  // oldest completed packet of each stream
  /* verilator lint_off UNUSEDSIGNAL */
  input  pbcommit_t head [4],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] head_take,

  // frame time to the media clock
  output logic frame_valid,
  input  logic frame_ready,
  output logic [1:0] frame_stream,
  output logic [31:0] frame_sec,
  output logic [29:0] frame_ns,
  input  logic [3:0] ts_valid,

  // settings bank of each stream read for a frame
  output logic [3:0] settings_done,
  output logic settings_parity,

  // next packet to the transmit
  output logic send_valid,
  input  logic send_ready,
  output logic [1:0] send_stream,
  output logic [10:0] send_bytes,
  output logic send_marker
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_LOAD,
    SEQ_START,
    SEQ_NORMALIZE,
    SEQ_FRAME
  } sequence_state_t;

  // frame settings that the schedule reads
  typedef struct packed {
    logic [31:0] frame_ns;
    logic [15:0] frame_frac;
    logic [31:0] trs;
    logic [31:0] tro;
    logic [29:0] start_ns;
    logic [47:0] start_sec;
    logic restart;
  } schedule_cfg_t;

  localparam logic [32:0] NS_PER_SECOND = 33'd1000000000;

  // Register PTP time at the port
  logic [79:0] ptp;

  always_ff @(posedge clk) begin
    ptp <= ptp_time;
  end

  // Hold each stream's schedule
  logic [47:0] frame_time_sec [4];
  logic [29:0] frame_time_ns [4];
  logic [15:0] frame_time_frac [4];
  logic [47:0] due_sec [4];
  logic [29:0] due_ns [4];
  logic [7:0] due_frac [4];
  logic [3:0] due_ready;
  logic [3:0] have_frame;
  logic [3:0] restart_pending;
  logic [3:0] due_reached;

  // Work on one stream at a time
  sequence_state_t state;
  logic [1:0] work_stream;
  logic work_parity;
  logic work_new_frame;
  logic work_is_frame;
  logic [47:0] work_sec;
  logic [32:0] work_ns;
  logic [15:0] work_frac;
  logic [47:0] operand;
  logic [48:0] work_sum;
  logic restart;
  logic [3:0] need;
  logic [1:0] need_stream;
  logic [33:0] ns_excess;
  logic below_second;
  logic frame_accept;
  logic frame_done;
  logic due_done;
  logic [3:0] due_set;
  logic [3:0] restart_used;
  logic [31:0] trs_kept [4];
  schedule_cfg_t bank_cfg [8];
  schedule_cfg_t work_cfg;

  assign frame_valid = state == SEQ_FRAME;
  assign frame_stream = work_stream;
  assign frame_sec = work_sec[31:0];
  assign frame_ns = work_ns[29:0];
  assign frame_accept = frame_valid && frame_ready;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      need[s] = head[s].valid && !due_ready[s];
    end
    need_stream = '0;
    for (int s = 3; s >= 0; s--) begin
      if (need[s]) begin
        need_stream = 2'(s);
      end
    end
  end

  // Select the settings fields alone, so the stream and parity pick a narrow word
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        bank_cfg[2*s+p].frame_ns = cfg_bank[s][p].regs.frame_ns;
        bank_cfg[2*s+p].frame_frac = cfg_bank[s][p].regs.frame_frac;
        bank_cfg[2*s+p].trs = cfg_bank[s][p].regs.trs;
        bank_cfg[2*s+p].tro = cfg_bank[s][p].regs.tro;
        bank_cfg[2*s+p].start_ns = cfg_bank[s][p].regs.start_ns;
        bank_cfg[2*s+p].start_sec = cfg_bank[s][p].regs.start_sec;
        bank_cfg[2*s+p].restart = cfg_bank[s][p].restart;
      end
    end
  end

  assign work_cfg = bank_cfg[{work_stream, work_parity}];
  assign restart = work_cfg.restart || restart_pending[work_stream];

  // Add the period, spacing or offset, held in 1/65536 ns, in one adder. The
  // fraction is cleared once the frame time is stored, so the offset adds to
  // whole nanoseconds.
  assign work_sum = {3'd0, work_ns[29:0], work_frac} + {1'b0, operand};
  assign ns_excess = {1'b0, work_ns} - {1'b0, NS_PER_SECOND};
  assign below_second = ns_excess[33];
  assign frame_done = (state == SEQ_NORMALIZE) && below_second && work_is_frame;
  assign due_done = (state == SEQ_NORMALIZE) && below_second && !work_is_frame;
  assign due_set = due_done ? 4'(1) << work_stream : 4'd0;
  assign restart_used = (state == SEQ_START) && work_new_frame ? 4'(1) << work_stream : 4'd0;

  // Compute the due time of each stream's next packet. Nanoseconds are brought
  // below one second by repeated subtraction, up to five times for the largest
  // period or offset.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      due_ready <= '0;
      have_frame <= '0;
      restart_pending <= '1;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (|need) begin
            state <= SEQ_LOAD;
          end
        end
        SEQ_LOAD: state <= SEQ_START;
        SEQ_START: begin
          if (work_new_frame) begin
            have_frame[work_stream] <= 1'b1;
          end
          state <= SEQ_NORMALIZE;
        end
        SEQ_NORMALIZE: begin
          if (below_second && work_is_frame) begin
            state <= SEQ_FRAME;
          end else if (below_second) begin
            state <= SEQ_IDLE;
          end
        end
        SEQ_FRAME: begin
          if (frame_accept) begin
            state <= SEQ_NORMALIZE;
          end
        end
        default: state <= SEQ_IDLE;
      endcase
      due_ready <= (due_ready | due_set) & ~head_take;
      // Restart the numbering after reset, and otherwise at a frame that
      // carries its restart bit, never at the MODE write itself. A frame
      // taken before the write may reach the shaper after it.
      restart_pending <= restart_pending & ~restart_used;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      SEQ_IDLE: begin
        work_stream <= need_stream;
        work_parity <= head[need_stream].parity;
        work_new_frame <= head[need_stream].first || !have_frame[need_stream];
      end
      SEQ_LOAD: begin
        work_is_frame <= work_new_frame;
        if (work_new_frame && restart) begin
          work_sec <= work_cfg.start_sec;
          work_ns <= 33'(work_cfg.start_ns);
          work_frac <= '0;
          operand <= '0;
        end else if (work_new_frame) begin
          work_sec <= frame_time_sec[work_stream];
          work_ns <= 33'(frame_time_ns[work_stream]);
          work_frac <= frame_time_frac[work_stream];
          operand <= {work_cfg.frame_ns, work_cfg.frame_frac};
        end else begin
          work_sec <= due_sec[work_stream];
          work_ns <= 33'(due_ns[work_stream]);
          work_frac <= {due_frac[work_stream], 8'd0};
          operand <= {8'd0, trs_kept[work_stream], 8'd0};
        end
      end
      // Read the offset a cycle after the other settings. The ingest keeps
      // the frame's bank until this read is done, so both reads agree.
      SEQ_START: begin
        work_ns <= work_sum[48:16];
        work_frac <= work_sum[15:0];
        operand <= {work_cfg.tro, 16'd0};
      end
      SEQ_NORMALIZE: begin
        if (!below_second) begin
          work_sec <= work_sec + 48'd1;
          work_ns <= ns_excess[32:0];
        end else if (work_is_frame) begin
          work_frac <= '0;
        end
      end
      SEQ_FRAME: begin
        if (frame_accept) begin
          work_ns <= work_sum[48:16];
          work_is_frame <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // Keep the spacing of each stream's frame for its later packets, so the
  // bank is read only for the frame's first packet, and then free it
  always_ff @(posedge clk) begin
    if ((state == SEQ_LOAD) && work_new_frame) begin
      trs_kept[work_stream] <= work_cfg.trs;
    end
    settings_parity <= work_parity;
    if (rst) begin
      settings_done <= '0;
    end else begin
      settings_done <= restart_used;
    end
  end

  // Keep the frame time and due time of each stream
  always_ff @(posedge clk) begin
    if (frame_done) begin
      frame_time_sec[work_stream] <= work_sec;
      frame_time_ns[work_stream] <= work_ns[29:0];
      frame_time_frac[work_stream] <= work_frac;
    end
    if (due_done) begin
      due_sec[work_stream] <= work_sec;
      due_ns[work_stream] <= work_ns[29:0];
      due_frac[work_stream] <= work_frac[15:8];
    end
  end

  // Compare each due time with PTP time
  logic [3:0] due_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      due_reached <= '0;
      due_seen <= '0;
    end else begin
      due_seen <= due_ready;
      for (int s = 0; s < 4; s++) begin
        due_reached[s] <= due_ready[s] && (ptp >= {due_sec[s], 2'd0, due_ns[s]});
      end
    end
  end

  // Pick among due streams round robin. A head whose due time has not been
  // compared yet, or whose frame still waits for its timestamp, may be due,
  // so the pick waits while such a stream comes first in the round.
  logic [3:0] eligible;
  logic [3:0] unknown;
  logic [1:0] last_sent;
  logic [1:0] pick;
  logic [1:0] candidate;
  logic any_eligible;
  logic pick_load;

  assign head_take = send_valid && send_ready ? 4'(1) << send_stream : 4'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      eligible[s] = due_reached[s] && due_ready[s] && head[s].valid && ts_valid[s] && !head_take[s];
      unknown[s] = head[s].valid && !head_take[s] && !(due_ready[s] && due_seen[s] && (ts_valid[s] || !due_reached[s]));
    end
    pick = last_sent;
    for (int i = 4; i >= 1; i--) begin
      candidate = last_sent + 2'(i);
      if (eligible[candidate] || unknown[candidate]) begin
        pick = candidate;
      end
    end
    any_eligible = eligible[pick];
  end

  // Count a stream as served once it is picked, so the next round starts
  // after it even while the transmit unit still has to take it
  assign pick_load = !send_valid || send_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= 1'b0;
      last_sent <= 2'd3;
    end else begin
      if (pick_load) begin
        send_valid <= any_eligible;
      end
      if (pick_load && any_eligible) begin
        last_sent <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      send_stream <= pick;
      send_bytes <= head[pick].bytes;
      send_marker <= head[pick].last;
    end
  end

endmodule
