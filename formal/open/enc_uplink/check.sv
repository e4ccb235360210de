// Up-link timing of an encoder with one encoder a stream

module enc_uplink_check
  import vtx_pkg::*;
(
  input logic clk,
  input stream_regs_t settings,
  input logic offer,
  input logic cut_short,
  input logic same_parity,
  input logic [39:0] data,
  input logic [3:0] stamp,
  input logic out_ready,
  input logic dn_valid,
  input downlink_t dn
);

  // Reset in the first cycle only
  logic rst = 1'b1;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
  end

  // Send frames as the ingest does. A frame is width / 2 beats by height lines, and an abort
  // token with its parity can cut it short or stand for a start of frame that was not taken. A
  // new frame flips the parity and takes its settings into the bank of that parity as its first
  // beat enters. It keeps the parity only after a raw frame, which the encoder never sees, and
  // the mode change before that frame waits until the encoder is idle.
  frame_cfg_t [1:0] bank;
  logic in_valid;
  logic in_ready;
  vbus_t in_beat;
  logic take;
  logic active = 1'b0;
  logic parity = 1'b1;
  logic [11:0] beat = '0;
  logic [12:0] line = '0;
  logic [12:0] frame_width;
  logic [12:0] frame_height;
  logic [11:0] beat_now;
  logic [12:0] line_now;
  logic line_end;
  logic frame_end;
  logic next_parity;
  logic enc_idle;

  assign in_valid = offer && !rst;
  assign take = in_valid && in_ready;
  assign frame_width = active ? bank[parity].regs.width : settings.width;
  assign frame_height = active ? bank[parity].regs.height : settings.height;
  assign beat_now = active ? beat : 12'd0;
  assign line_now = active ? line : 13'd0;
  assign line_end = ({beat_now, 1'b0} + 13'd2 == frame_width);
  assign frame_end = line_end && (line_now + 13'd1 == frame_height);
  assign next_parity = same_parity ? parity : !parity;

  always_comb begin
    in_beat = '0;
    in_beat.data = data;
    in_beat.stamp = stamp;
    if (cut_short) begin
      in_beat.abort = 1'b1;
      in_beat.parity = parity;
    end else if (active) begin
      in_beat.parity = parity;
    end else begin
      in_beat.sof = 1'b1;
      in_beat.parity = next_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank[0].regs <= settings;
      bank[1].regs <= settings;
      bank[0].restart <= 1'b0;
      bank[1].restart <= 1'b0;
      active <= 1'b0;
      parity <= 1'b1;
    end else if (take && cut_short) begin
      active <= 1'b0;
    end else if (take) begin
      if (!active) begin
        bank[next_parity].regs <= settings;
        parity <= next_parity;
      end
      active <= !frame_end;
      beat <= line_end ? 12'd0 : beat_now + 12'd1;
      line <= line_end ? line_now + 13'd1 : line_now;
    end
  end

  // Compressed settings as the specification allows them
  always_comb begin
    assume (!(offer && !active && !cut_short && same_parity) || enc_idle);
    assume (settings.mode == MODE_CODED);
    assume (settings.width != 13'd0 && settings.width <= 13'd3840 && settings.width % 13'd12 == 13'd0);
    assume (settings.width <= 13'd1920 || settings.width % 13'd24 == 13'd0);
    assume (settings.height != 13'd0);
    assume (settings.slice_lines != 8'd0);
    assume ((settings.height - 13'd1) / settings.slice_lines < 13'd256);
  end

  logic up_valid;
  uplink_t up;
  logic enc_out_valid;
  cword_t enc_out;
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
`ifndef REPORTS_ONLY
      assert (!start || since_start >= 4'd4);
`endif
`ifndef STARTS_ONLY
      if (size && slice_waiting[up.half]) begin
        assert (since_half[up.half] <= 4'd2 ? !group_zero : (group_zero && since_half[up.half] >= 4'd4));
      end
`endif
    end
  end

  // Reach a slice start and a report of group 0
  always_comb begin
    if (!rst) begin
      cover (start);
      cover (size && group_zero);
    end
  end

endmodule
