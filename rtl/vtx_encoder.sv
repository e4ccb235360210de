// Slice encoder

module vtx_encoder
  import vtx_pkg::*;
#(
  parameter int STREAM = 0,
  parameter int INDEX = 0,
  parameter int STREAM_ENCODERS = 2,
  parameter int LINE_RAMS = 6 / STREAM_ENCODERS
) (
  input  logic clk,
  input  logic rst,
  input  frame_cfg_t [1:0] cfg_bank,
  input  logic in_valid,
  output logic in_ready,
  input  vbus_t in_beat,
  output logic up_valid,
  output uplink_t up,
  input  logic dn_valid,
  input  downlink_t dn,
  output logic out_valid,
  input  logic out_ready,
  output cword_t out,
  output logic idle,
  output logic rate_lat_valid,
  output logic [3:0] rate_lat
);

  localparam int K = STREAM_ENCODERS;
  localparam bit HALVES = (STREAM_ENCODERS == 1);
  localparam int HALF_COUNT = HALVES ? 2 : 1;
  localparam logic [13:0] BEAT_STEP = 14'(2 * K);
  // A chunk slot comes back four cycles after its sample launches, so four slots keep one sample a
  // cycle going.
  localparam int CHUNK_DEPTH = 4;

  localparam logic [1:0] CHUNK_CODE = 2'd0;
  localparam logic [1:0] CHUNK_CLOSE = 2'd1;
  localparam logic [1:0] CHUNK_FRAME_END = 2'd2;

  localparam logic [1:0] COMP_Y = 2'd0;
  localparam logic [1:0] COMP_CB = 2'd1;
  localparam logic [1:0] COMP_CR = 2'd2;

  logic [3:0] stamp_now;
  logic active;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_now <= '0;
      active <= 1'b0;
    end else begin
      stamp_now <= stamp_now + 1'b1;
      active <= 1'b1;
    end
  end

  // Hold the next input beat
  vbus_t fifo_beat;
  logic fifo_valid;
  logic fifo_full;
  logic fifo_pop;

  assign in_ready = active && !fifo_full;

  vtx_enc_fifo #(.WIDTH($bits(vbus_t)), .DEPTH(1)) u_in_fifo (
    .clk(clk),
    .rst(rst),
    .flush(1'b0),
    .push(in_valid && in_ready),
    .push_data(in_beat),
    .pop(fifo_pop),
    .head(fifo_beat),
    .not_empty(fifo_valid),
    .full(fifo_full)
  );

  // Track the frame position
  logic frame_open;
  logic frame_parity;
  logic done_valid;
  logic done_parity;
  logic need_restart;
  logic [13:0] position;
  logic [12:0] line;
  logic [7:0] row_line;
  logic [7:0] row;
  logic row_last_held;
  logic [1:0] slice_open;
  logic [1:0] close_due;
  logic frame_end_due;
  logic token_parity;

  stream_regs_t regs;
  logic head_parity;
  logic [12:0] width;
  logic [12:0] head_width;
  logic [12:0] height;
  logic [7:0] slice_height;

  assign head_parity = frame_open ? frame_parity : fifo_beat.parity;
  assign regs = cfg_bank[head_parity].regs;
  assign width = regs.width;
  assign height = regs.height;
  assign slice_height = (regs.slice_lines == 8'd0) ? 8'd1 : regs.slice_lines;

  // Read and write the previous line
  logic store_restart;
  logic store_running;
  logic [12:0] store_width;
  logic store_quiet;
  logic beat_take;
  logic above_ready;
  logic [79:0] above;
  logic recon_to_store;
  logic recon_chroma;
  logic recon_line_last;
  logic [9:0] recon_value;
  logic [LINE_RAMS-1:0] ram_ce;
  logic [LINE_RAMS-1:0] ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata [LINE_RAMS];

  vtx_enc_line_store #(.STREAM_ENCODERS(K), .LINE_RAMS(LINE_RAMS)) u_line_store (
    .clk(clk),
    .rst(rst),
    .restart(store_restart),
    .restart_width(head_width),
    .running(store_running),
    .width(store_width),
    .quiet(store_quiet),
    .beat_take(beat_take),
    .above_ready(above_ready),
    .above(above),
    .recon_valid(recon_to_store),
    .recon_chroma(recon_chroma),
    .recon_line_last(recon_line_last),
    .recon_value(recon_value),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata)
  );

  for (genvar i = 0; i < LINE_RAMS; i++) begin : g_line_ram
    vtx_sram_256x64 u_line_ram (
      .clk(clk),
      .ce(ram_ce[i]),
      .we(ram_we[i]),
      .addr(ram_addr),
      .wdata(ram_wdata),
      .rdata(ram_rdata[i])
    );
  end

  // Hold the beat being coded
  logic beat_valid;
  logic [39:0] beat_samples;
  logic [39:0] beat_above;
  logic [39:0] beat_above_left;
  logic [1:0] phase;
  logic beat_first_index;
  logic beat_first_line;
  logic beat_half;
  logic beat_slice_open;
  logic beat_slice_end;
  logic beat_line_last;
  logic beat_last_row;
  logic beat_parity;

  // Count pipeline occupancy
  logic edge1_valid;
  logic edge2_valid;
  logic [$clog2(CHUNK_DEPTH+1)-1:0] credits;
  logic launch_sample;
  logic launch_token;
  logic launch_slot;
  logic pipeline_empty;

  assign pipeline_empty = !edge1_valid && !edge2_valid;
  assign launch_slot = (credits != '0);
  assign launch_sample = beat_valid && launch_slot;
  assign launch_token = !beat_valid && launch_slot && ((close_due != 2'b00) || frame_end_due);

  // Decide the beat load
  logic beat_free;
  logic tokens_due;
  logic head_abort;
  logic first_of_frame;
  logic restart_wanted;
  logic restart_wanted_q;
  logic slice_blocked;
  logic slice_blocked_q;
  logic [1:0] rows_full;
  logic start_set;
  logic [1:0] budget_pop;
  logic head_settled;
  logic load_beat;
  logic take_abort;

  assign beat_free = !beat_valid || (launch_sample && phase == 2'd3);
  assign tokens_due = (close_due != 2'b00) || frame_end_due;
  assign head_abort = fifo_beat.abort;
  assign first_of_frame = !frame_open;
  assign restart_wanted = first_of_frame && (need_restart || !store_running || (store_width != width));
  assign store_restart = fifo_valid && head_settled && !head_abort && !tokens_due && restart_wanted_q
                         && !beat_valid && pipeline_empty && store_quiet;
  assign load_beat = fifo_valid && head_settled && !head_abort && beat_free && !tokens_due && !restart_wanted_q
                     && !slice_blocked_q && above_ready;

  // Judge the head beat one cycle ahead to keep the frame and width checks off the load path.
  // A beat lasts four cycles, so the cycle lost after each pop costs no throughput.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_settled <= 1'b0;
      restart_wanted_q <= 1'b0;
      slice_blocked_q <= 1'b0;
    end else begin
      head_settled <= fifo_valid && !fifo_pop && !store_restart;
      restart_wanted_q <= restart_wanted;
      slice_blocked_q <= slice_blocked;
    end
  end

  assign take_abort = fifo_valid && head_abort && !beat_valid && !tokens_due;
  assign fifo_pop = load_beat || take_abort;
  assign beat_take = load_beat;

  // Classify the head beat
  logic [13:0] pos_now;
  logic [12:0] line_now;
  logic [7:0] row_line_now;
  logic [7:0] row_now;
  logic [13:0] half_width;
  logic split;
  logic head_first_index;
  logic head_half;
  logic head_line_last;
  logic head_half_last;
  logic head_row_first;
  logic head_row_last;
  logic head_frame_last;
  logic head_last_row;
  logic head_row_wrap;
  logic judge_first_index;
  logic judge_half;
  logic judge_line_last;
  logic judge_half_last;
  logic judge_row_first;
  logic judge_row_last;
  logic judge_frame_last;
  logic judge_last_row;
  logic judge_row_wrap;

  always_comb begin
    pos_now = first_of_frame ? 14'd0 : position;
    line_now = first_of_frame ? 13'd0 : line;
    row_line_now = first_of_frame ? 8'd0 : row_line;
    row_now = first_of_frame ? 8'd0 : row;
    half_width = {2'b0, width[12:1]};
    split = HALVES && (width > 13'd1920);
    judge_half = split && (pos_now >= half_width);
    judge_first_index = (pos_now == 14'd0) || (split && pos_now == half_width);
    judge_line_last = (pos_now + BEAT_STEP == {1'b0, width});
    judge_half_last = judge_line_last || (split && (pos_now + BEAT_STEP == half_width));
    judge_row_first = (row_line_now == 8'd0);
    judge_row_last = (row_line_now == slice_height - 8'd1) || (line_now == height - 13'd1);
    judge_frame_last = judge_line_last && (line_now == height - 13'd1);
    if (judge_row_first) begin
      judge_last_row = ({1'b0, line_now} + {6'b0, slice_height} >= {1'b0, height});
    end else begin
      judge_last_row = row_last_held;
    end
    judge_row_wrap = (row_line_now == slice_height - 8'd1);
    slice_blocked = judge_first_index && judge_row_first && rows_full[judge_half];
  end

  // Register the judgement. A beat loads only after it has sat at the head for a cycle in which
  // nothing moved the frame position, so the registered flags always describe the loading beat.
  always_ff @(posedge clk) begin
    head_half <= judge_half;
    head_first_index <= judge_first_index;
    head_line_last <= judge_line_last;
    head_half_last <= judge_half_last;
    head_row_first <= judge_row_first;
    head_row_last <= judge_row_last;
    head_frame_last <= judge_frame_last;
    head_last_row <= judge_last_row;
    head_row_wrap <= judge_row_wrap;
    head_width <= width;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_parity <= 1'b0;
      done_valid <= 1'b0;
      done_parity <= 1'b0;
      need_restart <= 1'b0;
      position <= '0;
      line <= '0;
      row_line <= '0;
      row <= '0;
      row_last_held <= 1'b0;
      slice_open <= '0;
      close_due <= '0;
      frame_end_due <= 1'b0;
      token_parity <= 1'b0;
      beat_valid <= 1'b0;
      phase <= '0;
    end else begin
      if (store_restart) begin
        need_restart <= 1'b0;
      end

      // Step through the samples
      if (launch_sample) begin
        phase <= phase + 1'b1;
        if (phase == 2'd3) begin
          beat_valid <= 1'b0;
        end
      end

      // Retire tokens in order
      if (launch_token) begin
        if (close_due[0]) begin
          close_due[0] <= 1'b0;
        end else if (close_due[1]) begin
          close_due[1] <= 1'b0;
        end else begin
          frame_end_due <= 1'b0;
        end
      end

      // Load a beat and advance
      if (load_beat) begin
        beat_valid <= 1'b1;
        phase <= '0;
        frame_open <= 1'b1;
        frame_parity <= head_parity;
        token_parity <= head_parity;
        if (head_first_index && head_row_first) begin
          slice_open[head_half] <= 1'b1;
        end
        if (head_half_last && head_row_last) begin
          slice_open[head_half] <= 1'b0;
        end
        row_last_held <= head_last_row;
        if (head_line_last) begin
          position <= '0;
          line <= line_now + 1'b1;
          if (head_row_wrap) begin
            row_line <= '0;
            row <= row_now + 1'b1;
          end else begin
            row_line <= row_line_now + 1'b1;
            row <= row_now;
          end
        end else begin
          position <= pos_now + BEAT_STEP;
          line <= line_now;
          row_line <= row_line_now;
          row <= row_now;
        end
        if (head_frame_last) begin
          frame_open <= 1'b0;
          done_valid <= 1'b1;
          done_parity <= head_parity;
          frame_end_due <= 1'b1;
        end
      end

      // Close slices on abort
      if (take_abort) begin
        if (frame_open) begin
          close_due <= slice_open;
          slice_open <= '0;
          frame_end_due <= 1'b1;
          frame_open <= 1'b0;
          done_valid <= 1'b1;
          done_parity <= frame_parity;
          need_restart <= 1'b1;
          token_parity <= frame_parity;
        end else if (!done_valid || done_parity != fifo_beat.parity) begin
          frame_end_due <= 1'b1;
          done_valid <= 1'b1;
          done_parity <= fifo_beat.parity;
          token_parity <= fifo_beat.parity;
        end
      end
    end
  end

  // Work out the terms of the next sample that do not need its left neighbour, one cycle ahead of
  // the prediction. Only the reconstructed left value is left inside the two-cycle loop.
  logic [9:0] ahead_distance [2];
  logic ahead_negative [2];
  logic signed [12:0] ahead_gradient_error [2];
  logic signed [10:0] ahead_slope [2];
  logic ahead_left_at_least [2];
  logic ahead_left_at_most [2];

  for (genvar i = 0; i < 2; i++) begin : g_ahead
    logic [9:0] next_sample;
    logic [9:0] next_above;
    logic [9:0] next_above_left;
    logic [10:0] rise;
    logic [10:0] fall;

    assign next_sample = (i == 0) ? fifo_beat.data[9:0] : beat_samples[19:10];
    assign next_above = (i == 0) ? above[49:40] : beat_above[19:10];
    assign next_above_left = (i == 0) ? above[29:20] : beat_above_left[19:10];
    assign rise = {1'b0, next_sample} - {1'b0, next_above};
    assign fall = {1'b0, next_above} - {1'b0, next_sample};
    assign ahead_negative[i] = rise[10];
    assign ahead_distance[i] = rise[10] ? fall[9:0] : rise[9:0];
    assign ahead_gradient_error[i] = $signed({3'b0, next_sample}) + $signed({3'b0, next_above_left})
                                     - $signed({3'b0, next_above});
    assign ahead_slope[i] = $signed({1'b0, next_above}) - $signed({1'b0, next_above_left});
    assign ahead_left_at_least[i] = (next_above_left >= next_above);
    assign ahead_left_at_most[i] = (next_above_left <= next_above);
  end

  logic [9:0] above_distance;
  logic above_negative;
  logic signed [12:0] gradient_error;
  logic signed [10:0] slope;
  logic corner_at_least_above;
  logic corner_at_most_above;

  always_ff @(posedge clk) begin
    if (load_beat || launch_sample) begin
      above_distance <= ahead_distance[!load_beat];
      above_negative <= ahead_negative[!load_beat];
      gradient_error <= ahead_gradient_error[!load_beat];
      slope <= ahead_slope[!load_beat];
      corner_at_least_above <= ahead_left_at_least[!load_beat];
      corner_at_most_above <= ahead_left_at_most[!load_beat];
    end
  end

  // Queue the samples and their neighbours in coding order, so that every cycle reads the low ten bits
  // of a flop and the phase multiplexer stays off the prediction path.
  always_ff @(posedge clk) begin
    if (load_beat) begin
      beat_samples <= fifo_beat.data;
      beat_above <= above[79:40];
      beat_above_left <= {above[39:30], above[49:40], above[19:10], above[29:20]};
      beat_first_index <= head_first_index;
      beat_first_line <= head_row_first;
      beat_half <= head_half;
      beat_slice_open <= head_first_index && head_row_first;
      beat_slice_end <= head_half_last && head_row_last;
      beat_line_last <= head_line_last;
      beat_last_row <= head_last_row;
      beat_parity <= head_parity;
    end else if (launch_sample) begin
      beat_samples <= {10'b0, beat_samples[39:10]};
      beat_above <= {10'b0, beat_above[39:10]};
      beat_above_left <= {10'b0, beat_above_left[39:10]};
    end
  end

  // Queue decisions per half

  logic [1:0] generation;
  logic [1:0] queue_valid;
  logic [1:0] queue_full;
  logic [9:0] queue_head [2];
  logic [1:0] queue_pop;
  logic [1:0] queue_push;
  logic [1:0] queue_flush;
  logic [9:0] queue_data;

  for (genvar h = 0; h < HALF_COUNT; h++) begin : g_queue
    vtx_enc_fifo #(.WIDTH(10), .DEPTH(4)) u_decision_queue (
      .clk(clk),
      .rst(rst),
      .flush(queue_flush[h]),
      .push(queue_push[h]),
      .push_data(queue_data),
      .pop(queue_pop[h]),
      .head(queue_head[h]),
      .not_empty(queue_valid[h]),
      .full(queue_full[h])
    );
  end

  if (!HALVES) begin : g_no_queue
    assign queue_head[1] = '0;
    assign queue_valid[1] = 1'b0;
    assign queue_full[1] = 1'b0;
  end

  // Launch a sample

  logic [1:0] group_position;
  logic [2:0] group_count [2];
  logic [2:0] group_index;
  logic [1:0] comp;
  logic [9:0] sample;
  logic [9:0] above_now;
  logic [9:0] above_left;
  logic sample_first_index;
  logic sample_first_line;
  logic sample_half;
  logic sample_slice_first;
  logic group_first;
  logic [3:0] step_now;
  logic [5:0] pad_now;
  logic group_zero_now;
  logic [3:0] step_held;
  logic group_zero_held;
  logic [3:0] qinit;
  logic [10:0] step_half;
  logic [10:0] step_mask;

  assign qinit = cfg_bank[beat_parity].regs.qinit;

  always_comb begin
    comp = (phase == 2'd1) ? COMP_CB : (phase == 2'd3) ? COMP_CR : COMP_Y;
    sample = beat_samples[9:0];
    above_now = beat_above[9:0];
    above_left = beat_above_left[9:0];
    sample_first_index = beat_first_index && (phase != 2'd2);
    sample_first_line = beat_first_line;
    sample_half = HALVES && beat_half;
    sample_slice_first = beat_slice_open && (phase == 2'd0);
    group_first = (group_position == 2'd0);
    group_index = sample_slice_first ? 3'd0 : group_count[sample_half];
    queue_pop = '0;
    pad_now = '0;
    if (!group_first) begin
      step_now = step_held;
      group_zero_now = group_zero_held;
    end else if (group_index[2]) begin
      step_now = queue_head[sample_half][3:0];
      pad_now = queue_head[sample_half][9:4];
      group_zero_now = 1'b0;
      queue_pop[sample_half] = launch_sample;
    end else begin
      step_now = qinit;
      group_zero_now = (group_index == 3'd0);
    end
  end

  // Decode the step for the quantizer. A skip keeps nothing of the residual.
  always_comb begin
    step_half = (step_now == 4'd0 || step_now == STEP_SKIP) ? 11'd0 : (11'd1 << (step_now - 4'd1));
    step_mask = (step_now == STEP_SKIP) ? 11'd0 : (11'h7ff << step_now);
  end

  always_ff @(posedge clk) begin
    if (launch_sample && group_first) begin
      step_held <= step_now;
      group_zero_held <= group_zero_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_position <= '0;
      group_count[0] <= '0;
      group_count[1] <= '0;
    end else if (store_restart) begin
      group_position <= '0;
    end else if (launch_sample) begin
      group_position <= (group_position == 2'd2) ? 2'd0 : group_position + 1'b1;
      if (group_first) begin
        group_count[sample_half] <= group_index[2] ? 3'd4 : group_index + 1'b1;
      end
    end
  end

  // Predict from the neighbours
  logic [9:0] recon_y;
  logic [9:0] recon_cb;
  logic [9:0] recon_cr;
  logic [9:0] left;
  logic [9:0] predicted;
  logic [9:0] magnitude;
  logic negative;

  // Every candidate of the median predictor gives its residual from one subtraction of the left
  // value, so the compares and subtractions run side by side and one multiplexer picks the result.
  always_comb begin
    logic left_below_above;
    logic corner_at_least_left;
    logic corner_at_most_left;
    logic [10:0] rise;
    logic [10:0] fall;
    logic signed [12:0] error_rise;
    logic signed [12:0] error_fall;
    logic [9:0] edge_magnitude;
    logic edge_negative;
    logic [9:0] gradient_magnitude;
    logic gradient_negative;
    logic [9:0] fixed_magnitude;
    logic fixed_negative;
    logic [9:0] fixed_predicted;
    logic take_minimum;
    logic take_maximum;
    logic take_left;
    logic take_above;

    left = (comp == COMP_CB) ? recon_cb : (comp == COMP_CR) ? recon_cr : recon_y;

    // Compare and subtract the left value
    left_below_above = (left < above_now);
    corner_at_least_left = (above_left >= left);
    corner_at_most_left = (above_left <= left);
    rise = {1'b0, sample} - {1'b0, left};
    fall = {1'b0, left} - {1'b0, sample};
    edge_negative = rise[10];
    edge_magnitude = rise[10] ? fall[9:0] : rise[9:0];
    error_rise = gradient_error - $signed({3'b0, left});
    error_fall = $signed({3'b0, left}) - gradient_error;
    gradient_negative = error_rise[12];
    gradient_magnitude = error_rise[12] ? error_fall[9:0] : error_rise[9:0];

    // Pick the first index of a line without the left value
    if (sample_first_line) begin
      fixed_predicted = 10'd512;
      fixed_negative = !sample[9];
      fixed_magnitude = sample[9] ? {1'b0, sample[8:0]} : 10'd512 - sample;
    end else begin
      fixed_predicted = above_now;
      fixed_negative = above_negative;
      fixed_magnitude = above_distance;
    end

    // Choose the candidate
    take_minimum = corner_at_least_left && corner_at_least_above;
    take_maximum = !take_minimum && corner_at_most_left && corner_at_most_above;
    take_left = (take_minimum && left_below_above) || (take_maximum && !left_below_above);
    take_above = (take_minimum && !left_below_above) || (take_maximum && left_below_above);
    if (sample_first_index) begin
      predicted = fixed_predicted;
      magnitude = fixed_magnitude;
      negative = fixed_negative;
    end else if (sample_first_line || take_left) begin
      predicted = left;
      magnitude = edge_magnitude;
      negative = edge_negative;
    end else if (take_above) begin
      predicted = above_now;
      magnitude = above_distance;
      negative = above_negative;
    end else begin
      predicted = 10'(left + 10'(slope));
      magnitude = gradient_magnitude;
      negative = gradient_negative;
    end
  end

  // Register at reconstruction edge 1
  logic [1:0] edge1_kind;
  logic [1:0] edge1_comp;
  logic [9:0] edge1_predicted;
  logic [9:0] edge1_magnitude;
  logic edge1_negative;
  logic [3:0] edge1_step;
  logic [10:0] edge1_half_step;
  logic [10:0] edge1_mask;
  logic [5:0] edge1_pad;
  logic edge1_group_first;
  logic edge1_group_last;
  logic edge1_group_zero;
  logic edge1_half;
  logic edge1_slice_first;
  logic edge1_slice_end;
  logic edge1_last_row;
  logic edge1_parity;
  logic edge1_line_last;

  logic [1:0] token_kind;
  logic token_half;

  always_comb begin
    if (close_due[0]) begin
      token_kind = CHUNK_CLOSE;
      token_half = 1'b0;
    end else if (close_due[1]) begin
      token_kind = CHUNK_CLOSE;
      token_half = HALVES;
    end else begin
      token_kind = CHUNK_FRAME_END;
      token_half = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge1_valid <= 1'b0;
    end else begin
      edge1_valid <= launch_sample || launch_token;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_sample) begin
      edge1_kind <= CHUNK_CODE;
      edge1_comp <= comp;
      edge1_predicted <= predicted;
      edge1_magnitude <= magnitude;
      edge1_negative <= negative;
      edge1_step <= step_now;
      edge1_half_step <= step_half;
      edge1_mask <= step_mask;
      edge1_pad <= pad_now;
      edge1_group_first <= group_first;
      edge1_group_last <= (group_position == 2'd2);
      edge1_group_zero <= group_zero_now;
      edge1_half <= sample_half;
      edge1_slice_first <= sample_slice_first;
      edge1_slice_end <= beat_slice_end && (phase == 2'd3);
      edge1_last_row <= beat_last_row;
      edge1_parity <= beat_parity;
      edge1_line_last <= beat_line_last && (phase == 2'd3);
    end else begin
      edge1_kind <= token_kind;
      edge1_comp <= COMP_Y;
      edge1_step <= STEP_SKIP;
      edge1_half_step <= '0;
      edge1_mask <= '0;
      edge1_pad <= '0;
      edge1_group_first <= 1'b0;
      edge1_group_last <= 1'b0;
      edge1_group_zero <= 1'b0;
      edge1_half <= token_half;
      edge1_slice_first <= 1'b0;
      edge1_slice_end <= 1'b0;
      edge1_last_row <= 1'b1;
      edge1_parity <= token_parity;
      edge1_line_last <= 1'b0;
    end
  end

  // Quantize and reconstruct

  logic edge1_sample;
  logic edge1_skip;
  logic [10:0] rounded;
  logic [10:0] kept;
  logic [10:0] quotient;
  logic [11:0] sum_up;
  logic [11:0] sum_down;
  logic [9:0] reconstructed;

  assign edge1_sample = edge1_valid && (edge1_kind == CHUNK_CODE);

  assign edge1_skip = (edge1_step == STEP_SKIP);

  always_comb begin
    rounded = {1'b0, edge1_magnitude} + edge1_half_step;
    kept = rounded & edge1_mask;
    quotient = rounded >> edge1_step;
    sum_up = {2'b0, edge1_predicted} + {1'b0, kept};
    sum_down = {2'b0, edge1_predicted} - {1'b0, kept};
    if (!edge1_negative) begin
      reconstructed = (sum_up > 12'd1023) ? 10'd1023 : sum_up[9:0];
    end else begin
      reconstructed = sum_down[11] ? 10'd0 : sum_down[9:0];
    end
  end

  // Register at reconstruction edge 2
  logic [1:0] edge2_kind;
  logic [1:0] edge2_comp;
  logic [10:0] edge2_quotient;
  logic edge2_negative;
  logic edge2_skip;
  logic [5:0] edge2_pad;
  logic edge2_group_first;
  logic edge2_group_last;
  logic edge2_group_zero;
  logic edge2_half;
  logic edge2_slice_first;
  logic edge2_slice_end;
  logic edge2_last_row;
  logic edge2_parity;
  logic edge2_line_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge2_valid <= 1'b0;
      recon_y <= 10'd512;
      recon_cb <= 10'd512;
      recon_cr <= 10'd512;
    end else begin
      edge2_valid <= edge1_valid;
      if (edge1_sample) begin
        case (edge1_comp)
          COMP_CB: recon_cb <= reconstructed;
          COMP_CR: recon_cr <= reconstructed;
          default: recon_y <= reconstructed;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    edge2_kind <= edge1_kind;
    edge2_comp <= edge1_comp;
    edge2_quotient <= edge1_skip ? 11'd0 : quotient;
    edge2_negative <= edge1_negative;
    edge2_skip <= edge1_skip;
    edge2_pad <= edge1_pad;
    edge2_group_first <= edge1_group_first;
    edge2_group_last <= edge1_group_last;
    edge2_group_zero <= edge1_group_zero;
    edge2_half <= edge1_half;
    edge2_slice_first <= edge1_slice_first;
    edge2_slice_end <= edge1_slice_end;
    edge2_last_row <= edge1_last_row;
    edge2_parity <= edge1_parity;
    edge2_line_last <= edge1_line_last;
  end

  assign recon_to_store = edge2_valid && (edge2_kind == CHUNK_CODE);
  assign recon_chroma = (edge2_comp != COMP_Y);
  assign recon_line_last = edge2_line_last;
  assign recon_value = (edge2_comp == COMP_CB) ? recon_cb : (edge2_comp == COMP_CR) ? recon_cr : recon_y;

  // Code the quotient

  logic edge2_sample;
  logic [11:0] code_index;
  logic [4:0] code_length;
  logic [15:0] code_value;

  assign edge2_sample = edge2_valid && (edge2_kind == CHUNK_CODE);

  // A short code is u+1 right-aligned in 2n+1 bits, so its zero prefix comes from the length alone.
  // A long code is u in 16 bits, the top five of them zero. Build u+1 from the quotient and sign
  // without an adder, because the length feeds the group sum in the same cycle.
  always_comb begin
    logic [11:0] plus_one;
    logic [3:0] low;
    plus_one = {edge2_quotient, !(edge2_negative && edge2_quotient != 11'd0)};
    code_index = plus_one - 12'd1;
    low = edge2_quotient[3:0];
    code_value = {4'b0, code_index};
    code_length = 5'd16;
    if (edge2_skip) begin
      code_value = '0;
      code_length = 5'd0;
    end else if (edge2_quotient[10:4] == 7'd0) begin
      code_value = {11'b0, plus_one[4:0]};
      if (low[3]) begin
        code_length = 5'd9;
      end else if (low[2]) begin
        code_length = 5'd7;
      end else if (low[1]) begin
        code_length = 5'd5;
      end else if (low[0]) begin
        code_length = 5'd3;
      end else begin
        code_length = 5'd1;
      end
    end
  end

  // Add up the group
  logic [6:0] group_bits;
  logic [6:0] group_total;
  logic [6:0] chunk_length;

  // Only the first sample of a group carries a pad
  assign chunk_length = {1'b0, edge2_pad} + {2'b0, code_length};
  assign group_total = (edge2_group_first ? 7'd0 : group_bits) + chunk_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_bits <= '0;
    end else if (edge2_sample) begin
      group_bits <= group_total;
    end
  end

  // Register the group size at rate edge 0
  logic size_e0_valid;
  logic size_e0_half;
  logic size_e0_zero;
  logic size_e0_parity;
  logic [6:0] size_e0;
  logic [3:0] size_e0_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      size_e0_valid <= 1'b0;
      size_e0_half <= 1'b0;
      size_e0_zero <= 1'b0;
      size_e0_parity <= 1'b0;
      size_e0 <= '0;
      size_e0_stamp <= '0;
    end else begin
      size_e0_valid <= edge2_sample && edge2_group_last;
      size_e0_half <= edge2_half;
      size_e0_zero <= edge2_group_zero;
      size_e0_parity <= edge2_parity;
      size_e0 <= group_total;
      size_e0_stamp <= stamp_now;
    end
  end

  // Start a decision generation per slice. Decisions for groups past the end of a slice return
  // after the next slice of that half has begun, and the generation bit marks them for dropping.
  always_ff @(posedge clk) begin
    if (rst) begin
      generation <= '0;
    end else if (size_e0_valid && size_e0_zero) begin
      generation[HALVES && size_e0_half] <= !generation[HALVES && size_e0_half];
    end
  end

  always_comb begin
    queue_flush = '0;
    if (size_e0_valid && size_e0_zero) begin
      queue_flush[HALVES && size_e0_half] = 1'b1;
    end
  end

  // Hold a slice start for a free up-link cycle. It leaves when the slice's first beat loads, so
  // that the controller has read the budget before group 0 is reported.
  logic start_pending;
  logic start_half;
  logic start_parity;
  logic [7:0] start_row;

  assign start_set = load_beat && head_first_index && head_row_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      start_half <= 1'b0;
      start_parity <= 1'b0;
      start_row <= '0;
    end else begin
      if (start_pending && !size_e0_valid) begin
        start_pending <= 1'b0;
      end
      if (start_set) begin
        start_pending <= 1'b1;
        start_half <= head_half;
        start_parity <= head_parity;
        start_row <= row_now;
      end
    end
  end

  // Drive the up-link at rate edge 1, marking group 0 in value bit 7
  logic [4:0] tag_valid;
  logic [4:0] tag_half;
  logic [4:0] tag_generation;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid <= 1'b0;
      up <= '0;
      tag_valid <= '0;
      tag_half <= '0;
      tag_generation <= '0;
    end else begin
      up_valid <= size_e0_valid || start_pending;
      if (size_e0_valid) begin
        up.kind <= UP_SIZE;
        up.half <= size_e0_half;
        up.parity <= size_e0_parity;
        up.value <= {size_e0_zero, size_e0};
        up.stamp <= size_e0_stamp;
      end else begin
        up.kind <= UP_SLICE;
        up.half <= start_half;
        up.parity <= start_parity;
        up.value <= start_row;
        up.stamp <= stamp_now;
      end
      tag_valid <= {tag_valid[3:0], size_e0_valid};
      tag_half <= {tag_half[3:0], size_e0_half};
      tag_generation <= {tag_generation[3:0], generation[HALVES && size_e0_half] ^ size_e0_zero};
    end
  end

  // Take the down-link at rate edge 5
  logic dn_e5_valid;
  downlink_t dn_e5;
  logic dn_e5_decision;
  logic dn_e5_current;

  always_ff @(posedge clk) begin
    if (rst) begin
      dn_e5_valid <= 1'b0;
      dn_e5 <= '0;
    end else begin
      dn_e5_valid <= dn_valid;
      dn_e5 <= dn;
    end
  end

  assign dn_e5_decision = dn_e5_valid && (dn_e5.kind == DN_DECISION);
  assign dn_e5_current = tag_generation[4] == generation[HALVES && tag_half[4]];
  assign queue_data = dn_e5.value[9:0];

  // Write the step register at rate edge 6
  always_comb begin
    queue_push = '0;
    if (dn_e5_decision && tag_valid[4] && dn_e5_current) begin
      queue_push[HALVES ? dn_e5.half : 1'b0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_lat_valid <= 1'b0;
      rate_lat <= '0;
    end else begin
      rate_lat_valid <= dn_e5_decision;
      rate_lat <= stamp_now - dn_e5.stamp;
    end
  end

  rate_loop_check: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(dn_e5_decision && (4'(stamp_now - dn_e5.stamp) > 4'd6)))
    else $error("vtx_encoder: rate loop longer than 6 cycles");
  decision_match_check: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      dn_e5_decision == tag_valid[4])
    else $error("vtx_encoder: decision out of step with its report");
  decision_ready_check: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(launch_sample && group_first && group_index[2] && !queue_valid[sample_half]))
    else $error("vtx_encoder: group needs a decision that has not arrived");
  start_check: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(start_set && start_pending && size_e0_valid))
    else $error("vtx_encoder: slice start lost");

  // Queue the rows of open slices per half. Slices cut short by aborts can start faster than the
  // filler closes earlier ones, so a full queue holds the next slice start back. The head is the
  // row of the oldest slice, which the packer reads when that slice's first code arrives.
  logic [7:0] row_head [2];
  logic [1:0] rows_valid;

  for (genvar h = 0; h < HALF_COUNT; h++) begin : g_rows
    vtx_enc_fifo #(.WIDTH(8), .DEPTH(2)) u_row_queue (
      .clk(clk),
      .rst(rst),
      .flush(1'b0),
      .push(start_set && head_half == 1'(h)),
      .push_data(row_now),
      .pop(budget_pop[h]),
      .head(row_head[h]),
      .not_empty(rows_valid[h]),
      .full(rows_full[h])
    );
  end

  if (!HALVES) begin : g_no_rows
    assign row_head[1] = '0;
    assign rows_valid[1] = 1'b0;
    assign rows_full[1] = 1'b0;
  end

  // Keep budgets for the filler

  logic [1:0] budget_valid;
  logic [1:0] budget_full;
  logic [19:0] budget_bytes [2];

  for (genvar h = 0; h < HALF_COUNT; h++) begin : g_budget
    vtx_enc_fifo #(.WIDTH(20), .DEPTH(2)) u_budget_queue (
      .clk(clk),
      .rst(rst),
      .flush(1'b0),
      .push(dn_e5_valid && dn_e5.kind == DN_BUDGET && (HALVES ? dn_e5.half : 1'b0) == 1'(h)),
      .push_data(dn_e5.value),
      .pop(budget_pop[h]),
      .head(budget_bytes[h]),
      .not_empty(budget_valid[h]),
      .full(budget_full[h])
    );
  end

  if (!HALVES) begin : g_no_budget
    assign budget_bytes[1] = '0;
    assign budget_valid[1] = 1'b0;
    assign budget_full[1] = 1'b0;
  end

  // Pack chunks into words

  localparam int CHUNK_WIDTH = 2 + 1 + 1 + 1 + 1 + 1 + 7 + 16;

  logic chunk_push;
  logic [CHUNK_WIDTH-1:0] chunk_in;
  logic [CHUNK_WIDTH-1:0] chunk_head;
  logic chunk_valid;
  logic chunk_full;
  logic chunk_pop;

  assign chunk_push = edge2_valid;
  assign chunk_in = {edge2_kind, edge2_half, edge2_slice_first, edge2_slice_end, edge2_last_row, edge2_parity,
                     (edge2_kind == CHUNK_CODE) ? chunk_length : 7'd0, code_value};

  vtx_enc_fifo #(.WIDTH(CHUNK_WIDTH), .DEPTH(CHUNK_DEPTH)) u_chunk_fifo (
    .clk(clk),
    .rst(rst),
    .flush(1'b0),
    .push(chunk_push),
    .push_data(chunk_in),
    .pop(chunk_pop),
    .head(chunk_head),
    .not_empty(chunk_valid),
    .full(chunk_full)
  );

  // Count chunk slots, so that nothing launched can stall inside the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CHUNK_DEPTH[$clog2(CHUNK_DEPTH+1)-1:0];
    end else begin
      credits <= credits - {{($clog2(CHUNK_DEPTH+1)-1){1'b0}}, (launch_sample || launch_token)}
                         + {{($clog2(CHUNK_DEPTH+1)-1){1'b0}}, chunk_pop};
    end
  end

  logic word_full;
  logic word_push;
  cword_t word_in;
  cword_t word_head;
  logic word_valid;
  logic packer_idle;

  vtx_enc_packer #(.HALVES(HALVES)) u_packer (
    .clk(clk),
    .rst(rst),
    .chunk_valid(chunk_valid),
    .chunk_kind(chunk_head[CHUNK_WIDTH-1 -: 2]),
    .chunk_half(chunk_head[CHUNK_WIDTH-3]),
    .chunk_first(chunk_head[CHUNK_WIDTH-4]),
    .chunk_last(chunk_head[CHUNK_WIDTH-5]),
    .chunk_last_row(chunk_head[CHUNK_WIDTH-6]),
    .chunk_parity(chunk_head[CHUNK_WIDTH-7]),
    .chunk_row(row_head[HALVES && chunk_head[CHUNK_WIDTH-3]]),
    .chunk_length(chunk_head[22:16]),
    .chunk_value(chunk_head[15:0]),
    .chunk_pop(chunk_pop),
    .budget_valid(budget_valid),
    .budget_bytes_0(budget_bytes[0]),
    .budget_bytes_1(budget_bytes[1]),
    .budget_pop(budget_pop),
    .out_full(word_full),
    .out_push(word_push),
    .out_word(word_in),
    .idle(packer_idle)
  );

  vtx_enc_fifo #(.WIDTH($bits(cword_t)), .DEPTH(2), .CLEAR_ENTRIES(1'b1)) u_out_fifo (
    .clk(clk),
    .rst(rst),
    .flush(1'b0),
    .push(word_push),
    .push_data(word_in),
    .pop(out_valid && out_ready),
    .head(word_head),
    .not_empty(word_valid),
    .full(word_full)
  );

  assign out_valid = word_valid;
  assign out = word_head;

  // Report idle, counting a beat taken this cycle so that the registered flag is never early
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !(in_valid && in_ready) && !frame_open && !beat_valid && !fifo_valid && !tokens_due && pipeline_empty
              && !chunk_valid && packer_idle && !word_valid && !start_pending;
    end
  end

endmodule
