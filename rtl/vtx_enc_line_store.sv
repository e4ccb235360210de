// Encoder line store

module vtx_enc_line_store #(
  parameter int STREAM_ENCODERS = 2,
  parameter int LINE_RAMS = 6 / STREAM_ENCODERS
) (
  input  logic clk,
  input  logic rst,
  input  logic restart,
  input  logic [12:0] restart_width,
  output logic running,
  output logic [12:0] width,
  output logic quiet,
  input  logic beat_take,
  output logic above_ready,
  output logic [79:0] above,
  input  logic recon_valid,
  input  logic recon_chroma,
  input  logic recon_line_last,
  input  logic [9:0] recon_value,
  output logic [LINE_RAMS-1:0] ram_ce,
  output logic [LINE_RAMS-1:0] ram_we,
  output logic [7:0] ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata [LINE_RAMS]
);

  localparam int K = STREAM_ENCODERS;
  localparam logic [13:0] WORD_STEP = 14'(3 * K);
  localparam int WINDOW_WORDS = 2;

  // Read pipeline and window
  logic [59:0] window [WINDOW_WORDS];
  logic [2:0] window_count;
  logic [1:0] offset;
  logic [10:0] read_word;
  logic [13:0] read_position;
  logic [13:0] ahead;
  logic [2:0] read_stage_valid;
  logic [LINE_RAMS-1:0] read_stage_ram [3];
  logic [39:0] last_pair;

  // Write assembly
  logic [1:0] pixel_slot;
  logic [10:0] write_word;
  logic [59:0] assembly;
  logic write_due;
  logic write_due_last;

  logic write_launch;
  logic read_launch;
  logic read_return;
  logic [59:0] return_word;
  logic window_pop;
  logic [2:0] inflight;

  assign inflight = {2'b0, read_stage_valid[0]} + {2'b0, read_stage_valid[1]} + {2'b0, read_stage_valid[2]};
  assign quiet = (read_stage_valid == 3'b000) && !write_due;

  // Pick the above pixels
  always_comb begin
    logic [19:0] pixel_even;
    logic [19:0] pixel_odd;
    case (offset)
      2'd0: begin
        pixel_even = window[0][19:0];
        pixel_odd = window[0][39:20];
      end
      2'd1: begin
        pixel_even = window[0][39:20];
        pixel_odd = window[0][59:40];
      end
      default: begin
        pixel_even = window[0][59:40];
        pixel_odd = window[1][19:0];
      end
    endcase
    above = {pixel_odd, pixel_even, last_pair};
    above_ready = running && ((offset == 2'd2) ? (window_count >= 3'd2) : (window_count >= 3'd1));
  end

  assign window_pop = beat_take && (offset != 2'd0);

  // Arbitrate the port, writes first. A read waits while it is a full line ahead of the writes,
  // because the word it fetches is rewritten in place by the line being coded.
  assign write_launch = write_due;
  assign read_launch = running && !write_launch
                      && ({1'b0, window_count} + {1'b0, inflight} < 4'(WINDOW_WORDS))
                      && (ahead < {1'b0, width});

  always_comb begin
    ram_ce = '0;
    ram_we = '0;
    ram_addr = write_launch ? write_word[7:0] : read_word[7:0];
    ram_wdata = {4'b0, assembly};
    for (int i = 0; i < LINE_RAMS; i++) begin
      if (write_launch && write_word[10:8] == 3'(i)) begin
        ram_ce[i] = 1'b1;
        ram_we[i] = 1'b1;
      end
      if (read_launch && read_word[10:8] == 3'(i)) begin
        ram_ce[i] = 1'b1;
      end
    end
  end

  // Select the returning word. The RAM of each read travels one-hot, because the select fans out
  // to every data bit of RAMs spread over the tile.
  assign read_return = read_stage_valid[2];

  always_comb begin
    return_word = '0;
    for (int i = 0; i < LINE_RAMS; i++) begin
      if (read_stage_ram[2][i]) begin
        return_word = return_word | ram_rdata[i][59:0];
      end
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_stage_valid <= '0;
    end else begin
      read_stage_valid <= {read_stage_valid[1:0], read_launch};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINE_RAMS; i++) begin
      read_stage_ram[0][i] <= (read_word[10:8] == 3'(i));
    end
    read_stage_ram[1] <= read_stage_ram[0];
    read_stage_ram[2] <= read_stage_ram[1];
  end

  // Advance the read pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      width <= '0;
      read_word <= '0;
      read_position <= '0;
      ahead <= '0;
    end else if (restart) begin
      running <= 1'b1;
      width <= restart_width;
      read_word <= '0;
      read_position <= '0;
      ahead <= '0;
    end else begin
      if (read_launch) begin
        if (read_position + WORD_STEP >= {1'b0, width}) begin
          read_word <= '0;
          read_position <= '0;
        end else begin
          read_word <= read_word + 1'b1;
          read_position <= read_position + WORD_STEP;
        end
      end
      if (read_launch && !write_launch) begin
        ahead <= ahead + WORD_STEP;
      end else if (write_launch && !read_launch) begin
        ahead <= ahead - WORD_STEP;
      end
    end
  end

  // Shift the window
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      window_count <= '0;
      offset <= '0;
    end else begin
      window_count <= window_count - {2'b0, window_pop} + {2'b0, read_return};
      if (beat_take) begin
        case (offset)
          2'd0: offset <= 2'd2;
          2'd1: offset <= 2'd0;
          default: offset <= 2'd1;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] fill;
    fill = window_count - {2'b0, window_pop};
    if (window_pop) begin
      for (int i = 0; i < WINDOW_WORDS - 1; i++) begin
        window[i] <= window[i + 1];
      end
    end
    if (read_return) begin
      window[fill[0]] <= return_word;
    end
    if (beat_take) begin
      last_pair <= above[79:40];
    end
  end

  // Assemble reconstructed words. A word holds pixels 3w to 3w+2 with pixel 3w in bits [19:0], and
  // each pixel is {C, Y}, C being Cb for even pixels and Cr for odd ones.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      pixel_slot <= '0;
    end else if (recon_valid && recon_chroma) begin
      pixel_slot <= (pixel_slot == 2'd2) ? 2'd0 : pixel_slot + 1'b1;
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_assembly
    always_ff @(posedge clk) begin
      if (recon_valid && pixel_slot == 2'(i / 2) && recon_chroma == 1'(i % 2)) begin
        assembly[10 * i +: 10] <= recon_value;
      end
    end
  end

  // Write the word in the cycle after its last value lands. The assembly holds the whole word for
  // exactly that cycle, because the next pixel's Y is written at the following edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_due <= 1'b0;
    end else begin
      write_due <= recon_valid && recon_chroma && (pixel_slot == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    write_due_last <= recon_line_last;
  end

  // Advance the write address once the word has gone
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      write_word <= '0;
    end else if (write_due) begin
      write_word <= write_due_last ? 11'd0 : write_word + 1'b1;
    end
  end

  window_order_check: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(read_return && window_count == 3'(WINDOW_WORDS)))
    else $error("vtx_enc_line_store: window overflow");
  restart_check: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(restart && !quiet))
    else $error("vtx_enc_line_store: restart with accesses in flight");

endmodule
