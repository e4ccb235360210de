// Coded slice packer

module vtx_coded_packer
  import vtx_pkg::*;
#(
  parameter int STREAM_ENCODERS = 2
) (
  input  logic clk,
  input  logic rst,

  input  frame_cfg_t [1:0] cfg_bank,

  input  logic in_valid,
  output logic in_ready,
  input  cbus_t in_word,

  input  logic slot_avail,
  input  logic [2:0] slot_id,
  output logic cod_take,
  output logic cod_free,
  output logic [2:0] cod_free_slot,

  output pbwr_t cod_wr,
  output pbcommit_t commit,
  output logic tail_mark,
  output logic tail_parity,

  output logic overflow,
  output logic [1:0] dropped,
  output logic idle
);

  // A one-encoder stream keeps its two halves open at once
  localparam int SLICES = (STREAM_ENCODERS == 1) ? 2 : STREAM_ENCODERS;
  localparam int SLICE_BITS = (SLICES > 2) ? 2 : 1;

  typedef enum logic [1:0] {
    PLACE,
    CLOSE,
    FLUSH
  } phase_t;

  // Fields of a coded word that the packer uses
  typedef struct packed {
    logic [31:0] data;
    logic [2:0] nbytes;
    logic sos;
    logic eos;
    logic [7:0] row;
    logic last_row;
    logic parity;
    logic frame_end;
    logic [SLICE_BITS-1:0] slice;
  } coded_word_t;

  // Skid entry behind a registered ready
  coded_word_t incoming;
  coded_word_t spare;
  logic spare_valid;
  logic spare_valid_next;
  logic take_input;
  logic word_free;

  // Input word and the bytes of it already placed
  logic word_valid;
  logic [31:0] word_data;
  logic [2:0] word_nbytes;
  logic word_sos;
  logic word_eos;
  logic [7:0] word_row;
  logic word_last_row;
  logic word_parity;
  logic word_frame_end;
  logic [SLICE_BITS-1:0] word_slice;
  logic [2:0] consumed;

  // Sequencer
  phase_t phase;
  logic [SLICE_BITS-1:0] close_slice;
  logic close_last;
  logic close_final;
  logic tail_done;
  logic flush_parity;

  // Open slices
  logic slice_open [SLICES];
  logic [2:0] slice_slot [SLICES];
  logic [10:0] slice_count [SLICES];
  logic [10:0] slice_room [SLICES];
  logic [127:0] slice_word [SLICES];
  logic [63:0] slice_head [SLICES];
  logic [15:0] slice_index [SLICES];
  logic [7:0] slice_row [SLICES];
  logic slice_parity [SLICES];

  // Packet size and slices per row of each frame, copied beside the packer
  logic [10:0] packet_limit [2];
  logic [1:0] row_slices_less_one [2];

  // Frames by parity
  logic [1:0] drop;
  logic [1:0] frame_end_count [2];
  logic [7:0] end_row [2];
  logic [1:0] end_count [2];
  logic end_flagged [2];
  logic [1:0] first_pending;
  logic [1:0] tail_unmarked;
  logic frame_last_close;
  logic close_parity;
  logic [7:0] close_row;
  logic close_same_row;
  logic close_new_row;
  logic [1:0] close_count;
  logic close_flagged;

  // Commit delay until the word 0 write is in the SRAM
  pbcommit_t commit_stage1;
  pbcommit_t commit_stage2;
  pbcommit_t commit_next;
  logic tail_stage1;
  logic tail_stage2;
  logic end_stage1;
  logic end_stage2;
  logic tail_parity_stage1;
  logic tail_parity_stage2;

  // Placement of the input word
  logic [SLICE_BITS-1:0] slice;
  logic parity;
  logic opening;
  logic [10:0] count_before;
  logic [127:0] word_before;
  logic [2:0] rest;
  logic [10:0] room;
  logic room_small;
  logic room_short;
  logic room_used;
  logic [2:0] take;
  logic [10:0] position;
  logic [31:0] source;
  logic [31:0] source_mask;
  logic [255:0] shifted;
  logic [127:0] low_word;
  logic [127:0] high_word;
  logic word_full;
  logic [10:0] count_after;
  logic place_closing;
  logic word_done;
  logic frame_end;
  logic frame_complete;
  logic place_bytes;
  logic no_slot;
  logic finish;

  // Close of one packet
  logic [SLICE_BITS-1:0] flush_slice;
  logic flush_found;
  logic [10:0] close_position;
  logic close_tail;
  logic [63:0] close_header;
  logic [63:0] close_payload;
  logic [1:0] close_enc;
  logic close_half;
  pbcommit_t closed;

  assign slice = word_slice;
  assign parity = word_parity;

  // Sort the input word
  assign frame_end = word_valid && (phase == PLACE) && word_frame_end;
  assign frame_complete = frame_end && (frame_end_count[parity] == 2'(STREAM_ENCODERS - 1));
  assign place_bytes = word_valid && (phase == PLACE) && !word_frame_end && !drop[parity] && (word_nbytes > consumed);
  assign opening = !slice_open[slice];
  assign no_slot = place_bytes && opening && !slot_avail;
  assign cod_take = place_bytes && opening && slot_avail;

  // Place the bytes that fit in the open packet
  assign count_before = opening ? 11'd0 : slice_count[slice];
  assign word_before = opening ? 128'd0 : slice_word[slice];
  assign rest = word_nbytes - consumed;
  assign room = opening ? packet_limit[parity] : slice_room[slice];
  assign room_small = (room[10:3] == 8'd0);
  assign room_short = room_small && (room[2:0] < rest);
  assign room_used = room_small && (room[2:0] <= rest);
  assign take = room_short ? room[2:0] : rest;
  assign position = 11'd8 + count_before;
  assign source = word_data >> {consumed[1:0], 3'd0};
  assign source_mask = (take >= 3'd4) ? 32'hffff_ffff : ((32'd1 << {take[1:0], 3'd0}) - 32'd1);
  assign shifted = {224'd0, source & source_mask} << {position[3:0], 3'd0};
  assign low_word = word_before | shifted[127:0];
  assign high_word = shifted[255:128];
  assign word_full = ({1'b0, position[3:0]} + {2'd0, take}) >= 5'd16;
  assign count_after = count_before + 11'(take);
  assign place_closing = room_used || (word_eos && !room_short);

  // Release the word once all its bytes are placed or it is dropped
  assign word_done = !place_bytes || no_slot || (take == rest);
  assign finish = word_valid && (phase == PLACE) && word_done;

  // Find an open slice of a dropped frame
  always_comb begin
    flush_slice = '0;
    flush_found = 1'b0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (slice_open[s] && (slice_parity[s] == flush_parity)) begin
        flush_slice = SLICE_BITS'(s);
        flush_found = 1'b1;
      end
    end
  end

  // Build word 0 of the closing packet
  assign close_position = 11'd8 + slice_count[close_slice];
  assign close_tail = (phase == CLOSE) && !tail_done && (close_position[10:4] != 7'd0) && (close_position[3:0] != 4'd0);
  assign close_enc = (STREAM_ENCODERS == 1) ? 2'd0 : 2'(close_slice);
  assign close_half = (STREAM_ENCODERS == 1) ? close_slice[0] : 1'b0;
  assign close_header = {slice_count[close_slice][7:0],
                         5'd0, slice_count[close_slice][10:8],
                         slice_index[close_slice][7:0],
                         slice_index[close_slice][15:8],
                         slice_row[close_slice],
                         (slice_index[close_slice] == 16'd0), close_last, 2'd0, close_enc, close_half, 1'b0,
                         16'h0000};
  assign close_payload = (close_position[10:4] == 7'd0) ? slice_word[close_slice][127:64] : slice_head[close_slice];

  // Count the slice ends of the newest row. A row is known to be the frame's
  // last once one of its slices ends with the last-row flag, which an encoder
  // or half sets in the last row and on a slice closed by a cut. Slices that
  // ended before a cut carry no flag but still count, so the close that ends
  // the row's last slice is marked.
  assign close_parity = slice_parity[close_slice];
  assign close_row = slice_row[close_slice];
  assign close_same_row = (close_row == end_row[close_parity]);
  assign close_new_row = (close_row > end_row[close_parity]);
  assign close_count = close_same_row ? end_count[close_parity] + 2'd1 : 2'd1;
  assign close_flagged = close_final || (close_same_row && end_flagged[close_parity]);
  assign frame_last_close = close_last && (close_same_row || close_new_row) && close_flagged
                            && (close_count == row_slices_less_one[close_parity] + 2'd1);

  always_comb begin
    closed = '0;
    closed.valid = 1'b1;
    closed.slot = slice_slot[close_slice];
    closed.bytes = 11'd8 + slice_count[close_slice];
    closed.first = first_pending[slice_parity[close_slice]];
    closed.last = frame_last_close;
    closed.parity = slice_parity[close_slice];
  end

  // Commit every packet as it closes
  always_comb begin
    commit_next = '0;
    if ((phase == CLOSE) && !close_tail) begin
      commit_next = closed;
    end
  end

  // Copy the packet size and the slices per row of both banks. A frame's
  // first coded word comes many cycles after its start of frame, so the copy
  // is always current.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        packet_limit[p] <= 11'd1;
        row_slices_less_one[p] <= '0;
      end else begin
        if (cfg_bank[p].regs.coded_bytes == 11'd0) begin
          packet_limit[p] <= 11'd1;
        end else begin
          packet_limit[p] <= cfg_bank[p].regs.coded_bytes;
        end
        if (STREAM_ENCODERS == 1) begin
          row_slices_less_one[p] <= 2'(cfg_bank[p].regs.width > 13'd1920);
        end else begin
          row_slices_less_one[p] <= 2'(STREAM_ENCODERS - 1);
        end
      end
    end
  end

  // Take the next input word, through the skid entry when the current word
  // is still being placed
  always_comb begin
    incoming.data = in_word.word.data;
    incoming.nbytes = in_word.word.nbytes;
    incoming.sos = in_word.word.sos;
    incoming.eos = in_word.word.eos;
    incoming.row = in_word.word.row;
    incoming.last_row = in_word.word.last_row;
    incoming.parity = in_word.word.parity;
    incoming.frame_end = in_word.word.frame_end;
    incoming.slice = (STREAM_ENCODERS == 1) ? SLICE_BITS'(in_word.word.half) : SLICE_BITS'(in_word.enc);
  end

  assign take_input = in_valid && in_ready;
  assign word_free = !word_valid || finish;
  assign spare_valid_next = spare_valid ? !word_free : (take_input && !word_free);

  always_ff @(posedge clk) begin
    if (word_free) begin
      {word_data, word_nbytes, word_sos, word_eos, word_row, word_last_row, word_parity, word_frame_end,
       word_slice} <= spare_valid ? spare : incoming;
    end
    if (take_input && !word_free) begin
      spare <= incoming;
    end
    if (rst) begin
      word_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
      consumed <= '0;
    end else begin
      if (word_free) begin
        word_valid <= spare_valid || take_input;
      end
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
      if (word_free) begin
        consumed <= '0;
      end else if (place_bytes && !no_slot) begin
        consumed <= consumed + take;
      end
    end
  end

  // Step the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PLACE;
      close_slice <= '0;
      close_last <= 1'b0;
      close_final <= 1'b0;
      tail_done <= 1'b0;
      flush_parity <= 1'b0;
    end else begin
      case (phase)
        PLACE: begin
          if (no_slot) begin
            phase <= FLUSH;
            flush_parity <= parity;
          end else if (place_bytes && place_closing) begin
            phase <= CLOSE;
            close_slice <= slice;
            close_last <= word_eos && (take == rest);
            close_final <= word_eos && (take == rest) && word_last_row;
            tail_done <= 1'b0;
          end
        end
        CLOSE: begin
          if (close_tail) begin
            tail_done <= 1'b1;
          end else begin
            phase <= PLACE;
          end
        end
        FLUSH: begin
          if (!flush_found) begin
            phase <= PLACE;
          end
        end
        default: begin
          phase <= PLACE;
        end
      endcase
    end
  end

  // Update the open slices
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (place_bytes && !no_slot && (slice == SLICE_BITS'(s))) begin
        slice_word[s] <= word_full ? high_word : low_word;
        if (word_full && (position[10:4] == 7'd0)) begin
          slice_head[s] <= low_word[127:64];
        end
        if (opening) begin
          slice_slot[s] <= slot_id;
          slice_row[s] <= word_row;
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (rst) begin
        slice_open[s] <= 1'b0;
        slice_count[s] <= '0;
        slice_room[s] <= '0;
        slice_index[s] <= '1;
        slice_parity[s] <= 1'b0;
      end else if (place_bytes && !no_slot && (slice == SLICE_BITS'(s))) begin
        slice_open[s] <= 1'b1;
        slice_count[s] <= count_after;
        slice_room[s] <= room - 11'(take);
        if (opening) begin
          slice_parity[s] <= parity;
          if (word_sos && (consumed == 3'd0)) begin
            slice_index[s] <= '0;
          end else begin
            slice_index[s] <= slice_index[s] + 16'd1;
          end
        end
      end else if ((phase == CLOSE) && !close_tail && (close_slice == SLICE_BITS'(s))) begin
        slice_open[s] <= 1'b0;
      end else if ((phase == FLUSH) && flush_found && (flush_slice == SLICE_BITS'(s))) begin
        slice_open[s] <= 1'b0;
      end
    end
  end

  // Return the slot of each slice that a drop leaves open, one a cycle. Its
  // packet is never committed, so no part of it is sent.
  always_ff @(posedge clk) begin
    cod_free_slot <= slice_slot[flush_slice];
    if (rst) begin
      cod_free <= 1'b0;
    end else begin
      cod_free <= (phase == FLUSH) && flush_found;
    end
  end

  // Write one word a cycle
  always_ff @(posedge clk) begin
    if (phase == CLOSE) begin
      cod_wr.slot <= slice_slot[close_slice];
      if (close_tail) begin
        cod_wr.word <= close_position[10:4];
        cod_wr.data <= slice_word[close_slice];
      end else begin
        cod_wr.word <= 7'd0;
        cod_wr.data <= {close_payload, close_header};
      end
    end else begin
      cod_wr.slot <= opening ? slot_id : slice_slot[slice];
      cod_wr.word <= position[10:4];
      cod_wr.data <= low_word;
    end
    if (rst) begin
      cod_wr.valid <= 1'b0;
    end else begin
      cod_wr.valid <= (phase == CLOSE) || (place_bytes && !no_slot && word_full && (position[10:4] != 7'd0));
    end
  end

  // Count frame ends and last-row closes
  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= '0;
      first_pending <= 2'b11;
      tail_unmarked <= '0;
      for (int p = 0; p < 2; p++) begin
        frame_end_count[p] <= '0;
        end_row[p] <= '0;
        end_count[p] <= '0;
        end_flagged[p] <= 1'b0;
      end
      overflow <= 1'b0;
    end else begin
      overflow <= no_slot;
      if (no_slot) begin
        drop[parity] <= 1'b1;
      end
      if ((phase == CLOSE) && !close_tail) begin
        first_pending[closed.parity] <= 1'b0;
        tail_unmarked[closed.parity] <= !frame_last_close;
        if (close_last && (close_same_row || close_new_row)) begin
          end_row[close_parity] <= close_row;
          end_count[close_parity] <= close_count;
          end_flagged[close_parity] <= close_flagged;
        end
      end
      if (frame_complete) begin
        frame_end_count[parity] <= '0;
        end_row[parity] <= '0;
        end_count[parity] <= '0;
        end_flagged[parity] <= 1'b0;
        drop[parity] <= 1'b0;
        first_pending[parity] <= 1'b1;
        tail_unmarked[parity] <= 1'b0;
      end else if (frame_end) begin
        frame_end_count[parity] <= frame_end_count[parity] + 2'd1;
      end
    end
  end

  // Report a frame dropped whole. A frame that fails before any of its
  // packets has closed sends nothing, because the slots of its open slices
  // go back unsent.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
    end else begin
      dropped <= (no_slot && first_pending[parity]) ? 2'(1) << parity : 2'd0;
    end
  end

  // Commit after the SRAM write
  // A frame cut before every slice of its row had started ends without a
  // close that is known to be its last, and a frame that overflows ends at
  // its last packet before the drop. That packet is marked once every encoder
  // has ended the frame or at the overflow, three cycles later so that it is
  // already queued.
  always_ff @(posedge clk) begin
    commit_stage1 <= commit_next;
    commit_stage2 <= commit_stage1;
    commit <= commit_stage2;
    tail_parity_stage1 <= parity;
    tail_parity_stage2 <= tail_parity_stage1;
    tail_parity <= tail_parity_stage2;
    if (rst) begin
      commit_stage1.valid <= 1'b0;
      commit_stage2.valid <= 1'b0;
      commit.valid <= 1'b0;
      tail_stage1 <= 1'b0;
      tail_stage2 <= 1'b0;
      tail_mark <= 1'b0;
      end_stage1 <= 1'b0;
      end_stage2 <= 1'b0;
    end else begin
      end_stage1 <= frame_complete;
      end_stage2 <= end_stage1;
      tail_stage1 <= (frame_complete || no_slot) && tail_unmarked[parity] && !drop[parity];
      tail_stage2 <= tail_stage1;
      tail_mark <= tail_stage2;
    end
  end

  // Stay busy while a frame end passes the commit stages, as a last commit would
  always_comb begin
    logic any_open;
    any_open = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      any_open = any_open || slice_open[s];
    end
    idle = !word_valid && !spare_valid && (phase == PLACE) && !any_open
           && !commit_stage1.valid && !commit_stage2.valid && !tail_stage1 && !tail_stage2 && !tail_mark
           && !end_stage1 && !end_stage2;
  end

  // Check the slice protocol
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(place_bytes && !opening && word_sos && (consumed == 3'd0))) else $error("vtx_coded_packer: start of slice inside an open packet");
    end
  end

endmodule
