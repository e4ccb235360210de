// MAC output stage

module vtx_mac_output (
  input  logic clk,
  input  logic rst,

  // read chain tail
  input  logic chain_in_valid,
  output logic chain_in_ready,
  input  logic [135:0] chain_in,

  // late markers per stream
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

  localparam int OUT_DEPTH = 4;

  // Buffer words from the chain
  typedef struct packed {
    logic [127:0] data;
    logic header_start;
    logic last;
    logic [3:0] count;
  } out_entry_t;

  chain_word_t in_word;
  out_entry_t out_fifo [OUT_DEPTH];
  out_entry_t push_entry;
  out_entry_t fifo_head;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_count;
  logic [OUT_DEPTH-1:0] fifo_valid;
  logic [OUT_DEPTH-1:0] fifo_last;
  logic push;
  logic pop;
  logic [2:0] push_index;
  logic [15:0] extended_sequence;
  logic [1:0] payload_stream;
  logic [3:0] mark_valid;
  logic [4:0] mark_number [4];
  logic [4:0] push_number;
  logic [4:0] push_distance;
  logic header_waiting;
  logic [1:0] header_entry;
  logic [4:0] header_number;
  logic header_match;
  logic header_hit;
  logic hit_clears;
  logic [OUT_DEPTH-1:0] fifo_marker;

  assign in_word = chain_in;
  assign chain_in_ready = fifo_count != 3'(OUT_DEPTH);
  assign push = chain_in_valid && chain_in_ready;
  // Read the head with its marker bit from the patch register
  always_comb begin
    fifo_head = out_fifo[fifo_read];
    fifo_head.data[8*5 + 7] = fifo_marker[fifo_read];
  end

  // Put the extended sequence number in payload bytes 0 and 1
  always_comb begin
    push_entry.data = in_word.data;
    push_entry.header_start = push_index == 3'd0;
    push_entry.last = in_word.last;
    push_entry.count = in_word.count;
    if (push_index == 3'd4) begin
      push_entry.data[15:0] = extended_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      out_fifo[fifo_write] <= push_entry;
    end
    if (push && push_index == 3'd0) begin
      extended_sequence <= in_word.data[63:48];
    end
    if (push && in_word.header_end) begin
      payload_stream <= in_word.stream;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      fifo_valid <= '0;
      push_index <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
        if (in_word.last) begin
          push_index <= '0;
        end else if (push_index != 3'd5) begin
          push_index <= push_index + 3'd1;
        end
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (!push && pop) begin
        fifo_count <= fifo_count - 3'd1;
      end
      for (int i = 0; i < OUT_DEPTH; i++) begin
        if (push && fifo_write == 2'(i)) begin
          fifo_valid[i] <= 1'b1;
        end else if (pop && fifo_read == 2'(i)) begin
          fifo_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Keep one late mark per stream, naming a packet by the low bits of its
  // sequence number, until that packet's header end has been patched or a
  // later packet's header end has arrived. A stream never has more than 15
  // packets between its queue and this buffer, so five bits name one packet.
  assign push_number = in_word.data[8*7 +: 5];
  assign push_distance = push_number - mark_number[in_word.stream];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (late_mark[s]) begin
        mark_number[s] <= late_number[s];
      end
    end
    if (rst) begin
      mark_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (late_mark[s]) begin
          mark_valid[s] <= 1'b1;
        end else if (header_hit && hit_clears && payload_stream == 2'(s)) begin
          mark_valid[s] <= 1'b0;
        end else if (push && in_word.header_end && in_word.stream == 2'(s)
                     && push_distance != 5'd0 && !push_distance[4]) begin
          mark_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Patch the marker of the waiting header end. Each packet has at least five
  // words here, so the buffer never holds two header ends. The compare is
  // registered before the patch, because the marks and the output buffer lie
  // apart. The header end is then patched two cycles after its push at the
  // earliest, which is still three beats ahead of the beat that carries its
  // marker byte.
  assign header_match = header_waiting && mark_valid[payload_stream] && (mark_number[payload_stream] == header_number)
                        && !(pop && fifo_read == header_entry);

  // Clear the mark with the patch only if no new mark replaced it in the
  // match cycle, so that a mark stored then is kept for its own packet
  always_ff @(posedge clk) begin
    hit_clears <= !late_mark[payload_stream];
    if (rst) begin
      header_hit <= 1'b0;
    end else begin
      header_hit <= header_match && !header_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (push && fifo_write == 2'(i)) begin
        fifo_marker[i] <= push_entry.data[8*5 + 7];
      end else if (header_hit && header_entry == 2'(i)) begin
        fifo_marker[i] <= 1'b1;
      end
    end
    if (push && in_word.header_end) begin
      header_entry <= fifo_write;
      header_number <= push_number;
    end
    if (rst) begin
      header_waiting <= 1'b0;
    end else if (push && in_word.header_end) begin
      header_waiting <= 1'b1;
    end else if (pop && fifo_read == header_entry) begin
      header_waiting <= 1'b0;
    end
  end

  // Build MAC beats. The 54-byte header leaves every later word six bytes into a
  // beat, so a word gives two beats and hands its last six bytes to the next.
  // A packet starts only once four words or its last word are buffered, so that
  // mac_tvalid can stay high to its end.
  logic [1:0] phase;
  logic [47:0] residue;
  logic in_packet;
  logic head_present;
  logic absorb;
  logic last_buffered;
  logic start_allowed;
  logic beat_ready;
  logic beat_end;
  logic advance;
  logic load;
  logic [4:0] word_bytes;
  logic [3:0] lanes;
  logic [63:0] beat_data;

  assign head_present = fifo_count != 3'd0;
  assign absorb = head_present && fifo_head.header_start;
  assign last_buffered = |(fifo_valid & fifo_last);
  assign start_allowed = (fifo_count == 3'(OUT_DEPTH)) || last_buffered;
  assign beat_ready = head_present && !fifo_head.header_start && (in_packet || start_allowed);
  assign advance = !mac_tvalid || mac_tready;
  assign load = advance && beat_ready;
  assign word_bytes = fifo_head.last ? 5'(fifo_head.count) + 5'd1 : 5'd16;

  always_comb begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      fifo_last[i] = out_fifo[i].last;
    end
  end

  always_comb begin
    case (phase)
      2'd0: begin
        beat_data = {fifo_head.data[15:0], residue};
        lanes = (word_bytes < 5'd2) ? 4'd7 : 4'd8;
        beat_end = fifo_head.last && (word_bytes <= 5'd2);
      end
      2'd1: begin
        beat_data = fifo_head.data[79:16];
        lanes = (word_bytes < 5'd10) ? 4'(word_bytes - 5'd2) : 4'd8;
        beat_end = fifo_head.last && (word_bytes <= 5'd10);
      end
      default: begin
        beat_data = {16'd0, fifo_head.data[127:80]};
        lanes = 4'(word_bytes - 5'd10);
        beat_end = 1'b1;
      end
    endcase
  end

  assign pop = absorb || (load && (beat_end || (phase == 2'd1 && !fifo_head.last)));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      in_packet <= 1'b0;
    end else if (load) begin
      in_packet <= !beat_end;
      if (beat_end) begin
        phase <= 2'd0;
      end else if (phase == 2'd0) begin
        phase <= 2'd1;
      end else if (fifo_head.last) begin
        phase <= 2'd2;
      end else begin
        phase <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      residue <= fifo_head.data[47:0];
    end else if (load && phase == 2'd1) begin
      residue <= fifo_head.data[127:80];
    end
  end

  // Drive the MAC from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_tvalid <= 1'b0;
      mac_tlast <= 1'b0;
      mac_tkeep <= '0;
    end else if (advance) begin
      mac_tvalid <= load;
      if (load) begin
        mac_tlast <= beat_end;
        mac_tkeep <= 8'hff >> (4'd8 - lanes);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mac_tdata <= beat_data;
    end
  end

  // Check the chain rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_packet && advance && !beat_ready))
      else $error("mac_tvalid dropped inside a packet");
      assert (!push || in_word.header_end == (push_index == 3'd3))
      else $error("read chain header out of step");
      assert (!(push && in_word.header_end && header_waiting && !(pop && fifo_read == header_entry)))
      else $error("two header ends in the output buffer");
      assert (!push || push_index < 3'd4 || in_word.stream == payload_stream)
      else $error("payload from stream %0d after a header for stream %0d", in_word.stream, payload_stream);
    end
  end

endmodule
