// Pixel-group packer

module vtx_pgroup_packer
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  frame_cfg_t [1:0] cfg_bank,

  input  logic in_valid,
  output logic in_ready,
  // The encoder index is not used on the raw path
  /* verilator lint_off UNUSEDSIGNAL */
  input  vbus_t in_word,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic slot_avail,
  input  logic [2:0] slot_id,
  output logic raw_take,

  output pbwr_t raw_wr0,
  output pbwr_t raw_wr1,
  output logic [3:0] raw_stamp,
  output pbcommit_t commit,
  output logic cut_mark,

  output logic overflow,
  output logic [1:0] dropped,
  output logic idle
);

  // Input register (edge 3)
  logic beat_valid;
  logic [39:0] beat_data;
  logic beat_sof;
  logic beat_eol;
  logic beat_eof;
  logic beat_abort;
  logic beat_parity;
  logic [3:0] beat_stamp;

  // Frame and line position
  logic frame_active;
  logic dropping;
  logic frame_first;
  logic [11:0] beat_index;
  logic [12:0] line;

  // Open packet
  logic packet_open;
  logic [2:0] slot;
  logic [6:0] word_index;
  logic [3:0] byte_pos;
  logic [8:0] pgroups;
  logic [8:0] planned;
  logic packet_last;
  logic packet_parity;
  logic [31:0] header_high;
  logic [31:0] carry_bytes;
  logic open_carried;
  logic open_empty;
  logic [127:0] open_word;
  logic [63:0] head_bytes;

  // Commit delay until the last word is in the SRAM
  pbcommit_t commit_stage1;
  pbcommit_t commit_stage2;
  logic held_release;
  logic held_line_end;
  logic cut_marker;
  logic late_cut;

  // Settings of both banks, copied beside the packer
  logic [1:0] bank_raw;
  logic [11:0] bank_beats [2];
  logic [8:0] bank_pgroups [2];
  logic [8:0] bank_first_planned [2];
  logic [10:0] bank_first_length [2];
  logic [1:0] bank_first_single;

  // Settings of the beat's frame
  logic mode_raw;
  logic [11:0] line_beats;
  logic [8:0] packet_pgroups;

  // Plan of the packet that starts at the next beat
  logic [11:0] remaining;
  logic [8:0] next_planned;
  logic next_single;
  logic [10:0] next_length;
  logic [10:0] packet_length;
  logic [10:0] written_length;

  // Beat decisions
  logic is_abort;
  logic is_data;
  logic active;
  logic starting;
  logic no_slot;
  logic place;
  logic closing;
  logic abort_close;
  logic [11:0] index_now;
  logic [12:0] line_now;
  logic [11:0] remaining_now;
  logic [11:0] remaining_after;
  logic [8:0] planned_after;
  logic [8:0] planned_now;
  logic single_now;
  logic last_now;
  logic [10:0] length_now;
  logic [8:0] pgroups_now;
  logic [2:0] slot_now;
  logic [6:0] word_now;
  logic [3:0] pos_now;
  logic [15:0] length;
  logic [14:0] pixel_offset;
  logic [14:0] line_number;
  logic [63:0] start_header;
  logic [63:0] abort_header;
  logic [39:0] pgroup;
  logic [159:0] shifted;
  logic [127:0] base_word;
  logic [127:0] low_word;
  logic [31:0] high_word;
  logic crossing;
  logic exact;
  pbcommit_t commit_next;

  assign mode_raw = bank_raw[beat_parity];
  assign line_beats = bank_beats[beat_parity];
  assign packet_pgroups = bank_pgroups[beat_parity];

  // Sort the beat
  assign is_abort = beat_valid && beat_abort;
  assign is_data = beat_valid && !beat_abort && mode_raw;
  assign active = is_data && (beat_sof || (frame_active && !dropping));
  assign starting = active && (beat_sof || !packet_open);
  assign no_slot = starting && !slot_avail;
  assign place = active && !no_slot;
  assign abort_close = is_abort && packet_open && (packet_parity == beat_parity);
  assign raw_take = starting && slot_avail;

  // Plan the packet at its first beat
  assign index_now = beat_sof ? 12'd0 : beat_index;
  assign line_now = beat_sof ? 13'd0 : line;
  assign planned_now = starting ? (beat_sof ? bank_first_planned[beat_parity] : next_planned) : planned;
  assign length_now = starting ? (beat_sof ? bank_first_length[beat_parity] : next_length) : packet_length;
  assign pgroups_now = starting ? 9'd0 : pgroups;
  assign slot_now = starting ? slot_id : slot;
  assign word_now = starting ? 7'd0 : word_index;
  assign pos_now = starting ? 4'd8 : byte_pos;
  assign single_now = beat_sof ? bank_first_single[beat_parity] : next_single;
  assign last_now = starting ? single_now : packet_last;
  assign closing = place && (last_now || beat_eol);

  // Build the payload header
  assign length = {5'd0, length_now};
  assign pixel_offset = {2'd0, index_now, 1'b0};
  assign line_number = {2'd0, line_now};
  assign start_header = {pixel_offset[7:0], 1'b0, pixel_offset[14:8],
                         line_number[7:0], 1'b0, line_number[14:8],
                         length[7:0], length[15:8], 16'h0000};
  assign abort_header = {header_high, written_length[7:0], 5'd0, written_length[10:8], 16'h0000};

  // Plan the next packet while this beat is placed
  assign remaining_now = beat_sof ? line_beats : remaining;
  assign remaining_after = beat_eol ? line_beats : remaining_now - 12'd1;
  assign planned_after = (remaining_after < {3'd0, packet_pgroups}) ? remaining_after[8:0] : packet_pgroups;

  // Place the pgroup bytes (Cb, Y0, Cr, Y1 in 10-bit fields)
  assign pgroup = {beat_data[27:20],
                   beat_data[35:30], beat_data[29:28],
                   beat_data[3:0], beat_data[39:36],
                   beat_data[11:10], beat_data[9:4],
                   beat_data[19:12]};
  assign shifted = {120'd0, pgroup} << {pos_now, 3'd0};
  assign base_word = starting ? {64'd0, start_header} : open_word;
  assign crossing = (pos_now > 4'd11);
  assign exact = (pos_now == 4'd11);
  assign low_word = base_word | shifted[127:0];
  assign high_word = shifted[159:128];

  // Form the commit, with the payload header added one stage later
  always_comb begin
    commit_next = '0;
    if (closing) begin
      commit_next.valid = 1'b1;
      commit_next.slot = slot_now;
      commit_next.bytes = length_now;
      commit_next.first = frame_first || beat_sof;
      commit_next.last = beat_eof;
      commit_next.parity = beat_parity;
    end else if (abort_close) begin
      commit_next.valid = 1'b1;
      commit_next.slot = slot;
      commit_next.bytes = written_length;
      commit_next.first = frame_first;
      commit_next.last = 1'b1;
      commit_next.parity = packet_parity;
    end
  end

  // Copy the settings of both banks. The bank is written at edge 0 of a
  // start-of-frame beat, so the copies, the first packet's plan and its
  // length are ready at edge 3, when the beat reaches the input register.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [8:0] first_planned;
      first_planned = (bank_beats[p] < {3'd0, bank_pgroups[p]}) ? bank_beats[p][8:0] : bank_pgroups[p];
      if (rst) begin
        bank_raw[p] <= 1'b0;
        bank_beats[p] <= '0;
        bank_pgroups[p] <= 9'd1;
        bank_first_planned[p] <= 9'd1;
        bank_first_length[p] <= 11'd5;
        bank_first_single[p] <= 1'b1;
      end else begin
        bank_raw[p] <= (cfg_bank[p].regs.mode == MODE_RAW);
        bank_beats[p] <= cfg_bank[p].regs.width[12:1];
        bank_pgroups[p] <= (cfg_bank[p].regs.raw_pgroups == 9'd0) ? 9'd1 : cfg_bank[p].regs.raw_pgroups;
        bank_first_planned[p] <= first_planned;
        bank_first_single[p] <= (first_planned == 9'd1);
        bank_first_length[p] <= 11'(bank_first_planned[p]) * 11'd5;
      end
    end
  end

  // Take the bus word (edge 3)
  always_ff @(posedge clk) begin
    beat_data <= in_word.data;
    beat_sof <= in_word.sof;
    beat_eol <= in_word.eol;
    beat_eof <= in_word.eof;
    beat_abort <= in_word.abort;
    beat_parity <= in_word.parity;
    beat_stamp <= in_word.stamp;
    if (rst) begin
      beat_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      beat_valid <= in_valid && in_ready;
      in_ready <= 1'b1;
    end
  end

  // Write the open word (edge 4). A pgroup reaches at most four bytes into
  // the next word, so the upper 96 bits of the second write are always zero.
  // The write data registers change only with a placed beat or an abort and
  // hold the open word in between, so no separate copy of it is kept.
  assign raw_wr1.data[127:32] = '0;

  // Share the slot register, because an abort never writes a second word
  assign raw_wr1.slot = raw_wr0.slot;

  always_ff @(posedge clk) begin
    raw_wr0.slot <= slot_now;
    raw_wr0.word <= word_now;
    raw_wr1.word <= word_now + 7'd1;
    raw_stamp <= beat_stamp;
    if (place) begin
      raw_wr0.data <= low_word;
      raw_wr1.data[31:0] <= high_word;
    end
    if (abort_close) begin
      raw_wr0.slot <= slot;
      raw_wr0.word <= 7'd0;
      raw_wr0.data <= {head_bytes, abort_header};
    end
    if (rst) begin
      raw_wr0.valid <= 1'b0;
      raw_wr1.valid <= 1'b0;
    end else begin
      raw_wr0.valid <= place || abort_close;
      raw_wr1.valid <= place && crossing;
    end
  end

  // Find the open word in the write registers
  assign carry_bytes = raw_wr1.data[31:0];
  assign open_word = open_carried ? {96'd0, carry_bytes} : (open_empty ? 128'd0 : raw_wr0.data);

  // Keep the bytes behind the header
  always_ff @(posedge clk) begin
    if (place) begin
      open_carried <= crossing;
      open_empty <= exact;
      if (word_now == 7'd0) begin
        head_bytes <= low_word[127:64];
      end
      if (starting) begin
        header_high <= start_header[63:32];
      end
    end
  end

  // Track the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      slot <= '0;
      word_index <= '0;
      byte_pos <= '0;
      pgroups <= '0;
      planned <= '0;
      packet_last <= 1'b0;
      packet_length <= '0;
      written_length <= '0;
      packet_parity <= 1'b0;
    end else if (place) begin
      packet_open <= !closing;
      slot <= slot_now;
      planned <= planned_now;
      packet_last <= (pgroups_now + 9'd2 == planned_now);
      packet_length <= length_now;
      pgroups <= pgroups_now + 9'd1;
      written_length <= (starting ? 11'd0 : written_length) + 11'd5;
      packet_parity <= beat_parity;
      if (crossing || exact) begin
        word_index <= word_now + 7'd1;
      end else begin
        word_index <= word_now;
      end
      byte_pos <= pos_now + 4'd5;
    end else if (abort_close) begin
      packet_open <= 1'b0;
    end
  end

  // Track the frame and line
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      dropping <= 1'b0;
      frame_first <= 1'b0;
      beat_index <= '0;
      line <= '0;
      remaining <= '0;
      next_planned <= 9'd1;
      next_single <= 1'b1;
      next_length <= 11'd5;
      overflow <= 1'b0;
      dropped <= '0;
    end else begin
      overflow <= no_slot;
      // A raw frame is dropped whole only when its start of frame finds no slot
      for (int p = 0; p < 2; p++) begin
        dropped[p] <= beat_valid && beat_sof && !beat_abort && (beat_parity == 1'(p)) && bank_raw[p] && !slot_avail;
      end
      if (active) begin
        frame_active <= !beat_eof;
        remaining <= remaining_after;
        next_planned <= planned_after;
        next_single <= (planned_after == 9'd1);
        next_length <= 11'(planned_after) * 11'd5;
        if (beat_eol) begin
          beat_index <= '0;
          line <= line_now + 13'd1;
        end else begin
          beat_index <= index_now + 12'd1;
          line <= line_now;
        end
      end else if (is_abort) begin
        frame_active <= 1'b0;
      end
      if (active && beat_sof) begin
        dropping <= no_slot;
      end else if (no_slot) begin
        dropping <= 1'b1;
      end
      if (commit_next.valid) begin
        frame_first <= 1'b0;
      end else if (place && beat_sof) begin
        frame_first <= 1'b1;
      end else if (active && beat_sof) begin
        frame_first <= 1'b0;
      end
    end
  end

  // Hold a packet that closed inside a line until the next bus word. A beat
  // of the frame releases it as it is, and an abort token releases it with
  // the marker, because a cut at a packet boundary leaves no open packet to
  // carry it. A packet that closed with its line goes at once, so that a
  // pause of the source after the line does not delay it.
  assign held_release = commit_stage1.valid && (commit_stage1.last || beat_valid || held_line_end);
  assign cut_marker = is_abort && (beat_parity == commit_stage1.parity);

  // Mark the frame's newest packet when a cut finds no packet open or held.
  // That is the line's last packet, already past the hold: in the second
  // commit stage it is marked here, further on by the packet buffer. An
  // active frame of the token's parity is a raw frame, so the mode is not
  // read again.
  assign late_cut = is_abort && frame_active && !dropping && !packet_open
                    && !commit_stage1.valid && (beat_parity == packet_parity);
  assign cut_mark = late_cut && !commit_stage2.valid;

  // Commit after the SRAM write (edge 6)
  always_ff @(posedge clk) begin
    if (commit_next.valid || held_release) begin
      commit_stage1 <= commit_next;
      held_line_end <= beat_eol;
    end
    commit_stage2 <= commit_stage1;
    commit_stage2.valid <= held_release;
    commit_stage2.last <= commit_stage1.last || cut_marker;
    commit_stage2.bytes <= commit_stage1.bytes + 11'd8;
    commit <= commit_stage2;
    commit.last <= commit_stage2.last || late_cut;
    if (rst) begin
      commit_stage1.valid <= 1'b0;
      commit_stage2.valid <= 1'b0;
      commit.valid <= 1'b0;
    end
  end

  assign idle = !beat_valid && !packet_open && !commit_stage1.valid && !commit_stage2.valid;

  // Check the bus protocol
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(is_data && beat_sof && packet_open)) else $error("vtx_pgroup_packer: start of frame inside an open packet");
      assert (!(commit_next.valid && commit_stage1.valid && !held_release)) else $error("vtx_pgroup_packer: commit over a held packet");
    end
  end

endmodule
