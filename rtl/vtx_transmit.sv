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

  // late markers from the packet buffers
  input  logic [3:0] late_mark,
  input  logic [4:0] late_number [4],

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

  // A header reads the high entry and then the low entry, once each, and copies
  // both, so that window accesses can use the template memory while the header
  // words wait on the MAC.
  typedef enum logic [3:0] {
    IDLE,
    READ_HIGH,
    READ_LOW,
    READ_WAIT,
    LOAD_HIGH,
    LOAD_LOW,
    FOLD,
    EMIT_LOW,
    EMIT_HIGH
  } header_state_t;

  header_state_t state;
  logic accept;
  logic [1:0] stream;
  logic [10:0] payload_bytes;
  logic [10:0] length_bytes;
  logic marker;
  logic [31:0] timestamp;
  logic [31:0] sequence_number;
  logic [31:0] sequence_next;
  logic [47:0] high_front;
  logic [127:0] high_back;
  logic [255:0] low_entry;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [143:0] sum_words;
  logic [1:0] sum_groups_left;
  logic [15:0] sum_bits;
  logic [15:0] sum_carries;
  logic [15:0] first_bits;
  logic [15:0] first_carries;
  logic [15:0] second_bits;
  logic [15:0] second_carries;
  logic [15:0] next_bits;
  logic [15:0] next_carries;
  logic [15:0] checksum;
  logic checksum_ready;
  logic [1:0] emit_index;
  logic head_valid;
  logic head_sent;
  logic [255:0] template_rdata;

  assign accept = send_valid && send_ready;

  // Take the packet
  always_ff @(posedge clk) begin
    if (accept) begin
      stream <= send_stream;
      payload_bytes <= send_bytes;
      marker <= send_marker;
      timestamp <= rtp_timestamp[send_stream];
    end
  end

  // Work out the length fields and the sequence numbers while the template is
  // read. payload_bytes sits by the shaper, so it is copied before the adders.
  always_ff @(posedge clk) begin
    if (state == READ_HIGH) begin
      length_bytes <= payload_bytes;
      sequence_number <= seq[stream];
    end
    if (state == READ_WAIT) begin
      ip_length <= 16'd40 + 16'(length_bytes);
      udp_length <= 16'd20 + 16'(length_bytes);
      sequence_next <= sequence_number + 32'd1;
    end
  end

  // Advance the stream's sequence number once its header has gone out
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        seq[s] <= '0;
      end
    end else if (state == EMIT_HIGH && head_sent) begin
      seq[stream] <= sequence_next;
    end
  end

  // Pick a big-endian word of the template output
  function automatic logic [15:0] template_word(input logic [255:0] bytes, input int index);
    template_word = {bytes[8*index +: 8], bytes[8*(index+1) +: 8]};
  endfunction

  // Step through one header. A word is sent into the output register, which
  // takes one only while empty, so the steps do not wait on the read chain.
  // send_busy copies the state for the shaper.
  logic head_out_valid;
  logic send_busy;

  assign head_valid = (state == EMIT_LOW && (emit_index != 2'd2 || checksum_ready)) || (state == EMIT_HIGH);
  assign head_sent = head_valid && !head_out_valid;

  assign send_ready = !send_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_busy <= 1'b0;
    end else if (accept) begin
      send_busy <= 1'b1;
    end else if (state == EMIT_HIGH && head_sent) begin
      send_busy <= 1'b0;
    end
  end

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
            state <= EMIT_HIGH;
          end
        end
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

  // Add three one's complement words into a sum and a carry word. The carry out of
  // bit 15 wraps round to bit 0.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] carries;
    carries = (a & b) | (a & c) | (b & c);
    compress = {a ^ b ^ c, carries[14:0], carries[15]};
  endfunction

  // Sum the IPv4 header words in carry-save form, checksum field as zero. The
  // template output flops sit at the macro, far from this logic, so the words are
  // copied first and then shifted in three a cycle. Once the words are in, the same
  // adders settle the carries, and the sum is done when the carry word is zero,
  // which takes three to eight cycles from FOLD. No carry runs along a word in
  // one cycle.
  always_ff @(posedge clk) begin
    if (state == LOAD_HIGH) begin
      high_front <= template_rdata[47:0];
      high_back <= template_rdata[8*6 +: 128];
    end
    if (state == LOAD_LOW) begin
      low_entry <= template_rdata;
    end
  end

  assign {first_bits, first_carries} = compress(sum_bits, sum_carries, sum_words[143:128]);
  assign {second_bits, second_carries} = compress(first_bits, first_carries, sum_words[127:112]);
  assign {next_bits, next_carries} = compress(second_bits, second_carries, sum_words[111:96]);

  always_ff @(posedge clk) begin
    if (state == LOAD_LOW) begin
      sum_words <= {template_word(template_rdata, 14), template_word(template_rdata, 18),
                    template_word(template_rdata, 20), template_word(template_rdata, 22),
                    template_word(template_rdata, 26), template_word(template_rdata, 28),
                    template_word(template_rdata, 30), 32'd0};
      sum_groups_left <= 2'd3;
      sum_bits <= {high_front[7:0], high_front[15:8]};
      sum_carries <= ip_length;
    end else begin
      sum_words <= {sum_words[95:0], 48'd0};
      if (sum_groups_left != 2'd0) begin
        sum_groups_left <= sum_groups_left - 2'd1;
      end
      sum_bits <= next_bits;
      sum_carries <= next_carries;
    end
  end

  assign checksum = ~sum_bits;

  // Hold the third word until the sum has settled
  always_ff @(posedge clk) begin
    if (rst || state == LOAD_LOW) begin
      checksum_ready <= 1'b0;
    end else if (sum_groups_left <= 2'd1 && next_carries == 16'd0) begin
      checksum_ready <= 1'b1;
    end
  end

  // Send the header down the read chain from the output register
  chain_word_t head_word;
  chain_word_t head_out;

  assign chain_out_valid = head_out_valid;
  assign chain_out = head_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_out_valid <= 1'b0;
    end else if (head_sent) begin
      head_out_valid <= 1'b1;
    end else if (chain_out_ready) begin
      head_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_sent) begin
      head_out <= head_word;
    end
  end

  always_comb begin
    head_word.header_end = 1'b0;
    head_word.stream = stream;
    head_word.last = 1'b0;
    head_word.count = '0;
    head_word.data = (emit_index == 2'd3) ? high_back : low_entry[8*6 +: 128];
    case (emit_index)
      2'd0: head_word.data = {64'd0, sequence_number[23:16], sequence_number[31:24], low_entry[47:0]};
      2'd1: begin
        head_word.data[8*10 +: 8] = ip_length[15:8];
        head_word.data[8*11 +: 8] = ip_length[7:0];
      end
      2'd2: begin
        head_word.data = {high_front, low_entry[8*22 +: 80]};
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

  assign functional_read = (state == READ_HIGH) || (state == READ_LOW);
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
    .late_mark(late_mark),
    .late_number(late_number),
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
      assert (send_ready == (state == IDLE))
      else $error("send_ready out of step with the header state");
    end
  end

endmodule
