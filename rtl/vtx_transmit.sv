// Packet transmit

module vtx_transmit
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // next packet from the shaper
  input  logic send_valid,
  output logic send_ready,
  input  logic [1:0] send_stream,
  input  logic [10:0] send_bytes,
  input  logic send_marker,

  // per-stream RTP timestamp and sequence number
  input  logic [31:0] rtp_timestamp [4],
  output logic [31:0] seq [4],

  // template window
  input  win_req_t template_req,
  output win_rsp_t template_rsp,

  // read chain head, west end
  output logic chain_out_valid,
  input  logic chain_out_ready,
  output logic [135:0] chain_out,

  // read chain tail, east end
  input  logic chain_in_valid,
  output logic chain_in_ready,
  input  logic [135:0] chain_in,

  // MAC stream
  output logic [63:0] mac_tdata,
  output logic [7:0] mac_tkeep,
  output logic mac_tlast,
  output logic mac_tvalid,
  input  logic mac_tready
);

  // Read chain word, count being the last word's bytes less one
  typedef struct packed {
    logic [127:0] data;
    logic header_end;
    logic [1:0] stream;
    logic last;
    logic [3:0] count;
  } chain_word_t;

  typedef enum logic [3:0] {
    IDLE,
    READ_LOW,
    READ_HIGH,
    READ_WAIT,
    LOAD_LOW,
    LOAD_HIGH,
    SUM_WORDS,
    SUM_TOTAL,
    FOLD,
    FINISH,
    EMIT
  } header_state_t;

  localparam int HEADER_BYTES = 54;

  header_state_t state;
  logic accept;
  logic [1:0] stream;
  logic [10:0] payload_bytes;
  logic marker;
  logic [31:0] timestamp;
  logic [31:0] sequence_number;
  logic [HEADER_BYTES*8-1:0] image;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [17:0] sum_front;
  logic [17:0] sum_back;
  logic [15:0] sum_last;
  logic [19:0] sum_total;
  logic [16:0] sum_folded;
  logic [15:0] checksum;
  logic [1:0] emit_index;
  logic head_load;
  logic [255:0] template_rdata;

  assign send_ready = state == IDLE;
  assign accept = send_valid && send_ready;

  // Work out the length fields
  assign ip_length = 16'd40 + 16'(payload_bytes);
  assign udp_length = 16'd20 + 16'(payload_bytes);
  assign checksum = ~(sum_folded[15:0] + 16'(sum_folded[16]));

  // Take the packet and advance its stream's sequence number
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        seq[s] <= '0;
      end
    end else if (accept) begin
      seq[send_stream] <= seq[send_stream] + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stream <= send_stream;
      payload_bytes <= send_bytes;
      marker <= send_marker;
      timestamp <= rtp_timestamp[send_stream];
      sequence_number <= seq[send_stream];
    end
  end

  // Pick a big-endian word of the header image
  function automatic logic [15:0] header_word(input logic [HEADER_BYTES*8-1:0] bytes, input int index);
    header_word = {bytes[8*index +: 8], bytes[8*(index+1) +: 8]};
  endfunction

  // Step through one header
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= READ_LOW;
          end
        end
        READ_LOW: state <= READ_HIGH;
        READ_HIGH: state <= READ_WAIT;
        READ_WAIT: state <= LOAD_LOW;
        LOAD_LOW: state <= LOAD_HIGH;
        LOAD_HIGH: state <= SUM_WORDS;
        SUM_WORDS: state <= SUM_TOTAL;
        SUM_TOTAL: state <= FOLD;
        FOLD: state <= FINISH;
        FINISH: state <= EMIT;
        EMIT: begin
          if (head_load && emit_index == 2'd3) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Fill the header image and replace the per-packet fields
  always_ff @(posedge clk) begin
    case (state)
      LOAD_LOW: begin
        image[255:0] <= template_rdata;
        image[8*16 +: 8] <= ip_length[15:8];
        image[8*17 +: 8] <= ip_length[7:0];
        image[8*24 +: 16] <= '0;
      end
      LOAD_HIGH: begin
        image[HEADER_BYTES*8-1:256] <= template_rdata[HEADER_BYTES*8-257:0];
        image[8*38 +: 8] <= udp_length[15:8];
        image[8*39 +: 8] <= udp_length[7:0];
        image[8*40 +: 16] <= '0;
        image[8*43 + 7] <= marker;
        image[8*44 +: 8] <= sequence_number[15:8];
        image[8*45 +: 8] <= sequence_number[7:0];
        image[8*46 +: 8] <= timestamp[31:24];
        image[8*47 +: 8] <= timestamp[23:16];
        image[8*48 +: 8] <= timestamp[15:8];
        image[8*49 +: 8] <= timestamp[7:0];
      end
      FINISH: begin
        image[8*24 +: 8] <= checksum[15:8];
        image[8*25 +: 8] <= checksum[7:0];
      end
      default: begin
      end
    endcase
  end

  // Sum the checksum words over three cycles
  always_ff @(posedge clk) begin
    if (state == SUM_WORDS) begin
      sum_front <= 18'(header_word(image, 14)) + 18'(header_word(image, 16)) + 18'(header_word(image, 18)) + 18'(header_word(image, 20));
      sum_back <= 18'(header_word(image, 22)) + 18'(header_word(image, 26)) + 18'(header_word(image, 28)) + 18'(header_word(image, 30));
      sum_last <= header_word(image, 32);
    end
    if (state == SUM_TOTAL) begin
      sum_total <= 20'(sum_front) + 20'(sum_back) + 20'(sum_last);
    end
    if (state == FOLD) begin
      sum_folded <= 17'(sum_total[15:0]) + 17'(sum_total[19:16]);
    end
  end

  // Send the header down the read chain
  chain_word_t head_word;
  chain_word_t emit_word;
  logic head_valid;

  assign chain_out_valid = head_valid;
  assign chain_out = head_word;
  assign head_load = (state == EMIT) && (!head_valid || chain_out_ready);

  always_comb begin
    emit_word.header_end = 1'b0;
    emit_word.stream = stream;
    emit_word.last = 1'b0;
    emit_word.count = '0;
    case (emit_index)
      2'd0: emit_word.data = {64'd0, sequence_number[23:16], sequence_number[31:24], image[47:0]};
      2'd1: emit_word.data = image[8*6 +: 128];
      2'd2: emit_word.data = image[8*22 +: 128];
      default: begin
        emit_word.data = image[8*38 +: 128];
        emit_word.header_end = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      emit_index <= '0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
        emit_index <= emit_index + 2'd1;
      end else if (chain_out_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= emit_word;
    end
  end

  // Share the template memory, functional reads first
  logic functional_read;
  logic window_start;
  logic window_busy;
  logic [2:0] window_pipe;
  logic template_ce;
  logic template_we;
  logic [5:0] template_addr;

  assign functional_read = (state == READ_LOW) || (state == READ_HIGH);
  assign window_start = template_req.req && !window_busy && !functional_read;

  always_comb begin
    if (functional_read) begin
      template_ce = 1'b1;
      template_we = 1'b0;
      template_addr = {stream, 3'd0, state == READ_HIGH};
    end else begin
      template_ce = window_start;
      template_we = template_req.we;
      template_addr = template_req.addr[5:0];
    end
  end

  vtx_sram_64x256 u_template_ram (
    .clk(clk),
    .ce(template_ce),
    .we(template_we),
    .addr(template_addr),
    .wdata(template_req.wdata),
    .rdata(template_rdata)
  );

  // Acknowledge a window access when its read data is out
  always_ff @(posedge clk) begin
    if (rst) begin
      window_busy <= 1'b0;
      window_pipe <= '0;
    end else begin
      window_pipe <= {window_pipe[1:0], window_start};
      if (window_start) begin
        window_busy <= 1'b1;
      end else if (window_pipe[2]) begin
        window_busy <= 1'b0;
      end
    end
  end

  assign template_rsp.ack = window_pipe[2];
  assign template_rsp.rdata = template_rdata;

  // Output stage, at the east pins
  vtx_mac_output u_mac_output (
    .clk(clk),
    .rst(rst),
    .chain_in_valid(chain_in_valid),
    .chain_in_ready(chain_in_ready),
    .chain_in(chain_in),
    .mac_tdata(mac_tdata),
    .mac_tkeep(mac_tkeep),
    .mac_tlast(mac_tlast),
    .mac_tvalid(mac_tvalid),
    .mac_tready(mac_tready)
  );

  // Check the window and shaper rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!template_req.req || template_req.addr[9:6] == 4'd0)
      else $error("template window address out of range");
      assert (!accept || send_bytes >= 11'd8)
      else $error("payload shorter than its header");
    end
  end

endmodule
