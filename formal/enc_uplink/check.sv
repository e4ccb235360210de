// Up-link margins of an encoder

module enc_uplink_check
  import vtx_pkg::*;
(
  input logic clk,
  input stream_regs_t settings,
  input logic [1:0] rewrite,
  input logic offer,
  input logic abort,
  input logic parity,
  input logic [39:0] data,
  input logic out_ready,
  input logic dn_valid,
  input downlink_t dn
);

  // Reset in the first cycle only
  logic rst = 1'b1;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
  end

  // Offer any beat, abort token or parity
  logic in_valid;
  logic in_ready;
  vbus_t in_beat;

  assign in_valid = offer && !rst;

  always_comb begin
    in_beat = '0;
    in_beat.data = data;
    in_beat.abort = abort;
    in_beat.parity = parity;
  end

  // Rewrite a bank only while the encoder holds no frame or beat of its parity, as the ingest
  // does when the first beat of a frame enters
  frame_cfg_t [1:0] bank;
  logic [1:0] in_use;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      in_use[p] = (u_enc.frame_open && u_enc.frame_parity == 1'(p))
                  || (u_enc.fifo_valid && u_enc.fifo_beat.parity == 1'(p));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst || rewrite[p]) begin
        bank[p].regs <= settings;
        bank[p].restart <= 1'b0;
      end
    end
  end

  function automatic logic legal(stream_regs_t regs);
    return regs.width != 13'd0 && regs.width <= 13'd3840 && regs.width % 13'd12 == 13'd0
           && (regs.width <= 13'd1920 || regs.width % 13'd24 == 13'd0)
           && regs.height != 13'd0 && regs.slice_lines != 8'd0;
  endfunction

  always_comb begin
    assume (legal(settings));
    if (!rst) begin
      assume (!(rewrite[0] && in_use[0]));
      assume (!(rewrite[1] && in_use[1]));
    end
  end

  logic up_valid;
  uplink_t up;
  logic enc_out_valid;
  cword_t enc_out;
  logic enc_idle;
  logic rate_lat_valid;
  logic [3:0] rate_lat;

  vtx_encoder #(
    .STREAM(0),
    .INDEX(0),
    .STREAM_ENCODERS(1),
    .LINE_RAMS(6)
  ) u_enc (
    .clk(clk),
    .rst(rst),
    .cfg_bank(bank),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_beat(in_beat),
    .up_valid(up_valid),
    .up(up),
    .dn_valid(dn_valid),
    .dn(dn),
    .out_valid(enc_out_valid),
    .out_ready(out_ready),
    .out(enc_out),
    .idle(enc_idle),
    .rate_lat_valid(rate_lat_valid),
    .rate_lat(rate_lat)
  );

  // Time the up-link messages by half
  logic start;
  logic size;
  logic group_zero;

  assign start = up_valid && (up.kind == UP_SLICE);
  assign size = up_valid && (up.kind == UP_SIZE);
  assign group_zero = up.value[7];

  logic [3:0] since_start;
  logic [1:0] slice_waiting;
  logic [3:0] since_half [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      since_start <= 4'd15;
      slice_waiting <= 2'b00;
      since_half[0] <= 4'd15;
      since_half[1] <= 4'd15;
    end else begin
      since_start <= start ? 4'd1 : (since_start == 4'd15 ? 4'd15 : since_start + 4'd1);
      for (int h = 0; h < 2; h++) begin
        if (start && up.half == 1'(h)) begin
          since_half[h] <= 4'd1;
          slice_waiting[h] <= 1'b1;
        end else begin
          since_half[h] <= (since_half[h] == 4'd15) ? 4'd15 : since_half[h] + 4'd1;
          if (size && up.half == 1'(h) && group_zero) begin
            slice_waiting[h] <= 1'b0;
          end
        end
      end
    end
  end

  // Slice starts at least four cycles apart. After a start of a half, the reports of its old
  // slice end within two cycles, and group 0 of the new slice comes no earlier than four.
  always_comb begin
    if (!rst) begin
      assert (!start || since_start >= 4'd4);
      if (size && slice_waiting[up.half]) begin
        assert (since_half[up.half] <= 4'd2 ? !group_zero : (group_zero && since_half[up.half] >= 4'd4));
      end
    end
  end

  // Lemmas that make the margins inductive
  logic [12:0] open_width;
  logic open_split;
  logic [13:0] open_half;
  logic [16:0] twice_position;
  logic [1:0] group_position;
  logic [2:0] group_count [2];

  assign open_width = bank[u_enc.frame_parity].regs.width;
  assign open_split = open_width > 13'd1920;
  assign open_half = {2'b0, open_width[12:1]};
  assign twice_position = u_enc.frame_open ? {2'b0, u_enc.position, 1'b0} : 17'd0;
  assign group_position = u_enc.group_position;
  assign group_count[0] = u_enc.group_count[0];
  assign group_count[1] = u_enc.group_count[1];

  // List the group reports on their way to the up-link, oldest last
  logic [4:1] item;
  logic [4:1] item_half;
  logic [4:1] item_zero;

  assign item[1] = u_enc.edge1_valid && u_enc.edge1_kind == 2'd0 && u_enc.edge1_group_last;
  assign item_half[1] = u_enc.edge1_half;
  assign item_zero[1] = u_enc.edge1_group_zero;
  assign item[2] = u_enc.edge2_valid && u_enc.edge2_kind == 2'd0 && u_enc.edge2_group_last;
  assign item_half[2] = u_enc.edge2_half;
  assign item_zero[2] = u_enc.edge2_group_zero;
  assign item[3] = u_enc.size_e0_valid;
  assign item_half[3] = u_enc.size_e0_half;
  assign item_zero[3] = u_enc.size_e0_zero;
  assign item[4] = size;
  assign item_half[4] = up.half;
  assign item_zero[4] = group_zero;

  logic bank_ok;
  logic fifo_ok;
  logic align_ok;
  logic group_ok;
  logic count_ok;
  logic head_ok;
  logic spacing_ok;
  logic start_ok;
  logic waiting_ok;
  logic order_ok;

  always_comb begin
    logic [1:0] zero_pending;
    logic [1:0] zero_flight;

    // Check the banks, the input FIFO and the cycle counts
    bank_ok = legal(bank[0].regs) && legal(bank[1].regs);
    fifo_ok = u_enc.u_in_fifo.count == u_enc.fifo_valid && u_enc.fifo_full == u_enc.fifo_valid
              && since_start != 4'd0 && since_half[0] != 4'd0 && since_half[1] != 4'd0;

    // Align groups with the half lines, every one of which holds a multiple of three samples
    align_ok = group_position != 2'd3;
    if (u_enc.frame_open) begin
      align_ok = align_ok && !u_enc.position[0] && u_enc.position < {1'b0, open_width};
    end
    if (u_enc.beat_valid) begin
      align_ok = align_ok && 17'(group_position) == (twice_position + 17'd2 + 17'(u_enc.phase)) % 17'd3;
    end else if (u_enc.frame_open) begin
      align_ok = align_ok && 17'(group_position) == twice_position % 17'd3;
    end else if (!u_enc.need_restart) begin
      align_ok = align_ok && group_position == 2'd0;
    end

    // Place the first beat of a slice, and mark group 0 only there
    group_ok = 1'b1;
    if (u_enc.beat_valid && u_enc.beat_slice_open) begin
      group_ok = u_enc.frame_open && u_enc.row_line == 8'd0
                 && (u_enc.beat_half ? (open_split && u_enc.position == open_half + 14'd2) : (u_enc.position == 14'd2));
    end
    if (group_position != 2'd0) begin
      group_ok = group_ok && u_enc.group_zero_held == (u_enc.beat_valid && u_enc.beat_slice_open);
    end

    // Count a group of every half that has opened a slice
    count_ok = 1'b1;
    if (u_enc.beat_valid && !(u_enc.beat_slice_open && u_enc.phase == 2'd0)) begin
      count_ok = group_count[u_enc.sample_half] != 3'd0;
    end
    if (u_enc.frame_open) begin
      logic opening;
      opening = u_enc.beat_valid && u_enc.beat_slice_open && u_enc.phase == 2'd0;
      if ((u_enc.position != 14'd0 || u_enc.row_line != 8'd0) && !(opening && !u_enc.beat_half)) begin
        count_ok = count_ok && group_count[0] != 3'd0;
      end
      if (open_split && (u_enc.position > open_half || u_enc.row_line != 8'd0) && !(opening && u_enc.beat_half)) begin
        count_ok = count_ok && group_count[1] != 3'd0;
      end
    end

    // Judge the head beat from the frame position that it will load at
    head_ok = !u_enc.head_settled
              || (u_enc.head_half == u_enc.judge_half && u_enc.head_first_index == u_enc.judge_first_index
                  && u_enc.head_line_last == u_enc.judge_line_last && u_enc.head_half_last == u_enc.judge_half_last
                  && u_enc.head_row_first == u_enc.judge_row_first && u_enc.head_row_last == u_enc.judge_row_last
                  && u_enc.head_frame_last == u_enc.judge_frame_last && u_enc.head_last_row == u_enc.judge_last_row
                  && u_enc.head_row_wrap == u_enc.judge_row_wrap
                  && (u_enc.frame_open || !u_enc.need_restart || u_enc.restart_wanted_q));

    // Keep group reports at least three cycles apart
    spacing_ok = !(item[1] && item[2]) && !(item[1] && item[3]) && !(item[2] && item[3]) && !(item[2] && item[4])
                 && !(item[3] && item[4]) && (!item[1] || group_position == 2'd0) && (!item[2] || group_position != 2'd2);

    // Hold a start only while its slice's first beat has launched at most one sample, with no
    // group 0 of that half in flight and the last start three or more cycles back
    start_ok = 1'b1;
    if (u_enc.start_pending) begin
      start_ok = u_enc.beat_valid && u_enc.beat_slice_open && u_enc.sample_half == u_enc.start_half
                 && u_enc.phase <= 2'd1 && since_start >= 4'd3;
      for (int j = 1; j <= 4; j++) begin
        start_ok = start_ok && !(item[j] && item_zero[j] && item_half[j] == u_enc.start_half);
      end
    end
    if (start) begin
      start_ok = start_ok && !u_enc.start_pending && u_enc.beat_valid && u_enc.beat_slice_open
                 && u_enc.sample_half == up.half && u_enc.phase <= 2'd2;
    end
    if (u_enc.beat_valid && !u_enc.beat_slice_open) begin
      start_ok = start_ok && !u_enc.start_pending && !start && 5'(since_start) >= 5'd2 + 5'(u_enc.phase);
    end
    if (!u_enc.beat_valid) begin
      start_ok = start_ok && !u_enc.start_pending && !start && since_start >= 4'd2;
    end

    // Keep group 0 of a waiting slice in flight, ahead of every later report of its half and
    // behind every report of the slice before
    waiting_ok = 1'b1;
    order_ok = 1'b1;
    for (int h = 0; h < 2; h++) begin
      zero_flight[h] = 1'b0;
      for (int j = 1; j <= 4; j++) begin
        zero_flight[h] = zero_flight[h] || (item[j] && item_zero[j] && item_half[j] == 1'(h));
      end
      zero_pending[h] = zero_flight[h] || (u_enc.beat_valid && u_enc.beat_slice_open && u_enc.sample_half == 1'(h)
                                           && u_enc.phase != 2'd3);
      if (slice_waiting[h]) begin
        waiting_ok = waiting_ok && zero_pending[h];
        if (u_enc.beat_valid && !u_enc.beat_slice_open && u_enc.sample_half == 1'(h)) begin
          waiting_ok = waiting_ok && zero_flight[h];
        end
        for (int j = 1; j <= 4; j++) begin
          if (item[j] && item_half[j] == 1'(h)) begin
            if (item_zero[j]) begin
              order_ok = order_ok && 5'(j) <= 5'(since_half[h]);
            end else begin
              logic older_zero;
              older_zero = 1'b0;
              for (int k = j + 1; k <= 4; k++) begin
                older_zero = older_zero || (item[k] && item_zero[k] && item_half[k] == 1'(h));
              end
              order_ok = order_ok && (older_zero || 5'(j) >= 5'(since_half[h]) + 5'd2);
            end
          end
        end
      end
    end
  end

  always_comb begin
    if (!rst) begin
      bank_lemma: assert (bank_ok);
      fifo_lemma: assert (fifo_ok);
      align_lemma: assert (align_ok);
      group_lemma: assert (group_ok);
      count_lemma: assert (count_ok);
      head_lemma: assert (head_ok);
      spacing_lemma: assert (spacing_ok);
      start_lemma: assert (start_ok);
      waiting_lemma: assert (waiting_ok);
      order_lemma: assert (order_ok);
    end
  end

  // Reach a slice start and the report of group 0 that ends its wait
  always_comb begin
    if (!rst) begin
      cover (start);
      cover (size && group_zero && slice_waiting[up.half]);
    end
  end

endmodule
