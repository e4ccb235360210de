// Packet buffer of one stream

module vtx_packet_buffer
  import vtx_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic clk,
  input  logic rst,

  // packer writes
  input  pbwr_t raw_wr0,
  input  pbwr_t raw_wr1,
  input  pbwr_t cod_wr,
  input  logic [3:0] raw_stamp,

  // slot allocation
  output logic slot_avail,
  output logic [2:0] slot_id,
  input  logic raw_take,
  input  logic cod_take,
  input  logic cod_free,
  input  logic [2:0] cod_free_slot,

  // completed packets
  input  pbcommit_t raw_commit,
  input  pbcommit_t cod_commit,
  input  logic raw_cut_mark,
  input  logic cod_tail_mark,
  input  logic cod_tail_parity,

  // oldest completed packet, taken by the shaper
  output pbcommit_t head,
  input  logic head_take,

  // late marker, naming a packet by the low bits of its sequence number
  output logic late_mark,
  output logic [4:0] late_number,

  // read chain, west side
  input  logic chain_in_valid,
  output logic chain_in_ready,
  input  logic [135:0] chain_in,

  // read chain, east side
  output logic chain_out_valid,
  input  logic chain_out_ready,
  output logic [135:0] chain_out,

  // raw path latency
  output logic raw_lat_valid,
  output logic [3:0] raw_lat
);

  // Read chain word, count being the last word's bytes less one
  typedef struct packed {
    logic [127:0] data;
    logic header_end;
    logic [1:0] stream;
    logic last;
    logic [3:0] count;
  } chain_word_t;

  typedef struct packed {
    logic [2:0] slot;
    logic [10:0] bytes;
    logic first;
    logic last;
    logic parity;
  } descriptor_t;

  localparam logic [1:0] STREAM_ID = 2'(STREAM);

  // Map a slot word to its bank and row
  function automatic logic [1:0] word_bank(input logic [6:0] word);
    word_bank = 2'(word % 7'd3);
  endfunction

  function automatic logic [4:0] word_row(input logic [6:0] word);
    word_row = 5'(word / 7'd3);
  endfunction

  // Count cycles for the raw stamps
  logic [3:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 4'd1;
    end
  end

  // Keep the free list
  logic [7:0] free_slots;
  logic slot_release;
  logic [2:0] release_slot;

  always_comb begin
    slot_id = '0;
    for (int i = 7; i >= 0; i--) begin
      if (free_slots[i]) begin
        slot_id = 3'(i);
      end
    end
  end

  assign slot_avail = |free_slots;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= '1;
    end else begin
      if (raw_take || cod_take) begin
        free_slots[slot_id] <= 1'b0;
      end
      if (slot_release) begin
        free_slots[release_slot] <= 1'b1;
      end
      if (cod_free) begin
        free_slots[cod_free_slot] <= 1'b1;
      end
    end
  end

  // Queue completed packets. The pointers carry one bit more than the index, so
  // a queue holding all eight slots is told apart from an empty one.
  descriptor_t queue [SLOTS];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic queue_push;
  descriptor_t queue_in;
  logic read_open;

  assign queue_push = raw_commit.valid || cod_commit.valid;

  always_comb begin
    if (raw_commit.valid) begin
      queue_in.slot = raw_commit.slot;
      queue_in.bytes = raw_commit.bytes;
      queue_in.first = raw_commit.first;
      queue_in.last = raw_commit.last;
      queue_in.parity = raw_commit.parity;
    end else begin
      queue_in.slot = cod_commit.slot;
      queue_in.bytes = cod_commit.bytes;
      queue_in.first = cod_commit.first;
      queue_in.last = cod_commit.last;
      queue_in.parity = cod_commit.parity;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write[2:0]] <= queue_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (head_take) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  // Number the packets as the transmit unit will. Every queued packet is sent
  // in queue order and the sequence count of the stream counts every packet
  // sent, both from zero after reset, so the push count is the sequence count.
  logic [4:0] push_count;
  logic [4:0] coded_number [2];

  always_ff @(posedge clk) begin
    if (cod_commit.valid) begin
      coded_number[cod_commit.parity] <= push_count;
    end
    if (rst) begin
      push_count <= '0;
    end else if (queue_push) begin
      push_count <= push_count + 5'd1;
    end
  end

  // Name the packet that a late mark is for. A raw cut marks the newest
  // packet, which can be the one pushed in the same cycle. A compressed tail
  // mark comes after its packet has been pushed, and no later packet of the
  // same parity is pushed before it.
  always_ff @(posedge clk) begin
    if (raw_cut_mark) begin
      late_number <= raw_commit.valid ? push_count : push_count - 5'd1;
    end else begin
      late_number <= coded_number[cod_tail_parity];
    end
    if (rst) begin
      late_mark <= 1'b0;
    end else begin
      late_mark <= raw_cut_mark || cod_tail_mark;
    end
  end

  // Offer the head only while the read side can take it
  always_comb begin
    head.valid = (queue_write != queue_read) && !read_open;
    head.slot = queue[queue_read[2:0]].slot;
    head.bytes = queue[queue_read[2:0]].bytes;
    head.first = queue[queue_read[2:0]].first;
    head.last = queue[queue_read[2:0]].last;
    head.parity = queue[queue_read[2:0]].parity;
  end

  // Find the bank of each write
  logic [1:0] raw0_bank;
  logic [1:0] raw1_bank;
  logic [1:0] cod_bank;

  assign raw0_bank = word_bank(raw_wr0.word);
  assign raw1_bank = word_bank(raw_wr1.word);
  assign cod_bank = word_bank(cod_wr.word);

  // Track the packet being read. The row counts reach 32 after the last row of a
  // full slot, so they carry one bit more than the bank address.
  logic [2:0] read_slot;
  logic [6:0] read_words;
  logic [3:0] read_last_count;
  logic [5:0] bank_row [3];
  logic [6:0] bank_word [3];
  logic [2:0] bank_read;
  logic [2:0] bank_done;
  logic [127:0] bank_rdata [3];
  logic [6:0] take_words;

  // Two prefetch words per bank: the entry, and behind it the word that the
  // SRAM wrapper's read register holds until the entry is free. Words of a slot
  // rotate over the banks, so each bank's words arrive and leave in word order
  // and the banks read independently. The tags of a bank's two words are set as
  // their reads go out and move up as the entry is sent.
  typedef struct packed {
    logic last;
    logic [3:0] count;
  } entry_tag_t;

  logic [127:0] entry_data [3];
  entry_tag_t entry_tag [3];
  entry_tag_t next_tag [3];
  logic [2:0] entry_full;
  logic [2:0] word_held;
  logic [2:0] entry_pop;
  logic [2:0] read_pipe [3];
  logic [1:0] out_bank;

  assign take_words = 7'((head.bytes + 11'd15) >> 4);

  // Drive the banks, writes first

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic raw0_hit;
    logic raw1_hit;
    logic cod_hit;
    logic bank_written;
    logic entry_free;
    logic ce;
    logic we;
    logic [7:0] addr;
    logic [127:0] wdata;

    assign raw0_hit = raw_wr0.valid && (raw0_bank == 2'(b));
    assign raw1_hit = raw_wr1.valid && (raw1_bank == 2'(b));
    assign cod_hit = cod_wr.valid && (cod_bank == 2'(b));
    assign bank_written = raw0_hit || raw1_hit || cod_hit;

    // Read when no write needs the bank and fewer than two of its words are
    // buffered or on their way. An entry sent this cycle no longer counts.
    assign bank_word[b] = 7'(bank_row[b]) * 7'd3 + 7'(b);
    assign bank_done[b] = bank_word[b] >= read_words;
    logic [2:0] outstanding;
    logic [2:0] remaining;

    assign outstanding = 3'(entry_full[b]) + 3'(word_held[b]) + 3'(read_pipe[0][b]) + 3'(read_pipe[1][b])
                       + 3'(read_pipe[2][b]);
    assign remaining = outstanding - 3'(entry_pop[b]);
    assign entry_free = remaining < 3'd2;
    assign bank_read[b] = read_open && !bank_done[b] && !bank_written && entry_free;

    always_comb begin
      ce = bank_written || bank_read[b];
      we = bank_written;
      if (raw0_hit) begin
        addr = {raw_wr0.slot, word_row(raw_wr0.word)};
        wdata = raw_wr0.data;
      end else if (raw1_hit) begin
        addr = {raw_wr1.slot, word_row(raw_wr1.word)};
        wdata = raw_wr1.data;
      end else if (cod_hit) begin
        addr = {cod_wr.slot, word_row(cod_wr.word)};
        wdata = cod_wr.data;
      end else begin
        addr = {read_slot, bank_row[b][4:0]};
        wdata = raw_wr0.data;
      end
    end

    vtx_sram_256x128 u_bank (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(bank_rdata[b])
    );

    // Tag each read as it goes out, behind the words still buffered
    entry_tag_t read_tag;

    assign read_tag.last = bank_word[b] == read_words - 7'd1;
    assign read_tag.count = read_last_count;

    always_ff @(posedge clk) begin
      if (bank_read[b] && remaining == 3'd0) begin
        entry_tag[b] <= read_tag;
      end else if (entry_pop[b]) begin
        entry_tag[b] <= next_tag[b];
      end
      if (bank_read[b] && remaining == 3'd1) begin
        next_tag[b] <= read_tag;
      end
    end

    // Take a returning or held word into the entry once it is empty
    // A word behind an entry that is sent waits one cycle in the read register, so the load does
    // not hang on the read chain's ready, which comes from the far end of the chain.
    logic entry_open;
    logic entry_load;

    assign entry_open = !entry_full[b];
    assign entry_load = (read_pipe[2][b] || word_held[b]) && entry_open;

    always_ff @(posedge clk) begin
      if (entry_load) begin
        entry_data[b] <= bank_rdata[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_full[b] <= 1'b0;
        word_held[b] <= 1'b0;
      end else begin
        entry_full[b] <= (entry_full[b] && !entry_pop[b]) || entry_load;
        word_held[b] <= (read_pipe[2][b] || word_held[b]) && !entry_open;
      end
    end
  end

  // Follow each read to its returning word
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe[0] <= '0;
      read_pipe[1] <= '0;
      read_pipe[2] <= '0;
    end else begin
      read_pipe[0] <= bank_read;
      read_pipe[1] <= read_pipe[0];
      read_pipe[2] <= read_pipe[1];
    end
  end

  // Step each bank through the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      read_open <= 1'b0;
      read_words <= '0;
      for (int b = 0; b < 3; b++) begin
        bank_row[b] <= '0;
      end
    end else if (head_take) begin
      read_open <= 1'b1;
      read_slot <= head.slot;
      read_words <= take_words;
      read_last_count <= 4'(head.bytes - 11'd1);
      for (int b = 0; b < 3; b++) begin
        bank_row[b] <= '0;
      end
    end else begin
      if (&bank_done) begin
        read_open <= 1'b0;
      end
      for (int b = 0; b < 3; b++) begin
        if (bank_read[b]) begin
          bank_row[b] <= bank_row[b] + 6'd1;
        end
      end
    end
  end

  // Return the slot once every word has been read
  assign slot_release = read_open && (&bank_done);
  assign release_slot = read_slot;

  // Pass the chain through or inject this stream's payload. The stage takes a
  // word only while its register is empty, so chain_in_ready comes from flops
  // and a stage passes one word every two cycles, which is the rate of the MAC.
  chain_word_t in_word;
  chain_word_t out_word;
  chain_word_t fifo_word;
  logic out_valid;
  logic in_ready;
  logic inject;
  logic out_free;
  logic fifo_pop;
  logic from_in;

  assign in_word = chain_in;
  assign chain_out = out_word;
  assign chain_out_valid = out_valid;
  assign chain_in_ready = in_ready;

  assign in_ready = !out_valid && !inject;
  assign out_free = !out_valid || chain_out_ready;

  always_comb begin
    case (out_bank)
      2'd0: fifo_word.data = entry_data[0];
      2'd1: fifo_word.data = entry_data[1];
      default: fifo_word.data = entry_data[2];
    endcase
    fifo_word.header_end = 1'b0;
    fifo_word.stream = STREAM_ID;
    fifo_word.last = entry_tag[out_bank].last;
    fifo_word.count = entry_tag[out_bank].count;
  end

  // Pick the source of the stage register
  assign fifo_pop = out_free && inject && entry_full[out_bank];
  assign entry_pop = fifo_pop ? 3'(1) << out_bank : 3'd0;
  assign from_in = chain_in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      inject <= 1'b0;
      out_bank <= '0;
    end else begin
      if (out_free) begin
        out_valid <= fifo_pop || from_in;
      end
      if (fifo_pop && fifo_word.last) begin
        inject <= 1'b0;
      end else if (from_in && in_word.header_end && in_word.stream == STREAM_ID) begin
        inject <= 1'b1;
      end
      if (fifo_pop && (fifo_word.last || out_bank == 2'd2)) begin
        out_bank <= '0;
      end else if (fifo_pop) begin
        out_bank <= out_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      out_word <= fifo_word;
    end else if (from_in) begin
      out_word <= in_word;
    end
  end

  // Measure the raw path at the SRAM write. The request is held in the bank
  // write register from edge 5, so the counter reaches the write edge one cycle
  // after the request is seen here.
  logic raw_pending;
  logic [3:0] raw_pending_stamp;
  logic [3:0] raw_latency;

  assign raw_latency = cycle_count - raw_pending_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_pending <= 1'b0;
      raw_lat_valid <= 1'b0;
    end else begin
      raw_pending <= raw_wr0.valid;
      raw_lat_valid <= raw_pending;
    end
  end

  always_ff @(posedge clk) begin
    raw_pending_stamp <= raw_stamp;
    raw_lat <= raw_latency;
  end

  // Check the packer and shaper rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (raw_pending) begin
        assert (raw_latency <= 4'd7)
        else $error("stream %0d: raw path took %0d cycles", STREAM, raw_latency);
      end
      assert (!(raw_take && cod_take))
      else $error("stream %0d: two packers took a slot in one cycle", STREAM);
      assert (!cod_free || !free_slots[cod_free_slot])
      else $error("stream %0d: free slot returned again", STREAM);
      assert (!(raw_take || cod_take) || slot_avail)
      else $error("stream %0d: slot taken with none free", STREAM);
      assert (!(raw_commit.valid && cod_commit.valid))
      else $error("stream %0d: two commits in one cycle", STREAM);
      assert (!queue_push || queue_in.bytes <= 11'(SLOT_WORDS * 16))
      else $error("stream %0d: packet longer than a slot", STREAM);
      assert (!head_take || head.valid)
      else $error("stream %0d: head taken while not offered", STREAM);
      assert (!(raw_wr0.valid && raw_wr1.valid && raw0_bank == raw1_bank))
      else $error("stream %0d: two writes to one bank", STREAM);
      assert (!(raw_wr0.valid && cod_wr.valid && raw0_bank == cod_bank))
      else $error("stream %0d: two writes to one bank", STREAM);
      assert (!(raw_wr1.valid && cod_wr.valid && raw1_bank == cod_bank))
      else $error("stream %0d: two writes to one bank", STREAM);
      assert (!(|(read_pipe[2] & word_held)))
      else $error("stream %0d: a bank word returned while another waited in its read register", STREAM);
    end
  end

endmodule
