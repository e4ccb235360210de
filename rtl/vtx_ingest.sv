// Video ingest

module vtx_ingest
  import vtx_pkg::*;
#(
  parameter int STREAM = 0,
  parameter int STREAM_ENCODERS = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_port,

  input  logic [39:0] vid_tdata,
  input  logic [1:0] vid_tuser,
  input  logic vid_tvalid,
  output logic vid_tready,

  input  stream_regs_t regs_cfg,
  input  logic mode_written,
  output frame_cfg_t [1:0] cfg_bank,

  output logic bus_valid,
  input  logic bus_ready,
  output vbus_t bus,

  input  logic idle_in,
  input  logic [1:0] bank_release,
  input  logic [1:0] bank_dropped,
  output logic marker_error,
  output logic cut_short,
  output logic frame_refused
);

  localparam int DEPTH = 3;

  // Ingest register (edge 0), loaded straight from the pins
  logic in_valid;
  logic [39:0] in_data;
  logic [1:0] in_user;
  logic [3:0] in_stamp;
  logic shadow_live;
  logic shadow_start;
  logic shadow_one_beat;
  logic shadow_two_beats;
  logic shadow_one_line;
  logic shadow_two_lines;
  logic [11:0] shadow_line_last;
  logic [12:0] shadow_frame_last_line;

  // Queue behind the bus, a ring of DEPTH entries. An entry flagged
  // abort_first sends an abort token for the previous frame ahead of its own
  // beat.
  vbus_t queue_word [DEPTH];
  logic queue_abort_first [DEPTH];
  logic [1:0] head;
  logic [1:0] head_next;
  logic [1:0] tail;
  vbus_t head_word;
  logic [1:0] count;
  logic [1:0] count_after_pop;
  logic [1:0] count_next;
  logic head_abort_first;
  logic bus_taken;
  logic pop;
  logic bypass;
  logic push;
  logic push_store;
  logic push_store_abort_first;
  vbus_t push_word;
  logic push_abort_first;

  // Frame state
  logic in_frame;
  logic frame_done;
  logic parity;
  logic [11:0] beat_count;
  logic [12:0] line_count;
  logic [1:0] dest;
  logic last_in_line;
  logic last_in_frame;
  logic [11:0] line_last;
  logic [12:0] frame_last_line;
  logic restart_pending;
  logic [3:0] stamp;

  // Beat in the ingest register
  logic sof_in;
  logic eol_in;
  logic live_on;
  logic start_allowed;
  logic start_frame;
  logic early_sof;
  logic frame_beat;
  logic junk_beat;
  logic parity_after;
  logic bank_load;

  // Outcomes of a start of frame
  logic sof_eol;
  logic sof_eof;
  logic [11:0] sof_beat_count;
  logic [12:0] sof_line_count;
  logic [1:0] sof_dest;
  logic sof_last_in_line;
  logic sof_last_in_frame;

  // Outcomes of a beat inside the frame
  logic [11:0] mid_beat_count;
  logic [12:0] mid_line_count;
  logic [1:0] mid_dest;
  logic mid_last_in_line;
  logic mid_last_in_frame;

  logic in_frame_next;
  logic last_in_frame_next;
  logic restart_next;

  // Beat on the pins, for the next tready only
  logic accept;
  logic live_mode;
  logic start_if_sof;
  logic cut_if_sof;
  logic pins_start;
  logic waiting_if_idle;
  logic waiting_if_sof;
  logic waiting_if_beat;
  logic drained_if_idle;
  logic sent_last;
  logic ready_if_idle;
  logic ready_if_sof;
  logic ready_if_beat;
  logic ready;
  logic ready_next;

  // Settings snapshot for the bank load one edge after acceptance
  stream_regs_t regs_snapshot;
  frame_cfg_t [1:0] bank_held;
  logic [1:0] load_pending;
  logic restart_snapshot;

  // Banks kept for the shaper, and a restart lost with a frame dropped whole
  logic [1:0] bank_busy;
  logic bank_free;
  logic restart_owed;
  logic restart_owe;
  logic [1:0] restart_lost;
  logic [1:0] restart_passed;

  // Capture the pins
  assign accept = vid_tvalid && ready;

  always_ff @(posedge clk) begin
    in_data <= vid_tdata;
    in_user <= vid_tuser;
    in_stamp <= stamp;
    // Drop a start of frame taken in the cycle in which a MODE write lands,
    // because tready let it in before the drain could be seen to be needed
    shadow_live <= ((regs_cfg.mode == MODE_RAW) || (regs_cfg.mode == MODE_CODED)) && !mode_written;
    shadow_start <= ((regs_cfg.mode == MODE_RAW) || (regs_cfg.mode == MODE_CODED)) && !mode_written && bank_free;
    shadow_one_beat <= (regs_cfg.width[12:1] == 12'd1);
    shadow_two_beats <= (regs_cfg.width[12:1] == 12'd2);
    shadow_one_line <= (regs_cfg.height == 13'd1);
    shadow_two_lines <= (regs_cfg.height == 13'd2);
    shadow_line_last <= regs_cfg.width[12:1] - 12'd1;
    shadow_frame_last_line <= regs_cfg.height - 13'd1;
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // Classify the captured beat against the settings at its accepting edge
  assign sof_in = in_user[0];
  assign eol_in = in_user[1];
  assign live_on = shadow_live;

  assign start_allowed = shadow_start && !(in_frame && restart_pending);
  assign start_frame = in_valid && sof_in && start_allowed;
  assign early_sof = in_valid && sof_in && in_frame;
  assign frame_beat = in_valid && !sof_in && in_frame;
  assign junk_beat = in_valid && !sof_in && !in_frame && frame_done && live_on;

  // Prepare the counts after a start of frame
  assign sof_eol = shadow_one_beat;
  assign sof_eof = shadow_one_beat && shadow_one_line;
  assign sof_beat_count = sof_eol ? 12'd0 : 12'd1;
  assign sof_line_count = sof_eol ? 13'd1 : 13'd0;
  assign sof_dest = (sof_eol || (STREAM_ENCODERS == 1)) ? 2'd0 : 2'd1;
  assign sof_last_in_line = shadow_one_beat || shadow_two_beats;
  assign sof_last_in_frame = (shadow_one_beat && shadow_two_lines) || (shadow_two_beats && shadow_one_line);

  // Prepare the counts after a beat inside the frame
  always_comb begin
    if (last_in_line) begin
      mid_beat_count = '0;
      mid_line_count = line_count + 13'd1;
      mid_dest = '0;
      mid_last_in_line = (line_last == 12'd0);
      mid_last_in_frame = (line_last == 12'd0) && (line_count + 13'd1 == frame_last_line);
    end else begin
      mid_beat_count = beat_count + 12'd1;
      mid_line_count = line_count;
      mid_dest = (dest == 2'(STREAM_ENCODERS - 1)) ? 2'd0 : dest + 2'd1;
      mid_last_in_line = (beat_count + 12'd1 == line_last);
      mid_last_in_frame = (beat_count + 12'd1 == line_last) && (line_count == frame_last_line);
    end
  end

  always_comb begin
    last_in_frame_next = last_in_frame;
    if (start_frame) begin
      in_frame_next = !sof_eof;
      last_in_frame_next = sof_last_in_frame;
    end else if (frame_beat) begin
      in_frame_next = !last_in_frame;
      last_in_frame_next = mid_last_in_frame;
    end else if (early_sof) begin
      in_frame_next = 1'b0;
    end else begin
      in_frame_next = in_frame;
    end
  end

  assign restart_next = start_frame ? mode_written : (restart_pending || mode_written);

  // Build the word for the bus
  always_comb begin
    push = start_frame || frame_beat || early_sof;
    push_abort_first = early_sof && start_allowed;
    push_word = '0;
    push_word.stamp = in_stamp;
    push_word.data = in_data;
    if (sof_in && start_allowed) begin
      push_word.sof = 1'b1;
      push_word.eol = sof_eol;
      push_word.eof = sof_eof;
      push_word.parity = !parity;
    end else if (sof_in) begin
      push_word.abort = 1'b1;
      push_word.parity = parity;
    end else begin
      push_word.eol = last_in_line;
      push_word.eof = last_in_frame;
      push_word.dest = dest;
      push_word.parity = parity;
    end
  end

  // Drive the bus from a copy of the queue head, or from the ingest register
  // when the queue is empty so that station A loads the beat at edge 1. The
  // copy keeps the entry select off the bus, which runs the length of the
  // strip to station A.
  assign bypass = (count == 2'd0);
  assign bus_valid = !bypass || push;
  assign head_abort_first = bypass ? push_abort_first : queue_abort_first[head];

  // Keep the data of an abort token as it is, because no unit reads it
  always_comb begin
    bus = bypass ? push_word : head_word;
    if (head_abort_first) begin
      bus.sof = 1'b0;
      bus.eol = 1'b0;
      bus.eof = 1'b0;
      bus.abort = 1'b1;
      bus.dest = 2'd0;
      bus.parity = bypass ? parity : !head_word.parity;
    end
  end

  // Keep in the queue what the bus did not take
  assign bus_taken = bus_valid && bus_ready;
  assign pop = !bypass && bus_taken && !queue_abort_first[head];
  assign push_store = push && !(bypass && bus_taken && !push_abort_first);
  assign push_store_abort_first = push_abort_first && !(bypass && bus_taken);
  assign count_after_pop = count - {1'b0, pop};
  assign count_next = count_after_pop + {1'b0, push_store};
  assign head_next = !pop ? head : ((head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      sent_last <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_abort_first[i] <= 1'b0;
      end
    end else begin
      count <= count_next;
      head <= head_next;
      sent_last <= bus_valid;
      if (push_store) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
        queue_abort_first[tail] <= push_store_abort_first;
      end
      if (!bypass && bus_taken && queue_abort_first[head]) begin
        queue_abort_first[head] <= 1'b0;
      end
    end
  end

  // Write the beat into the free entry at the tail whether or not it is
  // kept, so that the late bus handshake selects no data
  always_ff @(posedge clk) begin
    if (push) begin
      queue_word[tail] <= push_word;
    end
  end

  // Follow the entry that is the head after this edge
  always_ff @(posedge clk) begin
    if (push && (tail == head_next)) begin
      head_word <= push_word;
    end else begin
      head_word <= queue_word[head_next];
    end
  end

  // Decide tready for the next cycle. Every beat needs at most one queue
  // entry, and the beat now on the pins is still to be placed. The rule is
  // worked out from registered state for each outcome of the pins (nothing
  // taken, a start of frame taken, another beat taken), and the pins only
  // pick one of the three, so that their late arrival skips the deep part.
  assign live_mode = (regs_cfg.mode == MODE_RAW) || (regs_cfg.mode == MODE_CODED);
  assign start_if_sof = live_mode && !(in_frame_next && restart_next);
  assign pins_start = vid_tuser[0] && start_if_sof && !mode_written && bank_free;

  // Hold tready low for a cycle after a raw start of frame that cuts a frame.
  // Its abort token takes the bus cycle of its beat, which leaves the queue
  // one entry behind. A second cut right behind it would put its own beat a
  // further cycle late, past the raw path's seven edges.
  assign cut_if_sof = in_frame_next && (regs_cfg.mode == MODE_RAW);

  // Hold tready low while a mode change waits for the old frame to drain.
  // The wait starts after the last beat of a frame, so the start-of-frame
  // beat is never taken before the stream is empty. A beat that is discarded
  // adds nothing to drain, so once drained the stream keeps taking beats.
  // idle_in lags the bus by a cycle, so a word sent in the last cycle still
  // counts as in flight. A start of frame taken in the cycle in which a MODE
  // write lands is dropped, so it opens no frame of its own: the next beat,
  // which can be the next start of frame, waits for the drain too.
  assign drained_if_idle = idle_in && (count == 2'd0) && !push && !sent_last;
  assign waiting_if_idle = !in_frame_next && restart_next && live_mode;
  assign waiting_if_sof = (!start_if_sof || (mode_written && !drained_if_idle)) && restart_next && live_mode;
  assign waiting_if_beat = (in_frame_next ? last_in_frame_next : !drained_if_idle) && restart_next && live_mode;

  assign ready_if_idle = (3'(count_next) <= 3'(DEPTH - 1)) && !(waiting_if_idle && !drained_if_idle);
  assign ready_if_sof = (3'(count_next) + 3'd1 <= 3'(DEPTH - 1)) && !waiting_if_sof && !cut_if_sof;
  assign ready_if_beat = (3'(count_next) + 3'd1 <= 3'(DEPTH - 1)) && !waiting_if_beat;

  always_comb begin
    if (!accept) begin
      ready_next = ready_if_idle;
    end else if (vid_tuser[0]) begin
      ready_next = ready_if_sof;
    end else begin
      ready_next = ready_if_beat;
    end
  end

  // Keep the port flop apart from the accept logic so that it can be placed
  // at the pin, because the output budget leaves no room for a long wire.
  // rst_port comes one stage ahead of rst, so tready is already low in the
  // first cycle in which rst is high and no beat is taken into a reset.
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      vid_tready <= 1'b0;
      ready <= 1'b0;
    end else begin
      vid_tready <= ready_next;
      ready <= ready_next;
    end
  end

  // Keep the frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      frame_done <= 1'b0;
      parity <= 1'b1;
      beat_count <= '0;
      line_count <= '0;
      dest <= '0;
      last_in_line <= 1'b0;
      last_in_frame <= 1'b0;
      line_last <= '0;
      frame_last_line <= '0;
      restart_pending <= 1'b0;
      stamp <= '0;
      marker_error <= 1'b0;
      cut_short <= 1'b0;
      frame_refused <= 1'b0;
    end else begin
      stamp <= stamp + 4'd1;
      in_frame <= in_frame_next;
      last_in_frame <= last_in_frame_next;
      restart_pending <= restart_next;

      if (start_frame) begin
        beat_count <= sof_beat_count;
        line_count <= sof_line_count;
        dest <= sof_dest;
        last_in_line <= sof_last_in_line;
        line_last <= shadow_line_last;
        frame_last_line <= shadow_frame_last_line;
        parity <= !parity;
      end else if (frame_beat) begin
        beat_count <= mid_beat_count;
        line_count <= mid_line_count;
        dest <= mid_dest;
        last_in_line <= mid_last_in_line;
      end

      if ((start_frame && sof_eof) || (frame_beat && last_in_frame)) begin
        frame_done <= 1'b1;
      end else if (in_valid && sof_in) begin
        frame_done <= 1'b0;
      end

      marker_error <= (start_frame && (eol_in != sof_eol)) || (frame_beat && (eol_in != last_in_line)) || junk_beat;
      cut_short <= early_sof;
      frame_refused <= in_valid && sof_in && live_on && !shadow_start && !(in_frame && restart_pending);
    end
  end

  // Latch the frame settings by parity at the accepting edge. The
  // start-of-frame decision for the beat on the pins is known one cycle ahead
  // of the ingest register.
  assign parity_after = start_frame ? !parity : parity;
  assign bank_load = accept && pins_start;

  // Snapshot the live settings at every edge and write the bank one edge
  // later from the snapshot. tvalid arrives late at the pins and cannot
  // steer the write enable of both whole banks in the same cycle. The bank
  // output shows the snapshot while the write is pending, so that the bank
  // still reads as written at the accepting edge.
  always_ff @(posedge clk) begin
    regs_snapshot <= regs_cfg;
    restart_snapshot <= restart_next || restart_owed || restart_owe;
    if (rst) begin
      load_pending <= '0;
    end else begin
      load_pending[0] <= bank_load && parity_after;
      load_pending[1] <= bank_load && !parity_after;
    end
  end

  // Keep a frame's bank until the shaper has read the frame's schedule
  // settings or a packer has dropped the frame whole. A start of frame that
  // would load a bank still kept is refused with the rest of its frame.
  assign bank_free = parity_after ? !bank_busy[0] : !bank_busy[1];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        bank_busy[p] <= 1'b0;
      end else if (load_pending[p]) begin
        bank_busy[p] <= 1'b1;
      end else if (bank_release[p] || bank_dropped[p]) begin
        bank_busy[p] <= 1'b0;
      end
    end
  end

  // Hand the restart of a frame dropped whole to the next frame. That frame
  // holds the other bank once the parity has moved to it or its load is
  // pending, and otherwise the restart waits for the next start of frame.
  // Unlike a MODE write, this holds no beat back.
  assign restart_lost[0] = bank_dropped[0] && bank_held[0].restart;
  assign restart_lost[1] = bank_dropped[1] && bank_held[1].restart;
  assign restart_passed[1] = restart_lost[0] && (parity || load_pending[1]);
  assign restart_passed[0] = restart_lost[1] && (!parity || load_pending[0]);
  assign restart_owe = (restart_lost[0] && !restart_passed[1]) || (restart_lost[1] && !restart_passed[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_owed <= 1'b0;
    end else begin
      restart_owed <= (restart_owed || restart_owe) && !bank_load;
    end
  end

  // Reset only the mode and restart flags, which the clock gates read at any
  // time. The other fields are read only for frames already started.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (load_pending[p]) begin
        bank_held[p].regs <= regs_snapshot;
      end
      if (rst) begin
        bank_held[p].regs.mode <= MODE_OFF;
        bank_held[p].restart <= 1'b0;
      end else if (load_pending[p]) begin
        bank_held[p].restart <= restart_snapshot || restart_passed[p];
      end else if (restart_passed[p]) begin
        bank_held[p].restart <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (load_pending[p]) begin
        cfg_bank[p].regs = regs_snapshot;
        cfg_bank[p].restart = restart_snapshot;
      end else begin
        cfg_bank[p] = bank_held[p];
      end
    end
  end

  // Check the queue bound
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_store && (count_after_pop == 2'(DEPTH)))) else $error("vtx_ingest %0d: queue overrun", STREAM);
    end
  end

  // Check that no beat is taken while the ingest is in reset
  port_reset_check: assert property (@(posedge clk) (rst === 1'b1) |-> (vid_tready === 1'b0))
    else $error("vtx_ingest: tready high while the ingest is in reset");

endmodule
