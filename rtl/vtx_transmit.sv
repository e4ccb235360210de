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

  // A header reads the template three times: the high and low entries for the
  // checksum, then the high entry again for the last word. The low entry waits
  // in the template output flops while the first three words go out, so the
  // window is held off from the accept to the last word.
  typedef enum logic [3:0] {
    IDLE,
    READ_HIGH,
    READ_LOW,
    READ_WAIT,
    LOAD_HIGH,
    LOAD_LOW,
    FOLD,
    EMIT_LOW,
    REREAD,
    REREAD_WAIT,
    REREAD_LOAD,
    EMIT_HIGH
  } header_state_t;

  header_state_t state;
  logic accept;
  logic [1:0] stream;
  logic [10:0] payload_bytes;
  logic marker;
  logic [31:0] timestamp;
  logic [31:0] sequence_number;
  logic [47:0] high_front;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [19:0] sum_total;
  logic [16:0] sum_folded;
  logic [15:0] checksum;
  logic [1:0] emit_index;
  logic head_valid;
  logic head_sent;
  logic [255:0] template_rdata;

  assign send_ready = state == IDLE;
  assign accept = send_valid && send_ready;

  // Work out the length fields
  assign ip_length = 16'd40 + 16'(payload_bytes);
  assign udp_length = 16'd20 + 16'(payload_bytes);

  // Take the packet
  always_ff @(posedge clk) begin
    if (accept) begin
      stream <= send_stream;
      payload_bytes <= send_bytes;
      marker <= send_marker;
      timestamp <= rtp_timestamp[send_stream];
    end
  end

  // Advance the stream's sequence number once its header has gone out
  assign sequence_number = seq[stream];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        seq[s] <= '0;
      end
    end else if (state == EMIT_HIGH && head_sent) begin
      seq[stream] <= sequence_number + 32'd1;
    end
  end

  // Pick a big-endian word of the template output
  function automatic logic [15:0] template_word(input logic [255:0] bytes, input int index);
    template_word = {bytes[8*index +: 8], bytes[8*(index+1) +: 8]};
  endfunction

  // Step through one header
  assign head_valid = (state == EMIT_LOW) || (state == EMIT_HIGH);
  assign head_sent = head_valid && chain_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      emit_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= READ_HIGH;
          end
        end
        READ_HIGH: state <= READ_LOW;
        READ_LOW: state <= READ_WAIT;
        READ_WAIT: state <= LOAD_HIGH;
        LOAD_HIGH: state <= LOAD_LOW;
        LOAD_LOW: state <= FOLD;
        FOLD: state <= EMIT_LOW;
        EMIT_LOW: begin
          if (head_sent && emit_index == 2'd2) begin
            state <= REREAD;
          end
        end
        REREAD: state <= REREAD_WAIT;
        REREAD_WAIT: state <= REREAD_LOAD;
        REREAD_LOAD: state <= EMIT_HIGH;
        EMIT_HIGH: begin
          if (head_sent) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
      if (head_sent) begin
        emit_index <= emit_index + 2'd1;
      end
    end
  end

  // Sum the IPv4 header words as the template returns them, checksum field as zero
  assign sum_folded = 17'(sum_total[15:0]) + 17'(sum_total[19:16]);

  always_ff @(posedge clk) begin
    if (state == LOAD_HIGH) begin
      high_front <= template_rdata[47:0];
    end
    if (state == LOAD_LOW) begin
      sum_total <= 20'(template_word(template_rdata, 14)) + 20'(ip_length) + 20'(template_word(template_rdata, 18))
                 + 20'(template_word(template_rdata, 20)) + 20'(template_word(template_rdata, 22))
                 + 20'(template_word(template_rdata, 26)) + 20'(template_word(template_rdata, 28))
                 + 20'(template_word(template_rdata, 30)) + 20'({high_front[7:0], high_front[15:8]});
    end
    if (state == FOLD) begin
      checksum <= ~(sum_folded[15:0] + 16'(sum_folded[16]));
    end
  end

  // Send the header down the read chain straight from the template output
  chain_word_t head_word;

  assign chain_out_valid = head_valid;
  assign chain_out = head_word;

  always_comb begin
    head_word.header_end = 1'b0;
    head_word.stream = stream;
    head_word.last = 1'b0;
    head_word.count = '0;
    head_word.data = template_rdata[8*6 +: 128];
    case (emit_index)
      2'd0: head_word.data = {64'd0, sequence_number[23:16], sequence_number[31:24], template_rdata[47:0]};
      2'd1: begin
        head_word.data[8*10 +: 8] = ip_length[15:8];
        head_word.data[8*11 +: 8] = ip_length[7:0];
      end
      2'd2: begin
        head_word.data = {high_front, template_rdata[8*22 +: 80]};
        head_word.data[8*2 +: 8] = checksum[15:8];
        head_word.data[8*3 +: 8] = checksum[7:0];
      end
      default: begin
        head_word.header_end = 1'b1;
        head_word.data[8*0 +: 8] = udp_length[15:8];
        head_word.data[8*1 +: 8] = udp_length[7:0];
        head_word.data[8*2 +: 16] = '0;
        head_word.data[8*5 + 7] = marker;
        head_word.data[8*6 +: 8] = sequence_number[15:8];
        head_word.data[8*7 +: 8] = sequence_number[7:0];
        head_word.data[8*8 +: 8] = timestamp[31:24];
        head_word.data[8*9 +: 8] = timestamp[23:16];
        head_word.data[8*10 +: 8] = timestamp[15:8];
        head_word.data[8*11 +: 8] = timestamp[7:0];
      end
    endcase
  end

  // Share the template memory, functional reads first
  logic functional_read;
  logic window_start;
  logic window_busy;
  logic [2:0] window_pipe;
  logic template_ce;
  logic template_we;
  logic [5:0] template_addr;

  assign functional_read = (state == READ_HIGH) || (state == READ_LOW) || (state == REREAD);
  assign window_start = template_req.req && !window_busy && (state == IDLE);

  always_comb begin
    if (functional_read) begin
      template_ce = 1'b1;
      template_we = 1'b0;
      template_addr = {stream, 3'd0, state != READ_LOW};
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
