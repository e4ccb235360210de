// Elblag-VTX testbench runs

  // ---------------------------------------------------------------------------------------------
  // cases from the reference model

  logic [47:0] reg_mem [REG_DEPTH];
  logic [41:0] vid_mem [VID_DEPTH];
  logic [7:0] exp_mem [EXP_DEPTH];
  logic [15:0] len_mem [LEN_DEPTH];
  logic [31:0] meta_mem [16];
  logic [15:0] gap_mem [VID_DEPTH];
  logic [47:0] case_regs [$];
  bit pace_from_case = 1'b0;
  longint ptp_lead_ns = 0;

  task automatic load_case(string name);
    string dir;
    int frame;
    int total;
    dir = {case_root, "/", name, "/"};

    // settings and barriers
    for (int i = 0; i < 16; i++)
      meta_mem[i] = '1;
    $readmemh({dir, "meta.hex"}, meta_mem);
    if (meta_mem[0] === '1) begin
      report_error($sformatf("case %s has no meta.hex", name));
      finish_run();
    end
    if (meta_mem[8] === '1) begin
      report_error($sformatf("case %s has a meta.hex of fewer than nine words, regenerate it", name));
      finish_run();
    end
    if (pace_from_case) begin
      line_cycles = int'(meta_mem[7]);
      blank_lines = int'(meta_mem[8]);
      $display("[tb] case %s: a line every %0d cycles, %0d blank lines between frames", name, line_cycles,
               blank_lines);
    end
    for (int i = 0; i < REG_DEPTH; i++)
      reg_mem[i] = '1;
    $readmemh({dir, "regs.hex"}, reg_mem);
    case_regs.delete();
    for (int i = 0; i < REG_DEPTH && reg_mem[i] !== '1 && !$isunknown(reg_mem[i]); i++)
      case_regs.push_back(reg_mem[i]);

    for (int s = 0; s < STREAMS; s++) begin
      // video beats, numbered by frame
      for (int i = 0; i < VID_DEPTH; i++)
        vid_mem[i] = '1;
      $readmemh({dir, $sformatf("vid%0d.hex", s)}, vid_mem);
      frame = -1;
      for (int i = 0; i < VID_DEPTH && vid_mem[i] !== '1 && !$isunknown(vid_mem[i]); i++) begin
        if (vid_mem[i][40])
          frame++;
        src_beat[s].push_back(vid_mem[i]);
        src_frame[s].push_back(frame < 0 ? 0 : frame);
      end

      // idle cycles after each beat
      if (pauses_from_case) begin
        for (int i = 0; i < VID_DEPTH; i++)
          gap_mem[i] = 'x;
        $readmemh({dir, $sformatf("gap%0d.hex", s)}, gap_mem);
        for (int i = 0; i < src_beat[s].size() && !$isunknown(gap_mem[i]) && gap_mem[i] !== 16'hffff; i++)
          case_pause[s].push_back(int'(gap_mem[i]));
        if (case_pause[s].size() != src_beat[s].size() || gap_mem[src_beat[s].size()] !== 16'hffff) begin
          report_error($sformatf("case %s gap%0d.hex gives %0d pauses for %0d beats", name, s, case_pause[s].size(),
                                 src_beat[s].size()));
          finish_run();
        end
      end

      // expected payloads
      for (int i = 0; i < LEN_DEPTH; i++)
        len_mem[i] = '1;
      $readmemh({dir, $sformatf("exp%0d_len.hex", s)}, len_mem);
      total = 0;
      for (int i = 0; i < LEN_DEPTH && len_mem[i] !== 16'hffff && !$isunknown(len_mem[i]); i++) begin
        exp_start[s].push_back(total);
        exp_len[s].push_back(int'(len_mem[i]));
        total += int'(len_mem[i]);
      end
      if (total > EXP_DEPTH) begin
        report_error($sformatf("case %s stream %0d expects %0d payload bytes, more than the bench holds", name, s, total));
        finish_run();
      end
      if (total > 0) begin
        for (int i = 0; i < total; i++)
          exp_mem[i] = 'x;
        $readmemh({dir, $sformatf("exp%0d.hex", s)}, exp_mem);
        for (int i = 0; i < total; i++) begin
          if ($isunknown(exp_mem[i])) begin
            report_error($sformatf("case %s exp%0d.hex ends after %0d of %0d bytes", name, s, i, total));
            finish_run();
          end
          exp_bytes[s].push_back(exp_mem[i]);
        end
      end
      if (meta_mem[2 + s] != exp_len[s].size())
        report_error($sformatf("case %s stream %0d: meta.hex gives %0d packets, exp%0d_len.hex %0d", name, s,
                               meta_mem[2 + s], s, exp_len[s].size()));
      $display("[tb] case %s stream %0d: %0d beats, %0d packets, %0d payload bytes", name, s, src_beat[s].size(),
               exp_len[s].size(), total);
    end
  endtask

  function automatic int frame_first_beat(int s, int frame);
    for (int i = 0; i < src_frame[s].size(); i++) begin
      if (src_frame[s][i] >= frame)
        return i;
    end
    return src_frame[s].size();
  endfunction

  function automatic int next_barrier(int from);
    for (int i = from; i < case_regs.size(); i++) begin
      if (case_regs[i][47:32] == 16'hfffe)
        return int'(case_regs[i][31:0]);
    end
    return 32'h7fff_ffff;
  endfunction

  // start the PTP timer at the earliest first frame time of the enabled streams
  task automatic start_ptp_at_first_frame_time();
    longint sec;
    longint ns;
    longint best_sec;
    longint best_ns;
    best_sec = -1;
    best_ns = 0;
    for (int s = 0; s < STREAMS; s++) begin
      sec = longint'({sh_stream[s][10][15:0], sh_stream[s][9]});
      ns = longint'(sh_stream[s][8][29:0]);
      if (sh_stream[s][0][1:0] != 0 && (best_sec < 0 || sec < best_sec || (sec == best_sec && ns < best_ns))) begin
        best_sec = sec;
        best_ns = ns;
      end
    end
    // A lead puts every due time in the past, so packets leave as soon as they are complete.
    best_sec += (best_ns + ptp_lead_ns) / 1_000_000_000;
    best_ns = (best_ns + ptp_lead_ns) % 1_000_000_000;
    if (best_sec >= 0) begin
      set_ptp(best_sec, best_ns);
      $display("[tb] PTP time set to %0d s %0d ns", best_sec, best_ns);
    end
    for (int s = 0; s < STREAMS; s++)
      line_release[s] = cyc;
  endtask

  function automatic bit case_tag(int index);
    return case_regs[index][47:32] == 16'hfffe || case_regs[index][47:32] == 16'hfffd;
  endfunction

  // Writes of a beat barrier land once its stream has taken the named beat of the frame
  // The model keeps every slice start 64 beats clear of that beat, so the writes must be done before
  // the stream takes the beat 64 later, or the case expects the wrong budget.
  localparam int LATE_WRITE_GUARD = 64;
  int beat_barriers_done = 0;

  task automatic apply_beat_barrier(inout int index);
    int s;
    int frame;
    int beat;
    int first;
    int line_beats;
    int issued;
    int done;
    longint issued_cyc;
    logic [15:0] addr;
    s = int'(case_regs[index][31:30]);
    frame = int'(case_regs[index][29:24]);
    beat = int'(case_regs[index][23:0]);
    index++;

    // wait for the beat, then write
    first = frame_first_beat(s, frame);
    while (head[s] <= first + beat)
      @(posedge clk);
    issued_cyc = cyc;
    issued = head[s] - first - 1;
    line_beats = int'(frame_geometry[s][12:1]);
    while (index < case_regs.size() && !case_tag(index)) begin
      addr = case_regs[index][47:32];
      $display("[tb] stream %0d budget row %0d: 0x%08h written over 0x%08h", s, (addr - 16'h1000) % 16'h400 / 4,
               case_regs[index][31:0], sh_budget[(addr - 16'h1000) / 16'h400][(addr - 16'h1000) % 16'h400 / 4]);
      reg_write(addr, case_regs[index][31:0]);
      index++;
    end
    done = head[s] - first - 1;

    // report where the stream stood
    $display("[tb] stream %0d frame %0d: writes after beat %0d issued at cycle %0d (beat %0d taken, line %0d beat %0d), done at cycle %0d (beat %0d taken, line %0d beat %0d)",
             s, frame, beat, issued_cyc, issued, issued / line_beats, issued % line_beats, cyc, done,
             done / line_beats, done % line_beats);
    if (done > beat + LATE_WRITE_GUARD)
      report_error($sformatf("stream %0d frame %0d: writes after beat %0d done only with beat %0d taken, guard %0d beats",
                             s, frame, beat, done, LATE_WRITE_GUARD));
    beat_barriers_done++;
  endtask

  // apply the case's writes, holding video at each frame barrier until the frames before it are in
  task automatic apply_case_registers();
    int index;
    int frame;
    int first_beat [STREAMS];
    bit waiting;
    index = 0;
    while (index < case_regs.size() && !case_tag(index)) begin
      reg_write(case_regs[index][47:32], case_regs[index][31:0]);
      index++;
    end
    start_ptp_at_first_frame_time();
    $display("[tb] %0d register writes applied, video starts at cycle %0d", index, cyc);
    for (int s = 0; s < STREAMS; s++)
      gate_frame[s] = next_barrier(index);
    while (index < case_regs.size()) begin
      if (case_regs[index][47:32] == 16'hfffd) begin
        apply_beat_barrier(index);
        continue;
      end
      frame = int'(case_regs[index][31:0]);
      index++;
      for (int s = 0; s < STREAMS; s++)
        first_beat[s] = frame_first_beat(s, frame);
      waiting = 1'b1;
      while (waiting) begin
        @(posedge clk);
        waiting = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
          if (head[s] < first_beat[s] || vid_valid[s])
            waiting = 1'b1;
        end
      end
      while (index < case_regs.size() && !case_tag(index)) begin
        reg_write(case_regs[index][47:32], case_regs[index][31:0]);
        index++;
      end
      $display("[tb] barrier before frame %0d passed at cycle %0d", frame, cyc);
      for (int s = 0; s < STREAMS; s++)
        gate_frame[s] = next_barrier(index);
    end
  endtask

  function automatic bit case_packets_done();
    for (int s = 0; s < STREAMS; s++) begin
      if (exp_pos[s] < exp_len[s].size())
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_case(string name, int valid_pct, int ready_pct, bit measure);
    logic [31:0] id;
    logic [31:0] status;
    longint idle_since;
    watchdog_limit = 300000;
    case_run = 1'b1;
    use_mode_list = 1'b1;
    valid_percent = valid_pct;
    ready_percent = ready_pct;
    measure_on = measure;
    load_case(name);
    for (int s = 0; s < STREAMS; s++)
      gate_frame[s] = 0;

    power_on_reset();
    check_id();
    id = id_value;
    if (id[15:8] != meta_mem[0][7:0])
      report_error($sformatf("case %s assumes %0d encoders, ID register gives %0d", name, meta_mem[0], id[15:8]));
    if (measure)
      $display("FIGURE encoders %0d", id[15:8]);

    apply_case_registers();
    while (!sources_idle())
      @(posedge clk);
    $display("[tb] all video accepted at cycle %0d", cyc);

    // wait for the expected packets, or for the port to go quiet
    idle_since = cyc;
    while (!case_packets_done() && cyc - (last_mac_cyc > idle_since ? last_mac_cyc : idle_since) < 20000) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    repeat (200) @(posedge clk);
    $display("[tb] output finished at cycle %0d", cyc);

    for (int s = 0; s < STREAMS; s++) begin
      if (exp_pos[s] != exp_len[s].size())
        report_error($sformatf("stream %0d: %0d of %0d expected packets arrived in canonical order", s, exp_pos[s],
                               exp_len[s].size()));
      if (pend_count[s] != 0)
        report_error($sformatf("stream %0d: %0d frames never closed by an RTP marker", s, pend_count[s]));
      if (frames[s].size() != mode_list[s].size())
        report_error($sformatf("stream %0d: %0d frames sent, %0d frames offered in raw or compressed mode", s,
                               frames[s].size(), mode_list[s].size()));
      $display("[tb] stream %0d: %0d packets, %0d frames", s, packets_seen[s], frames[s].size());

      // slices of one stream taking turns on the link
      if (interleave_min[s] > 0 || interleaved[s] > 0)
        $display("[tb] stream %0d: %0d packets sent while another slice of the frame was open", s, interleaved[s]);
      if (interleaved[s] < interleave_min[s])
        report_error($sformatf("stream %0d: %0d packets interleaved with another open slice, the run needs %0d", s,
                               interleaved[s], interleave_min[s]));

      // the wait after a cut
      if (cut_wait_on[s])
        report_error($sformatf("stream %0d: no beat taken after the start of frame that cut a compressed frame, tready low for %0d cycles",
                               s, cut_wait_low[s]));
    end

    if (check_schedule_margin) begin
      for (int s = 0; s < STREAMS; s++)
        $display("[tb] stream %0d: latest packet left %0d ns after its due time, margin %0d ns", s, latest_ns[s],
                 SCHEDULE_MARGIN_NS);
      if (margin_checked == 0)
        report_error("no packet was checked against the schedule margin");
    end
    if (pauses_on)
      $display("[tb] pauses of %0d to %0d cycles on streams 0 to 3: %0d %0d %0d %0d", pause_min, pause_max,
               pauses_taken[0], pauses_taken[1], pauses_taken[2], pauses_taken[3]);

    reg_read(16'h0004, status);
    $display("[tb] IRQ_STATUS 0x%08h", status);
    if (status[3:0] != 0)
      report_error($sformatf("packet buffer overflow on streams 0x%h, the case outruns the link", status[3:0]));
    if (status[11:8] != meta_mem[6][3:0])
      report_error($sformatf("cut-short bits 0x%h in IRQ_STATUS, the case cuts frames on streams 0x%h", status[11:8],
                             meta_mem[6][3:0]));

    if (measure) begin
      if (window_start_cyc < 0 || window_end_cyc <= window_start_cyc)
        report_error("throughput window never opened");
      else
        $display("FIGURE compressed_pixels_per_kcycle %0d",
                 2 * (window_end_beats - window_start_beats) * 1000 / (window_end_cyc - window_start_cyc));
    end
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // settings written around a start of frame

  task automatic run_settings();
    int width;
    int lines [STREAMS];
    int pgroups [STREAMS];
    int mode_on [STREAMS];
    int qinit [STREAMS];
    int write_cycles;
    int positions;
    int old_lines;
    int old_pgroups;
    int old_on;
    int pattern;
    int distinct;
    logic [15:0] addr;
    logic [31:0] value;
    watchdog_limit = 200000;
    width = 8;

    power_on_reset();
    check_id();
    for (int s = 0; s < STREAMS; s++) begin
      program_template(s);
      lines[s] = 3;
      pgroups[s] = 4;
      mode_on[s] = 1;
      qinit[s] = 0;
      program_raw(s, width, lines[s], pgroups[s]);
    end

    // length of one write in clk cycles
    reg_write(stream_addr(0, 16'h10), 32'h0);
    write_cycles = int'(cyc - apb_setup_cyc);
    positions = write_cycles + 4;
    $display("[tb] a register write takes %0d clk cycles, sweeping %0d positions", write_cycles, positions);

    for (int d = 0; d < positions; d++) begin
      for (int s = 0; s < STREAMS; s++) begin
        while (!source_done(s))
          @(posedge clk);
        old_lines = lines[s];
        old_pgroups = pgroups[s];
        old_on = mode_on[s];
        case (s)
          0: begin
            lines[s] = lines[s] == 3 ? 2 : 3;
            addr = stream_addr(s, 16'h04);
            value = {3'b000, 13'(lines[s]), 3'b000, 13'(width)};
          end
          1: begin
            pgroups[s] = pgroups[s] == 4 ? 2 : 4;
            addr = stream_addr(s, 16'h0c);
            value = 32'(pgroups[s]);
          end
          2: begin
            qinit[s] = (qinit[s] + 3) % 10;
            addr = stream_addr(s, 16'h08);
            value = {12'h000, 4'(qinit[s]), 4'h9, 4'h0, 8'h02};
          end
          default: begin
            mode_on[s] = 1 - mode_on[s];
            addr = stream_addr(s, 16'h00);
            value = mode_on[s] ? 32'(MODE_RAW) : 32'(MODE_OFF);
          end
        endcase

        // the frame whose start of frame meets the write
        pattern = next_src_frame[s];
        add_spec(s, pattern, width, old_lines, old_pgroups, old_on != 0, lines[s], pgroups[s], mode_on[s] != 0,
                 1'b0, 0, 1'b0);
        sof_release[s] = 64'h7fff_ffff_ffff_ffff;
        queue_frame(s, pattern, width, 3);
        fork
          reg_write(addr, value);
          begin
            @(apb_setup_event);
            sof_release[s] = apb_setup_cyc + d;
          end
        join
      end

      // Let the link drain between positions, because four streams of small packets outrun it.
      wait_drained(20);
      for (int s = 0; s < STREAMS; s++)
        sof_release[s] = 0;
      if (d % 8 == 7)
        $display("[tb] position %0d of %0d at cycle %0d", d + 1, positions, cyc);
    end

    // a later frame must see the last value
    for (int s = 0; s < STREAMS; s++) begin
      pattern = next_src_frame[s];
      add_spec(s, pattern, width, lines[s], pgroups[s], mode_on[s] != 0, lines[s], pgroups[s], mode_on[s] != 0,
               1'b0, 0, 1'b0);
      queue_frame(s, pattern, width, 3);
    end
    wait_drained(500);

    for (int s = 0; s < STREAMS; s++) begin
      int seen [3];
      judge_stream(s);
      seen = '{0, 0, 0};
      for (int j = 0; j + 1 < spec_outcome[s].size(); j++)
        seen[spec_outcome[s][j]]++;
      distinct = (seen[0] > 0) + (seen[1] > 0) + (seen[2] > 0);
      $display("[tb] stream %0d: %0d frames, sweep frames absent %0d, old %0d, new %0d", s, frames[s].size(),
               seen[0], seen[1], seen[2]);
      if (s != 2 && distinct < 2)
        report_error($sformatf("stream %0d: the sweep never crossed the write, every frame had one outcome", s));
    end
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // packet buffer overflow

  // Drops of a raw frame after the overflow, against the slot rule
  // A packet takes a slot when its first beat reaches the packer, and the transmit unit frees the
  // slot once it has read the packet, at the latest with the packet's last MAC beat. The ports
  // bound the slots in use from above but do not fix when each one is freed, and the model has
  // no pace for the link. A frame may therefore lose packets only from one whose first beat was
  // taken while eight packets of the stream could still hold slots, and it then loses the rest.
  localparam int SLOTS = 8;
  localparam int SLOT_FREE_CYCLES = 4;

  function automatic int raw_packet_beat(int s, int pattern, int width, int pgroups, int index);
    int beats;
    int per_line;
    beats = width / 2;
    per_line = (beats + pgroups - 1) / pgroups;
    return frame_first_beat(s, pattern) + index / per_line * beats + index % per_line * pgroups;
  endfunction

  function automatic int check_overflow_drops(int s, int first_spec, int width, int lines, int pgroups);
    int total;
    int delivered;
    int busy;
    int k;
    int p;
    int start;
    int lost_beat;
    int drops;
    longint lost_cycle;
    longint started [$];
    longint freed [$];
    frame_spec_t spec;
    total = lines * ((width / 2 + pgroups - 1) / pgroups);
    drops = 0;

    // slot of every packet sent, from its first beat taken to its last MAC beat
    for (int j = first_spec; j < spec_frame[s].size(); j++) begin
      k = spec_frame[s][j];
      if (k < 0)
        continue;
      for (int i = 0; i < frames[s][k].count; i++) begin
        p = canon[s][frames[s][k].first + i];
        start = raw_packet_beat(s, specs[s][j].pattern, width, pgroups,
                                payload_word(p, 4) * ((width / 2 + pgroups - 1) / pgroups) +
                                payload_word(p, 6) / 2 / pgroups);
        started.push_back(take_cycle[s][start]);
        freed.push_back(pkts[p].last_cycle + SLOT_FREE_CYCLES);
        if (pkts[p].length != PAYLOAD_HEADER_BYTES + 5 * pgroups)
          report_error($sformatf("%s: %0d payload bytes in a frame cut by an overflow, only whole packets are sent",
                                 packet_name(p), pkts[p].length));
      end
    end

    // the first packet lost in each frame
    for (int j = first_spec; j < specs[s].size(); j++) begin
      spec = specs[s][j];
      if (j >= spec_frame[s].size()) begin
        report_error($sformatf("stream %0d frame %0d (pattern %0d) was never judged", s, j, spec.pattern));
        continue;
      end
      delivered = spec_frame[s][j] < 0 ? 0 : frames[s][spec_frame[s][j]].count;
      if (delivered >= total)
        continue;
      drops++;
      lost_beat = raw_packet_beat(s, spec.pattern, width, pgroups, delivered);
      if (!take_cycle[s].exists(lost_beat)) begin
        report_error($sformatf("stream %0d frame %0d: beat %0d of its packet %0d was never taken", s, j, lost_beat,
                               delivered));
        continue;
      end
      lost_cycle = take_cycle[s][lost_beat];
      busy = 0;
      foreach (started[i]) begin
        if (started[i] < lost_cycle && freed[i] >= lost_cycle)
          busy++;
      end
      $display("[tb] stream %0d frame %0d (pattern %0d): %0d of %0d packets sent, packet %0d began at cycle %0d while %0d packets could hold the %0d slots",
               s, j, spec.pattern, delivered, total, delivered, lost_cycle, busy, SLOTS);
      if (busy < SLOTS)
        report_error($sformatf("stream %0d frame %0d (pattern %0d) lost packets %0d to %0d, though packet %0d began at cycle %0d while at most %0d of the %0d slots were in use",
                               s, j, spec.pattern, delivered, total - 1, delivered, lost_cycle, busy, SLOTS));
    end
    return drops;
  endfunction

  task automatic run_overflow();
    logic [31:0] status;
    int tries;
    int pattern;
    int first_spec;
    int drops;
    watchdog_limit = 150000;
    allow_open_frames = 1'b1;
    record_takes = 1'b1;

    power_on_reset();
    check_id();
    program_template(0);
    reg_write(16'h0008, 32'h0000_0001);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      report_error("irq high with IRQ_STATUS clear");
    program_raw(0, 16, 10, 4);

    // fill all eight slots
    mac_hold_low = 1'b1;
    pattern = next_src_frame[0];
    add_spec(0, pattern, 16, 10, 4, 1'b1, 10, 4, 1'b1, 1'b1, 8, 1'b0);
    queue_frame(0, pattern, 16, 10);
    while (!sources_idle())
      @(posedge clk);
    repeat (200) @(posedge clk);

    // overflow flag and interrupt
    tries = 0;
    status = '0;
    while (!status[0] && tries < 20) begin
      reg_read(16'h0004, status);
      tries++;
    end
    $display("[tb] IRQ_STATUS 0x%08h after the frame, mac_tvalid %0d", status, mac_tvalid);
    if (status !== 32'h0000_0001)
      report_error($sformatf("IRQ_STATUS 0x%08h after overflow of stream 0, expected 0x00000001", status));
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1)
      report_error("irq low with the overflow bit set and enabled");

    // clear the bit by writing one
    mac_hold_low = 1'b0;
    wait_drained(100);
    reg_write(16'h0004, 32'h0000_0000);
    reg_expect(16'h0004, 32'h0000_0001, "IRQ_STATUS after writing zero");
    reg_write(16'h0004, 32'h0000_0001);
    reg_expect(16'h0004, 32'h0000_0000, "IRQ_STATUS after writing one");
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      report_error("irq still high after IRQ_STATUS was cleared");

    // Throttle the input after the overflow. At 25% valid the source fills its 28-byte packets
    // about as fast as the link sends them, so a frame can overflow again.
    valid_percent = 25;
    first_spec = specs[0].size();
    for (int f = 0; f < 2; f++) begin
      pattern = next_src_frame[0];
      add_spec(0, pattern, 16, 10, 4, 1'b1, 10, 4, 1'b1, 1'b1, 1, 1'b1);
      queue_frame(0, pattern, 16, 10);
    end
    wait_drained(2000);
    while (pend_count[0] > 0)
      flush_frame(0, 1'b0);
    judge_stream(0);
    drops = check_overflow_drops(0, first_spec, 16, 10, 4);
    $display("[tb] stream 0: %0d of 2 frames after the overflow lost packets", drops);
    reg_expect(16'h0004, drops > 0 ? 32'h0000_0001 : 32'h0000_0000, "IRQ_STATUS after the frames that follow the overflow");
    reg_write(16'h0004, 32'h0000_0001);

    // Overflow a compressed stream while both halves of a line have packets open, then send a
    // frame that must come out whole from fresh slots.
    fixed_mode[1] = MODE_CODED;
    program_template(1);
    reg_write(16'h1400, {12'd29, 20'd98});
    reg_write(stream_addr(1, 16'h04), {3'b000, 13'd2, 3'b000, 13'd1944});
    reg_write(stream_addr(1, 16'h08), {12'h000, 4'd2, 4'd9, 4'd0, 8'd2});
    reg_write(stream_addr(1, 16'h0c), {5'b00000, 11'd16, 16'h0000});
    reg_write(stream_addr(1, 16'h00), 32'(MODE_CODED));
    mac_hold_low = 1'b1;
    valid_percent = 100;
    queue_frame(1, next_src_frame[1], 1944, 2);
    while (!sources_idle())
      @(posedge clk);
    repeat (400) @(posedge clk);
    reg_expect(16'h0004, 32'h0000_0002, "IRQ_STATUS after overflow of compressed stream 1");
    mac_hold_low = 1'b0;
    wait_drained(500);
    queue_frame(1, next_src_frame[1], 1944, 2);
    wait_drained(1000);
    $display("[tb] stream 1: %0d compressed frames, %0d packets after its overflow", frames[1].size(), packets_seen[1]);
    if (frames[1].size() != 2)
      report_error($sformatf("stream 1: %0d compressed frames, expected the cut one and a whole one", frames[1].size()));
    else if (frames[1][1].count != 14)
      report_error($sformatf("stream 1: %0d packets in the frame after the overflow, expected 14", frames[1][1].count));
    else
      check_slice_budgets(1, 1);
    reg_write(16'h0004, 32'h0000_0002);
    reg_expect(16'h0004, 32'h0000_0000, "IRQ_STATUS after clearing the compressed overflow");

    if (frames[0].size() > 0)
      $display("[tb] overflowed frame sent %0d of 20 packets", frames[0][0].count);
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // pacing across a second boundary

  task automatic run_ptp();
    int frame_count;
    watchdog_limit = 100000;
    check_pacing_latency = 1'b1;

    power_on_reset();
    check_id();
    program_template(0);
    reg_write(stream_addr(0, 16'h24), 32'd7);
    reg_write(stream_addr(0, 16'h28), 32'd0);
    reg_write(stream_addr(0, 16'h20), 32'd999_996_500);
    reg_write(stream_addr(0, 16'h10), 32'd3700);
    reg_write(stream_addr(0, 16'h14), 32'h0000_8000);
    reg_write(stream_addr(0, 16'h1c), 32'd1000);
    reg_write(stream_addr(0, 16'h18), 32'd400 * 256 + 77);
    set_ptp(7, 999_996_000);
    program_raw(0, 16, 4, 4);
    $display("[tb] PTP time 7 s %0d ns at cycle %0d", ptp_sub_ps / 1000, cyc);

    // a new frame only once the last one has left, so slots never run short
    frame_count = 3;
    for (int n = 0; n < frame_count; n++) begin
      send_raw_frame(0, 16, 4, 4);
      while (packets_seen[0] < 8 * (n + 1))
        @(posedge clk);
      $display("[tb] frame %0d sent by PTP time %0d s %0d ns", n, ptp_sec, ptp_sub_ps / 1000);
    end
    wait_drained(500);

    judge_stream(0);
    if (pacing_checked < 8)
      report_error($sformatf("only %0d packets were checked against their due time on an idle link", pacing_checked));
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // four paced streams with fractional frame periods

  task automatic run_pacing();
    int frame_ns [STREAMS];
    int frame_frac [STREAMS];
    int start_ns [STREAMS];
    longint boundary_ns;
    watchdog_limit = 100000;
    check_pacing_latency = 1'b1;

    // Place F(3) of streams 0 and 2 exactly on a 90 kHz tick, so a frame time that loses the
    // carry from its fraction falls one tick short and shows in the RTP timestamp. F(3) of
    // streams 1 and 3 lies 1 ns before the tick, so a frame time that gains a carry, such as
    // one that takes another stream's fraction, shows one tick late.
    boundary_ns = 500_000_000;
    frame_ns = '{3699, 3700, 3700, 3699};
    frame_frac = '{32'hffff, 32'h8000, 32'hc000, 32'hffff};
    for (int s = 0; s < STREAMS; s++)
      start_ns[s] = int'(boundary_ns - 3 * frame_ns[s] - (3 * frame_frac[s]) / 65536) - s % 2;

    power_on_reset();
    check_id();

    // program timing of every stream
    for (int s = 0; s < STREAMS; s++) begin
      program_template(s);
      reg_write(stream_addr(s, 16'h24), 32'd7);
      reg_write(stream_addr(s, 16'h28), 32'd0);
      reg_write(stream_addr(s, 16'h20), 32'(start_ns[s]));
      reg_write(stream_addr(s, 16'h10), 32'(frame_ns[s]));
      reg_write(stream_addr(s, 16'h14), 32'(frame_frac[s]));
      reg_write(stream_addr(s, 16'h1c), 32'(1000 + 150 * s));
      reg_write(stream_addr(s, 16'h18), 32'd400 * 256 + 77);
      $display("[tb] stream %0d: F(0) at 7 s %0d ns, period %0d ns + %0d/65536", s, start_ns[s], frame_ns[s],
               frame_frac[s]);
    end
    set_ptp(7, start_ns[0] - 1500);
    for (int s = 0; s < STREAMS; s++)
      program_raw(s, 16, 4, 4);

    // send each frame once the last one has left
    for (int n = 0; n < 5; n++) begin
      for (int s = 0; s < STREAMS; s++)
        send_raw_frame(s, 16, 4, 4);
      for (int s = 0; s < STREAMS; s++) begin
        while (packets_seen[s] < 8 * (n + 1))
          @(posedge clk);
      end
      $display("[tb] frame %0d of every stream sent by PTP time 7 s %0d ns", n, ptp_sub_ps / 1000);
    end
    wait_drained(500);

    for (int s = 0; s < STREAMS; s++) begin
      judge_stream(s);
      $display("[tb] stream %0d: %0d packets, %0d frames", s, packets_seen[s], frames[s].size());
    end
    if (pacing_checked < 32)
      report_error($sformatf("only %0d packets were checked against their due time on an idle link", pacing_checked));
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // core reset in mid-traffic

  task automatic start_core_traffic(int frames_per_stream, bit must_arrive);
    int pattern;
    for (int s = 0; s < STREAMS; s++) begin
      for (int f = 0; f < frames_per_stream; f++) begin
        pattern = next_src_frame[s];
        add_spec(s, pattern, 32, 4, 16, 1'b1, 4, 16, 1'b1, !must_arrive, 0, !must_arrive);
        queue_frame(s, pattern, 32, 4);
      end
    end
  endtask

  task automatic program_core_streams();
    for (int s = 0; s < STREAMS; s++)
      program_template(s);
    for (int s = 0; s < STREAMS; s++)
      program_raw(s, 32, 4, 16);
  endtask

  // wait for a packet in flight on the MAC port and a line in flight on an input
  task automatic wait_mid_packet();
    bit mid_line;
    mid_line = 1'b0;
    while (!(in_packet && mac_tvalid && !mac_tlast && mid_line)) begin
      @(posedge clk);
      mid_line = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (vid_valid[s] && !vid_user[s][0] && !vid_user[s][1])
          mid_line = 1'b1;
      end
    end
  endtask

  task automatic after_core_reset();
    logic [31:0] id;
    bit slverr;
    bit served;

    // an access in the first pclk cycle after the reset
    apb_access(1'b0, 16'h0000, '0, id, slverr, served);
    if (!served || slverr || id !== id_value)
      report_error($sformatf("first APB read after rst_n: served %0d PSLVERR %0d data 0x%08h", served, slverr, id));

    for (int s = 0; s < STREAMS; s++)
      flush_request[s] = 1'b1;
    @(posedge clk);
    @(posedge clk);
    abandon_open_frames();
    shadow_reset();
    for (int s = 0; s < STREAMS; s++) begin
      next_sequence[s] = 0;
      epoch_frame[s] = 0;
      prev_frame_first_cyc[s] = -1;
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] rdata;
    bit slverr;
    bit served;
    longint assert_cyc;
    watchdog_limit = 200000;
    wait_state_check = 1'b0;
    allow_open_frames = 1'b1;

    power_on_reset();
    check_id();
    program_core_streams();

    // short reset in mid-packet and mid-line
    valid_percent = 30;
    start_core_traffic(3, 1'b0);
    while (packets_seen[0] + packets_seen[1] + packets_seen[2] + packets_seen[3] < 6)
      @(posedge clk);
    wait_mid_packet();
    #(0.37 * period_ns) rst_n = 1'b0;
    assert_cyc = cyc;
    $display("[tb] rst_n asserted at cycle %0d inside a packet of %0d bytes", cyc, mac_bytes.size());
    #(16 * period_ns) rst_n = 1'b1;
    $display("[tb] rst_n released at cycle %0d", cyc);
    after_core_reset();
    program_core_streams();
    start_core_traffic(2, 1'b1);
    wait_drained(1000);

    // long reset with APB accesses inside it
    start_core_traffic(3, 1'b0);
    while (packets_seen[0] + packets_seen[1] + packets_seen[2] + packets_seen[3] < 6)
      @(posedge clk);
    wait_mid_packet();
    #(0.61 * period_ns) rst_n = 1'b0;
    $display("[tb] rst_n asserted at cycle %0d for APB accesses", cyc);
    repeat (RESET_PORT_BOUND + 4) @(posedge clk);
    apb_access(1'b0, 16'h0000, '0, rdata, slverr, served);
    if (!served || !slverr || rdata !== 32'h0)
      report_error($sformatf("APB read during core reset: served %0d PSLVERR %0d data 0x%08h", served, slverr, rdata));
    apb_access(1'b1, stream_addr(0, 16'h10), 32'h1234_5678, rdata, slverr, served);
    if (!served || !slverr)
      report_error($sformatf("APB write during core reset: served %0d PSLVERR %0d", served, slverr));
    if (rst_n !== 1'b0)
      report_error("core reset ended before the APB accesses inside it");
    @(posedge clk);
    #(0.23 * period_ns) rst_n = 1'b1;
    $display("[tb] rst_n released at cycle %0d", cyc);
    after_core_reset();
    reg_expect(stream_addr(0, 16'h10), 32'h0, "FRAME_NS after a write during core reset");
    program_core_streams();
    start_core_traffic(2, 1'b1);
    wait_drained(1000);

    for (int s = 0; s < STREAMS; s++) begin
      judge_stream(s);
      $display("[tb] stream %0d: %0d packets, %0d frames", s, packets_seen[s], frames[s].size());
    end
    if (port_errors_in_reset == 0)
      $display("[tb] ports stayed closed in every cycle of both resets");
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets placed in each cycle of an APB access

  int apb_outcomes [4];

  task automatic one_reset_case(int kind, bit write, int position);
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] readback;
    bit slverr;
    bit served;
    bit core;
    bit bus;
    target = stream_addr(0, 16'h10);
    core = kind != 1;
    bus = kind != 0;
    old_value = sh_stream[0][4];
    new_value = $urandom();
    if (new_value == old_value || new_value == 0)
      new_value = ~old_value | 32'h1;

    fork
      apb_access(write, write ? target : 16'h0000, new_value, rdata, slverr, served);
      begin
        @(apb_setup_event);
        if (kind == 1)
          repeat (position) @(posedge pclk);
        else
          repeat (position) @(posedge clk);
        #($urandom_range(90) / 100.0 * period_ns);
        if (bus) begin
          prst_n = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        if (core)
          rst_n = 1'b0;
        fork
          if (core) begin
            #(16 * period_ns);
            rst_n = 1'b1;
          end
          if (bus) begin
            #40.0;
            prst_n = 1'b1;
          end
        join
      end
    join

    // outcome of the access that met the reset
    if (served) begin
      if (!write && !((rdata === id_value && !slverr) || (rdata === 32'h0 && slverr)))
        report_error($sformatf("reset kind %0d at %0d: read returned 0x%08h with PSLVERR %0d", kind, position,
                               rdata, slverr));
      apb_outcomes[slverr ? 1 : 0]++;
    end else begin
      apb_outcomes[2]++;
    end

    // the access in the first cycle after the reset
    if (write) begin
      reg_read(target, readback);
      if (!(readback === new_value || readback === (core ? 32'h0 : old_value)))
        report_error($sformatf("reset kind %0d at %0d: register holds 0x%08h after writing 0x%08h over 0x%08h",
                               kind, position, readback, new_value, old_value));
      if (readback === new_value)
        apb_outcomes[3]++;
    end else begin
      reg_expect(16'h0000, id_value, $sformatf("first read after reset kind %0d at %0d", kind, position));
    end
    if (core)
      shadow_reset();
    sh_stream[0][4] = write ? readback : sh_stream[0][4];
  endtask

  // an access whose access phase spans the end of prst_n
  task automatic access_across_release(bit write, int lead);
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    bit served;
    apb_abort_on_prst = 1'b0;
    value = $urandom();
    @(posedge pclk);
    #0.5 prst_n = 1'b0;
    fork
      begin
        #40.0;
        prst_n = 1'b1;
      end
      begin
        repeat (3 - lead) @(posedge pclk);
        apb_access(write, write ? stream_addr(0, 16'h10) : 16'h0000, value, rdata, slverr, served);
      end
    join
    apb_abort_on_prst = 1'b1;
    if (!served || slverr || (!write && rdata !== id_value))
      report_error($sformatf("access with %0d cycles of prst_n left: served %0d PSLVERR %0d data 0x%08h", lead,
                             served, slverr, rdata));
    if (write) begin
      shadow_write(stream_addr(0, 16'h10), value);
      reg_expect(stream_addr(0, 16'h10), value, "write served across the end of prst_n");
    end
  endtask

  // A write whose request is still on its way to clk when prst_n falls
  // With no rising clk edge between the request and the fall, the clk side must drop the write.
  // After one such edge it has taken the request and must do the write.
  task automatic write_in_crossing(bit after_sample, realtime lead);
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] readback;
    bit slverr;
    bit served;
    bit sampled;
    longint room_ps;
    realtime request_time;
    realtime fall_time;
    realtime edge_before;
    realtime edge_after;
    string side;
    side = after_sample ? "after" : "before";
    target = stream_addr(0, 16'h1c);
    old_value = sh_stream[0][7];
    new_value = $urandom();
    if (new_value == old_value)
      new_value = ~old_value;

    // wait for a pclk edge two edges ahead of the request edge, with 0.25 to 0.6 ns from the
    // request edge to the next clk edge
    do begin
      @(posedge pclk);
      room_ps = period_ps - (longint'(($realtime + 20.0 - last_rise) * 1000.0) % period_ps);
    end while (room_ps < 250 || room_ps > 600);

    fork
      apb_access(1'b1, target, new_value, rdata, slverr, served);
      begin
        @(apb_setup_event);
        @(posedge pclk);
        request_time = $realtime;
        if (after_sample)
          @(posedge clk) #(lead);
        else
          #(room_ps / 1000.0 - lead);

        // reset the APB side and the master with it
        fall_time = $realtime;
        edge_before = last_rise;
        sampled = last_rise > request_time;
        prst_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        fork
          #40.0 prst_n = 1'b1;
          @(posedge clk) edge_after = $realtime;
        join
      end
    join

    // check the placement, then the register
    if (served || sampled != after_sample)
      report_error($sformatf("write in the crossing misplaced: request %0t, prst_n fell %0t, clk edges %0t and %0t, served %0d",
                             request_time, fall_time, edge_before, edge_after, served));
    reg_read(target, readback);
    $display("[tb] prst_n fell %0.3f ns %s the clk edge after the request: TRO 0x%08h, written 0x%08h over 0x%08h",
             after_sample ? fall_time - edge_before : edge_after - fall_time, side, readback, new_value, old_value);
    if (readback !== (after_sample ? new_value : old_value))
      report_error($sformatf("write caught by prst_n %s the clk edge after its request: TRO 0x%08h, expected 0x%08h",
                             side, readback, after_sample ? new_value : old_value));
    sh_stream[0][7] = readback;
  endtask

  task automatic run_reset_apb();
    int write_cycles;
    int positions;
    watchdog_limit = 250000;
    wait_state_check = 1'b0;

    // random start state: both resets at their minimum length before anything is read
    #($urandom_range(1000) / 100.0);
    fork
      begin
        #(16 * period_ns);
        rst_n = 1'b1;
      end
      begin
        #40.0;
        prst_n = 1'b1;
      end
    join
    shadow_reset();
    repeat (4) @(posedge pclk);
    pready_check_on = 1'b1;
    check_id();
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(stream_addr(s, 16'h10), $urandom());
      reg_write(stream_addr(s, 16'h1c), $urandom());
    end

    reg_write(stream_addr(0, 16'h10), $urandom());
    write_cycles = int'(cyc - apb_setup_cyc);
    $display("[tb] an APB write takes %0d clk cycles", write_cycles);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        positions = kind == 1 ? write_cycles * period_ps / 10000 + 3 : write_cycles + 2;
        apb_outcomes = '{0, 0, 0, 0};
        for (int position = 0; position < positions; position++)
          one_reset_case(kind, write[0], position);
        $display("[tb] %s reset over %0d positions of a %s: %0d served, %0d errors, %0d aborted, %0d writes landed",
                 kind == 0 ? "core" : (kind == 1 ? "APB" : "core and APB"), positions, write ? "write" : "read",
                 apb_outcomes[0], apb_outcomes[1], apb_outcomes[2], apb_outcomes[3]);
      end
    end

    for (int write = 0; write < 2; write++) begin
      for (int lead = 1; lead <= 2; lead++)
        access_across_release(write[0], lead);
    end
    $display("[tb] accesses across the end of prst_n done at cycle %0d", cyc);

    // writes caught by prst_n before and after the clk side samples the request
    write_in_crossing(1'b0, 0.1);
    write_in_crossing(1'b0, 0.2);
    write_in_crossing(1'b1, 0.35);
    $display("[tb] writes in the crossing done at cycle %0d", cyc);
  endtask

  // ---------------------------------------------------------------------------------------------
  // APB transfers back to back, after idle gaps and through wait states

  // answer that a read of addr must give, with every stream off and no traffic since reset
  function automatic bit apb_expected(logic [15:0] addr, output logic [31:0] value);
    int offset;
    value = '0;
    if (addr[1:0] != 2'b00)
      return 1'b1;
    if (addr < 16'h0010) begin
      if (addr == 16'h0000)
        value = id_value;
      else if (addr == 16'h0008)
        value = sh_irq_enable;
      return 1'b0;
    end
    if (addr >= 16'h0100 && addr < 16'h0200) begin
      offset = (addr - 16'h0100) % 16'h40;
      if (offset > 16'h2c)
        return 1'b1;
      if (offset < 16'h2c)
        value = sh_stream[(addr - 16'h0100) / 16'h40][offset / 4];
      return 1'b0;
    end
    if (addr >= 16'h1000 && addr < 16'h2000) begin
      value = sh_budget[(addr - 16'h1000) / 16'h400][((addr - 16'h1000) % 16'h400) / 4];
      return 1'b0;
    end
    if (addr >= 16'h2000 && addr < 16'h2800) begin
      value = sh_template[(addr - 16'h2000) / 32][((addr - 16'h2000) % 32) / 4];
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // one transfer checked against the shadow, with its wait states counted by kind
  int apb_checked = 0;
  int wait_min [2][2] = '{'{99, 99}, '{99, 99}};
  int wait_max [2][2] = '{'{0, 0}, '{0, 0}};

  task automatic checked_access(bit write, logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit expect_error;
    bit slverr;
    bit served;
    bit back_to_back;
    int window;
    expect_error = apb_expected(addr, expected);
    if (write)
      expected = '0;
    back_to_back = apb_gap == 0 && $realtime == apb_end_time;
    window = addr >= 16'h1000 ? 1 : 0;
    apb_access(write, addr, wdata, rdata, slverr, served);
    apb_checked++;
    if (!served || slverr != expect_error || rdata !== expected) begin
      report_error($sformatf("%s 0x%04h%s, transfer %0d: served %0d PSLVERR %0d data 0x%08h, expected PSLVERR %0d data 0x%08h",
                             write ? "write" : "read", addr, back_to_back ? " back to back" : "", apb_checked, served,
                             slverr, rdata, expect_error, expected));
      return;
    end
    if (write && !expect_error)
      shadow_write(addr, wdata);
    if (apb_waited < wait_min[back_to_back][window])
      wait_min[back_to_back][window] = apb_waited;
    if (apb_waited > wait_max[back_to_back][window])
      wait_max[back_to_back][window] = apb_waited;
  endtask

  task automatic run_apb();
    localparam int TRANSFERS = 600;
    logic [15:0] unmapped [10];
    logic [15:0] addr;
    logic [15:0] last_write;
    logic [31:0] value;
    int rows [4];
    int pick;
    int follow;
    int gaps [5];
    watchdog_limit = 200000;
    unmapped = '{16'h0010, 16'h00fc, 16'h0102, 16'h0130, 16'h01f0, 16'h0200, 16'h0ffc, 16'h1002, 16'h2800, 16'hfffc};
    rows = '{0, 1, 128, 255};
    gaps = '{0, 0, 0, 0, 0};

    power_on_reset();
    check_id();

    // write and read of each register back to back
    apb_gap = 0;
    checked_access(1'b1, 16'h0008, $urandom());
    checked_access(1'b0, 16'h0008, '0);
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < 11; i++) begin
        value = i == 0 ? 32'(3 * $urandom_range(1)) : $urandom();
        checked_access(1'b1, stream_addr(s, 4 * i), value);
        checked_access(1'b0, stream_addr(s, 4 * i), '0);
      end
    end

    // budget rows and template entries 2 to 5, so every window word read later is known
    for (int s = 0; s < STREAMS; s++) begin
      foreach (rows[r]) begin
        addr = 16'(16'h1000 + 16'h400 * s + 4 * rows[r]);
        checked_access(1'b1, addr, $urandom());
        checked_access(1'b0, addr, '0);
      end
    end
    for (int entry = 2; entry < 6; entry++) begin
      for (int w = 0; w < 8; w++)
        checked_access(1'b1, 16'(16'h2000 + 32 * entry + 4 * w), $urandom());
      for (int w = 0; w < 8; w++)
        checked_access(1'b0, 16'(16'h2000 + 32 * entry + 4 * w), '0);
    end
    $display("[tb] %0d transfers checked at cycle %0d, %0d back to back", apb_checked, cyc, apb_back_to_back_count);

    // random transfers after 0 to 3 or 7 idle cycles, often a read of the register just written
    last_write = 16'h0008;
    for (int n = 0; n < TRANSFERS; n++) begin
      pick = $urandom_range(9);
      apb_gap = pick < 5 ? 0 : (pick < 7 ? 1 : (pick < 9 ? pick - 5 : 7));
      gaps[apb_gap == 7 ? 4 : apb_gap]++;
      follow = $urandom_range(3);
      if (follow == 0) begin
        checked_access(1'b0, last_write, '0);
        continue;
      end
      pick = $urandom_range(19);
      if (pick < 3)
        addr = 16'(4 * $urandom_range(3));
      else if (pick < 12)
        addr = stream_addr($urandom_range(STREAMS - 1), 4 * $urandom_range(11));
      else if (pick < 15)
        addr = 16'(16'h1000 + 16'h400 * $urandom_range(STREAMS - 1) + 4 * rows[$urandom_range(3)]);
      else if (pick < 18)
        addr = 16'(16'h2000 + 32 * $urandom_range(5, 2) + 4 * $urandom_range(7));
      else
        addr = unmapped[$urandom_range(9)];
      value = $urandom();
      if (addr >= 16'h0100 && addr < 16'h0200 && addr % 16'h40 == 0)
        value = 32'(3 * $urandom_range(1));
      if ($urandom_range(1)) begin
        checked_access(1'b1, addr, value);
        last_write = addr;
      end else begin
        checked_access(1'b0, addr, '0);
      end
    end
    apb_gap = 1;

    // every transfer completed once on the bus
    $display("[tb] %0d random transfers, idle cycles before them: none %0d, 1 %0d, 2 %0d, 3 %0d, 7 %0d", TRANSFERS,
             gaps[0], gaps[1], gaps[2], gaps[3], gaps[4]);
    $display("[tb] wait states: registers %0d to %0d after idle cycles, %0d to %0d back to back; windows %0d to %0d and %0d to %0d",
             wait_min[0][0], wait_max[0][0], wait_min[1][0], wait_max[1][0], wait_min[0][1], wait_max[0][1],
             wait_min[1][1], wait_max[1][1]);
    $display("[tb] %0d transfers served by the master, %0d completed on the bus", apb_served_count, apb_bus_completions);
    if (apb_served_count != apb_bus_completions)
      report_error($sformatf("%0d transfers served but %0d completions on the bus", apb_served_count,
                             apb_bus_completions));
    if (wait_max[1][0] == 0)
      report_error("no register transfer ran back to back");
  endtask

  // ---------------------------------------------------------------------------------------------
  // register map and memory windows

  task automatic reg_mask_check(logic [15:0] addr, logic [31:0] mask, bit pattern_too);
    logic [31:0] value;
    reg_write(addr, 32'hffff_ffff);
    reg_expect(addr, mask, "write mask");
    if (pattern_too) begin
      value = $urandom();
      reg_write(addr, value);
      reg_expect(addr, value & mask, "written value");
    end
    reg_write(addr, 32'h0);
  endtask

  task automatic unmapped_check(logic [15:0] addr);
    logic [31:0] rdata;
    bit slverr;
    bit served;
    apb_access(1'b0, addr, '0, rdata, slverr, served);
    if (!served || !slverr || rdata !== 32'h0)
      report_error($sformatf("read of unmapped 0x%04h: PSLVERR %0d data 0x%08h", addr, slverr, rdata));
    apb_access(1'b1, addr, 32'hffff_ffff, rdata, slverr, served);
    if (!served || !slverr)
      report_error($sformatf("write to unmapped 0x%04h: PSLVERR %0d", addr, slverr));
  endtask

  // a frame with a misplaced end of line, or cut short by the next start of frame
  task automatic queue_faulty_frame(int s, int width, int lines, int beats_sent, bit bad_eol);
    int beats;
    logic [41:0] beat;
    beats = width / 2;
    for (int line = 0; line < lines; line++) begin
      for (int b = 0; b < beats && line * beats + b < beats_sent; b++) begin
        beat[39:0] = beat_pattern(s, next_src_frame[s], line, b);
        beat[40] = line == 0 && b == 0;
        beat[41] = (bad_eol && line == 1) ? (b == beats - 2) : (b == beats - 1);
        src_beat[s].push_back(beat);
        src_frame[s].push_back(next_src_frame[s]);
      end
    end
    next_src_frame[s]++;
  endtask

  task automatic check_window_reads(int rounds);
    logic [31:0] data;
    for (int i = 0; i < rounds; i++) begin
      reg_expect(16'(16'h2000 + 32 * (i % 2) + 4 * (i % 8)), sh_template[i % 2][i % 8], "template read under traffic");
      reg_expect(16'(16'h1400 + 4 * (i % 2)), sh_budget[1][i % 2], "budget read under traffic");
    end
  endtask

  // every slice of a compressed frame fills the budget of its row
  function automatic void check_slice_budgets(int s, int k);
    int sum [SLICE_KEYS];
    int p;
    frame_t fr;
    fr = frames[s][k];
    for (int i = 0; i < SLICE_KEYS; i++)
      sum[i] = 0;
    for (int j = 0; j < fr.count; j++) begin
      p = canon[s][fr.first + j];
      sum[8 * payload_byte(p, 3) + 2 * ((payload_byte(p, 2) >> 2) & 3) + ((payload_byte(p, 2) >> 1) & 1)] +=
        pkts[p].length - PAYLOAD_HEADER_BYTES;
    end
    for (int i = 0; i < SLICE_KEYS; i++) begin
      if (sum[i] != 0 && sum[i] != int'(sh_budget[s][i / 8][19:0]))
        report_error($sformatf("stream %0d frame %0d slice row %0d encoder %0d half %0d: %0d coded bytes, budget %0d",
                               s, k, i / 8, (i / 2) % 4, i % 2, sum[i], sh_budget[s][i / 8][19:0]));
    end
  endfunction

  // MODE written again with its own value halfway through a frame
  task automatic rewrite_mode_mid_frame(int s, int beats);
    while (beats_accepted[s] < beats)
      @(posedge clk);
    reg_write(stream_addr(s, 16'h00), sh_stream[s][0]);
    $display("[tb] stream %0d: MODE rewritten at cycle %0d, %0d beats into the frame", s, cyc, frame_beats[s]);
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] words [8];
    int pattern;
    int first_beats [STREAMS];
    int first_frame [STREAMS];
    logic [15:0] unmapped [10];
    int rows [5];
    watchdog_limit = 200000;
    fixed_mode[1] = MODE_CODED;
    fixed_mode[2] = MODE_CODED;
    fixed_mode[3] = MODE_CODED;
    unmapped = '{16'h0010, 16'h00fc, 16'h0102, 16'h0130, 16'h01fc, 16'h0200, 16'h0ffc, 16'h2800, 16'h3000, 16'hfffc};
    rows = '{0, 1, 77, 254, 255};

    power_on_reset();

    // identity and reset values, with the transfers back to back up to the traffic
    apb_gap = 0;
    check_id();
    reg_expect(16'h0004, 32'h0, "IRQ_STATUS reset value");
    reg_expect(16'h0008, 32'h0, "IRQ_ENABLE reset value");
    reg_expect(16'h000c, 32'h0, "LATENCY reset value");
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < 12; i++)
        reg_expect(stream_addr(s, 4 * i), 32'h0, $sformatf("stream %0d register 0x%02h reset value", s, 4 * i));
    end
    $display("[tb] reset values checked at cycle %0d", cyc);

    // read and write masks
    reg_mask_check(16'h0008, 32'h0000_0fff, 1'b1);
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < 11; i++)
        reg_mask_check(stream_addr(s, 4 * i), stream_reg_mask(i), s == 0);
    end
    $display("[tb] register masks checked at cycle %0d", cyc);

    // read-only registers ignore writes
    reg_write(16'h0000, 32'h0);
    reg_expect(16'h0000, id_value, "ID after a write");
    reg_write(stream_addr(2, 16'h2c), 32'hffff_ffff);
    reg_expect(stream_addr(2, 16'h2c), 32'h0, "SEQ after a write");
    reg_write(16'h0004, 32'hffff_ffff);
    reg_expect(16'h0004, 32'h0, "IRQ_STATUS after writing ones while clear");

    // unmapped addresses
    foreach (unmapped[i])
      unmapped_check(unmapped[i]);
    reg_expect(stream_addr(0, 16'h00), 32'h0, "MODE after writes to unmapped addresses");
    $display("[tb] unmapped addresses checked at cycle %0d", cyc);

    // budget window
    for (int s = 0; s < STREAMS; s++) begin
      foreach (rows[i])
        reg_write(16'(16'h1000 + 16'h400 * s + 4 * rows[i]), $urandom());
    end
    for (int s = 0; s < STREAMS; s++) begin
      foreach (rows[i])
        reg_expect(16'(16'h1000 + 16'h400 * s + 4 * rows[i]), sh_budget[s][rows[i]], "budget window");
    end

    // template staging until word 7
    for (int w = 0; w < 8; w++)
      reg_write(16'(16'h2000 + 32 * 5 + 4 * w), $urandom());
    for (int w = 0; w < 8; w++)
      words[w] = sh_template[5][w];
    for (int w = 0; w < 7; w++)
      reg_write(16'(16'h2000 + 32 * 5 + 4 * w), ~words[w]);
    for (int w = 0; w < 8; w++)
      reg_expect(16'(16'h2000 + 32 * 5 + 4 * w), words[w], "template entry before word 7");
    reg_write(16'(16'h2000 + 32 * 5 + 4 * 7), ~words[7]);
    for (int w = 0; w < 8; w++)
      reg_expect(16'(16'h2000 + 32 * 5 + 4 * w), ~words[w], "template entry after word 7");
    $display("[tb] memory windows checked at cycle %0d, %0d transfers back to back", cyc, apb_back_to_back_count);
    apb_gap = 1;

    // traffic: stream 0 raw, stream 1 compressed
    program_template(0);
    program_template(1);
    reg_write(16'h0008, 32'h0000_0fff);
    reg_write(16'h1400, {12'd640, 20'd40});
    reg_write(16'h1404, {12'd512, 20'd30});
    program_raw(0, 16, 4, 8);
    reg_write(stream_addr(1, 16'h04), {3'b000, 13'd4, 3'b000, 13'd48});
    reg_write(stream_addr(1, 16'h08), {12'h000, 4'd2, 4'd9, 4'd0, 8'd2});
    reg_write(stream_addr(1, 16'h0c), {5'b00000, 11'd64, 16'h0000});
    reg_write(stream_addr(1, 16'h00), 32'(MODE_CODED));
    for (int f = 0; f < 2; f++) begin
      send_raw_frame(0, 16, 4, 8);
      queue_frame(1, next_src_frame[1], 48, 4);
      check_window_reads(6);
      wait_drained(1000);
    end

    // stream 1 slice sizes against their budgets
    if (frames[1].size() != 2)
      report_error($sformatf("stream 1: %0d compressed frames, expected 2", frames[1].size()));
    for (int k = 0; k < frames[1].size(); k++)
      check_slice_budgets(1, k);

    // compressed streams 2 and 3
    program_template(2);
    program_template(3);
    reg_write(16'h1800, {12'd416, 20'd60});
    reg_write(16'h1804, {12'd736, 20'd80});
    reg_write(16'h1c00, {12'd416, 20'd72});
    reg_write(16'h1c04, {12'd736, 20'd96});
    reg_write(stream_addr(2, 16'h04), {3'b000, 13'd4, 3'b000, 13'd48});
    reg_write(stream_addr(2, 16'h08), {12'h000, 4'd3, 4'd9, 4'd0, 8'd2});
    reg_write(stream_addr(2, 16'h0c), {5'b00000, 11'd32, 16'h0000});
    reg_write(stream_addr(2, 16'h00), 32'(MODE_CODED));
    reg_write(stream_addr(3, 16'h04), {3'b000, 13'd4, 3'b000, 13'd72});
    reg_write(stream_addr(3, 16'h08), {12'h000, 4'd3, 4'd9, 4'd0, 8'd2});
    reg_write(stream_addr(3, 16'h0c), {5'b00000, 11'd40, 16'h0000});
    reg_write(stream_addr(3, 16'h00), 32'(MODE_CODED));

    // mode change in mid-frame on every compressed stream, next frame offered back to back
    // The writes are spread over the frames because each APB write takes about 45 clk cycles.
    for (int s = 1; s < STREAMS; s++) begin
      last_beat_pause[s] = 64;
      first_beats[s] = beats_accepted[s];
      first_frame[s] = frames[s].size();
      for (int f = 0; f < 2; f++)
        queue_frame(s, next_src_frame[s], s == 3 ? 72 : 48, 4);
    end
    for (int s = 1; s < STREAMS; s++)
      rewrite_mode_mid_frame(s, first_beats[s] + 20 * s);
    wait_drained(1000);

    // drain wait and slices on each of them
    for (int s = 1; s < STREAMS; s++) begin
      last_beat_pause[s] = 0;
      if (drain_checked[s] == 0)
        report_error($sformatf("stream %0d: no start of frame followed a mode change written in mid-frame", s));
      if (frames[s].size() != first_frame[s] + 2)
        report_error($sformatf("stream %0d: %0d compressed frames around the mode change, expected 2", s,
                               frames[s].size() - first_frame[s]));
      for (int k = first_frame[s]; k < frames[s].size(); k++)
        check_slice_budgets(s, k);
    end

    // sequence counters and latency
    reg_expect(stream_addr(0, 16'h2c), next_sequence[0], "SEQ of stream 0");
    reg_expect(stream_addr(1, 16'h2c), next_sequence[1], "SEQ of stream 1");
    reg_expect(stream_addr(2, 16'h2c), next_sequence[2], "SEQ of stream 2");
    reg_expect(stream_addr(3, 16'h2c), next_sequence[3], "SEQ of stream 3");
    latency_figures();
    reg_write(16'h000c, 32'h0);
    shadow_write(16'h000c, 32'h0);
    reg_expect(16'h000c, 32'h0, "LATENCY after a write");

    // marker error, then a frame cut short
    pattern = next_src_frame[0];
    add_spec(0, pattern, 16, 4, 8, 1'b1, 4, 8, 1'b1, 1'b0, 0, 1'b0);
    queue_faulty_frame(0, 16, 4, 32, 1'b1);
    wait_drained(200);

    // cut the frame inside a packet, so the partial packet carries the marker
    pattern = next_src_frame[0];
    add_spec(0, pattern, 16, 4, 8, 1'b1, 4, 8, 1'b1, 1'b1, 3, 1'b0);
    queue_faulty_frame(0, 16, 4, 19, 1'b0);
    send_raw_frame(0, 16, 4, 8);
    wait_drained(1000);
    reg_read(16'h0004, value);
    if (value !== 32'h0000_0110)
      report_error($sformatf("IRQ_STATUS 0x%08h after a marker error and a cut frame on stream 0, expected 0x00000110",
                             value));
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1)
      report_error("irq low with status bits set and enabled");
    reg_write(16'h0004, 32'h0000_0010);
    reg_expect(16'h0004, 32'h0000_0100, "IRQ_STATUS after clearing the marker error");
    reg_write(16'h0008, 32'h0000_00ff);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      report_error("irq high with its only status bit disabled");
    reg_write(16'h0004, 32'h0000_0100);
    reg_expect(16'h0004, 32'h0, "IRQ_STATUS after clearing the cut frame");
    judge_stream(0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // budget rows rewritten while their slices are coded

  // print the coded bytes and packets of every slice of compressed frame k
  function automatic void report_slices(int s, int k);
    int bytes [SLICE_KEYS];
    int count [SLICE_KEYS];
    int key;
    int p;
    frame_t fr;
    fr = frames[s][k];
    for (int i = 0; i < SLICE_KEYS; i++) begin
      bytes[i] = 0;
      count[i] = 0;
    end
    for (int j = 0; j < fr.count; j++) begin
      p = canon[s][fr.first + j];
      key = 8 * payload_byte(p, 3) + 2 * ((payload_byte(p, 2) >> 2) & 3) + ((payload_byte(p, 2) >> 1) & 1);
      bytes[key] += pkts[p].length - PAYLOAD_HEADER_BYTES;
      count[key]++;
    end
    for (int i = 0; i < SLICE_KEYS; i++) begin
      if (count[i] > 0)
        $display("[tb] stream %0d frame %0d slice row %0d encoder %0d half %0d: %0d coded bytes in %0d packets", s, k,
                 i / 8, (i / 2) % 4, i % 2, bytes[i], count[i]);
    end
  endfunction

  task automatic run_budgetrow();
    run_case("budgetrow", 100, 100, 1'b0);
    if (beat_barriers_done == 0)
      report_error("no budget write was made during a frame");
    for (int k = 0; k < frames[0].size(); k++)
      report_slices(0, k);
  endtask

  // ---------------------------------------------------------------------------------------------
  // raw sources that pause right after a packet closes inside a line

  task automatic run_rawgap();
    int count;
    pauses_from_case = 1'b1;
    run_case("rawgap", 100, 100, 1'b0);

    // report the pauses kept, by place in the line
    for (int s = 0; s < STREAMS; s++)
      $display("[tb] stream %0d: pauses of 1, 2, 3, 4, 5, 6 and more cycles after a packet closed inside a line %0d %0d %0d %0d %0d %0d %0d, %0d at line ends, %0d elsewhere",
               s, pause_kept[s][0][1], pause_kept[s][0][2], pause_kept[s][0][3], pause_kept[s][0][4],
               pause_kept[s][0][5], pause_kept[s][0][6], pause_kept[s][0][7], pause_kept[s][1].sum(),
               pause_kept[s][2].sum());
    if (pause_broken > 0)
      report_error($sformatf("%0d beats were not taken after the pause that the case gives", pause_broken));

    // every length must have been seen after a close
    for (int length = 1; length < 8; length++) begin
      count = 0;
      for (int s = 0; s < STREAMS; s++)
        count += pause_kept[s][0][length];
      if (count == 0)
        report_error($sformatf("no pause of %s cycles right after a packet closed inside a line",
                               length < 7 ? $sformatf("%0d", length) : "more than 6"));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // raw lines at a line rate, the source idle between lines

  localparam int PACED_WIDTH = 1920;
  localparam int PACED_PGROUPS = 290;
  localparam int PACED_LINE_BEATS = PACED_WIDTH / 2;
  localparam int PACED_LINE_PACKETS = (PACED_LINE_BEATS + PACED_PGROUPS - 1) / PACED_PGROUPS;
  localparam int PACED_LINES = 4;
  localparam int PACED_BLANK_LINES = 1;
  localparam int PACED_FRAMES = 2;
  localparam int PACED_CUT_LINES = 2;
  localparam int PACED_LINE_CYCLES = 4400;
  localparam int PACED_FRAME_CYCLES = (PACED_LINES + PACED_BLANK_LINES) * PACED_LINE_CYCLES;
  localparam int PACED_START_NS = 500_000_000;
  localparam longint PACED_START_SEC = 1_700_000_000;

  // One raw stream at this line rate takes 53% of the link, so phase A paces stream 0 alone and
  // phase B gives each of the four streams a line every three line times.
  localparam int SHARED_LINE_CYCLES = 3 * PACED_LINE_CYCLES;

  // Start one line of phase A late, as a source that pauses longer than its blanking does
  localparam int LATE_FRAME = 1;
  localparam int LATE_LINE = 2;
  localparam int LATE_START_CYCLES = 2600;

  // Packing delay in TRO: the raw path limit, one cycle to see that no word follows a line's last
  // beat, and the two cycles from the first frame time to the first beat taken.
  localparam int RAW_PACKING_CYCLES = 10;

  // A packet whose due time has passed must leave within this many cycles of its last beat, not
  // counting cycles in which the MAC port carries other packets.
  localparam int RAW_COMMIT_BOUND = RAW_PATH_LIMIT + 1 + PACING_LATENCY_LIMIT;

  int paced_first [STREAMS][$];
  int paced_lines [STREAMS][$];
  longint commit_max [3];
  int commit_checked = 0;

  function automatic longint frame_cycles(int line_cycles);
    return longint'(PACED_LINES + PACED_BLANK_LINES) * line_cycles;
  endfunction

  // PTP time in nanoseconds that the port will show the given number of cycles from now
  function automatic longint ptp_ahead_ns(longint ahead);
    return ptp_sec * 1_000_000_000 + (ptp_sub_ps + ahead * period_ps) / 1000;
  endfunction

  // Set the shaper as for a compressed stream
  // TRS spreads the frame's packets over its lines, TRO is one TRS and the packing delay, and the
  // frame period counts the blank lines.
  task automatic program_paced_stream(int s, int line_cycles, longint start_sec, longint start_ns);
    longint line_ps;
    longint frame_ps;
    int trs;
    int tro;
    line_ps = longint'(line_cycles) * period_ps;
    frame_ps = longint'(PACED_LINES + PACED_BLANK_LINES) * line_ps;
    trs = int'(256 * PACED_LINES * line_ps / (1000 * PACED_LINES * PACED_LINE_PACKETS));
    tro = (trs + 255) / 256 + int'((RAW_PACKING_CYCLES * period_ps + 999) / 1000);
    reg_write(stream_addr(s, 16'h10), 32'(frame_ps / 1000));
    reg_write(stream_addr(s, 16'h14), 32'((frame_ps % 1000) * 65536 / 1000));
    reg_write(stream_addr(s, 16'h18), 32'(trs));
    reg_write(stream_addr(s, 16'h1c), 32'(tro));
    reg_write(stream_addr(s, 16'h20), 32'(start_ns));
    reg_write(stream_addr(s, 16'h24), start_sec[31:0]);
    reg_write(stream_addr(s, 16'h28), 32'(start_sec[47:32]));
    program_raw(s, PACED_WIDTH, PACED_LINES, PACED_PGROUPS);
    $display("[tb] stream %0d: frame period %0d ns + %0d/65536, TRS %0d/256 ns, TRO %0d ns, first frame time %0d s %0d ns",
             s, sh_stream[s][4], sh_stream[s][5], trs, tro, start_sec, start_ns);
  endtask

  // queue a frame of lines_sent lines, line l offered first_offset + l line times after pace_base_cyc
  task automatic queue_paced_frame(int s, int lines_sent, longint first_offset, int line_cycles);
    int first;
    first = src_beat[s].size();
    add_spec(s, next_src_frame[s], PACED_WIDTH, PACED_LINES, PACED_PGROUPS, 1'b1, PACED_LINES, PACED_PGROUPS, 1'b1,
             lines_sent < PACED_LINES, lines_sent * PACED_LINE_PACKETS, 1'b0);
    queue_faulty_frame(s, PACED_WIDTH, PACED_LINES, lines_sent * PACED_LINE_BEATS, 1'b0);
    for (int line = 0; line < lines_sent; line++)
      beat_offset[s][first + line * PACED_LINE_BEATS] = first_offset + longint'(line) * line_cycles;
    paced_first[s].push_back(first);
    paced_lines[s].push_back(lines_sent);
  endtask

  // offer one line of queued frame k at its own offset after pace_base_cyc
  function automatic void move_line(int s, int k, int line, longint offset);
    beat_offset[s][paced_first[s][k] + line * PACED_LINE_BEATS] = offset;
  endfunction

  // wait until each stream has sent the frames wanted of it, or the port has been quiet for quiet cycles
  task automatic wait_frames_sent(int wanted [STREAMS], int quiet);
    longint idle_since;
    bit sent;
    idle_since = cyc;
    sent = 1'b0;
    while (!sent && cyc - (last_mac_cyc > idle_since ? last_mac_cyc : idle_since) < quiet) begin
      @(posedge clk);
      last_progress_cyc = cyc;
      sent = sources_idle();
      for (int s = 0; s < STREAMS; s++) begin
        if (frames[s].size() < wanted[s] || pend_count[s] > 0)
          sent = 1'b0;
      end
    end
    wait_drained(200);
  endtask

  // source index of the last beat of packet p, which belongs to paced frame k
  function automatic int packet_last_beat(int s, int k, int p);
    return paced_first[s][k] + payload_word(p, 4) * PACED_LINE_BEATS + payload_word(p, 6) / 2 +
           (pkts[p].length - PAYLOAD_HEADER_BYTES) / 5 - 1;
  endfunction

  // Report every packet's last beat at the input, first MAC beat and due time
  // With bound_commit set the due times have passed, so a packet must leave as soon as it is
  // committed and the port is free.
  function automatic void report_paced_frame(int s, int k, int n, string phase, bit bound_commit);
    frame_t fr;
    int p;
    int last;
    int line;
    int pgroups;
    int place;
    longint taken;
    longint wait_cycles;
    longint idle_cycles;
    longint late;
    string where;
    fr = frames[s][k];
    for (int j = 0; j < fr.count; j++) begin
      p = canon[s][fr.first + j];
      line = payload_word(p, 4);
      pgroups = (pkts[p].length - PAYLOAD_HEADER_BYTES) / 5;
      last = packet_last_beat(s, k, p);
      if (!take_cycle[s].exists(last)) begin
        report_error($sformatf("%s: no beat %0d was taken for its last pgroup", packet_name(p), last));
        continue;
      end
      taken = take_cycle[s][last];
      wait_cycles = pkts[p].first_cycle - taken;
      idle_cycles = pkts[p].link_idle_count - take_link_idle[s][last];

      // tell packets inside a line from those at a line end or the frame end
      place = payload_word(p, 6) / 2 + pgroups < PACED_LINE_BEATS ? 0 : (line + 1 < paced_lines[s][k] ? 1 : 2);
      where = place == 0 ? "" : (place == 1 ? ", line end" : ", frame end");
      if (!bound_commit) begin
        late = pkts[p].first_ptp_ns - due_ns(s, n, j, -1);
        $display("[tb] %s stream %0d frame %0d line %0d pixel %0d, %0d pgroups%s: last beat at cycle %0d, first MAC beat %0d cycles later, %0d ns after its due time",
                 phase, s, k, line, payload_word(p, 6), pgroups, where, taken, wait_cycles, late);
        continue;
      end
      $display("[tb] %s stream %0d frame %0d line %0d pixel %0d, %0d pgroups%s: last beat at cycle %0d, first MAC beat %0d cycles later, port idle for %0d of them",
               phase, s, k, line, payload_word(p, 6), pgroups, where, taken, wait_cycles, idle_cycles);
      commit_checked++;
      if (wait_cycles > commit_max[place])
        commit_max[place] = wait_cycles;
      if (idle_cycles > RAW_COMMIT_BOUND)
        report_error($sformatf("%s: first MAC beat %0d cycles after its last beat (line %0d pixel %0d%s), port idle for %0d of them, bound %0d",
                               packet_name(p), wait_cycles, line, payload_word(p, 6), where, idle_cycles, RAW_COMMIT_BOUND));
    end
  endfunction

  task automatic run_rawline();
    int wanted [STREAMS];
    int first;
    int held;
    int held_index;
    longint held_late;
    longint commit_all;
    logic [31:0] status;
    watchdog_limit = 400000;
    record_takes = 1'b1;
    commit_max = '{0, 0, 0};
    commit_all = 0;

    power_on_reset();
    check_id();
    for (int s = 0; s < STREAMS; s++)
      program_template(s);

    // pace stream 0 alone, the first frame time at the first beat, one line started late
    program_paced_stream(0, PACED_LINE_CYCLES, PACED_START_SEC, PACED_START_NS);
    set_ptp(PACED_START_SEC, PACED_START_NS);
    pace_base_cyc = cyc;
    check_schedule_margin = 1'b1;
    for (int f = 0; f < PACED_FRAMES; f++)
      queue_paced_frame(0, PACED_LINES, f * PACED_FRAME_CYCLES, PACED_LINE_CYCLES);
    move_line(0, LATE_FRAME, LATE_LINE, LATE_FRAME * PACED_FRAME_CYCLES + LATE_LINE * PACED_LINE_CYCLES + LATE_START_CYCLES);
    $display("[tb] phase A: stream 0 alone, %0d frames of %0d lines, a line every %0d cycles from cycle %0d, line %0d of frame %0d starts %0d cycles late",
             PACED_FRAMES, PACED_LINES, PACED_LINE_CYCLES, pace_base_cyc, LATE_LINE, LATE_FRAME, LATE_START_CYCLES);
    wanted = '{PACED_FRAMES, 0, 0, 0};
    wait_frames_sent(wanted, 20000);
    for (int k = 0; k < PACED_FRAMES && k < frames[0].size(); k++)
      report_paced_frame(0, k, k, "A", 1'b0);

    // report the packet that closed the line before the late one
    held_index = LATE_LINE * PACED_LINE_PACKETS - 1;
    if (frames[0].size() > LATE_FRAME && frames[0][LATE_FRAME].count > held_index) begin
      held = canon[0][frames[0][LATE_FRAME].first + held_index];
      held_late = pkts[held].first_ptp_ns - due_ns(0, LATE_FRAME, held_index, -1);
      $display("[tb] phase A: line %0d of frame %0d started %0d cycles late, the last packet of the line before it left %0d ns after its due time",
               LATE_LINE, LATE_FRAME, LATE_START_CYCLES, held_late);
    end else begin
      report_error($sformatf("stream 0 frame %0d never sent the last packet of line %0d", LATE_FRAME, LATE_LINE - 1));
    end
    $display("[tb] phase A: latest packet left %0d ns after its due time, margin %0d ns", latest_ns[0],
             SCHEDULE_MARGIN_NS);
    if (margin_checked == 0)
      report_error("no packet was checked against the schedule margin");
    check_schedule_margin = 1'b0;

    // send lines on all four streams with every due time a second past
    for (int s = 0; s < STREAMS; s++)
      program_paced_stream(s, SHARED_LINE_CYCLES, PACED_START_SEC - 1, PACED_START_NS);
    pace_base_cyc = cyc;
    for (int s = 0; s < STREAMS; s++) begin
      for (int f = 0; f < PACED_FRAMES; f++)
        queue_paced_frame(s, PACED_LINES, s * SHARED_LINE_CYCLES / STREAMS + f * frame_cycles(SHARED_LINE_CYCLES),
                          SHARED_LINE_CYCLES);
    end
    $display("[tb] phase B: due times past, %0d frames on every stream, a line every %0d cycles from cycle %0d",
             PACED_FRAMES, SHARED_LINE_CYCLES, pace_base_cyc);
    wanted = '{2 * PACED_FRAMES, PACED_FRAMES, PACED_FRAMES, PACED_FRAMES};
    wait_frames_sent(wanted, 20000);
    for (int s = 0; s < STREAMS; s++) begin
      first = s == 0 ? PACED_FRAMES : 0;
      for (int k = first; k < first + PACED_FRAMES && k < frames[s].size(); k++)
        report_paced_frame(s, k, k - first, "B", 1'b1);
    end
    if (commit_checked == 0)
      report_error("no packet was checked against the commit bound");
    $display("[tb] phase B: last beat to first MAC beat at most %0d cycles inside a line, %0d at a line end, %0d at the frame end",
             commit_max[0], commit_max[1], commit_max[2]);

    // check payloads and status
    for (int s = 0; s < STREAMS; s++) begin
      judge_stream(s);
      $display("[tb] stream %0d: %0d packets, %0d frames", s, packets_seen[s], frames[s].size());
    end
    reg_read(16'h0004, status);
    $display("[tb] IRQ_STATUS 0x%08h", status);
    if (status != 0)
      report_error($sformatf("IRQ_STATUS 0x%08h after whole raw frames, expected 0", status));
    foreach (commit_max[i])
      commit_all = commit_max[i] > commit_all ? commit_max[i] : commit_all;
    $display("FIGURE raw_late_ns_max %0d", latest_ns[0]);
    $display("FIGURE raw_commit_cycles_max %0d", commit_all);
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // raw frames cut at a line end

  // Each case cuts a frame after the last beat of its second line and then sends the next frame
  // whole. Cases 0 to 3 keep the paced due times, case 4 puts them a second in the past and cuts well
  // after the line's last packet has left, and case 5 writes MODE to off in the pause, so that the
  // start of frame only ends the frame. Cases 6 and 7 cut one idle cycle after a line end with due
  // times past. In case 7 that line began with a cut of its own in the same burst, whose tready
  // cycle low moves the rest of the burst a cycle later. Cases 8 and 9 cut with due times
  // past a few cycles before and after the token meets the shaper's pick of the line's last packet.
  localparam int CUT_CASES = 10;
  localparam int CUT_LEAD_CYCLES = 2000;
  localparam int CUT_QUIET_CYCLES = 30000;

  // The marker goes on the line's last packet unless the shaper had picked it when the abort token
  // reached the packer. A first MAC beat before the start of frame was taken shows an early pick,
  // and one more than CUT_PICK_CYCLES after it a packet that was still queued. In between either
  // outcome is allowed. The window is wider than the token's 4 cycles to the packer because the
  // first MAC beat follows the pick by about 24 cycles, so a packet picked just ahead of the token
  // goes out unmarked up to 29 cycles after the start of frame.
  localparam int CUT_PICK_CYCLES = 32;

  int cut_gap [CUT_CASES] = '{0, 1, 1720, 3440, 1000, 1720, 1, 1, 126, 122};
  bit cut_past [CUT_CASES] = '{0, 0, 0, 0, 1, 0, 1, 1, 1, 1};
  bit cut_off [CUT_CASES] = '{0, 0, 0, 0, 0, 1, 0, 0, 0, 0};
  bit cut_burst [CUT_CASES] = '{0, 0, 0, 0, 0, 0, 0, 1, 0, 0};
  int cut_outcomes [3] = '{0, 0, 0};

  // Check the cut frame k of stream s and the marker on its last packet
  function automatic void check_cut(int c, int s, int k, int n, int lines_sent, int last_beat, int sof_beat,
                                    int gap_wanted, longint frame_cyc);
    frame_t fr;
    int p;
    int kind;
    longint sof_cyc;
    longint gap;
    longint after;
    longint due_cyc;
    string due_text;
    string verdict;
    if (!take_cycle[s].exists(last_beat) || !take_cycle[s].exists(sof_beat)) begin
      report_error($sformatf("case %0d stream %0d: the cut line's last beat or the next start of frame was never taken",
                             c, s));
      return;
    end
    sof_cyc = take_cycle[s][sof_beat];
    gap = sof_cyc - take_cycle[s][last_beat] - 1;
    if (gap != gap_wanted)
      report_error($sformatf("case %0d stream %0d: start of frame taken %0d idle cycles after the line end, the case wants %0d",
                             c, s, gap, gap_wanted));

    // check the frame's packets
    if (k >= frames[s].size()) begin
      report_error($sformatf("case %0d stream %0d: cut frame %0d never arrived", c, s, k));
      return;
    end
    fr = frames[s][k];
    if (fr.count != lines_sent * PACED_LINE_PACKETS)
      report_error($sformatf("case %0d stream %0d: cut frame of %0d packets, expected %0d", c, s, fr.count,
                             lines_sent * PACED_LINE_PACKETS));
    if (fr.count == 0)
      return;
    for (int j = 0; j + 1 < fr.count; j++) begin
      p = canon[s][fr.first + j];
      if (pkts[p].marker)
        report_error($sformatf("%s: RTP marker on packet %0d of the cut frame, before its last", packet_name(p), j));
    end
    p = canon[s][fr.first + fr.count - 1];
    if (payload_word(p, 4) != lines_sent - 1 ||
        payload_word(p, 6) / 2 + (pkts[p].length - PAYLOAD_HEADER_BYTES) / 5 != PACED_LINE_BEATS)
      report_error($sformatf("%s: cut frame ends with line %0d pixel %0d, not with the end of line %0d", packet_name(p),
                             payload_word(p, 4), payload_word(p, 6), lines_sent - 1));

    // judge the marker by the first MAC beat against the start of frame
    after = pkts[p].first_cycle - sof_cyc;
    kind = after < 0 ? 0 : (after <= CUT_PICK_CYCLES ? 1 : 2);
    cut_outcomes[kind]++;
    verdict = kind == 0 ? "left before the cut, no marker allowed" :
              (kind == 1 ? "left around the cut, either outcome allowed" : "still queued at the cut, marker required");
    due_cyc = frame_cyc + n * PACED_FRAME_CYCLES +
              (longint'(sh_stream[s][7]) + longint'(fr.count - 1) * sh_stream[s][6] / 256) * 1000 / period_ps;
    due_text = cut_past[c] ? "a second earlier" : $sformatf("at cycle %0d", due_cyc);
    $display("[tb] case %0d stream %0d: start of frame at cycle %0d, %0d idle cycles after line %0d, whose last packet was due %s and went out at cycle %0d (%0d cycles after the start of frame), marker %0d: %s",
             c, s, sof_cyc, gap, lines_sent - 1, due_text, pkts[p].first_cycle, after, pkts[p].marker, verdict);
    if (kind == 0 && pkts[p].marker)
      report_error($sformatf("%s: cut frame's last packet carries the RTP marker, first MAC beat %0d cycles before the start of frame",
                             packet_name(p), -after));
    if (kind == 2 && !pkts[p].marker)
      report_error($sformatf("%s: cut frame's last packet lacks the RTP marker, first MAC beat %0d cycles after the start of frame",
                             packet_name(p), after));

    // the next frame starts with a new RTP timestamp
    if (k + 1 < frames[s].size() && frames[s][k + 1].timestamp == fr.timestamp)
      report_error($sformatf("case %0d stream %0d: the frame after the cut has the cut frame's RTP timestamp %0d", c, s,
                             fr.timestamp));
  endfunction

  task automatic program_cut_stream(int s, bit past, output longint base);
    longint start;
    start = ptp_ahead_ns(CUT_LEAD_CYCLES) - (past ? 64'd1_000_000_000 : 64'd0);
    base = cyc + CUT_LEAD_CYCLES - pace_base_cyc;
    program_paced_stream(s, PACED_LINE_CYCLES, start / 1_000_000_000, start % 1_000_000_000);
    if (cyc - pace_base_cyc >= base)
      report_error($sformatf("stream %0d: settings written only %0d cycles after the first line's slot", s,
                             cyc - pace_base_cyc - base));
  endtask

  task automatic run_cut_case(int c);
    int s;
    int k;
    int cuts;
    int last_beat [2];
    int sof_beat [2];
    int wanted [STREAMS];
    longint base;
    longint cut_base;
    longint cut_offset;
    logic [31:0] status;
    string setting;
    s = c % STREAMS;
    k = frames[s].size();
    setting = cut_past[c] ? "due times a second past" : "due times paced";
    if (cut_off[c])
      setting = {setting, ", MODE written to off in the pause"};
    if (cut_burst[c])
      setting = {setting, ", after a cut at the start of the same line"};
    $display("[tb] case %0d on stream %0d: cut %0d idle cycles after the line end, %s", c, s, cut_gap[c], setting);

    // queue the cut frame, a second cut frame in a burst, and what follows the cut
    program_cut_stream(s, cut_past[c], base);
    cut_base = pace_base_cyc + base;
    queue_paced_frame(s, PACED_CUT_LINES, base, PACED_LINE_CYCLES);
    last_beat[0] = src_beat[s].size() - 1;
    sof_beat[0] = src_beat[s].size();
    cut_offset = base + (PACED_CUT_LINES - 1) * PACED_LINE_CYCLES + PACED_LINE_BEATS;
    cuts = 1;
    if (cut_burst[c]) begin
      queue_paced_frame(s, 1, cut_offset, PACED_LINE_CYCLES);
      last_beat[1] = src_beat[s].size() - 1;
      sof_beat[1] = src_beat[s].size();
      cut_offset += PACED_LINE_BEATS + 1;
      cuts = 2;
    end
    cut_offset += cut_gap[c];
    if (cut_off[c]) begin
      add_spec(s, next_src_frame[s], PACED_WIDTH, PACED_LINES, PACED_PGROUPS, 1'b0, PACED_LINES, PACED_PGROUPS, 1'b0,
               1'b0, 0, 1'b1);
      beat_offset[s][src_beat[s].size()] = cut_offset;
      queue_faulty_frame(s, PACED_WIDTH, PACED_LINES, PACED_LINE_BEATS, 1'b0);
    end else begin
      queue_paced_frame(s, PACED_LINES, base + cuts * PACED_FRAME_CYCLES, PACED_LINE_CYCLES);
      move_line(s, paced_first[s].size() - 1, 0, cut_offset);
    end

    // Switch the stream off in the pause. The start of frame then ends the frame as an abort token,
    // and the stream stays off until MODE is written again.
    if (cut_off[c]) begin
      while (!take_cycle[s].exists(last_beat[0]))
        @(posedge clk);
      reg_write(stream_addr(s, 16'h00), 32'(MODE_OFF));
      $display("[tb] case %0d stream %0d: MODE written to off at cycle %0d, %0d cycles after the line end", c, s, cyc,
               cyc - take_cycle[s][last_beat[0]]);
      if (head[s] > sof_beat[0])
        report_error($sformatf("case %0d stream %0d: start of frame taken before MODE was written to off", c, s));
      while (!source_done(s) || vid_valid[s] || cyc - pace_base_cyc < base + PACED_FRAME_CYCLES || in_packet) begin
        @(posedge clk);
        last_progress_cyc = cyc;
      end
      program_cut_stream(s, cut_past[c], base);
      queue_paced_frame(s, PACED_LINES, base, PACED_LINE_CYCLES);
    end

    // wait for the frames and check each cut
    for (int i = 0; i < STREAMS; i++)
      wanted[i] = frames[i].size();
    wanted[s] = k + cuts + 1;
    wait_frames_sent(wanted, CUT_QUIET_CYCLES);
    for (int i = 0; i < cuts; i++)
      check_cut(c, s, k + i, i, i == 0 ? PACED_CUT_LINES : 1, last_beat[i], sof_beat[i],
                i + 1 < cuts ? 0 : cut_gap[c], cut_base);

    // check and clear the cut-short bit
    reg_read(16'h0004, status);
    $display("[tb] case %0d stream %0d: IRQ_STATUS 0x%08h", c, s, status);
    if (status != 32'h0000_0100 << s)
      report_error($sformatf("case %0d: IRQ_STATUS 0x%08h after a cut on stream %0d, expected 0x%08h", c, status, s,
                             32'h0000_0100 << s));
    reg_write(16'h0004, status);
  endtask

  task automatic run_rawlinecut();
    watchdog_limit = 600000;
    record_takes = 1'b1;
    allow_open_frames = 1'b1;

    power_on_reset();
    check_id();
    for (int s = 0; s < STREAMS; s++)
      program_template(s);
    set_ptp(PACED_START_SEC, PACED_START_NS);
    pace_base_cyc = cyc;

    // run the cases one at a time, so each cut has the link to itself
    for (int c = 0; c < CUT_CASES; c++)
      run_cut_case(c);

    // check payloads
    for (int s = 0; s < STREAMS; s++) begin
      judge_stream(s);
      $display("[tb] stream %0d: %0d packets, %0d frames", s, packets_seen[s], frames[s].size());
    end
    $display("[tb] cut frames whose last packet left before the cut %0d, around it %0d, after it %0d", cut_outcomes[0],
             cut_outcomes[1], cut_outcomes[2]);
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // MODE writes landing around a start of frame

  // The case holds three pictures per stream as frames 0 to 5, compressed, raw, raw, raw,
  // compressed, compressed. A trial from compressed sends frames 0, 1 and 2, and one from raw
  // frames 3, 4 and 5, and the middle frame takes either mode.
  localparam int LIBRARY_FRAMES = 6;
  localparam int EDGE_SPAN = 6;
  localparam int EDGE_MARGIN = 2;
  localparam int EDGE_TRIES = 3;
  localparam int DROP_TRIES = 12;
  localparam int EDGE_TIMEOUT = 20000;

  // The last beat of a raw frame reaches its slot at edge 6 of the raw path, so a start of frame in
  // the new mode taken sooner cannot have waited for the drain.
  localparam int RAW_DRAIN_MIN = 6;
  localparam int RAW_DRAIN_MAX = 16;

  logic [41:0] library_beat [STREAMS][$];
  int library_first_beat [STREAMS][LIBRARY_FRAMES];
  int library_beats [STREAMS][LIBRARY_FRAMES];
  int library_mode [STREAMS][LIBRARY_FRAMES];
  int library_first_packet [STREAMS][LIBRARY_FRAMES];
  int library_packets [STREAMS][LIBRARY_FRAMES];
  int expect_raw_frame [STREAMS][int];
  int expect_coded_frame [STREAMS][int];
  int frame_number [STREAMS][int];
  int expected_number [STREAMS][int];
  int next_number [STREAMS];
  int restart_mode [STREAMS];
  int restart_first [STREAMS];
  bit droppable [STREAMS][int];
  int frames_dropped [STREAMS];

  edge_trial_t edge_trials [$];
  int trials_at_d [STREAMS][int];
  longint edge_request_cyc = 0;
  longint pclk_rise_ps = 0;
  int landing_bound = 0;
  int old_duration [STREAMS][3];

  string library_case = "modeedge";
  int traced_stream = -1;
  bit ready_history [longint];

  always @(posedge pclk)
    pclk_rise_ps = longint'($realtime * 1000.0 + 0.5);

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      next_number[s] = 0;
      restart_mode[s] = MODE_OFF;
      restart_first[s] = 0;
    end
  end

  // tready of the stream on trial, as each clk edge sees it
  always @(posedge clk) begin
    if (traced_stream >= 0)
      ready_history[cyc] = vid_ready[traced_stream];
  end

  function automatic string ready_trace(longint from, longint to);
    string text;
    text = "";
    for (longint c = from; c <= to; c++)
      text = {text, ready_history.exists(c) ? (ready_history[c] ? "1" : "0") : "-"};
    return text;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Number the clk edge at or before a time as cyc reads at that edge
  // Trials take edge numbers from the time, because a process that wakes on a clk edge may see cyc
  // before or after that edge's count in another simulator.
  function automatic longint edge_before(longint time_ps);
    return (time_ps - (period_ps - period_ps / 2)) / period_ps;
  endfunction

  function automatic string mode_name(int mode);
    return mode == MODE_RAW ? "raw" : (mode == MODE_CODED ? "compressed" : "none");
  endfunction

  // Note the first clk edge after the access phase starts, where the bridge raises its request
  task automatic watch_request();
    @(apb_setup_event);
    @(posedge pclk);
    edge_request_cyc = edge_before(now_ps()) + 1;
  endtask

  // Write a register and return the clk edges of its request and of the last edge before pready
  task automatic timed_write(logic [15:0] addr, logic [31:0] data, output longint request, output longint done);
    fork
      watch_request();
    join_none
    reg_write(addr, data);
    done = edge_before(now_ps());
    request = edge_request_cyc;
  endtask

  // Split the case's video into frames and note the mode of each from its barriers
  task automatic build_library();
    int mode [STREAMS];
    int frame;
    int index;
    int layout [LIBRARY_FRAMES] = '{MODE_CODED, MODE_RAW, MODE_RAW, MODE_RAW, MODE_CODED, MODE_CODED};
    logic [15:0] addr;

    for (int s = 0; s < STREAMS; s++) begin
      frame = -1;
      for (int i = 0; i < src_beat[s].size(); i++) begin
        if (src_beat[s][i][40]) begin
          frame++;
          if (frame < LIBRARY_FRAMES) begin
            library_first_beat[s][frame] = i;
            library_beats[s][frame] = 0;
          end
        end
        if (frame >= 0 && frame < LIBRARY_FRAMES)
          library_beats[s][frame]++;
        library_beat[s].push_back(src_beat[s][i]);
      end
      if (frame + 1 != LIBRARY_FRAMES) begin
        report_error($sformatf("case %s stream %0d has %0d frames, the run needs %0d", library_case, s, frame + 1,
                               LIBRARY_FRAMES));
        finish_run();
      end
      src_beat[s].delete();
      src_frame[s].delete();
      mode[s] = MODE_OFF;
    end

    // take the MODE writes up to the barrier of each later frame
    index = 0;
    for (int f = 0; f < LIBRARY_FRAMES; f++) begin
      while (index < case_regs.size() && !(case_regs[index][47:32] == 16'hfffe && int'(case_regs[index][31:0]) > f)) begin
        addr = case_regs[index][47:32];
        if (addr >= 16'h0100 && addr < 16'h0200 && (addr - 16'h0100) % 16'h40 == 0)
          mode[(addr - 16'h0100) / 16'h40] = int'(case_regs[index][1:0]);
        index++;
      end
      for (int s = 0; s < STREAMS; s++)
        library_mode[s][f] = mode[s];
    end
    for (int s = 0; s < STREAMS; s++) begin
      for (int f = 0; f < LIBRARY_FRAMES; f++) begin
        if (library_mode[s][f] != layout[f]) begin
          report_error($sformatf("case %s stream %0d frame %0d is %s, the run needs %s", library_case, s, f,
                                 mode_name(library_mode[s][f]), mode_name(layout[f])));
          finish_run();
        end
      end
    end
  endtask

  // Packets of one frame of stream s, from the settings: every slice is filled to its budget
  function automatic int frame_packets(int s, int mode);
    int line_beats;
    int lines;
    int pgroups;
    int slice_lines;
    int coded_bytes;
    int count;
    line_beats = int'(sh_stream[s][1][12:1]);
    lines = int'(sh_stream[s][1][28:16]);
    if (mode == MODE_RAW) begin
      pgroups = int'(sh_stream[s][3][8:0]);
      return lines * ((line_beats + pgroups - 1) / pgroups);
    end
    slice_lines = sh_stream[s][2][7:0] == 0 ? 1 : int'(sh_stream[s][2][7:0]);
    coded_bytes = int'(sh_stream[s][3][26:16]);
    count = 0;
    for (int row = 0; row * slice_lines < lines; row++)
      count += (int'(sh_budget[s][row][19:0]) + coded_bytes - 1) / coded_bytes;
    return count;
  endfunction

  // Find each library frame's packets in the expected payloads
  task automatic place_library_packets();
    int first;
    int encoders;
    encoders = int'(id_value[15:8]);
    for (int s = 0; s < STREAMS; s++) begin
      if (encoders / 4 + (s < encoders % 4 ? 1 : 0) != 1 || sh_stream[s][1][12:0] > 1920) begin
        report_error($sformatf("stream %0d codes with more than one slice a row, the run counts one", s));
        finish_run();
      end
      first = 0;
      for (int f = 0; f < LIBRARY_FRAMES; f++) begin
        library_first_packet[s][f] = first;
        library_packets[s][f] = frame_packets(s, library_mode[s][f]);
        first += library_packets[s][f];
      end
      if (first != exp_len[s].size()) begin
        report_error($sformatf("case %s stream %0d holds %0d packets, its settings give %0d", library_case, s,
                               exp_len[s].size(), first));
        finish_run();
      end
    end
  endtask

  // Point the payload check at the library frame that received frame k must match
  function automatic bit choose_library_frame(int s, int k, frame_t fr);
    int f;
    f = -1;
    if (fr.mode == MODE_RAW && expect_raw_frame[s].exists(k))
      f = expect_raw_frame[s][k];
    if (fr.mode == MODE_CODED && expect_coded_frame[s].exists(k))
      f = expect_coded_frame[s][k];
    if (f < 0) begin
      report_error($sformatf("stream %0d frame %0d arrived %s, which the run does not allow there", s, k,
                             mode_name(fr.mode)));
      return 1'b0;
    end
    exp_pos[s] = library_first_packet[s][f];
    if (fr.count != library_packets[s][f])
      report_error($sformatf("stream %0d frame %0d (%s): %0d packets, expected %0d", s, k, mode_name(fr.mode), fr.count,
                             library_packets[s][f]));
    return 1'b1;
  endfunction

  function automatic bit opens_library_frame(int s, int p, int f);
    int e;
    e = library_first_packet[s][f];
    if (pkts[p].length != exp_len[s][e])
      return 1'b0;
    for (int i = 2; i < pkts[p].length; i++) begin
      if (payload_byte(p, i) != exp_bytes[s][exp_start[s][e] + i])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void note_frame_number(int s, int k, int n);
    frame_number[s][k] = n;
  endfunction

  // Number of received frame k of stream s by the specification
  // The write of a trial restarts the count at the first frame from restart_first on that takes
  // the mode it wrote. Every other frame follows the one before it in the same sequence.
  function automatic int library_number(int s, int k, int mode);
    int n;
    n = next_number[s];
    if (restart_mode[s] != MODE_OFF && k >= restart_first[s] && mode == restart_mode[s]) begin
      n = 0;
      restart_mode[s] = MODE_OFF;
    end
    next_number[s] = n + 1;
    expected_number[s][k] = n;
    return n;
  endfunction

  function automatic string number_text(int s, int k);
    if (!frame_number[s].exists(k))
      return "missing";
    if (frame_number[s][k] < 0)
      return "unknown";
    return $sformatf("%0d", frame_number[s][k]);
  endfunction

  // Note the restart that the trial's MODE write owes stream s
  function automatic void expect_restart(int s, int mode, int first);
    restart_mode[s] = mode;
    restart_first[s] = first;
  endfunction

  function automatic bit opens_expected_frame(int s, int p, int frame);
    if (frame >= mode_list[s].size())
      return 1'b0;
    if (mode_list[s][frame] == MODE_RAW)
      return expect_raw_frame[s].exists(frame) && opens_library_frame(s, p, expect_raw_frame[s][frame]);
    if (mode_list[s][frame] == MODE_CODED)
      return expect_coded_frame[s].exists(frame) && opens_library_frame(s, p, expect_coded_frame[s][frame]);
    return 1'b0;
  endfunction

  // Remove frame k of stream s, which sent no packet, and move the expectations after it down one
  function automatic void drop_frame(int s, int k);
    int last;
    last = mode_list[s].size() - 1;
    mode_list[s].delete(k);
    droppable[s].delete(k);
    for (int i = k; i < last; i++) begin
      expect_raw_frame[s].delete(i);
      expect_coded_frame[s].delete(i);
      frame_start_ns[s].delete(i);
      if (expect_raw_frame[s].exists(i + 1))
        expect_raw_frame[s][i] = expect_raw_frame[s][i + 1];
      if (expect_coded_frame[s].exists(i + 1))
        expect_coded_frame[s][i] = expect_coded_frame[s][i + 1];
      if (frame_start_ns[s].exists(i + 1))
        frame_start_ns[s][i] = frame_start_ns[s][i + 1];
    end
    expect_raw_frame[s].delete(last);
    expect_coded_frame[s].delete(last);
    frame_start_ns[s].delete(last);
    if (restart_first[s] > k)
      restart_first[s]--;
    frames_dropped[s]++;
  endfunction

  // Take the mode of a frame left open from the first packet that it sends
  // A frame that the run lets drop is gone when the packet opens the frame after it instead.
  function automatic int resolve_frame_mode(int s, int frame, int p);
    int mode;
    if (expect_raw_frame[s].exists(frame) && opens_library_frame(s, p, expect_raw_frame[s][frame])) begin
      mode = MODE_RAW;
    end else if (expect_coded_frame[s].exists(frame) && opens_library_frame(s, p, expect_coded_frame[s][frame])) begin
      mode = MODE_CODED;
    end else if (droppable[s].exists(frame) && opens_expected_frame(s, p, frame + 1)) begin
      drop_frame(s, frame);
      return mode_list[s][frame];
    end else begin
      mode = payload_word(p, 2) == pkts[p].length - PAYLOAD_HEADER_BYTES ? MODE_RAW : MODE_CODED;
      report_error($sformatf("%s opens frame %0d but is the first packet of neither mode, taken as %s", packet_name(p),
                             frame, mode_name(mode)));
    end
    mode_list[s][frame] = mode;
    return mode;
  endfunction

  // Bring the frame list back in step after a trial that lost or added frames
  function automatic void resync_frames(int s);
    while (mode_list[s].size() > frames[s].size())
      void'(mode_list[s].pop_back());
    while (mode_list[s].size() < frames[s].size())
      mode_list[s].push_back(MODE_OFF);
  endfunction

  // queue library frame f of stream s, return the index of its first beat
  function automatic int queue_library_frame(int s, int f);
    int first;
    first = src_beat[s].size();
    for (int i = 0; i < library_beats[s][f]; i++) begin
      src_beat[s].push_back(library_beat[s][library_first_beat[s][f] + i]);
      src_frame[s].push_back(next_src_frame[s]);
    end
    next_src_frame[s]++;
    return first;
  endfunction

  // wait until stream s has taken its beats and sent frames up to frame_count, or time runs out
  task automatic wait_stream_frames(int s, int frame_count);
    longint deadline;
    deadline = cyc + EDGE_TIMEOUT;
    while ((!source_done(s) || vid_valid[s] || frames[s].size() + frames_dropped[s] < frame_count || pend_count[s] > 0) &&
           cyc < deadline) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    if (cyc >= deadline) begin
      report_error($sformatf("stream %0d: %0d of %0d beats taken and %0d of %0d frames sent after %0d cycles", s,
                             head[s], src_beat[s].size(), frames[s].size(), frame_count - frames_dropped[s], EDGE_TIMEOUT));
      flush_request[s] = 1'b1;
      @(posedge clk);
      @(posedge clk);
      abandon_open_frames();
    end
    wait_drained(64);
    resync_frames(s);
  endtask

  // Send the compressed picture 0 alone and time it
  task automatic probe_old_frame(int s);
    int first;
    int k;
    k = mode_list[s].size();
    mode_list[s].push_back(MODE_CODED);
    expect_coded_frame[s][k] = 0;
    @(posedge clk);
    sof_release[s] = edge_before(now_ps()) + 2;
    first = queue_library_frame(s, 0);
    wait_stream_frames(s, k + 1);
    old_duration[s][MODE_CODED] = int'(take_cycle[s][first + library_beats[s][0] - 1] - sof_release[s]);

    // A raw frame is taken at a beat a cycle from the edge after its release.
    old_duration[s][MODE_RAW] = library_beats[s][3];
    $display("[tb] stream %0d: a compressed frame's last beat is taken %0d cycles after its start of frame is released", s,
             old_duration[s][MODE_CODED]);
  endtask

  // Check the wait of a start of frame in a new mode after the last beat of a frame in old_mode
  // The hold is counted from the last beat, or from the edge that first offered the start of frame
  // when that came later.
  function automatic int drain_bound(int s, int old_mode);
    int slice_lines;
    int budget;
    if (old_mode != MODE_CODED)
      return RAW_DRAIN_MAX;
    slice_lines = sh_stream[s][2][7:0] == 0 ? 1 : int'(sh_stream[s][2][7:0]);
    budget = int'(sh_budget[s][(int'(sh_stream[s][1][28:16]) - 1) / slice_lines][19:0]);
    return 64 + (budget + 3) / 4 + 2;
  endfunction

  function automatic void check_drain(int s, int old_mode, longint last, longint offered, longint sof, string what);
    int gap;
    int held;
    int low_bound;
    int high_bound;
    gap = int'(sof - last);
    held = int'(sof - (offered > last ? offered : last)) - 1;
    low_bound = old_mode == MODE_CODED ? DRAIN_MIN_CYCLES : RAW_DRAIN_MIN;
    high_bound = drain_bound(s, old_mode);
    if (gap < low_bound)
      report_error($sformatf("stream %0d: %s taken %0d cycles after the last beat of the %s frame, before it can have drained (%0d)",
                             s, what, gap, mode_name(old_mode), low_bound));
    if (held > high_bound)
      report_error($sformatf("stream %0d: %s held for %0d cycles after the last beat of the %s frame, bound %0d", s, what,
                             held, mode_name(old_mode), high_bound));
  endfunction

  // A frame that belongs before the write follows the one before it without a drain
  function automatic void check_no_drain(int s, int mode, longint last, longint sof, string what);
    int low_bound;
    low_bound = mode == MODE_CODED ? DRAIN_MIN_CYCLES : RAW_DRAIN_MIN;
    if (sof - last >= low_bound)
      report_error($sformatf("stream %0d: %s in the old mode taken %0d cycles after the last beat of the frame before it, as late as a drain (%0d)",
                             s, what, int'(sof - last), low_bound));
  endfunction

  // One trial: the old frame's last beat is taken offset clk edges after the MODE write's request
  task automatic edge_trial(int s, int old_mode, int offset, output edge_trial_t trial);
    int new_mode;
    int k;
    int old_frame;
    int third_frame;
    int third;
    int first [3];
    int errors_before;
    longint start_ps;
    longint start_cyc;
    longint setup_ps;
    longint request;
    longint release_cyc;
    longint done;

    new_mode = old_mode == MODE_CODED ? MODE_RAW : MODE_CODED;
    old_frame = old_mode == MODE_CODED ? 0 : 3;
    third_frame = old_frame + 2;
    errors_before = error_count;
    k = mode_list[s].size();
    mode_list[s].push_back(old_mode);
    mode_list[s].push_back(MODE_EITHER);
    mode_list[s].push_back(new_mode);
    if (old_mode == MODE_RAW)
      expect_raw_frame[s][k] = old_frame;
    else
      expect_coded_frame[s][k] = old_frame;
    expect_raw_frame[s][k + 1] = 1;
    expect_coded_frame[s][k + 1] = 4;
    if (new_mode == MODE_RAW)
      expect_raw_frame[s][k + 2] = third_frame;
    else
      expect_coded_frame[s][k + 2] = third_frame;
    expect_restart(s, new_mode, k + 1);
    droppable[s][k + 1] = 1'b1;
    frames_dropped[s] = 0;

    // Pick the pclk edge of the setup phase, then release the video to meet it. A trial that misses
    // its offset by an edge is judged at the offset it had, and the sweep runs it again.
    ready_history.delete();
    traced_stream = s;
    @(posedge clk);
    start_ps = now_ps();
    start_cyc = edge_before(start_ps);
    setup_ps = pclk_rise_ps + 10000;
    forever begin
      request = edge_before(setup_ps + 10000) + 1;
      release_cyc = request + offset - old_duration[s][old_mode];
      if (setup_ps - 5000 > start_ps && release_cyc >= start_cyc + 2)
        break;
      setup_ps += 10000;
    end
    sof_release[s] = release_cyc;
    for (int f = 0; f < 3; f++)
      first[f] = queue_library_frame(s, old_frame + f);

    // write MODE
    #((setup_ps - 5000 - now_ps()) / 1000.0);
    timed_write(stream_addr(s, 16'h00), 32'(new_mode), trial.request, done);
    wait_stream_frames(s, k + 3);
    trial.dropped = frames_dropped[s] > 0;
    frames_dropped[s] = 0;
    droppable[s].delete(k + 1);
    third = trial.dropped ? k + 1 : k + 2;

    trial.stream = s;
    trial.from_mode = old_mode;
    trial.first_frame = k;
    trial.done = done;
    trial.old_last = take_cycle[s].exists(first[1] - 1) ? take_cycle[s][first[1] - 1] : -1;
    trial.next_sof = take_cycle[s].exists(first[1]) ? take_cycle[s][first[1]] : -1;
    trial.next_last = take_cycle[s].exists(first[2] - 1) ? take_cycle[s][first[2] - 1] : -1;
    trial.third_sof = take_cycle[s].exists(first[2]) ? take_cycle[s][first[2]] : -1;
    trial.third_offer = offer_cycle[s].exists(first[2]) ? offer_cycle[s][first[2]] : -1;
    trial.offset = int'(trial.old_last - trial.request);
    if (trial.dropped)
      trial.next_mode = MODE_OFF;
    else
      trial.next_mode = k + 1 < mode_list[s].size() ? mode_list[s][k + 1] : MODE_EITHER;
    if (trial.old_last >= 0)
      old_duration[s][old_mode] = int'(trial.old_last - release_cyc);

    // A middle frame in the new mode is the restart and waits for the drain. One in the old mode
    // follows at once, and the third frame waits instead. A dropped one is taken whole, and the
    // third frame is the restart. The shaper's numbers are checked as each frame closes.
    if (trial.dropped) begin
      if (trial.next_last < 0)
        report_error($sformatf("stream %0d: the dropped frame's beats were not all taken", s));
      check_drain(s, old_mode, trial.old_last, trial.third_offer, trial.third_sof, "start of frame after the dropped frame");
    end else if (trial.next_mode == new_mode) begin
      check_drain(s, old_mode, trial.old_last, trial.old_last, trial.next_sof, "start of frame in the new mode");
    end else if (trial.next_mode == old_mode) begin
      check_no_drain(s, old_mode, trial.old_last, trial.next_sof, "start of frame");
      check_drain(s, old_mode, trial.next_last, trial.next_last, trial.third_sof, "start of frame after the restart");
    end else begin
      report_error($sformatf("stream %0d: the middle frame of the trial sent no packet", s));
    end
    if (k < frames[s].size() && frames[s][k].mode != old_mode)
      report_error($sformatf("stream %0d frame %0d arrived %s, expected %s", s, k, mode_name(frames[s][k].mode),
                             mode_name(old_mode)));
    if (third < frames[s].size() && frames[s][third].mode != new_mode)
      report_error($sformatf("stream %0d frame %0d arrived %s, expected %s", s, third, mode_name(frames[s][third].mode),
                             mode_name(new_mode)));

    trial.errors = error_count - errors_before;
    $display("[tb] stream %0d %s to %s, request at edge %0d, pready by %0d: old frame's last beat %0d edges after the request, next frame %s taken %0d later, third %0d after its last beat, numbered %s, %s, %s: %s",
             s, mode_name(old_mode), mode_name(new_mode), trial.request, int'(done - trial.request), trial.offset,
             trial.dropped ? "dropped" : mode_name(trial.next_mode), int'(trial.next_sof - trial.old_last),
             int'(trial.third_sof - trial.next_last), number_text(s, k),
             trial.dropped ? "none" : number_text(s, k + 1), number_text(s, third),
             trial.errors == 0 ? "pass" : $sformatf("FAIL, %0d errors", trial.errors));
    if (trial.errors > 0)
      $display("[tb]   tready at edges %0d to %0d: %s", trial.old_last - 2, trial.next_sof + 1,
               ready_trace(trial.old_last - 2, trial.next_sof + 1));
    if (trial.errors > 0 && trial.dropped)
      $display("[tb]   tready at edges %0d to %0d: %s", trial.next_last - 2, trial.third_sof + 1,
               ready_trace(trial.next_last - 2, trial.third_sof + 1));
    edge_trials.push_back(trial);
  endtask

  // Find where the write lands from the outcomes and check that the window held the offsets
  // A middle start of frame in the old mode was taken at the landing edge or before it, and a
  // dropped one at the edge after it. One in the new mode was held back, so the edge at which the
  // old mode takes it lies two edges or more after the landing. The request crosses from pclk into
  // clk through synchronizers, so its landing can move by one edge from trial to trial with the
  // phase of the two clocks. Every trial must fit a landing within one pair of adjacent edges.
  function automatic void judge_edges(int s, int old_mode, output int landing_low, output int landing_high);
    int natural;
    int offset_seen [int];
    int at_d [int];
    bit natural_same;
    bit fits;
    int sof_edge;
    int trial_low;
    int trial_high;
    int dropped;
    int d;
    string counts;
    edge_trial_t trial;
    natural = -1;
    natural_same = 1'b1;
    dropped = 0;

    // take the free taking of a start of frame from the frames in the old mode
    foreach (edge_trials[i]) begin
      trial = edge_trials[i];
      if (trial.stream != s || trial.from_mode != old_mode)
        continue;
      offset_seen[trial.offset] = 1;
      if (trial.next_mode == old_mode || trial.dropped) begin
        if (natural >= 0 && natural != int'(trial.next_sof - trial.old_last))
          natural_same = 1'b0;
        natural = int'(trial.next_sof - trial.old_last);
      end
    end

    // find the lowest pair of landing edges that every trial fits
    landing_low = 1;
    landing_high = 0;
    for (int base = 0; base <= landing_bound && landing_low > landing_high; base++) begin
      fits = 1'b1;
      foreach (edge_trials[i]) begin
        trial = edge_trials[i];
        if (trial.stream != s || trial.from_mode != old_mode)
          continue;
        trial_low = -1000000;
        trial_high = 1000000;
        if (trial.dropped) begin
          trial_low = int'(trial.next_sof - trial.request) - 1;
          trial_high = trial_low;
        end else if (trial.next_mode == old_mode) begin
          trial_low = int'(trial.next_sof - trial.request);
        end else if (natural >= 0 && natural_same) begin
          trial_high = trial.offset + natural - 2;
        end
        if (trial_high < base || trial_low > base + 1)
          fits = 1'b0;
      end
      if (fits) begin
        landing_low = base;
        landing_high = base + 1;
      end
    end
    $display("[tb] stream %0d from %s: start of frame taken %s after the old frame's last beat when not held, write lands %0d to %0d edges after its request",
             s, mode_name(old_mode), natural < 0 ? "never" : (natural_same ? $sformatf("%0d edges", natural) : "at varying edges"),
             landing_low, landing_high);
    if (landing_low > landing_high)
      report_error($sformatf("stream %0d from %s: no pair of adjacent landing edges fits every trial", s, mode_name(old_mode)));

    // every landing from EDGE_SPAN before the offered start of frame to EDGE_SPAN after it
    for (int offset = landing_low - EDGE_SPAN; offset <= landing_high + EDGE_SPAN; offset++) begin
      if (!offset_seen.exists(offset))
        report_error($sformatf("stream %0d from %s: no trial with the old frame's last beat %0d edges after the request",
                               s, mode_name(old_mode), offset));
    end

    // List the trials by d, the transfer edge of the middle start of frame less the landing edge.
    // A frame held back counts at the edge where it would have been taken without the write. The
    // search above has held each outcome to the table for a landing within the pair.
    if (natural < 0 || !natural_same)
      return;
    foreach (edge_trials[i]) begin
      trial = edge_trials[i];
      if (trial.stream != s || trial.from_mode != old_mode || trial.offset < landing_low - EDGE_SPAN ||
          trial.offset > landing_high + EDGE_SPAN)
        continue;
      if (trial.next_mode == old_mode || trial.dropped)
        sof_edge = int'(trial.next_sof - trial.request);
      else
        sof_edge = trial.offset + natural;
      $display("[tb]   d %0d to %0d: next frame %s, taken %0d edges after the last beat, then %s frame taken %0d edges after it, numbered %s, %s",
               sof_edge - landing_high, sof_edge - landing_low,
               trial.dropped ? "dropped" : mode_name(trial.next_mode), int'(trial.next_sof - trial.old_last),
               trial.third_sof < 0 ? "no" : (trial.dropped ? "the restart's" : "the third"),
               int'(trial.third_sof - trial.old_last),
               trial.dropped ? number_text(s, trial.first_frame + 1) : $sformatf("%s, %s", number_text(s, trial.first_frame + 1),
                                                                               number_text(s, trial.first_frame + 2)),
               trial.errors == 0 ? "pass" : "FAIL");
      d = sof_edge - landing_low;
      at_d[d] = at_d.exists(d) ? at_d[d] + 1 : 1;
      if (trial.dropped)
        dropped++;
    end

    // count the trials at each d from the lower landing
    counts = "";
    foreach (at_d[d])
      counts = {counts, counts == "" ? "" : ", ", $sformatf("%0d at %0d", at_d[d], d)};
    $display("[tb] stream %0d from %s: trials by d from the lower landing: %s, %0d dropped", s, mode_name(old_mode), counts, dropped);
    foreach (at_d[d])
      trials_at_d[s][d] = (trials_at_d[s].exists(d) ? trials_at_d[s][d] : 0) + at_d[d];
    if (dropped == 0)
      report_error($sformatf("stream %0d from %s: no trial put its start of frame at d = 1", s, mode_name(old_mode)));
  endfunction

  // 1 when a trial of stream s from old_mode dropped its middle frame
  function automatic bit trial_dropped(int s, int old_mode);
    foreach (edge_trials[i])
      if (edge_trials[i].stream == s && edge_trials[i].from_mode == old_mode && edge_trials[i].dropped)
        return 1'b1;
    return 1'b0;
  endfunction

  // Latest offset of stream s from old_mode whose middle frame kept the old mode
  function automatic int last_old_offset(int s, int old_mode);
    int offset;
    offset = -1000000;
    foreach (edge_trials[i])
      if (edge_trials[i].stream == s && edge_trials[i].from_mode == old_mode && edge_trials[i].next_mode == old_mode &&
          !edge_trials[i].dropped && edge_trials[i].offset > offset)
        offset = edge_trials[i].offset;
    return offset;
  endfunction

  task automatic run_modeedge();
    longint request;
    longint done;
    int window_low;
    int window_high;
    int landing_low [2];
    int landing_high [2];
    bit hit [2];
    int at_d [int];
    string counts;
    edge_trial_t trial;
    watchdog_limit = 3_000_000;
    errors_shown = 200;
    case_run = 1'b1;
    library_run = 1'b1;
    use_mode_list = 1'b1;
    shadow_frame_modes = 1'b0;
    record_takes = 1'b1;
    ptp_lead_ns = 1_000_000;
    // The case's frame period of 100.5 ns keeps frames 1 and up in one RTP tick, so here the
    // timestamps tell frame 0 from the others and no more.
    load_case("modeedge");
    build_library();

    power_on_reset();
    check_id();
    if (id_value[15:8] != meta_mem[0][7:0])
      report_error($sformatf("case modeedge assumes %0d encoders, ID register gives %0d", meta_mem[0], id_value[15:8]));

    // set every stream up, timing the register writes
    for (int i = 0; i < case_regs.size() && !case_tag(i); i++) begin
      timed_write(case_regs[i][47:32], case_regs[i][31:0], request, done);
      if (case_regs[i][47:32] < 16'h1000 && int'(done - request) > landing_bound)
        landing_bound = int'(done - request);
    end
    place_library_packets();
    start_ptp_at_first_frame_time();

    // The write lands after its request and before pready, so a window this wide holds every
    // landing edge with EDGE_SPAN edges on either side.
    window_low = -EDGE_SPAN - EDGE_MARGIN;
    window_high = landing_bound + EDGE_SPAN + EDGE_MARGIN;
    $display("[tb] register writes are done by %0d clk edges after their request, old frames end %0d to %0d edges after it",
             landing_bound, window_low, window_high);

    for (int s = 0; s < STREAMS; s++) begin
      probe_old_frame(s);
      for (int offset = window_low; offset <= window_high; offset++) begin
        hit = '{1'b0, 1'b0};
        for (int tries = 0; tries < EDGE_TRIES && !(hit[0] && hit[1]); tries++) begin
          edge_trial(s, MODE_CODED, offset, trial);
          hit[0] |= trial.offset == offset;
          edge_trial(s, MODE_RAW, offset, trial);
          hit[1] |= trial.offset == offset;
        end
      end
      // Repeat the trials at the edge of the old mode until one falls at d = 1, because the
      // landing moves by an edge with the phase of the two clocks
      for (int tries = 0; tries < DROP_TRIES && !trial_dropped(s, MODE_CODED); tries++)
        edge_trial(s, MODE_CODED, last_old_offset(s, MODE_CODED) + tries % 2, trial);
      for (int tries = 0; tries < DROP_TRIES && !trial_dropped(s, MODE_RAW); tries++)
        edge_trial(s, MODE_RAW, last_old_offset(s, MODE_RAW) + tries % 2, trial);

      judge_edges(s, MODE_CODED, landing_low[0], landing_high[0]);
      judge_edges(s, MODE_RAW, landing_low[1], landing_high[1]);

      // Once stream 0 has shown where writes land, the other streams sweep around that alone.
      if (s == 0 && landing_low[0] <= landing_high[0] && landing_low[1] <= landing_high[1]) begin
        window_low = (landing_low[0] < landing_low[1] ? landing_low[0] : landing_low[1]) - EDGE_SPAN - EDGE_MARGIN;
        window_high = (landing_high[0] > landing_high[1] ? landing_high[0] : landing_high[1]) + EDGE_SPAN + EDGE_MARGIN;
        $display("[tb] old frames of the other streams end %0d to %0d edges after the request", window_low, window_high);
      end
    end

    // list each stream's trials by d, both directions together
    for (int s = 0; s < STREAMS; s++) begin
      at_d = trials_at_d[s];
      counts = "";
      foreach (at_d[d])
        counts = {counts, counts == "" ? "" : ", ", $sformatf("%0d at %0d", at_d[d], d)};
      $display("[tb] stream %0d trials by d: %s", s, counts == "" ? "none, the landing is not known" : counts);
    end
    $display("[tb] %0d trials, %0d with errors, %0d with the middle frame dropped", edge_trials.size(),
             edge_trials.sum() with (int'(item.errors > 0)), edge_trials.sum() with (int'(item.dropped)));
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // frame numbers around a MODE write after an accepted start of frame

  // Each trial sends picture 0 with its start of frame taken lead edges before the MODE write's
  // request, then picture 1 in the mode written. Leads run from a few edges after the request,
  // where the write lands before the start of frame, to 400 edges before it.
  localparam int NUMBER_LEAD_LOW = -10;
  localparam int NUMBER_LEAD_HIGH = 400;
  localparam int NUMBER_OFFSET_HIGH = 400;
  localparam int NUMBER_QUIET = 32;
  localparam longint BUS_SLOT_PS = 90000;

  // A trial's frames are done this many edges after its MODE request or the end of its first
  // frame, whichever is later, and the next trial's start of frame is planned no sooner.
  localparam int NUMBER_TAIL = 1100;

  // From this lead on the write lands well after the start of frame, so the frame in progress must
  // keep the old mode, and START_NS for the next trial is written without waiting for its first packet.
  localparam int NUMBER_LEAD_SAFE = 8;

  // Packet 0 of frame 1 falls due this many edges after its start of frame. Its packets are then
  // mostly complete before they are due, so a frame numbered too low leaves early. The raw figure is
  // kept below the raw frame's 96 beats so that its slots free up in time for the next frame. Near
  // the landing the frame in progress may take the new mode and become frame 0, and the next frame
  // is then frame 1 with that due time. The raw figure is used there too, because a raw frame 1
  // waiting 300 edges behind a raw frame 0 can overrun its stream's eight slots.
  localparam int NUMBER_DUE_CODED = 300;
  localparam int NUMBER_DUE_RAW = 80;

  number_trial_t number_trials [$];
  longint bus_booked [$];
  int number_from [STREAMS][$];
  int number_lead [STREAMS][$];
  longint planned_setup [STREAMS];
  longint planned_request [STREAMS];
  int stream_mode [STREAMS];
  int lead_ins [STREAMS];

  // Book the APB bus for one write at the first free pclk rise from earliest on, return that edge
  // Trials book their writes ahead, so each write gets a slot of its own and its request edge is
  // known before the video is released.
  function automatic longint book_bus(longint earliest_ps);
    longint setup;
    bit clash;
    while (bus_booked.size() > 0 && bus_booked[0] < now_ps() - BUS_SLOT_PS)
      void'(bus_booked.pop_front());
    if (earliest_ps < now_ps() + 10000)
      earliest_ps = now_ps() + 10000;
    setup = pclk_rise_ps;
    while (setup < earliest_ps)
      setup += 10000;
    forever begin
      clash = 1'b0;
      foreach (bus_booked[i]) begin
        if (bus_booked[i] > setup - BUS_SLOT_PS && bus_booked[i] < setup + BUS_SLOT_PS)
          clash = 1'b1;
      end
      if (!clash)
        break;
      setup += 10000;
    end
    bus_booked.push_back(setup);
    bus_booked.sort();
    return setup;
  endfunction

  task automatic bus_write(longint setup_ps, logic [15:0] addr, logic [31:0] data, output longint request,
                           output longint done);
    #((setup_ps - 5000 - now_ps()) / 1000.0);
    timed_write(addr, data, request, done);
    if (now_ps() > setup_ps + BUS_SLOT_PS - 10000)
      report_error($sformatf("APB write to 0x%04h ran past its %0d ns slot", addr, BUS_SLOT_PS / 1000));
  endtask

  function automatic longint ptp_at_edge(longint clk_edge);
    return ptp_shown_ns + (clk_edge - edge_before(now_ps())) * period_ps / 1000;
  endfunction

  // Book the MODE write of trial index of stream s with its start of frame at earliest_sof or
  // later, and give the START_NS that puts packet 0 of its frame 1 due ahead of that start
  task automatic plan_trial(int s, int index, longint earliest_sof, output longint start);
    longint sof;
    planned_setup[s] = book_bus((earliest_sof + number_lead[s][index]) * period_ps);
    planned_request[s] = edge_before(planned_setup[s] + 10000) + 1;
    sof = planned_request[s] - number_lead[s][index];
    start = ptp_at_edge(sof) +
            longint'(number_from[s][index] == MODE_CODED && number_lead[s][index] >= NUMBER_LEAD_SAFE ?
                     NUMBER_DUE_CODED : NUMBER_DUE_RAW) * period_ps / 1000 -
            longint'(sh_stream[s][4]) - longint'(sh_stream[s][7]) -
            longint'({sh_stream[s][10][15:0], sh_stream[s][9]}) * 1_000_000_000;
    if (start < 0 || start >= 1_000_000_000) begin
      report_error($sformatf("stream %0d: frame time %0d ns falls outside the second of START_SEC", s, start));
      finish_run();
    end
  endtask

  // wait until stream s has taken its beats and closed frames up to frame_count, or time runs out
  task automatic wait_number_frames(int s, int frame_count);
    longint deadline;
    deadline = cyc + EDGE_TIMEOUT;
    while ((!source_done(s) || vid_valid[s] || frames[s].size() + frames_dropped[s] < frame_count || pend_count[s] > 0) &&
           cyc < deadline) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    if (cyc >= deadline) begin
      error_stream = s;
      report_error($sformatf("stream %0d: %0d of %0d beats taken and %0d of %0d frames sent after %0d cycles", s,
                             head[s], src_beat[s].size(), frames[s].size(), frame_count - frames_dropped[s], EDGE_TIMEOUT));
      error_stream = -1;
      flush_request[s] = 1'b1;
      @(posedge clk);
      @(posedge clk);
      while (pend_count[s] > 0)
        flush_frame(s, 1'b0);
    end
    repeat (NUMBER_QUIET) @(posedge clk);
    resync_frames(s);
  endtask

  // Send picture 0 as frame 0 of a restart, with START_NS set for the next trial
  // START_NS is written only while the stream is idle or between a frame and the first frame of a
  // restart, so frame n is F(0) plus n periods whichever frame's START_NS the frame time is taken from.
  task automatic lead_in(int s, bit restart, int index);
    int k;
    longint start;
    longint start_setup;
    longint mode_setup;
    longint request;
    longint done;
    start_setup = book_bus(now_ps() + 20000);
    if (restart)
      mode_setup = book_bus(start_setup + BUS_SLOT_PS);
    plan_trial(s, index, edge_before(now_ps()) + 400 + NUMBER_TAIL, start);
    lead_ins[s]++;

    k = mode_list[s].size();
    mode_list[s].push_back(stream_mode[s]);
    if (stream_mode[s] == MODE_CODED)
      expect_coded_frame[s][k] = 0;
    else
      expect_raw_frame[s][k] = 3;
    frame_start_ns[s][k] = start;
    if (restart)
      expect_restart(s, stream_mode[s], k);
    gate_frame[s] = next_src_frame[s];
    void'(queue_library_frame(s, stream_mode[s] == MODE_CODED ? 0 : 3));
    bus_write(start_setup, stream_addr(s, 16'h20), 32'(start), request, done);
    if (restart)
      bus_write(mode_setup, stream_addr(s, 16'h00), 32'(stream_mode[s]), request, done);
    gate_frame[s] = 32'h7fff_ffff;
    wait_number_frames(s, k + 1);
  endtask

  // One trial: the frame in progress, picture 0 in the stream's mode, and the next, picture 1
  // The trial's MODE write was booked by the one before it. START_NS for the next trial is written
  // after the write when the frame in progress must keep the old mode, and otherwise once its first
  // packet shows that it did. A frame in progress that took the new mode, or was dropped, leaves the
  // next trial unplanned, and a lead-in restarts the stream. A dropped frame shows only when the
  // next frame's first packet arrives, so the wait for it runs out after EDGE_TIMEOUT edges and the
  // next frame is offered that late.
  task automatic number_trial(int s, int index);
    int from_mode;
    int new_mode;
    int lead;
    int k;
    int first [2];
    int errors_before;
    int held;
    int next;
    longint sof;
    longint start;
    longint start_setup;
    longint decided;
    longint request;
    longint done;
    bit next_planned;
    number_trial_t trial;

    from_mode = number_from[s][index];
    lead = number_lead[s][index];
    new_mode = from_mode == MODE_CODED ? MODE_RAW : MODE_CODED;
    k = mode_list[s].size();
    errors_before = stream_errors[s];
    mode_list[s].push_back(MODE_EITHER);
    mode_list[s].push_back(new_mode);
    expect_coded_frame[s][k] = 0;
    expect_raw_frame[s][k] = 3;
    if (new_mode == MODE_RAW)
      expect_raw_frame[s][k + 1] = 1;
    else
      expect_coded_frame[s][k + 1] = 4;
    expect_restart(s, new_mode, k);
    droppable[s][k] = 1'b1;
    frames_dropped[s] = 0;
    frame_start_ns[s][k] = longint'(sh_stream[s][8][29:0]);
    if (stream_mode[s] != from_mode)
      report_error($sformatf("stream %0d is %s, the trial starts from %s", s, mode_name(stream_mode[s]),
                             mode_name(from_mode)));

    // release the frame in progress for its edge, hold the next one until the writes are done
    sof = planned_request[s] - lead;
    if (edge_before(now_ps()) + 2 > sof)
      report_error($sformatf("stream %0d: the trial before ran past the start of frame planned at edge %0d", s, sof));
    sof_release[s] = sof - 1;
    gate_frame[s] = next_src_frame[s] + 1;
    first[0] = queue_library_frame(s, 0);
    first[1] = queue_library_frame(s, new_mode == MODE_RAW ? 1 : 4);
    bus_write(planned_setup[s], stream_addr(s, 16'h00), 32'(new_mode), trial.request, trial.done);
    stream_mode[s] = new_mode;

    // START_NS for the next trial
    next_planned = 1'b0;
    if (lead < NUMBER_LEAD_SAFE) begin
      decided = cyc + EDGE_TIMEOUT;
      while (mode_list[s][k] == MODE_EITHER && cyc < decided)
        @(posedge clk);
    end
    if (index + 1 < number_lead[s].size() && (lead >= NUMBER_LEAD_SAFE || mode_list[s][k] == from_mode)) begin
      start_setup = book_bus(now_ps() + 20000);
      plan_trial(s, index + 1, (trial.request > sof + 400 ? trial.request : sof + 400) + NUMBER_TAIL, start);
      bus_write(start_setup, stream_addr(s, 16'h20), 32'(start), request, done);
      next_planned = 1'b1;
    end
    frame_start_ns[s][k + 1] = longint'(sh_stream[s][8][29:0]);
    gate_frame[s] = 32'h7fff_ffff;
    wait_number_frames(s, k + 2);
    trial.dropped = frames_dropped[s] > 0;
    frames_dropped[s] = 0;
    droppable[s].delete(k);
    next = trial.dropped ? k : k + 1;

    trial.stream = s;
    trial.from_mode = from_mode;
    trial.first_frame = k;
    trial.sof = take_cycle[s].exists(first[0]) ? take_cycle[s][first[0]] : -1;
    trial.last = take_cycle[s].exists(first[1] - 1) ? take_cycle[s][first[1] - 1] : -1;
    trial.next_offer = offer_cycle[s].exists(first[1]) ? offer_cycle[s][first[1]] : -1;
    trial.next_sof = take_cycle[s].exists(first[1]) ? take_cycle[s][first[1]] : -1;
    trial.lead = int'(trial.request - trial.sof);
    trial.first_mode = k < frames[s].size() && !trial.dropped ? frames[s][k].mode : MODE_OFF;

    // The stream had drained, so the start of frame goes in at once. A frame that keeps the old
    // mode is followed by the restart after its drain. One that took the new mode is the restart
    // itself, and the next frame follows it without a wait. A dropped one is taken whole and the
    // next frame is the restart, after the drain.
    error_stream = s;
    if (trial.sof != sof)
      report_error($sformatf("stream %0d: start of frame taken at edge %0d, offered for edge %0d on an idle stream", s,
                             trial.sof, sof));
    held = int'(trial.next_sof - (trial.next_offer > trial.last ? trial.next_offer : trial.last)) - 1;
    if (trial.dropped) begin
      if (trial.last < 0)
        report_error($sformatf("stream %0d: the dropped frame's beats were not all taken", s));
      if (held > drain_bound(s, from_mode))
        report_error($sformatf("stream %0d: start of frame held %0d cycles after the dropped %s frame, bound %0d", s,
                               held, mode_name(from_mode), drain_bound(s, from_mode)));
      if (next < frames[s].size() && frames[s][next].mode != new_mode)
        report_error($sformatf("stream %0d: the restart after the dropped frame arrived %s, expected %s", s,
                               mode_name(frames[s][next].mode), mode_name(new_mode)));
    end else if (trial.first_mode == from_mode) begin
      check_drain(s, from_mode, trial.last, trial.next_offer, trial.next_sof, "start of frame after the restart");
    end else if (trial.first_mode == new_mode) begin
      if (held >= (new_mode == MODE_CODED ? DRAIN_MIN_CYCLES : RAW_DRAIN_MIN))
        report_error($sformatf("stream %0d: start of frame held %0d cycles after the restart's first frame, with no write pending",
                               s, held));
    end else begin
      report_error($sformatf("stream %0d: the frame in progress sent no packet", s));
    end
    error_stream = -1;

    trial.errors = stream_errors[s] - errors_before;
    number_trials.push_back(trial);
    $display("[tb] stream %0d %s to %s, request %0d edges after the start of frame: %s, then %s frame %s taken %0d edges after its last beat, held %0d: %s",
             s, mode_name(from_mode), mode_name(new_mode), trial.lead,
             trial.dropped ? "frame dropped" : $sformatf("%s frame %s", mode_name(trial.first_mode), number_text(s, k)),
             next < frames[s].size() ? mode_name(frames[s][next].mode) : "no", number_text(s, next),
             int'(trial.next_sof - trial.last), held, trial.errors == 0 ? "pass" : $sformatf("FAIL, %0d errors", trial.errors));
    if (!next_planned && index + 1 < number_lead[s].size())
      lead_in(s, 1'b1, index + 1);
  endtask

  // Send picture 0 compressed as frame 0, then every trial from both modes
  task automatic number_sweep(int s);
    for (int lead = NUMBER_LEAD_LOW; lead <= NUMBER_LEAD_HIGH; lead++) begin
      number_from[s].push_back(MODE_CODED);
      number_lead[s].push_back(lead);
      number_from[s].push_back(MODE_RAW);
      number_lead[s].push_back(lead);
    end
    stream_mode[s] = MODE_CODED;
    lead_in(s, 1'b0, 0);
    for (int i = 0; i < number_lead[s].size(); i++)
      number_trial(s, i);
  endtask

  function automatic string offset_ranges(int offsets [$]);
    string text;
    int from;
    text = "";
    for (int i = 0; i < offsets.size(); i++) begin
      from = offsets[i];
      while (i + 1 < offsets.size() && offsets[i + 1] == offsets[i] + 1)
        i++;
      text = {text, text == "" ? "" : ", ", from == offsets[i] ? $sformatf("%0d", from) : $sformatf("%0d to %0d", from, offsets[i])};
    end
    return text;
  endfunction

  // Find where stream s's writes land, then check that each landing from 0 to 400 edges after a
  // start of frame was tried from both modes, and list the landings whose trials failed
  // The frame in progress keeps the old mode when the write lands at or after its start of frame
  // edge, is dropped when the write lands at the edge before, and takes the new one when the write
  // lands earlier.
  function automatic void judge_numbers(int s);
    int landing_low;
    int landing_high;
    int old_lead;
    int new_lead;
    int tried [int];
    int failed [$];
    int count;
    int dropped;
    number_trial_t trial;
    landing_low = 0;
    landing_high = 0;
    old_lead = 32'h7fff_ffff;
    new_lead = -32'h7fff_ffff;
    foreach (number_trials[i]) begin
      trial = number_trials[i];
      if (trial.stream == s && int'(trial.done - trial.request) > landing_high)
        landing_high = int'(trial.done - trial.request);
    end
    foreach (number_trials[i]) begin
      trial = number_trials[i];
      if (trial.stream != s)
        continue;
      if (trial.dropped) begin
        if (-1 - trial.lead > landing_low)
          landing_low = -1 - trial.lead;
        if (-1 - trial.lead < landing_high)
          landing_high = -1 - trial.lead;
      end else if (trial.first_mode == trial.from_mode) begin
        if (-trial.lead > landing_low)
          landing_low = -trial.lead;
        if (trial.lead < old_lead)
          old_lead = trial.lead;
      end else if (trial.first_mode != MODE_OFF) begin
        if (-2 - trial.lead < landing_high)
          landing_high = -2 - trial.lead;
        if (trial.lead > new_lead)
          new_lead = trial.lead;
      end
    end
    $display("[tb] stream %0d: writes land %0d to %0d edges after their request, %0d lead-ins", s,
             landing_low < landing_high ? landing_low : landing_high, landing_low < landing_high ? landing_high : landing_low,
             lead_ins[s]);
    // The request crosses from pclk into clk through synchronizers, so its landing can move by one
    // edge from trial to trial with the phase of the two clocks. Every trial must fit a landing
    // within one pair of adjacent edges.
    if (landing_low > landing_high + 1) begin
      report_error($sformatf("stream %0d: no pair of adjacent landing edges fits every trial, the frame in progress kept the old mode with the request %0d edges after its start of frame and took the new one at %0d, dropped trials give %0d to %0d",
                             s, old_lead, new_lead, landing_low, landing_high));
      landing_high = landing_low;
    end

    for (int from_mode = MODE_RAW; from_mode <= MODE_CODED; from_mode++) begin
      tried.delete();
      failed.delete();
      count = 0;
      dropped = 0;
      foreach (number_trials[i]) begin
        trial = number_trials[i];
        if (trial.stream != s || trial.from_mode != from_mode)
          continue;
        count++;
        dropped += trial.dropped;
        tried[trial.lead] = tried.exists(trial.lead) ? tried[trial.lead] + 1 : 1;
        if (trial.errors > 0)
          failed.push_back(trial.lead + landing_low);
      end
      for (int lead = -landing_high; lead <= NUMBER_OFFSET_HIGH - landing_low; lead++) begin
        if (!tried.exists(lead))
          report_error($sformatf("stream %0d from %s: no trial with the request %0d edges after the start of frame", s,
                                 mode_name(from_mode), lead));
      end
      failed.sort();
      $display("[tb] stream %0d from %s: %0d trials, %0d dropped, failed with the write landing %s edges after the start of frame%s", s,
               mode_name(from_mode), count, dropped, failed.size() == 0 ? "no" : offset_ranges(failed),
               landing_low == landing_high ? "" : " (by the earliest landing)");
      if (landing_low == landing_high && dropped != (tried.exists(-landing_low - 1) ? tried[-landing_low - 1] : 0))
        report_error($sformatf("stream %0d from %s: %0d trials dropped, the landing puts %0d at d = 1", s,
                               mode_name(from_mode), dropped, tried.exists(-landing_low - 1) ? tried[-landing_low - 1] : 0));
    end
  endfunction

  task automatic run_framenum();
    logic [31:0] status;
    longint request;
    longint done;
    longint second;
    longint unsigned period;
    watchdog_limit = 8_000_000;
    errors_shown = 200;
    case_run = 1'b1;
    library_run = 1'b1;
    use_mode_list = 1'b1;
    shadow_frame_modes = 1'b0;
    record_takes = 1'b1;
    library_case = "framenum";
    load_case("framenum");
    build_library();

    power_on_reset();
    check_id();
    if (id_value[15:8] != meta_mem[0][7:0])
      report_error($sformatf("case framenum assumes %0d encoders, ID register gives %0d", meta_mem[0], id_value[15:8]));

    // set every stream up, timing the register writes
    for (int i = 0; i < case_regs.size() && !case_tag(i); i++) begin
      timed_write(case_regs[i][47:32], case_regs[i][31:0], request, done);
      if (case_regs[i][47:32] < 16'h1000 && int'(done - request) > landing_bound)
        landing_bound = int'(done - request);
    end
    place_library_packets();

    // Frames of one stream must not share an RTP timestamp, so the period must pass a 90 kHz tick.
    for (int s = 0; s < STREAMS; s++) begin
      period = longint'(sh_stream[s][4]) * 65536 + longint'(sh_stream[s][5][15:0]);
      if (period * 9 <= 64'd100_000 * 65536) begin
        report_error($sformatf("case framenum stream %0d: a frame period of %0d/65536 ns is within one RTP tick", s,
                               period));
        finish_run();
      end
    end

    // Start 1 ms into the second of START_SEC. Every frame time lies in that second.
    second = longint'({sh_stream[0][10][15:0], sh_stream[0][9]});
    set_ptp(second, 1_000_000);
    repeat (2) @(posedge clk);
    $display("[tb] register writes are done by %0d clk edges after their request, PTP time set to %0d s 1000000 ns",
             landing_bound, second);

    // Sweep one stream at a time. Raw frames of several streams at a beat a cycle outrun the link
    // and overflow their slots.
    for (int s = 0; s < STREAMS; s++)
      number_sweep(s);

    for (int s = 0; s < STREAMS; s++)
      judge_numbers(s);
    $display("[tb] %0d trials, %0d with errors", number_trials.size(), number_trials.sum() with (int'(item.errors > 0)));
    reg_read(16'h0004, status);
    $display("[tb] IRQ_STATUS 0x%08h", status);
    if (status[3:0] != 0)
      report_error($sformatf("packet buffer overflow on streams 0x%h", status[3:0]));
    if (status[11:8] != 0)
      report_error($sformatf("cut-short bits 0x%h in IRQ_STATUS, no frame was cut", status[11:8]));
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // frame numbers after restarts whose first frames are lost to a full packet buffer

  // Stream 2 codes 24 bytes a packet, so a compressed frame is four packets and two old frames
  // fill its eight slots exactly.
  localparam int LOST_STREAM = 2;
  localparam int LOST_SLOTS = 8;
  localparam int LOST_DUE_LEAD = 700;
  localparam int LOST_SETTLE = 400;
  localparam int LOST_WAIT = 40000;

  // The old frames that fill the slots fall due this many edges after the first of them is
  // released. No packet is read from a slot before then, so the count of full slots does not
  // depend on how far the transmit unit reads ahead into a packet that mac_tready holds back.
  localparam int LOST_FILL_LEAD = 6000;

  int lost_expected_packets = 0;
  int lost_cases = 0;
  int lost_failed_cases = 0;

  // Library frame of picture 0, 1 or 2 in a mode
  function automatic int picture_frame(int mode, int picture);
    int coded [3] = '{0, 4, 5};
    int raw [3] = '{3, 1, 2};
    return mode == MODE_CODED ? coded[picture] : raw[picture];
  endfunction

  function automatic longint edge_at_ptp(longint ns);
    return edge_before(now_ps()) + ((ns - ptp_shown_ns) * 1000 + period_ps - 1) / period_ps;
  endfunction

  function automatic longint due_edge(int s, int n, int k);
    return edge_at_ptp(due_ns(s, n, 0, k));
  endfunction

  // START_NS that puts packet 0 of frame 0 due LOST_DUE_LEAD edges after a start of frame at sof
  function automatic longint start_for_sof(int s, longint sof);
    longint start;
    start = ptp_at_edge(sof + LOST_DUE_LEAD) - longint'(sh_stream[s][7]) -
            longint'({sh_stream[s][10][15:0], sh_stream[s][9]}) * 1_000_000_000;
    if (start < 0 || start >= 1_000_000_000)
      report_error($sformatf("stream %0d: frame time %0d ns falls outside the second of START_SEC", s, start));
    return start;
  endfunction

  // Note the next received frame of stream s, return its index
  function automatic int expect_frame(int s, int mode, int picture, longint start);
    int k;
    k = mode_list[s].size();
    mode_list[s].push_back(mode);
    if (mode == MODE_CODED)
      expect_coded_frame[s][k] = picture_frame(mode, picture);
    else
      expect_raw_frame[s][k] = picture_frame(mode, picture);
    frame_start_ns[s][k] = start;
    lost_expected_packets += library_packets[s][picture_frame(mode, picture)];
    return k;
  endfunction

  task automatic wait_edge(longint target);
    while (edge_before(now_ps()) < target) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
  endtask

  task automatic wait_beat_taken(int s, int index, output longint taken);
    longint deadline;
    deadline = cyc + LOST_WAIT;
    while (!take_cycle[s].exists(index) && cyc < deadline) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    taken = take_cycle[s].exists(index) ? take_cycle[s][index] : -1;
    if (taken < 0)
      report_error($sformatf("stream %0d: beat %0d not taken after %0d cycles, tready %0d", s, index, LOST_WAIT,
                             vid_ready[s]));
  endtask

  // wait until stream s has taken its beats and sent frames up to frame_count, or time runs out
  task automatic wait_lost_frames(int s, int frame_count);
    longint deadline;
    deadline = cyc + LOST_WAIT;
    while ((!source_done(s) || vid_valid[s] || frames[s].size() < frame_count || pend_count[s] > 0) &&
           cyc < deadline) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    if (cyc >= deadline) begin
      report_error($sformatf("stream %0d: %0d of %0d beats taken and %0d of %0d frames sent after %0d cycles", s,
                             head[s], src_beat[s].size(), frames[s].size(), frame_count, LOST_WAIT));
      flush_request[s] = 1'b1;
      @(posedge clk);
      @(posedge clk);
      while (pend_count[s] > 0)
        flush_frame(s, 1'b0);
    end
    repeat (NUMBER_QUIET) @(posedge clk);
    resync_frames(s);
  endtask

  // Print received frame k and check that its packet 0 left on time
  // The flush has checked the timestamp and that no packet left early. A packet 0 that finds the
  // link free at its due time must also start within the pacing latency, which pins the due time
  // from both sides.
  function automatic void report_lost_frame(int s, int k, string label);
    frame_t fr;
    int p;
    int first;
    longint due;
    longint late;
    if (k >= frames[s].size()) begin
      $display("[tb]   %s: not received", label);
      return;
    end
    fr = frames[s][k];
    first = canon[s][fr.first];
    for (int i = fr.first + 1; i < fr.first + fr.count; i++) begin
      p = canon[s][i];
      if (pkts[p].first_cycle < pkts[first].first_cycle)
        first = p;
    end
    due = due_ns(s, expected_number[s][k], 0, k);
    late = pkts[first].first_ptp_ns - due;
    $display("[tb]   %s: %s, %0d packets, RTP timestamp %0d, number %s (expected %0d), packet 0 at cycle %0d, %0d ns after its due time",
             label, mode_name(fr.mode), fr.count, fr.timestamp, number_text(s, k), expected_number[s][k],
             pkts[first].first_cycle, late);
    if (pkts[first].link_free_ptp_ns <= due && late > longint'(PACING_LATENCY_LIMIT) * period_ps / 1000)
      report_error($sformatf("%s started %0d ns after its due time %0d ns (frame %0d packet 0) on an idle link",
                             packet_name(first), late, due, expected_number[s][k]));
  endfunction

  task automatic check_overflow_bit(int s, bit expected, string when);
    logic [31:0] status;
    reg_read(16'h0004, status);
    $display("[tb]   IRQ_STATUS 0x%08h %s, cycle %0d", status, when, cyc);
    if (status[s] != expected)
      report_error($sformatf("stream %0d overflow bit %0d %s, expected %0d (IRQ_STATUS 0x%08h)", s, status[s], when,
                             expected, status));
    if (status[3:0] & ~(4'b0001 << s))
      report_error($sformatf("overflow bits 0x%h %s, only stream %0d runs", status[3:0], when, s));
    if (status[11:4] != 0)
      report_error($sformatf("marker error or cut-short bits 0x%02h %s", status[11:4], when));
  endtask

  // One case: frames 0 to 2, old frames 3 and 4 that fill the slots, a restart for each MODE value
  // in writes whose first frame is lost, then frames 0 and 1 of the last restart
  task automatic lost_case(int s, string name, int writes [2]);
    int k0;
    int k;
    int first;
    int frame;
    int last_mode;
    int errors_before;
    int packets_before;
    longint start;
    longint restart_start;
    longint sof;
    longint restart_sof;
    longint old_due;
    longint hold_from;
    longint taken;
    longint last;
    longint request;
    longint done;

    lost_cases++;
    errors_before = error_count;
    packets_before = packets_seen[s];
    lost_expected_packets = 0;
    k0 = mode_list[s].size();
    last_mode = writes[1] == MODE_OFF ? writes[0] : writes[1];
    $display("[tb] case %0d, stream %0d: %s", lost_cases, s, name);
    check_overflow_bit(s, 1'b0, "before the case");

    // restart the stream compressed with frame 0 due shortly
    sof = edge_before(now_ps()) + 1000;
    start = start_for_sof(s, sof);
    reg_write(stream_addr(s, 16'h20), 32'(start));
    reg_write(stream_addr(s, 16'h00), 32'(MODE_CODED));
    expect_restart(s, MODE_CODED, k0);

    // frames 0 to 2 on an open link
    for (int n = 0; n < 3; n++) begin
      k = expect_frame(s, MODE_CODED, 0, start);
      sof = due_edge(s, n, k) - LOST_DUE_LEAD;
      if (sof <= edge_before(now_ps()) + 1)
        report_error($sformatf("stream %0d: frame %0d planned for edge %0d, already past", s, n, sof));
      sof_release[s] = sof - 1;
      void'(queue_library_frame(s, 0));
      wait_lost_frames(s, k + 1);
      report_lost_frame(s, k, $sformatf("frame %0d", n));
    end

    // fill the slots with frames 3 and 4 while mac_tready is low
    k = expect_frame(s, MODE_CODED, 0, start);
    void'(expect_frame(s, MODE_CODED, 0, start));
    old_due = due_edge(s, 3, k);
    sof = old_due - LOST_FILL_LEAD;
    wait_edge(sof - 20);
    mac_hold_low = 1'b1;
    hold_from = edge_before(now_ps()) + 1;
    sof_release[s] = sof - 1;
    void'(queue_library_frame(s, 0));
    first = queue_library_frame(s, 0);
    wait_beat_taken(s, first + library_beats[s][0] - 1, last);
    $display("[tb]   mac_tready low from cycle %0d, frames 3 and 4 taken from cycle %0d to %0d, due from edge %0d",
             hold_from, take_cycle[s].exists(first - library_beats[s][0]) ? take_cycle[s][first - library_beats[s][0]] : -1,
             last, old_due);
    repeat (LOST_SETTLE) @(posedge clk);

    // START for frame 0 of the restart, planned after frame 4 has left
    restart_sof = due_edge(s, 4, k + 1) + 1500;
    restart_start = start_for_sof(s, restart_sof);
    reg_write(stream_addr(s, 16'h20), 32'(restart_start));

    // restarts whose first frames find no free slot
    foreach (writes[w]) begin
      if (writes[w] == MODE_OFF)
        continue;
      frame = picture_frame(writes[w], 2);
      gate_frame[s] = next_src_frame[s];
      first = queue_library_frame(s, frame);
      timed_write(stream_addr(s, 16'h00), 32'(writes[w]), request, done);
      gate_frame[s] = 32'h7fff_ffff;
      wait_beat_taken(s, first, taken);
      wait_beat_taken(s, first + library_beats[s][frame] - 1, last);
      $display("[tb]   MODE %s requested at edge %0d, done by %0d, first frame of the restart taken from cycle %0d to %0d",
               mode_name(writes[w]), request, done, taken, last);
      repeat (LOST_SETTLE) @(posedge clk);
      check_overflow_bit(s, 1'b1, "after the lost frame");
      reg_write(16'h0004, 32'(1 << s));
      check_overflow_bit(s, 1'b0, "after clearing it");
    end

    // release the old frames
    if (edge_before(now_ps()) + 100 > old_due)
      report_error($sformatf("stream %0d: the lost frames ran to edge %0d, past the due time of frame 3 at edge %0d, so a slot may have been freed",
                             s, edge_before(now_ps()), old_due));
    mac_hold_low = 1'b0;
    $display("[tb]   mac_tready high from cycle %0d", edge_before(now_ps()) + 1);
    wait_lost_frames(s, k + 2);
    report_lost_frame(s, k, "frame 3");
    report_lost_frame(s, k + 1, "frame 4");
    if (edge_before(now_ps()) + 2 > restart_sof)
      report_error($sformatf("stream %0d: the old frames ran past the start of frame planned at edge %0d", s, restart_sof));
    wait_edge(restart_sof - 2);
    if (packets_seen[s] - packets_before != lost_expected_packets)
      report_error($sformatf("stream %0d: %0d packets sent before frame 0 of the restart, the old frames hold %0d", s,
                             packets_seen[s] - packets_before, lost_expected_packets));

    // frames 0 and 1 of the restart
    k = expect_frame(s, last_mode, 1, restart_start);
    expect_restart(s, last_mode, k);
    sof_release[s] = restart_sof - 1;
    void'(queue_library_frame(s, picture_frame(last_mode, 1)));
    wait_lost_frames(s, k + 1);
    report_lost_frame(s, k, "frame 0 of the restart");

    k = expect_frame(s, last_mode, 0, restart_start);
    sof = due_edge(s, 1, k) - LOST_DUE_LEAD;
    sof_release[s] = sof - 1;
    void'(queue_library_frame(s, picture_frame(last_mode, 0)));
    wait_lost_frames(s, k + 1);
    report_lost_frame(s, k, "frame 1 of the restart");

    // the lost frames sent nothing
    if (frames[s].size() - k0 != 7)
      report_error($sformatf("stream %0d: %0d frames received in the case, expected 7", s, frames[s].size() - k0));
    if (packets_seen[s] - packets_before != lost_expected_packets)
      report_error($sformatf("stream %0d: %0d packets in the case, its received frames hold %0d", s,
                             packets_seen[s] - packets_before, lost_expected_packets));
    check_overflow_bit(s, 1'b0, "at the end of the case");
    if (error_count != errors_before)
      lost_failed_cases++;
    $display("[tb] case %0d: %0d packets sent, %s", lost_cases, packets_seen[s] - packets_before,
             error_count == errors_before ? "pass" : $sformatf("FAIL, %0d errors", error_count - errors_before));
  endtask

  task automatic run_restartlost();
    longint request;
    longint done;
    longint second;
    watchdog_limit = 1_500_000;
    errors_shown = 100;
    case_run = 1'b1;
    library_run = 1'b1;
    use_mode_list = 1'b1;
    shadow_frame_modes = 1'b0;
    record_takes = 1'b1;
    library_case = "framenum";
    load_case("framenum");
    build_library();

    power_on_reset();
    check_id();
    if (id_value[15:8] != meta_mem[0][7:0])
      report_error($sformatf("case framenum assumes %0d encoders, ID register gives %0d", meta_mem[0], id_value[15:8]));
    for (int i = 0; i < case_regs.size() && !case_tag(i); i++)
      timed_write(case_regs[i][47:32], case_regs[i][31:0], request, done);
    place_library_packets();
    if (2 * library_packets[LOST_STREAM][0] != LOST_SLOTS) begin
      report_error($sformatf("stream %0d: compressed frames of %0d packets, two must fill the %0d slots", LOST_STREAM,
                             library_packets[LOST_STREAM][0], LOST_SLOTS));
      finish_run();
    end

    second = longint'({sh_stream[LOST_STREAM][10][15:0], sh_stream[LOST_STREAM][9]});
    set_ptp(second, 1_000_000);
    repeat (2) @(posedge clk);

    lost_case(LOST_STREAM, "one restart to raw", '{MODE_RAW, MODE_OFF});
    lost_case(LOST_STREAM, "one restart, compressed written again", '{MODE_CODED, MODE_OFF});
    lost_case(LOST_STREAM, "two restarts, raw then compressed", '{MODE_RAW, MODE_CODED});
    lost_case(LOST_STREAM, "two restarts, compressed written twice", '{MODE_CODED, MODE_CODED});

    $display("[tb] %0d cases, %0d failed", lost_cases, lost_failed_cases);
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // compressed settings shared by the slice runs

  function automatic int stream_encoders(int s);
    int design_encoders;
    design_encoders = int'(id_value[15:8]);
    return design_encoders / 4 + (s < design_encoders % 4 ? 1 : 0);
  endfunction

  function automatic int stream_halves(int s, int width);
    return width / stream_encoders(s) > 1920 ? 2 : 1;
  endfunction

  // Target that puts the line 192 bits below the budget at the slice's last group
  function automatic int slice_target(int s, int width, int slice_lines, int budget);
    longint groups;
    longint target;
    groups = longint'(2 * (width / stream_encoders(s) / stream_halves(s, width)) * slice_lines) / 3;
    target = 64 * (8 * longint'(budget) - 192) / groups;
    return target > 4095 ? 4095 : int'(target);
  endfunction

  task automatic program_budget(int s, int row, int width, int slice_lines, int budget);
    reg_write(16'(16'h1000 + 16'h400 * s + 4 * row),
              {12'(slice_target(s, width, slice_lines, budget)), 20'(budget)});
  endtask

  task automatic program_coded(int s, int width, int lines, int slice_lines, int coded_bytes);
    reg_write(stream_addr(s, 16'h04), {3'b000, 13'(lines), 3'b000, 13'(width)});
    reg_write(stream_addr(s, 16'h08), {12'h000, 4'd2, 4'd9, 4'd0, 8'(slice_lines)});
    reg_write(stream_addr(s, 16'h0c), {5'b00000, 11'(coded_bytes), 16'h0000});
    reg_write(stream_addr(s, 16'h00), 32'(MODE_CODED));
  endtask

  // Check the packets of frame k against the slicing rule, return how many the frame holds
  // A slice of B bytes goes in packets of coded_bytes, so a packet flagged as the slice's last
  // must be its packet ceil(B / coded_bytes) - 1 and hold the rest of B, and every other packet is full.
  function automatic int check_slice_packets(int s, int k, int coded_bytes, string what);
    frame_t fr;
    int p;
    int flags;
    int row;
    int index;
    int bytes;
    int budget;
    int count;
    int last_bytes;
    bit last;
    fr = frames[s][k];
    for (int i = 0; i < fr.count; i++) begin
      p = canon[s][fr.first + i];
      flags = payload_byte(p, 2);
      row = payload_byte(p, 3);
      index = payload_word(p, 4);
      bytes = payload_word(p, 6);
      last = ((flags >> 6) & 1) == 1;
      budget = int'(sh_budget[s][row][19:0]);
      count = (budget + coded_bytes - 1) / coded_bytes;
      last_bytes = budget - (count - 1) * coded_bytes;
      if (last ? (index != count - 1 || bytes != last_bytes) : (index >= count - 1 || bytes != coded_bytes))
        report_error($sformatf("%s, %s: row %0d encoder %0d half %0d packet %0d with %0d coded bytes, last-packet flag %0d; a slice of %0d bytes is %0d packets of %0d bytes, the last with %0d",
                               what, packet_name(p), row, (flags >> 2) & 3, (flags >> 1) & 1, index, bytes, last,
                               budget, count, coded_bytes, last_bytes));
    end
    return fr.count;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // overflow of a compressed frame with several slices open

  // At 1944 pixels every encoder count gives more than one open slice: two halves with one
  // encoder, one slice for each of two or three encoders. Two lines form one slice row.
  localparam int OVERFLOW_WIDTH = 1944;
  localparam int OVERFLOW_LINES = 2;
  localparam int OVERFLOW_SLOTS = 8;
  localparam int OVERFLOW_RELEASE = 3000;

  task automatic overflow_slice_trial(int s, int coded_bytes, int budget);
    int slices;
    int total;
    int sent;
    int k;
    int first;
    int last_beat;
    logic [31:0] status;
    slices = stream_encoders(s) * stream_halves(s, OVERFLOW_WIDTH);
    total = slices * ((budget + coded_bytes - 1) / coded_bytes);
    $display("[tb] trial: %0d slices open, %0d coded bytes a packet, B = %0d, %0d packets a frame, %0d slots",
             slices, coded_bytes, budget, total, OVERFLOW_SLOTS);
    reg_write(stream_addr(s, 16'h0c), {5'b00000, 11'(coded_bytes), 16'h0000});
    program_budget(s, 0, OVERFLOW_WIDTH, OVERFLOW_LINES, budget);

    // overflow one frame behind a held MAC
    k = frames[s].size();
    mac_hold_low = 1'b1;
    first = src_beat[s].size();
    queue_frame(s, next_src_frame[s], OVERFLOW_WIDTH, OVERFLOW_LINES);
    last_beat = src_beat[s].size() - 1;
    while (!take_cycle[s].exists(last_beat))
      @(posedge clk);
    while (cyc < take_cycle[s][last_beat] + OVERFLOW_RELEASE) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    reg_read(16'h0004, status);
    $display("[tb] frame taken from cycle %0d to %0d, IRQ_STATUS 0x%08h, mac_tready high from cycle %0d",
             take_cycle[s][first], take_cycle[s][last_beat], status, cyc);
    if (status[s] !== 1'b1)
      report_error($sformatf("stream %0d: overflow bit clear after a frame of %0d packets behind a held MAC (IRQ_STATUS 0x%08h)",
                             s, total, status));
    mac_hold_low = 1'b0;
    wait_drained(1000);
    while (pend_count[s] > 0)
      flush_frame(s, 1'b0);

    // only whole packets of the overflowed frame
    sent = 0;
    for (int i = k; i < frames[s].size(); i++)
      sent += check_slice_packets(s, i, coded_bytes, "overflowed frame");
    $display("[tb] overflowed frame: %0d of %0d packets sent", sent, total);
    if (sent < OVERFLOW_SLOTS - (slices - 1) || sent >= total)
      report_error($sformatf("stream %0d: %0d of %0d packets sent from the overflowed frame, expected %0d to %0d", s, sent,
                             total, OVERFLOW_SLOTS - (slices - 1), total - 1));
    reg_write(16'h0004, 32'(1 << s));

    // Send the next frame whole from fresh slots, one packet a slice. With two or three encoders
    // the fillers of all slices complete short packets faster than the link sends them, so the
    // trial's own packet size can overflow eight slots again with the MAC ready.
    reg_write(stream_addr(s, 16'h0c), {5'b00000, 11'(budget), 16'h0000});
    total = slices;
    k = frames[s].size();
    queue_frame(s, next_src_frame[s], OVERFLOW_WIDTH, OVERFLOW_LINES);
    wait_drained(1000);
    while (pend_count[s] > 0)
      flush_frame(s, 1'b0);
    if (frames[s].size() != k + 1) begin
      report_error($sformatf("stream %0d: the frame after the overflow arrived as %0d frames", s, frames[s].size() - k));
    end else begin
      sent = check_slice_packets(s, k, budget, "frame after the overflow");
      $display("[tb] frame after the overflow: %0d of %0d packets, marker %0d", sent, total, frames[s][k].complete);
      if (sent != total || !frames[s][k].complete)
        report_error($sformatf("stream %0d: frame after the overflow has %0d of %0d packets, marker %0d", s, sent, total,
                               frames[s][k].complete));
    end
    reg_expect(16'h0004, 32'h0000_0000, "IRQ_STATUS after the whole frame");
  endtask

  task automatic run_overflowslices();
    watchdog_limit = 300000;
    allow_open_frames = 1'b1;
    record_takes = 1'b1;
    fixed_mode[0] = MODE_CODED;

    power_on_reset();
    check_id();
    program_template(0);
    program_coded(0, OVERFLOW_WIDTH, OVERFLOW_LINES, OVERFLOW_LINES, 10);
    $display("[tb] stream 0: %0d encoders, %0d halves a line", stream_encoders(0), stream_halves(0, OVERFLOW_WIDTH));

    overflow_slice_trial(0, 10, 100);
    overflow_slice_trial(0, 16, 98);
    overflow_slice_trial(0, 7, 37);
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // marker of a raw frame cut at a line end behind a held MAC

  localparam int MARK_WIDTH = 12;
  localparam int MARK_LINES = 4;
  localparam int MARK_PGROUPS = 3;
  localparam int MARK_RELEASE = 200;
  localparam longint MARK_FAR = 64'd1 << 40;

  int mark_gaps [3] = '{60, 40, 150};

  task automatic cutmark_case(int c, int gap);
    int s;
    int k;
    int first;
    int sof;
    int p;
    longint sof_cyc;
    longint after;
    logic [31:0] status;
    s = 0;
    k = frames[s].size();

    // line 0 of the cut frame, then the next frame whose line 1 waits for the MAC
    first = src_beat[s].size();
    add_spec(s, next_src_frame[s], MARK_WIDTH, MARK_LINES, MARK_PGROUPS, 1'b1, MARK_LINES, MARK_PGROUPS, 1'b1, 1'b1,
             2, 1'b0);
    queue_faulty_frame(s, MARK_WIDTH, MARK_LINES, MARK_WIDTH / 2, 1'b0);
    sof = src_beat[s].size();
    send_raw_frame(s, MARK_WIDTH, MARK_LINES, MARK_PGROUPS);
    beat_offset[s][sof] = MARK_FAR;
    beat_offset[s][sof + MARK_WIDTH / 2] = MARK_FAR;
    mac_hold_low = 1'b1;
    beat_offset[s][first] = cyc - pace_base_cyc + 20;

    // start of frame gap idle cycles after the line end
    while (!take_cycle[s].exists(sof - 1))
      @(posedge clk);
    beat_offset[s][sof] = take_cycle[s][sof - 1] + gap - pace_base_cyc;
    while (!take_cycle[s].exists(sof))
      @(posedge clk);
    sof_cyc = take_cycle[s][sof];
    while (cyc < sof_cyc + MARK_RELEASE)
      @(posedge clk);
    mac_hold_low = 1'b0;
    beat_offset[s][sof + MARK_WIDTH / 2] = cyc + 400 - pace_base_cyc;
    $display("[tb] case %0d: start of frame taken at cycle %0d, %0d idle cycles after line 0, mac_tready high from cycle %0d",
             c, sof_cyc, sof_cyc - take_cycle[s][sof - 1] - 1, cyc);
    wait_drained(500);

    // the cut frame's last packet against the start of frame
    if (frames[s].size() < k + 2) begin
      report_error($sformatf("case %0d: %0d frames received, expected the cut one and the next", c, frames[s].size() - k));
      return;
    end
    if (frames[s][k].count != 2) begin
      report_error($sformatf("case %0d: cut frame of %0d packets, expected 2", c, frames[s][k].count));
      return;
    end
    p = canon[s][frames[s][k].first + 1];
    after = pkts[p].first_cycle - sof_cyc;
    $display("[tb] case %0d: cut frame's last packet (line %0d pixel %0d) first MAC beat %0d cycles after the start of frame, marker %0d",
             c, payload_word(p, 4), payload_word(p, 6), after, pkts[p].marker);
    if (pkts[canon[s][frames[s][k].first]].marker)
      report_error($sformatf("case %0d: RTP marker on the cut frame's first packet", c));
    if (payload_word(p, 4) != 0 || payload_word(p, 6) != MARK_WIDTH / 2)
      report_error($sformatf("case %0d: cut frame ends with line %0d pixel %0d, expected line 0 pixel %0d", c,
                             payload_word(p, 4), payload_word(p, 6), MARK_WIDTH / 2));
    if (after > CUT_PICK_CYCLES && !pkts[p].marker)
      report_error($sformatf("case %0d, %s: cut frame's last packet lacks the RTP marker, first MAC beat %0d cycles after the start of frame",
                             c, packet_name(p), after));
    if (after < 0 && pkts[p].marker)
      report_error($sformatf("case %0d, %s: RTP marker on a packet that left %0d cycles before the cut", c, packet_name(p),
                             -after));

    reg_read(16'h0004, status);
    if (status != 32'h0000_0100 << s)
      report_error($sformatf("case %0d: IRQ_STATUS 0x%08h after a cut, expected 0x%08h", c, status, 32'h0000_0100 << s));
    reg_write(16'h0004, status);
  endtask

  task automatic run_cutmark();
    watchdog_limit = 200000;
    record_takes = 1'b1;
    allow_open_frames = 1'b1;

    power_on_reset();
    check_id();
    program_template(0);
    program_raw(0, MARK_WIDTH, MARK_LINES, MARK_PGROUPS);
    pace_base_cyc = cyc;
    foreach (mark_gaps[c])
      cutmark_case(c, mark_gaps[c]);
    judge_stream(0);
    $display("[tb] stream 0: %0d packets, %0d frames", packets_seen[0], frames[0].size());
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // tready at a MODE write with nothing to drain

  bit ready_watch_on = 1'b0;
  int ready_watch_stream = 0;
  int ready_low_cycles = 0;
  longint ready_first_low = -1;

  always @(posedge clk) begin
    if (ready_watch_on && vid_ready[ready_watch_stream] !== 1'b1) begin
      ready_low_cycles++;
      if (ready_first_low < 0)
        ready_first_low = cyc;
    end
  end

  // Write MODE while the frame from beat first runs, and count tready low until its last beat
  task automatic write_in_frame(int s, int first, int beats, int mode, string what);
    longint written;
    ready_low_cycles = 0;
    ready_first_low = -1;
    ready_watch_stream = s;
    ready_watch_on = 1'b1;
    while (head[s] < first + beats / 4)
      @(posedge clk);
    reg_write(stream_addr(s, 16'h00), 32'(mode));
    written = cyc;
    while (head[s] < first + beats) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    ready_watch_on = 1'b0;
    $display("[tb] %s: MODE %0d written by cycle %0d, frame taken from cycle %0d to %0d, tready low in %0d cycles",
             what, mode, written, take_cycle[s][first], take_cycle[s][first + beats - 1], ready_low_cycles);
    if (ready_low_cycles > 0)
      report_error($sformatf("%s: tready low in %0d cycles of the frame, first at cycle %0d, MODE write ended at cycle %0d",
                             what, ready_low_cycles, ready_first_low, written));
  endtask

  task automatic run_modeready();
    int first;
    int s;
    s = 0;
    watchdog_limit = 200000;
    record_takes = 1'b1;

    power_on_reset();
    check_id();
    program_template(s);
    program_raw(s, 16, 2, 4);
    send_raw_frame(s, 16, 2, 4);
    wait_drained(100);

    // switch off and wait well past the frame's drain
    reg_write(stream_addr(s, 16'h00), 32'(MODE_OFF));
    reg_write(stream_addr(s, 16'h04), {3'b000, 13'd2, 3'b000, 13'd960});
    reg_write(stream_addr(s, 16'h0c), 32'd240);
    while (cyc < take_cycle[s][src_beat[s].size() - 1] + 8000) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end

    // a frame ignored while off, MODE raw written during it
    first = src_beat[s].size();
    queue_frame(s, next_src_frame[s], 960, 2);
    write_in_frame(s, first, 960, MODE_RAW, "stream off, frame ignored");

    // the next frame raw and whole
    send_raw_frame(s, 960, 2, 240);
    wait_drained(300);

    // raw frame with MODE written during it
    first = src_beat[s].size();
    send_raw_frame(s, 960, 2, 240);
    write_in_frame(s, first, 960, MODE_RAW, "stream raw, frame taken");
    send_raw_frame(s, 960, 2, 240);
    wait_drained(300);

    judge_stream(s);
    $display("[tb] stream %0d: %0d packets, %0d frames", s, packets_seen[s], frames[s].size());
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // round robin among streams with packets due

  localparam int ROBIN_RELEASE = 3000;

  // Send one line of one-pgroup packets on each stream of width > 0, the starts of frame in one cycle
  task automatic robin_case(string name, int widths [STREAMS], bit hold);
    int first_packet;
    int remaining [STREAMS];
    int first [STREAMS];
    longint sof_cyc;
    int expected;
    int prev;
    int st;
    bit broken;
    string order;
    first_packet = pkts.size();
    for (int s = 0; s < STREAMS; s++) begin
      remaining[s] = widths[s] / 2;
      if (widths[s] > 0)
        program_raw(s, widths[s], 1, 1);
    end
    mac_hold_low = hold;
    for (int s = 0; s < STREAMS; s++) begin
      first[s] = src_beat[s].size();
      if (widths[s] > 0) begin
        beat_offset[s][first[s]] = cyc - pace_base_cyc + 20;
        send_raw_frame(s, widths[s], 1, 1);
      end
    end
    while (!sources_idle())
      @(posedge clk);
    sof_cyc = -1;
    for (int s = 0; s < STREAMS; s++) begin
      if (widths[s] > 0 && sof_cyc < 0)
        sof_cyc = take_cycle[s][first[s]];
      if (widths[s] > 0 && take_cycle[s][first[s]] != sof_cyc)
        report_error($sformatf("%s: start of frame of stream %0d taken at cycle %0d, the first stream's at %0d", name, s,
                               take_cycle[s][first[s]], sof_cyc));
    end
    if (hold) begin
      while (cyc < sof_cyc + ROBIN_RELEASE) begin
        @(posedge clk);
        last_progress_cyc = cyc;
      end
      mac_hold_low = 1'b0;
    end
    wait_drained(300);

    // each packet from the next stream after the last one that still has a packet
    order = "";
    prev = -1;
    broken = 1'b0;
    for (int p = first_packet; p < pkts.size(); p++) begin
      st = pkts[p].stream;
      order = {order, $sformatf(" %0d", st)};
      if (prev >= 0 && !broken) begin
        expected = -1;
        for (int i = 1; i <= STREAMS && expected < 0; i++) begin
          if (remaining[(prev + i) % STREAMS] > 0)
            expected = (prev + i) % STREAMS;
        end
        if (st != expected) begin
          report_error($sformatf("%s: packet %0d of the case from stream %0d, round robin after stream %0d gives stream %0d",
                                 name, p - first_packet, st, prev, expected));
          broken = 1'b1;
        end
      end
      if (remaining[st] == 0)
        report_error($sformatf("%s: stream %0d sent more packets than its line holds", name, st));
      remaining[st]--;
      prev = st;
    end
    $display("[tb] %s: streams in send order%s", name, order);
    for (int s = 0; s < STREAMS; s++) begin
      if (remaining[s] != 0)
        report_error($sformatf("%s: stream %0d sent %0d packets fewer than its line holds", name, s, remaining[s]));
    end
  endtask

  task automatic run_roundrobin();
    watchdog_limit = 100000;
    record_takes = 1'b1;

    power_on_reset();
    check_id();
    for (int s = 0; s < STREAMS; s++)
      program_template(s);
    pace_base_cyc = cyc;
    robin_case("four streams, MAC held", '{8, 10, 12, 10}, 1'b1);
    robin_case("streams 0, 2 and 3, MAC ready", '{12, 0, 12, 12}, 1'b0);
    robin_case("streams 1 to 3, MAC held", '{0, 12, 8, 10}, 1'b1);
    for (int s = 0; s < STREAMS; s++)
      judge_stream(s);
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // last packet of a compressed slice behind a paused source

  localparam int HOLD_LINES = 3;
  localparam int HOLD_CODED_BYTES = 100;

  int hold_budgets [HOLD_LINES] = '{24, 48, 60};
  int hold_pauses [HOLD_LINES] = '{2000, 8000, 3000};

  task automatic run_slicehold();
    int s;
    int width;
    int line_beats;
    int first;
    int slices;
    int row;
    int p;
    int last;
    longint offset;
    longint bound;
    longint lag;
    frame_t fr;
    s = 0;
    watchdog_limit = 200000;
    record_takes = 1'b1;
    fixed_mode[s] = MODE_CODED;

    power_on_reset();
    check_id();
    program_template(s);
    width = 12 * stream_encoders(s);
    line_beats = width / 2;
    slices = stream_encoders(s) * stream_halves(s, width);
    foreach (hold_budgets[r])
      program_budget(s, r, width, 1, hold_budgets[r]);
    program_coded(s, width, HOLD_LINES, 1, HOLD_CODED_BYTES);

    // two frames, the source pausing before every line
    pace_base_cyc = cyc;
    offset = 20;
    for (int f = 0; f < 2; f++) begin
      first = src_beat[s].size();
      queue_frame(s, next_src_frame[s], width, HOLD_LINES);
      for (int line = 0; line < HOLD_LINES; line++) begin
        beat_offset[s][first + line * line_beats] = offset;
        offset += hold_pauses[line];
      end
    end
    $display("[tb] stream %0d: %0dx%0d compressed, one packet a slice, due times past, pauses of %0d, %0d and %0d cycles",
             s, width, HOLD_LINES, hold_pauses[0], hold_pauses[1], hold_pauses[2]);
    wait_drained(1000);

    // every slice's packet leaves once its row is in
    // The bound is the drain of a slice row, its final fillers included, and the pacing latency.
    if (frames[s].size() != 2 || pend_count[s] != 0)
      report_error($sformatf("stream %0d: %0d frames closed, %0d open, expected 2 closed", s, frames[s].size(),
                             pend_count[s]));
    for (int k = 0; k < frames[s].size(); k++) begin
      fr = frames[s][k];
      if (check_slice_packets(s, k, HOLD_CODED_BYTES, $sformatf("frame %0d", k)) != HOLD_LINES * slices)
        report_error($sformatf("stream %0d frame %0d: %0d packets, expected %0d", s, k, fr.count, HOLD_LINES * slices));
      for (int i = 0; i < fr.count; i++) begin
        p = canon[s][fr.first + i];
        row = payload_byte(p, 3);
        if (row >= HOLD_LINES)
          continue;
        last = frame_first_beat(s, k) + (row + 1) * line_beats - 1;
        lag = pkts[p].first_cycle - take_cycle[s][last];
        bound = 64 + slices * ((hold_budgets[row] + 3) / 4 + 2) + PACING_LATENCY_LIMIT;
        $display("[tb] frame %0d row %0d: last beat at cycle %0d, packet's first MAC beat %0d cycles later, marker %0d, bound %0d",
                 k, row, take_cycle[s][last], lag, pkts[p].marker, bound);
        if (lag > bound)
          report_error($sformatf("%s: row %0d's packet left %0d cycles after the row's last beat, bound %0d", packet_name(p),
                                 row, lag, bound));
      end
    end
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // template accesses while the transmit unit waits

  int template_accesses = 0;
  int template_wait_max = 0;

  task automatic template_access(bit write, int entry, int word, string phase);
    logic [31:0] rdata;
    logic [31:0] data;
    logic [15:0] addr;
    bit slverr;
    bit served;
    addr = 16'(16'h2000 + 32 * entry + 4 * word);
    data = write && entry % 16 >= 2 ? $urandom() : sh_template[entry][word];
    apb_access(write, addr, data, rdata, slverr, served);
    template_accesses++;
    if (!served || slverr) begin
      report_error($sformatf("%s: %s 0x%04h served %0d PSLVERR %0d", phase, write ? "write" : "read", addr, served, slverr));
      return;
    end
    if (write)
      shadow_write(addr, data);
    else if (rdata !== sh_template[entry][word])
      report_error($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", phase, addr, rdata, sh_template[entry][word]));
    if (apb_waited > template_wait_max)
      template_wait_max = apb_waited;
    if (apb_waited > APB_WAIT_LIMIT)
      report_error($sformatf("%s: %s of template entry %0d word %0d took %0d wait states, cycle %0d", phase,
                             write ? "write" : "read", entry, word, apb_waited, cyc));
  endtask

  task automatic run_templatewait();
    int s;
    longint held_from;
    s = 0;
    watchdog_limit = 300000;

    power_on_reset();
    check_id();
    program_template(s);

    // A: the first packet waits on a held MAC
    program_raw(s, 20, 1, 4);
    mac_hold_low = 1'b1;
    send_raw_frame(s, 20, 1, 4);
    while (mac_tvalid !== 1'b1)
      @(posedge clk);
    held_from = cyc;
    repeat (200) @(posedge clk);
    $display("[tb] A: mac_tvalid high from cycle %0d, template accesses from cycle %0d", held_from, cyc);
    fork
      begin
        while (cyc < held_from + 3000) begin
          @(posedge clk);
          last_progress_cyc = cyc;
        end
        mac_hold_low = 1'b0;
        $display("[tb] A: mac_tready high from cycle %0d", cyc);
      end
      begin
        for (int w = 0; w < 8; w++)
          template_access(1'b0, 16 * s, w, "A");
        for (int w = 0; w < 8; w++)
          template_access(1'b1, 2, w, "A");
        for (int w = 0; w < 8; w++)
          template_access(1'b0, 2, w, "A");
        for (int w = 0; w < 8; w++)
          template_access(1'b1, 16 * s + 1, w, "A");
        $display("[tb] A: %0d template accesses done by cycle %0d, at most %0d wait states", template_accesses, cyc,
                 template_wait_max);
      end
    join
    wait_drained(300);

    // B: short raw packets at the link rate, the stream's own entries rewritten as they stand
    reg_write(stream_addr(s, 16'h04), {3'b000, 13'd6, 3'b000, 13'd120});
    reg_write(stream_addr(s, 16'h0c), 32'd3);
    valid_percent = 12;
    for (int f = 0; f < 3; f++)
      send_raw_frame(s, 120, 6, 3);
    template_wait_max = 0;
    while (!sources_idle()) begin
      for (int entry = 16 * s; entry < 16 * s + 2 && !sources_idle(); entry++) begin
        for (int w = 0; w < 8; w++)
          template_access(1'b1, entry, w, "B");
        template_access(1'b0, entry, $urandom_range(7), "B");
      end
    end
    $display("[tb] B: %0d template accesses in all, at most %0d wait states during traffic", template_accesses,
             template_wait_max);
    wait_drained(300);
    judge_stream(s);
    $display("[tb] stream %0d: %0d packets, %0d frames", s, packets_seen[s], frames[s].size());
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // settings of a frame whose packets wait while later frames are taken

  localparam int SETTINGS_FRAMES = 3;

  int settings_tro [SETTINGS_FRAMES];
  int settings_trs [SETTINGS_FRAMES];
  int settings_pattern [SETTINGS_FRAMES];
  int settings_dropped = 0;

  // One trial: frame 0 on TRO and TRS, then frames 1 and 2 with both 0 while frame 0 waits
  task automatic settings_trial(int tro_ns, int trs_ns);
    int s;
    int k0;
    int n;
    int p;
    int found;
    longint start;
    longint due;
    logic [39:0] group;
    logic [31:0] status;
    s = 0;
    k0 = frames[s].size();

    // restart with F(0) just past once the writes are done
    start = ptp_ahead_ns(0);
    reg_write(stream_addr(s, 16'h24), 32'(start / 1_000_000_000));
    reg_write(stream_addr(s, 16'h20), 32'(start % 1_000_000_000));
    reg_write(stream_addr(s, 16'h1c), 32'(tro_ns));
    reg_write(stream_addr(s, 16'h18), 32'(trs_ns * 256));
    reg_write(stream_addr(s, 16'h00), 32'(MODE_RAW));
    $display("[tb] trial: F(0) at %0d ns, PTP %0d ns, frame 0 with TRO %0d ns and TRS %0d ns, frames 1 and 2 with 0",
             start, ptp_shown_ns, tro_ns, trs_ns);

    // frame 0, then frames 1 and 2 on the new settings
    for (int f = 0; f < SETTINGS_FRAMES; f++) begin
      if (f == 1) begin
        reg_write(stream_addr(s, 16'h1c), 32'd0);
        reg_write(stream_addr(s, 16'h18), 32'd0);
      end
      settings_tro[f] = int'(sh_stream[s][7]);
      settings_trs[f] = int'(sh_stream[s][6]);
      settings_pattern[f] = next_src_frame[s];
      add_spec(s, settings_pattern[f], 4, 1, 1, 1'b1, 1, 1, 1'b1, 1'b0, 0, 1'b1);
      queue_frame(s, settings_pattern[f], 4, 1);
      while (!sources_idle())
        @(posedge clk);
      repeat (20) @(posedge clk);
    end

    // wait past the latest due time
    while (ptp_shown_ns < start + tro_ns + trs_ns + 2000) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    wait_drained(500);

    // every packet at or after its own frame's due time
    n = 0;
    for (int k = k0; k < frames[s].size(); k++) begin
      p = canon[s][frames[s][k].first];
      found = -1;
      for (int f = 0; f < SETTINGS_FRAMES; f++) begin
        group = pgroup_bytes(beat_pattern(s, settings_pattern[f], 0, 0));
        if (pkts[p].length > 12 && payload_byte(p, 8) == group[7:0] && payload_byte(p, 9) == group[15:8] &&
            payload_byte(p, 10) == group[23:16] && payload_byte(p, 11) == group[31:24] &&
            payload_byte(p, 12) == group[39:32])
          found = f;
      end
      if (found < 0) begin
        report_error($sformatf("%s opens a frame that the trial never sent", packet_name(p)));
        continue;
      end
      if (frames[s][k].count != 2)
        report_error($sformatf("frame %0d of the trial: %0d packets, expected 2", found, frames[s][k].count));
      for (int j = 0; j < frames[s][k].count; j++) begin
        p = canon[s][frames[s][k].first + j];
        due = start + longint'(n) * 1000 + settings_tro[found] + longint'(j) * settings_trs[found] / 256;
        $display("[tb] frame %0d (number %0d) packet %0d sent at PTP %0d ns, due %0d ns with TRO %0d ns and TRS %0d/256 ns",
                 found, n, j, pkts[p].first_ptp_ns, due, settings_tro[found], settings_trs[found]);
        if (pkts[p].first_ptp_ns < due)
          report_error($sformatf("%s: frame %0d packet %0d sent at PTP %0d ns, %0d ns before its due time %0d ns on its own frame's settings",
                                 packet_name(p), found, j, pkts[p].first_ptp_ns, due - pkts[p].first_ptp_ns, due));
      end
      n++;
    end

    // a frame dropped whole only with the overflow bit
    reg_read(16'h0004, status);
    if (n < SETTINGS_FRAMES) begin
      settings_dropped += SETTINGS_FRAMES - n;
      $display("[tb] %0d of %0d frames dropped whole, IRQ_STATUS 0x%08h", SETTINGS_FRAMES - n, SETTINGS_FRAMES, status);
      if (!status[s])
        report_error($sformatf("%0d of %0d frames missing without the overflow bit (IRQ_STATUS 0x%08h)",
                               SETTINGS_FRAMES - n, SETTINGS_FRAMES, status));
    end
    reg_write(16'h0004, status);
  endtask

  task automatic run_framesettings();
    watchdog_limit = 300000;
    allow_open_frames = 1'b1;

    power_on_reset();
    check_id();
    program_template(0);
    reg_write(stream_addr(0, 16'h10), 32'd1000);
    program_raw(0, 4, 1, 1);
    settings_trial(10_000, 4000);
    settings_trial(8_000, 3000);
    settings_trial(20_000, 6000);
    $display("[tb] frames dropped whole with the overflow bit: %0d", settings_dropped);
    judge_stream(0);
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // start of frame while the frame two before it keeps its bank

  localparam int KEPT_FRAMES = 4;
  localparam int KEPT_TRO_NS = 3000;
  localparam int KEPT_TRS_NS = 500;
  localparam int KEPT_FRAME_NS = 1000;
  localparam int KEPT_GAP_CYCLES = 400;

  int kept_pattern [KEPT_FRAMES];

  // Name the trial frame that a packet opens, from its first pgroup
  function automatic int kept_frame_of(int s, int p);
    logic [39:0] group;
    for (int f = 0; f < KEPT_FRAMES; f++) begin
      group = pgroup_bytes(beat_pattern(s, kept_pattern[f], 0, 0));
      if (pkts[p].length > 12 && payload_byte(p, 8) == group[7:0] && payload_byte(p, 9) == group[15:8] &&
          payload_byte(p, 10) == group[23:16] && payload_byte(p, 11) == group[31:24] &&
          payload_byte(p, 12) == group[39:32])
        return f;
    end
    return -1;
  endfunction

  // One trial: frames 0 and 1, then frames 2 and 3 once frame 0 has reached the shaper. Frame 1
  // waits behind frame 0's packets until TRO has passed, so frame 3 must be dropped whole.
  task automatic kept_trial(int s, int trial);
    int k0;
    int f;
    int p;
    longint start;
    longint due;
    k0 = frames[s].size();

    // restart with F(0) just past once the writes are done
    start = ptp_ahead_ns(0);
    reg_write(stream_addr(s, 16'h24), 32'(start / 1_000_000_000));
    reg_write(stream_addr(s, 16'h20), 32'(start % 1_000_000_000));
    reg_write(stream_addr(s, 16'h00), 32'(MODE_RAW));
    $display("[tb] stream %0d trial %0d: F(0) at %0d ns, PTP %0d ns", s, trial, start, ptp_shown_ns);

    // frames 0 and 1 back to back
    for (f = 0; f < 2; f++) begin
      kept_pattern[f] = next_src_frame[s];
      add_spec(s, kept_pattern[f], 4, 1, 1, 1'b1, 1, 1, 1'b1, 1'b0, 0, 1'b0);
      queue_frame(s, kept_pattern[f], 4, 1);
    end
    while (!sources_idle())
      @(posedge clk);
    repeat (KEPT_GAP_CYCLES) @(posedge clk);

    // frame 2 on frame 0's bank, frame 3 on frame 1's bank, which is still kept
    for (f = 2; f < KEPT_FRAMES; f++) begin
      kept_pattern[f] = next_src_frame[s];
      add_spec(s, kept_pattern[f], 4, 1, 1, f < 3, 1, 1, f < 3, 1'b0, 0, 1'b0);
      queue_frame(s, kept_pattern[f], 4, 1);
    end
    while (!sources_idle())
      @(posedge clk);
    $display("[tb] stream %0d trial %0d: frames 2 and 3 taken by cycle %0d, PTP %0d ns, frame 0 due at %0d ns",
             s, trial, cyc, ptp_shown_ns, start + KEPT_TRO_NS);
    if (ptp_shown_ns >= start + KEPT_TRO_NS)
      report_error($sformatf("stream %0d trial %0d: frame 3 offered after frame 0 was due, the trial needs a shorter gap",
                             s, trial));

    // wait past the latest due time
    while (ptp_shown_ns < start + 2 * KEPT_FRAME_NS + KEPT_TRO_NS + KEPT_TRS_NS + 2000) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    wait_drained(500);

    // frames 0 to 2 in order, each due on its own frame time, and no frame 3
    for (int k = k0; k < frames[s].size(); k++) begin
      p = canon[s][frames[s][k].first];
      f = kept_frame_of(s, p);
      $display("[tb] stream %0d trial %0d: received frame %0d opens trial frame %0d, %0d packets", s, trial, k, f,
               frames[s][k].count);
      if (f == 3)
        report_error($sformatf("stream %0d trial %0d: %s opens frame 3, whose start of frame found frame 1's bank kept",
                               s, trial, packet_name(p)));
      else if (f != k - k0)
        report_error($sformatf("stream %0d trial %0d: %s opens trial frame %0d, expected frame %0d", s, trial,
                               packet_name(p), f, k - k0));
      for (int j = 0; j < frames[s][k].count && f >= 0 && f < 3; j++) begin
        p = canon[s][frames[s][k].first + j];
        due = start + longint'(f) * KEPT_FRAME_NS + KEPT_TRO_NS + longint'(j) * KEPT_TRS_NS;
        if (pkts[p].first_ptp_ns < due)
          report_error($sformatf("%s: frame %0d packet %0d sent at PTP %0d ns, %0d ns before its due time %0d ns",
                                 packet_name(p), f, j, pkts[p].first_ptp_ns, due - pkts[p].first_ptp_ns, due));
      end
    end
    if (frames[s].size() - k0 != 3)
      report_error($sformatf("stream %0d trial %0d: %0d frames received, expected frames 0 to 2", s, trial,
                             frames[s].size() - k0));

    // the dropped frame sets the overflow bit
    check_overflow_bit(s, 1'b1, "after a start of frame on a kept bank");
    reg_write(16'h0004, 32'h0000_000f);
  endtask

  // Two trials a stream, so that the kept frame falls in each of its two banks once
  task automatic run_keptbank();
    watchdog_limit = 200000;

    power_on_reset();
    check_id();
    for (int s = 0; s < STREAMS; s++) begin
      program_template(s);
      reg_write(stream_addr(s, 16'h10), 32'(KEPT_FRAME_NS));
      reg_write(stream_addr(s, 16'h18), 32'(KEPT_TRS_NS * 256));
      reg_write(stream_addr(s, 16'h1c), 32'(KEPT_TRO_NS));
      program_raw(s, 4, 1, 1);
      for (int trial = 0; trial < 2; trial++)
        kept_trial(s, trial);
      judge_stream(s);
      reg_write(stream_addr(s, 16'h00), 32'(MODE_OFF));
    end
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // start of frame right behind one dropped at a MODE write

  // The case holds stream 0's pictures 0 to 2 compressed as frames 0 to 2 and raw as frames 3 to 5.
  // Picture 1 is one beat, cut by the start of frame of picture 2. Its slice budget of 3,000 bytes
  // against a target of 6 bits a group leaves a filler of over 2,000 bytes.
  localparam int BACK_STREAM = 0;
  localparam int BACK_GAPS = 3;
  localparam int BACK_TRIALS = 150;
  localparam int BACK_SETTLE = 3;

  // Outcome of the one-beat start of frame, from its own edge and the edge after it
  localparam int BACK_HELD = 0;
  localparam int BACK_TAKEN_HELD_NEXT = 1;
  localparam int BACK_TAKEN_OPEN_NEXT = 2;

  // The landing moves by an edge with the phase of the two clocks, so each trial places the
  // one-beat frame by the landing that the trial before it found.
  int back_landing = 4;
  int back_hits [3][BACK_GAPS + 1];
  int back_misses = 0;
  // Edges from the last beat of an old compressed frame to the landing, all well inside its drain
  int back_leads [4] = '{0, 40, 90, 160};

  function automatic int back_pair(int old_mode, int new_mode);
    if (old_mode == MODE_CODED)
      return new_mode == MODE_RAW ? 0 : 1;
    return 2;
  endfunction

  function automatic string back_pair_name(int pair);
    string names [3] = '{"compressed to raw", "compressed to compressed", "raw to compressed"};
    return names[pair];
  endfunction

  // Split the case's video into its six frames
  task automatic build_back_library(int s);
    int frame;
    frame = -1;
    for (int i = 0; i < src_beat[s].size(); i++) begin
      if (src_beat[s][i][40]) begin
        frame++;
        if (frame < LIBRARY_FRAMES) begin
          library_first_beat[s][frame] = i;
          library_beats[s][frame] = 0;
        end
      end
      if (frame >= 0 && frame < LIBRARY_FRAMES)
        library_beats[s][frame]++;
      library_beat[s].push_back(src_beat[s][i]);
    end
    if (frame + 1 != LIBRARY_FRAMES || library_beats[s][1] != 1 || library_beats[s][4] != 1) begin
      report_error($sformatf("case modeback stream %0d has %0d frames, the run needs %0d with frames 1 and 4 one beat long",
                             s, frame + 1, LIBRARY_FRAMES));
      finish_run();
    end
    for (int t = 0; t < STREAMS; t++) begin
      src_beat[t].delete();
      src_frame[t].delete();
    end
    for (int f = 0; f < LIBRARY_FRAMES; f++)
      library_mode[s][f] = f < 3 ? MODE_CODED : MODE_RAW;
  endtask

  // Count each library frame's packets from the settings and find them in the expected payloads
  // A frame of one beat sends one raw packet of one pgroup, or one slice of row 0 filled to its budget.
  task automatic place_back_packets(int s);
    int first;
    int coded_bytes;
    coded_bytes = int'(sh_stream[s][3][26:16]);
    if (stream_encoders(s) * stream_halves(s, int'(sh_stream[s][1][12:0])) != 1) begin
      report_error($sformatf("stream %0d codes with more than one slice a row, the run counts one", s));
      finish_run();
    end
    first = 0;
    for (int f = 0; f < LIBRARY_FRAMES; f++) begin
      library_first_packet[s][f] = first;
      if (library_beats[s][f] > 1)
        library_packets[s][f] = frame_packets(s, library_mode[s][f]);
      else if (library_mode[s][f] == MODE_RAW)
        library_packets[s][f] = 1;
      else
        library_packets[s][f] = (int'(sh_budget[s][0][19:0]) + coded_bytes - 1) / coded_bytes;
      first += library_packets[s][f];
    end
    if (first != exp_len[s].size()) begin
      report_error($sformatf("case modeback stream %0d holds %0d packets, its settings give %0d", s, exp_len[s].size(),
                             first));
      finish_run();
    end
  endtask

  // Least number of cycles between the last beat of a frame in old_mode and the next start of frame
  // after a MODE write
  // Slice row r of a compressed frame codes at most 48 bits a group and adds no more pad bits than
  // its line, so its final filler is at least the rest of the budget, which leaves at four bytes a
  // cycle on the coded bus after the last beat.
  function automatic int back_drain_min(int s, int old_mode);
    int width;
    int lines;
    int slice_lines;
    int row;
    int row_lines;
    int budget;
    int target;
    longint groups;
    longint coded_bits;
    int filler;
    if (old_mode != MODE_CODED)
      return RAW_DRAIN_MIN;
    width = int'(sh_stream[s][1][12:0]);
    lines = int'(sh_stream[s][1][28:16]);
    slice_lines = sh_stream[s][2][7:0] == 0 ? 1 : int'(sh_stream[s][2][7:0]);
    row = (lines - 1) / slice_lines;
    row_lines = lines - row * slice_lines;
    budget = int'(sh_budget[s][row][19:0]);
    target = int'(sh_budget[s][row][31:20]);
    groups = longint'(2 * (width / stream_encoders(s) / stream_halves(s, width)) * row_lines) / 3;
    coded_bits = 48 * groups + groups * target / 64;
    filler = budget - int'((coded_bits + 7) / 8);
    return filler > DRAIN_MIN_CYCLES * 4 ? (filler + 3) / 4 : DRAIN_MIN_CYCLES;
  endfunction

  // Drain bound W after the last beat of a frame in old_mode
  function automatic int back_drain_max(int s, int old_mode);
    int width;
    int lines;
    int slice_lines;
    int row;
    int slices;
    int last_beats;
    int fill;
    if (old_mode != MODE_CODED)
      return RAW_DRAIN_MAX;
    width = int'(sh_stream[s][1][12:0]);
    lines = int'(sh_stream[s][1][28:16]);
    slice_lines = sh_stream[s][2][7:0] == 0 ? 1 : int'(sh_stream[s][2][7:0]);
    row = (lines - 1) / slice_lines;
    slices = stream_encoders(s) * stream_halves(s, width);
    fill = (int'(sh_budget[s][row][19:0]) + 3) / 4;
    last_beats = (lines - row * slice_lines) * width / 2 / stream_encoders(s);
    if (row > 0 && last_beats <= 10)
      fill += (int'(sh_budget[s][row - 1][19:0]) + 3) / 4;
    return 64 + slices * (fill + 4);
  endfunction

  // Classify the start of frame offered at edge offer for edge offer + 1 once the edge after that has passed
  task automatic back_watch(int s, int index, output int outcome, output longint taken);
    longint offer;
    longint deadline;
    deadline = cyc + EDGE_TIMEOUT;
    while (!offer_cycle[s].exists(index) && cyc < deadline)
      @(posedge clk);
    offer = offer_cycle[s].exists(index) ? offer_cycle[s][index] : cyc;
    wait_edge(offer + BACK_SETTLE);
    taken = take_cycle[s].exists(index) ? take_cycle[s][index] : -1;
    if (taken != offer + 1)
      outcome = BACK_HELD;
    else if (ready_history.exists(taken + 1) && !ready_history[taken + 1])
      outcome = BACK_TAKEN_HELD_NEXT;
    else
      outcome = BACK_TAKEN_OPEN_NEXT;
  endtask

  // One trial: the old frame ends lead edges before the edge at which the write should land, a start
  // of frame of one beat follows at the next edge, and the next one gap edges after it
  task automatic back_trial(int s, int old_mode, int new_mode, int gap, int lead);
    int pair;
    int k;
    int first [3];
    int outcome;
    int errors_before;
    int drain_min;
    int drain_max;
    int ready_high;
    int restart;
    bit dropped;
    bit hit;
    longint start_ps;
    longint start_cyc;
    longint setup_ps;
    longint request;
    longint done;
    longint landing;
    longint release_cyc;
    longint old_last;
    longint sof1;
    longint sof2;
    longint offer2;
    longint deadline;
    string result;

    pair = back_pair(old_mode, new_mode);
    errors_before = error_count;
    k = mode_list[s].size();
    mode_list[s].push_back(old_mode);
    mode_list[s].push_back(MODE_EITHER);
    mode_list[s].push_back(new_mode);
    if (old_mode == MODE_RAW)
      expect_raw_frame[s][k] = 3;
    else
      expect_coded_frame[s][k] = 0;
    expect_raw_frame[s][k + 1] = 4;
    expect_coded_frame[s][k + 1] = 1;
    if (new_mode == MODE_RAW)
      expect_raw_frame[s][k + 2] = 5;
    else
      expect_coded_frame[s][k + 2] = 2;
    expect_restart(s, new_mode, k + 1);
    droppable[s][k + 1] = 1'b1;
    frames_dropped[s] = 0;

    // pick the pclk edge of the setup phase, then release the old frame to end lead edges before the landing
    ready_history.delete();
    traced_stream = s;
    @(posedge clk);
    start_ps = now_ps();
    start_cyc = edge_before(start_ps);
    setup_ps = pclk_rise_ps + 10000;
    forever begin
      request = edge_before(setup_ps + 10000) + 1;
      landing = request + back_landing;
      release_cyc = landing - lead - old_duration[s][old_mode];
      if (setup_ps - 5000 > start_ps && release_cyc >= start_cyc + 2)
        break;
      setup_ps += 10000;
    end
    sof_release[s] = release_cyc;
    first[0] = queue_library_frame(s, old_mode == MODE_RAW ? 3 : 0);
    first[1] = queue_library_frame(s, 1);
    first[2] = queue_library_frame(s, new_mode == MODE_RAW ? 5 : 2);
    beat_offset[s][first[1]] = landing - pace_base_cyc;
    beat_offset[s][first[2]] = landing + gap - pace_base_cyc;

    // write MODE and watch the one-beat frame
    #((setup_ps - 5000 - now_ps()) / 1000.0);
    fork
      timed_write(stream_addr(s, 16'h00), 32'(new_mode), request, done);
      back_watch(s, first[1], outcome, sof1);
    join

    // A frame in the old mode at the landing or before it is followed by a dropped frame, so the
    // restart waits for another one. Its number comes first from the old sequence.
    if (outcome == BACK_TAKEN_OPEN_NEXT)
      restart_first[s] = k + 2;
    if (outcome != BACK_HELD) begin
      deadline = cyc + EDGE_TIMEOUT;
      while (frames[s].size() + frames_dropped[s] < k + 2 && cyc < deadline) begin
        @(posedge clk);
        last_progress_cyc = cyc;
      end
      if (frames_dropped[s] == 0) begin
        void'(queue_library_frame(s, new_mode == MODE_RAW ? 5 : 2));
        restart_first[s] = k + 2;
      end
    end
    wait_stream_frames(s, k + 3);
    dropped = frames_dropped[s] > 0;
    frames_dropped[s] = 0;
    droppable[s].delete(k + 1);

    old_last = take_cycle[s].exists(first[1] - 1) ? take_cycle[s][first[1] - 1] : -1;
    sof2 = take_cycle[s].exists(first[2]) ? take_cycle[s][first[2]] : -1;
    offer2 = offer_cycle[s].exists(first[2]) ? offer_cycle[s][first[2]] : -1;
    old_duration[s][old_mode] = int'(old_last - release_cyc);
    drain_min = back_drain_min(s, old_mode);
    drain_max = back_drain_max(s, old_mode);

    // Dropped: the write landed at the edge before the one-beat frame, and the next start of frame
    // must wait for the old frame's drain with tready low from the edge after the dropped one
    hit = 1'b0;
    restart = outcome == BACK_TAKEN_OPEN_NEXT && !dropped ? k + 2 : k + 1;
    if (take_cycle[s].exists(first[1]))
      sof1 = take_cycle[s][first[1]];
    if (dropped) begin
      back_landing = int'(sof1 - 1 - request);
      if (outcome == BACK_TAKEN_OPEN_NEXT)
        report_error($sformatf("stream %0d: start of frame at edge %0d dropped at the MODE write, yet tready was high at edge %0d while the %s frame before it drained",
                               s, sof1, sof1 + 1, mode_name(old_mode)));
      ready_high = 0;
      for (longint e = sof1 + 1; e < old_last + drain_min; e++)
        ready_high += ready_history.exists(e) && ready_history[e];
      if (ready_high > 0)
        report_error($sformatf("stream %0d: tready high in %0d of the edges %0d to %0d after the start of frame dropped at edge %0d, before the %s frame could have drained: %s",
                               s, ready_high, sof1 + 1, old_last + drain_min - 1, sof1, mode_name(old_mode),
                               ready_trace(sof1 - 1, sof1 + 12)));
      if (sof2 < 0)
        report_error($sformatf("stream %0d: the start of frame after the dropped one was never taken", s));
      else if (sof2 - old_last < drain_min)
        report_error($sformatf("stream %0d: start of frame behind the dropped one taken %0d cycles after the last beat of the %s frame, before it can have drained (%0d)",
                               s, sof2 - old_last, mode_name(old_mode), drain_min));
      if (sof2 - old_last - 1 > drain_max)
        report_error($sformatf("stream %0d: start of frame behind the dropped one held %0d cycles after the last beat of the %s frame, bound %0d",
                               s, sof2 - old_last - 1, mode_name(old_mode), drain_max));
      hit = offer2 + 1 == sof1 + gap;
    end else if (outcome == BACK_TAKEN_OPEN_NEXT) begin
      back_landing++;
    end else begin
      back_landing--;
    end

    // the restart's first frame in the new mode, numbered 0
    if (restart < frames[s].size()) begin
      if (frames[s][restart].mode != new_mode)
        report_error($sformatf("stream %0d: restart frame %0d arrived %s, expected %s", s, restart,
                               mode_name(frames[s][restart].mode), mode_name(new_mode)));
      if (!frame_number[s].exists(restart) || frame_number[s][restart] != 0)
        report_error($sformatf("stream %0d: restart frame %0d numbered %s, expected 0", s, restart, number_text(s, restart)));
    end else begin
      report_error($sformatf("stream %0d: no restart frame after the MODE write", s));
    end
    if (k < frames[s].size() && frames[s][k].mode != old_mode)
      report_error($sformatf("stream %0d: old frame %0d arrived %s, expected %s", s, k, mode_name(frames[s][k].mode),
                             mode_name(old_mode)));

    if (hit && error_count == errors_before)
      back_hits[pair][gap]++;
    if (!dropped)
      back_misses++;
    if (dropped)
      result = $sformatf("dropped at edge %0d, next start of frame offered for edge %0d and taken %0d cycles after the old frame's last beat (least %0d, bound %0d)",
                         sof1, offer2 + 1, sof2 - old_last, drain_min, drain_max + 1);
    else if (outcome == BACK_TAKEN_OPEN_NEXT)
      result = $sformatf("taken at edge %0d in the old mode, the write landed later, restart at frame %0d", sof1, restart);
    else
      result = $sformatf("held to edge %0d as frame 0, the write landed earlier", sof1);
    $display("[tb] %s, gap %0d, old frame's last beat at edge %0d, %0d before the planned landing %0d: one-beat frame %s, numbers %s %s: %s",
             back_pair_name(pair), gap, old_last, landing - old_last, landing, result, number_text(s, k),
             number_text(s, restart), error_count == errors_before ? "pass" : $sformatf("FAIL, %0d errors",
                                                                                      error_count - errors_before));
  endtask

  task automatic run_modeback();
    int s;
    int pair;
    int gap;
    int trials;
    int wanted;
    int order [3] = '{1, 0, 2};
    longint request;
    longint done;
    logic [31:0] status;
    s = BACK_STREAM;
    watchdog_limit = 600000;
    errors_shown = 40;
    case_run = 1'b1;
    library_run = 1'b1;
    use_mode_list = 1'b1;
    shadow_frame_modes = 1'b0;
    record_takes = 1'b1;
    ptp_lead_ns = 1_000_000;
    library_case = "modeback";
    load_case("modeback");
    build_back_library(s);

    power_on_reset();
    check_id();
    if (id_value[15:8] != meta_mem[0][7:0])
      report_error($sformatf("case modeback assumes %0d encoders, ID register gives %0d", meta_mem[0], id_value[15:8]));
    for (int i = 0; i < case_regs.size() && !case_tag(i); i++)
      timed_write(case_regs[i][47:32], case_regs[i][31:0], request, done);
    place_back_packets(s);
    start_ptp_at_first_frame_time();
    $display("[tb] stream %0d: compressed frames drain in %0d to %0d cycles after their last beat, raw frames in %0d to %0d",
             s, back_drain_min(s, MODE_CODED), back_drain_max(s, MODE_CODED) + 1, RAW_DRAIN_MIN, RAW_DRAIN_MAX + 1);

    // Run compressed to compressed, compressed to raw and raw to compressed in turn, so that every
    // trial starts in the mode that the one before it wrote, each at the lowest gap it still lacks
    probe_old_frame(s);
    trials = 0;
    wanted = 3 * BACK_GAPS;
    while (wanted > 0 && trials < BACK_TRIALS) begin
      pair = order[trials % 3];
      gap = 1;
      while (gap < BACK_GAPS && back_hits[pair][gap] > 0)
        gap++;
      if (back_hits[pair][gap] > 0)
        gap = 1 + trials % BACK_GAPS;
      back_trial(s, pair == 2 ? MODE_RAW : MODE_CODED, pair == 0 ? MODE_RAW : MODE_CODED, gap,
                 pair == 2 ? 0 : back_leads[trials % 4]);
      trials++;
      wanted = 0;
      for (int p = 0; p < 3; p++)
        for (int g = 1; g <= BACK_GAPS; g++)
          wanted += back_hits[p][g] == 0;
    end

    for (int p = 0; p < 3; p++) begin
      $display("[tb] %s: trials dropping the one-beat frame with the next start of frame at gaps 1 to 3: %0d %0d %0d",
               back_pair_name(p), back_hits[p][1], back_hits[p][2], back_hits[p][3]);
      for (int g = 1; g <= BACK_GAPS; g++)
        if (back_hits[p][g] == 0)
          report_error($sformatf("%s: no passing trial dropped the one-beat frame with the next start of frame at edge L + %0d",
                                 back_pair_name(p), g + 1));
    end
    $display("[tb] %0d trials, %0d with the write landing off its planned edge", trials, back_misses);
    reg_read(16'h0004, status);
    $display("[tb] IRQ_STATUS 0x%08h", status);
    if (status[3:0] != 0)
      report_error($sformatf("packet buffer overflow on streams 0x%h", status[3:0]));
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // compressed frame dropped whole for want of a slot while one of its slices is open

  // Stream 0 holds a raw frame and frame A in seven of its eight slots behind a held MAC. Frame B's
  // first slice takes the last slot and its second finds none, so B is dropped whole with its first
  // slice open. A frame is two slice rows of 24 bytes, one packet a slice.
  localparam int DROP_SLOTS = 8;
  localparam int DROP_GAP = 3000;
  localparam int DROP_LINES = 4;
  localparam int DROP_SLICE_LINES = 2;
  localparam int DROP_BUDGET = 24;
  // A single encoder codes its two halves at 30 bytes a slice. At 24 or 36 bytes, with two lines a
  // slice, the encoder of release 3.0 stops taking beats for good where half 1 of frame A starts.
  localparam int DROP_HALF_BUDGET = 30;
  localparam int DROP_CODED_BYTES = 106;
  localparam int DROP_RAW_WIDTH = 400;
  localparam int DROP_RAW_PGROUPS = 200;
  localparam int DROP_LATER = 4;

  // Wait until gap cycles after beat index of stream s was taken
  task automatic wait_after_beat(int s, int index, int gap);
    while (!take_cycle[s].exists(index))
      @(posedge clk);
    while (cyc < take_cycle[s][index] + gap) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
  endtask

  // Queue one frame and return its first and last beat
  task automatic queue_drop_frame(int s, int width, int lines, output int first, output int last);
    first = src_beat[s].size();
    queue_frame(s, next_src_frame[s], width, lines);
    last = src_beat[s].size() - 1;
  endtask

  function automatic longint beats_took(int s, int first, int last);
    return take_cycle[s][last] - take_cycle[s][first] + 1;
  endfunction

  // Close every frame still open, so that each source frame is judged on its own
  function automatic void close_open_frames(int s);
    while (pend_count[s] > 0)
      flush_frame(s, 1'b0);
  endfunction

  // Check received frame k as one whole compressed frame of the given packets, marked on its last
  function automatic void check_whole_coded(int s, int k, int packets, int coded_bytes, string what);
    int p;
    int last;
    int marked;
    last = -1;
    marked = 0;
    for (int i = 0; i < frames[s][k].count; i++) begin
      p = canon[s][frames[s][k].first + i];
      if (last < 0 || pkts[p].seq_number > pkts[last].seq_number)
        last = p;
      marked += pkts[p].marker;
    end
    if (frames[s][k].mode != MODE_CODED || frames[s][k].count != packets || !frames[s][k].complete)
      report_error($sformatf("stream %0d %s: %0d of %0d packets, mode %0d, marker %0d", s, what, frames[s][k].count,
                             packets, frames[s][k].mode, frames[s][k].complete));
    if (last >= 0 && (!pkts[last].marker || marked != 1))
      report_error($sformatf("stream %0d %s: %0d packets carry the RTP marker, last packet %s has marker %0d", s, what,
                             marked, packet_name(last), pkts[last].marker));
    void'(check_slice_packets(s, k, coded_bytes, what));
    check_slice_budgets(s, k);
  endfunction

  task automatic run_dropopen();
    int s;
    int width;
    int budget;
    int slices;
    int packets;
    int raw_lines;
    int raw_pattern;
    int first;
    int last;
    int k;
    int received;
    logic [31:0] status;
    s = 0;
    watchdog_limit = 300000;
    record_takes = 1'b1;
    use_mode_list = 1'b1;

    power_on_reset();
    check_id();
    program_template(s);

    // size the case from the encoder count, one with two halves or two or three encoders
    width = stream_encoders(s) == 1 ? 1944 : 72;
    budget = stream_encoders(s) == 1 ? DROP_HALF_BUDGET : DROP_BUDGET;
    slices = stream_encoders(s) * stream_halves(s, width);
    packets = DROP_LINES / DROP_SLICE_LINES * slices;
    raw_lines = DROP_SLOTS - 1 - packets;
    $display("[tb] case: NUM_ENCODERS %0d, stream %0d with %0d encoders and %0d halves, raw %0dx%0d in %0d packets, compressed %0dx%0d in %0d slices a row of %0d bytes and %0d packets a frame",
             id_value[15:8], s, stream_encoders(s), stream_halves(s, width), DROP_RAW_WIDTH, raw_lines, raw_lines,
             width, DROP_LINES, slices, budget, packets);

    // hold the MAC and leave the raw frame in its slots
    mac_hold_low = 1'b1;
    program_raw(s, DROP_RAW_WIDTH, raw_lines, DROP_RAW_PGROUPS);
    raw_pattern = next_src_frame[s];
    queue_drop_frame(s, DROP_RAW_WIDTH, raw_lines, first, last);
    wait_after_beat(s, last, 200);

    // switch to compressed through off
    reg_write(stream_addr(s, 16'h00), 32'(MODE_OFF));
    for (int row = 0; row < DROP_LINES / DROP_SLICE_LINES; row++)
      program_budget(s, row, width, DROP_SLICE_LINES, budget);
    program_coded(s, width, DROP_LINES, DROP_SLICE_LINES, DROP_CODED_BYTES);

    // send frame A into all slots but one
    queue_drop_frame(s, width, DROP_LINES, first, last);
    wait_after_beat(s, last, DROP_GAP);
    $display("[tb] frame A: %0d beats taken from cycle %0d in %0d cycles, %0d of %0d slots in use", last - first + 1,
             take_cycle[s][first], beats_took(s, first, last), raw_lines + packets, DROP_SLOTS);

    // send frame B, whose first slice takes the last slot
    queue_drop_frame(s, width, DROP_LINES, first, last);
    wait_after_beat(s, last, DROP_GAP);
    $display("[tb] frame B: %0d beats taken from cycle %0d in %0d cycles", last - first + 1, take_cycle[s][first],
             beats_took(s, first, last));
    if (beats_took(s, first, last) <= last - first + 1)
      report_error("frame B taken at one beat a cycle, so it was dropped at its start of frame and never reached the packer");
    check_overflow_bit(s, 1'b1, "after frame B behind the held MAC");
    reg_write(16'h0004, 32'(1 << s));

    // release the MAC and expect the raw frame and A, nothing of B
    k = frames[s].size();
    mac_hold_low = 1'b0;
    $display("[tb] mac_tready high from cycle %0d", cyc);
    repeat (DROP_GAP) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end
    close_open_frames(s);
    received = frames[s].size() - k;
    $display("[tb] after the release: %0d frames, %0d packets", received, packets_seen[s]);
    if (received < 2) begin
      report_error($sformatf("stream %0d: %0d frames after the release, expected the raw frame and frame A", s, received));
    end else begin
      build_raw_frame(s, raw_pattern, DROP_RAW_WIDTH, raw_lines, DROP_RAW_PGROUPS);
      if (!frame_matches(s, k, 1'b0, 0))
        report_error($sformatf("stream %0d: raw frame held in the slots arrived as %s", s, frame_summary(s, k)));
      check_whole_coded(s, k + 1, packets, DROP_CODED_BYTES, "frame A");
      if (received > 2)
        report_error($sformatf("stream %0d: %0d packets of frame B were sent, expected it dropped whole", s,
                               packets_seen[s] - raw_lines - packets));
    end

    // send four more frames, each to arrive whole
    for (int f = 0; f < DROP_LATER; f++) begin
      k = frames[s].size();
      queue_drop_frame(s, width, DROP_LINES, first, last);
      wait_after_beat(s, last, DROP_GAP);
      close_open_frames(s);
      received = frames[s].size() - k;
      $display("[tb] later frame %0d: %0d beats taken from cycle %0d in %0d cycles, %0d frames received, %0d packets",
               f, last - first + 1, take_cycle[s][first], beats_took(s, first, last), received,
               received > 0 ? frames[s][k].count : 0);
      if (received != 1)
        report_error($sformatf("stream %0d: later frame %0d after the overflow arrived as %0d frames, its %0d beats taken in %0d cycles",
                               s, f, received, last - first + 1, beats_took(s, first, last)));
      else
        check_whole_coded(s, k, packets, DROP_CODED_BYTES, $sformatf("later frame %0d", f));
    end
    check_overflow_bit(s, 1'b0, "after the later frames");
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // marker of a compressed frame cut after a slice of its row has closed

  // The source sends line 0 of a two-line frame but its last beat, so every slice of row 0 has
  // started and all but the one due that beat have closed. The next frame's start of frame cuts it.
  localparam int CLOSED_LINES = 2;
  localparam int CLOSED_CODED_BYTES = 10;
  localparam int CLOSED_GAP = 3000;
  localparam int CLOSED_HOLD_TAIL = 500;
  localparam int CLOSED_OTHER = 1;
  localparam int CLOSED_OTHER_LEAD = 400;

  // With two or three encoders, slices of four packets fill the eight slots before the cut and the
  // cut frame overflows on its own, so those cases keep to three packets a slice.
  int closed_budgets [2] = '{24, 28};
  int closed_half_budgets [2] = '{24, 40};

  // One trial, with mac_tready high throughout or held low across the cut. Before a held cut
  // stream 1 sends one raw packet, which the held MAC keeps at the output. The cut frame's last
  // packet then waits in the queue while the cutting frame fills the free slots and overflows, so
  // a late mark of the cut frame would be taken over by the overflow's late mark before it reached
  // its packet. Only an exact mark survives.
  task automatic cutclosed_trial(int s, int width, int budget, bit hold);
    int first;
    int sof;
    int last;
    int beat;
    int open_key;
    int slices;
    int count;
    int last_bytes;
    int start;
    int key;
    int flags;
    int index;
    int final_packet;
    int marked;
    int cutting;
    int cut [$];
    int next_index [SLICE_KEYS];
    int bytes [SLICE_KEYS];
    bit closed [SLICE_KEYS];
    longint held_from;
    string trial;
    logic [31:0] status;
    trial = $sformatf("B = %0d, MAC %s", budget, hold ? "held across the cut" : "ready");
    slices = stream_encoders(s) * stream_halves(s, width);
    count = (budget + CLOSED_CODED_BYTES - 1) / CLOSED_CODED_BYTES;
    last_bytes = budget - (count - 1) * CLOSED_CODED_BYTES;

    // name the slice that the missing beat was due to
    beat = width / 2 - 1;
    open_key = 2 * (beat % stream_encoders(s)) +
               (stream_halves(s, width) == 2 && beat / stream_encoders(s) >= width / stream_encoders(s) / 4);
    for (int row = 0; row < CLOSED_LINES; row++)
      program_budget(s, row, width, 1, budget);

    // queue line 0 but its last beat, and hold the cutting frame back
    start = pkts.size();
    first = src_beat[s].size();
    queue_faulty_frame(s, width, CLOSED_LINES, beat, 1'b0);
    sof = src_beat[s].size();
    queue_frame(s, next_src_frame[s], width, CLOSED_LINES);
    last = src_beat[s].size() - 1;
    beat_offset[s][sof] = MARK_FAR;

    // release the cutting frame CLOSED_GAP cycles after the cut frame's last beat
    while (!take_cycle[s].exists(sof - 1))
      @(posedge clk);
    beat_offset[s][sof] = take_cycle[s][sof - 1] + CLOSED_GAP - pace_base_cyc;

    // hold the MAC on a packet of stream 1 across the cut
    if (hold) begin
      wait_after_beat(s, sof - 1, CLOSED_GAP - CLOSED_OTHER_LEAD);
      send_raw_frame(CLOSED_OTHER, DROP_RAW_WIDTH, 1, DROP_RAW_PGROUPS);
      wait_after_beat(CLOSED_OTHER, src_beat[CLOSED_OTHER].size() - 1, 0);
      mac_hold_low = 1'b1;
      held_from = cyc;
      wait_after_beat(s, last, CLOSED_HOLD_TAIL);
      mac_hold_low = 1'b0;
      $display("[tb] %s: mac_tready low from cycle %0d to %0d", trial, held_from, cyc);
    end
    wait_after_beat(s, last, 0);
    $display("[tb] %s: cut frame of %0d beats taken from cycle %0d to %0d, start of frame at cycle %0d, slice of encoder %0d half %0d left open",
             trial, beat, take_cycle[s][first], take_cycle[s][sof - 1], take_cycle[s][sof], open_key / 2, open_key % 2);
    wait_drained(1000);
    close_open_frames(s);

    // split off the cut frame's packets, those of row 0 up to each slice's last
    for (int i = 0; i < SLICE_KEYS; i++) begin
      next_index[i] = 0;
      bytes[i] = 0;
      closed[i] = 1'b0;
    end
    cutting = 0;
    for (int p = start; p < pkts.size(); p++) begin
      if (pkts[p].stream != s)
        continue;
      flags = payload_byte(p, 2);
      key = 8 * payload_byte(p, 3) + 2 * ((flags >> 2) & 3) + ((flags >> 1) & 1);
      if (key >= 8 || closed[key]) begin
        cutting++;
        continue;
      end
      cut.push_back(p);
      index = payload_word(p, 4);
      if (index != next_index[key] || ((flags >> 6) & 1) != (index == count - 1) ||
          payload_word(p, 6) != (index == count - 1 ? last_bytes : CLOSED_CODED_BYTES))
        report_error($sformatf("%s: %s of the cut frame is packet %0d with %0d coded bytes and last-packet flag %0d, expected packet %0d of %0d",
                               trial, packet_name(p), index, payload_word(p, 6), (flags >> 6) & 1, next_index[key],
                               count));
      next_index[key] = index + 1;
      bytes[key] += payload_word(p, 6);
      closed[key] = ((flags >> 6) & 1) == 1;
    end

    // check one whole slice of B bytes for each encoder and half
    for (int e = 0; e < stream_encoders(s); e++)
      for (int h = 0; h < stream_halves(s, width); h++)
        if (bytes[2 * e + h] != budget || !closed[2 * e + h])
          report_error($sformatf("%s: cut frame's slice of encoder %0d half %0d sent %0d coded bytes in %0d packets, closed %0d, budget %0d",
                                 trial, e, h, bytes[2 * e + h], next_index[2 * e + h], closed[2 * e + h], budget));
    if (cut.size() != slices * count)
      report_error($sformatf("%s: cut frame of %0d packets, expected %0d slices of %0d", trial, cut.size(), slices, count));

    // check the marker on the last packet only
    final_packet = -1;
    marked = 0;
    foreach (cut[i]) begin
      if (final_packet < 0 || pkts[cut[i]].seq_number > pkts[final_packet].seq_number)
        final_packet = cut[i];
      marked += pkts[cut[i]].marker;
    end
    if (final_packet < 0) begin
      report_error($sformatf("%s: no packet of the cut frame was sent", trial));
      return;
    end
    flags = payload_byte(final_packet, 2);
    $display("[tb] %s: cut frame of %0d packets, %0d marked, last %s from encoder %0d half %0d with marker %0d, cutting frame sent %0d",
             trial, cut.size(), marked, packet_name(final_packet), (flags >> 2) & 3, (flags >> 1) & 1,
             pkts[final_packet].marker, cutting);
    if (2 * ((flags >> 2) & 3) + ((flags >> 1) & 1) != open_key || ((flags >> 6) & 1) != 1)
      report_error($sformatf("%s: the cut frame's last packet %s is not the last of the slice left open", trial,
                             packet_name(final_packet)));
    if (!pkts[final_packet].marker)
      report_error($sformatf("%s: the cut frame's last packet %s lacks the RTP marker", trial, packet_name(final_packet)));
    if (marked - pkts[final_packet].marker > 0)
      report_error($sformatf("%s: %0d packets of the cut frame other than its last carry the RTP marker", trial,
                             marked - pkts[final_packet].marker));

    // check the cut-short bit and no marker error
    reg_read(16'h0004, status);
    $display("[tb] %s: IRQ_STATUS 0x%08h", trial, status);
    if (status[8 + s] !== 1'b1 || status[4 + s] !== 1'b0)
      report_error($sformatf("%s: IRQ_STATUS 0x%08h after the cut, expected the cut-short bit and no marker error", trial,
                             status));
    reg_write(16'h0004, status);
  endtask

  task automatic run_cutclosed();
    int s;
    int width;
    s = 0;
    watchdog_limit = 200000;
    record_takes = 1'b1;
    allow_open_frames = 1'b1;
    fixed_mode[s] = MODE_CODED;

    power_on_reset();
    check_id();
    program_template(s);
    program_template(CLOSED_OTHER);
    program_raw(CLOSED_OTHER, DROP_RAW_WIDTH, 1, DROP_RAW_PGROUPS);

    // size the case from the encoder count, one with two halves or two or three encoders
    width = stream_encoders(s) == 1 ? 1944 : 72;
    $display("[tb] case: NUM_ENCODERS %0d, stream %0d with %0d encoders and %0d halves, compressed %0dx%0d, one line a slice, %0d coded bytes a packet",
             id_value[15:8], s, stream_encoders(s), stream_halves(s, width), width, CLOSED_LINES, CLOSED_CODED_BYTES);
    program_coded(s, width, CLOSED_LINES, 1, CLOSED_CODED_BYTES);
    pace_base_cyc = cyc;
    for (int hold = 0; hold < 2; hold++)
      for (int i = 0; i < 2; i++)
        cutclosed_trial(s, width, stream_encoders(s) == 1 ? closed_half_budgets[i] : closed_budgets[i], hold);
    judge_stream(CLOSED_OTHER);
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // late mark of an overflow arriving as the last one is applied

  // Each case resets the core and sends four frames of one line on stream 0. A short frame and
  // frame 2 arrive behind a held MAC, and frame 2 overflows. The short frame has a smaller budget,
  // so that frame 2 still completes a few packets. The MAC is released a swept number of cycles
  // before frame 3 starts, and frame 3 overflows while frame 2's packets drain, so that its late
  // mark meets frame 2's at the MAC output. Frame 4 follows 600 cycles after frame 3.
  // With one encoder the link outruns a slice of 21-byte packets, so that case sends 8-byte packets
  // of a 600-byte slice instead.
  localparam int PATCH_FRAMES = 4;
  localparam int PATCH_WIDTH = 144;
  localparam int PATCH_FRAME_NS = 100_000;
  localparam int PATCH_NEXT_CYCLES = 600;
  localparam int PATCH_SETTLE_CYCLES = 400;
  localparam longint PATCH_FAR = 64'd1 << 40;

  int patch_coded_bytes;
  int patch_budget;
  int patch_first_budget;
  int patch_gap_first;
  int patch_gap_last;
  int patch_taken_over = 0;
  int patch_both_marked = 0;
  int patch_frame3_unmarked = 0;
  bit patch_watch_on = 1'b0;

  // End stream 0's open frame at the first packet of the next one
  // A compressed frame can lose its marker to the next frame's late mark. Its packets are then
  // closed as a frame once a packet with another RTP timestamp is on the port, before that packet
  // is filed, so that the next frame's slices do not land in the unmarked one.
  always @(negedge clk) begin
    int unsigned stamp;
    int p;
    if (patch_watch_on && in_packet && mac_bytes.size() >= 50 && pend_count[0] > 0 &&
        pend_pkts[0][pend_base[0]].size() > 0) begin
      stamp = {mac_bytes[46], mac_bytes[47], mac_bytes[48], mac_bytes[49]};
      p = pend_pkts[0][pend_base[0]][0];
      if (pkts[p].timestamp != stamp) begin
        pend_ended[0][pend_base[0]] = 1'b1;
        flush_frame(0, 1'b0);
      end
    end
  end

  task automatic program_patch_stream(int s, int budget);
    program_template(s);
    reg_write(stream_addr(s, 16'h10), 32'(PATCH_FRAME_NS));
    program_budget(s, 0, PATCH_WIDTH, 1, budget);
    program_coded(s, PATCH_WIDTH, 1, 1, patch_coded_bytes);
  endtask

  // Judge the packets of one case, p0 the first, grouped by RTP timestamp into frames 1 to 4
  function automatic void judge_patch_case(int s, int gap, int p0, longint sof3);
    int count [PATCH_FRAMES];
    int last [PATCH_FRAMES];
    int early_marks [PATCH_FRAMES];
    int full [PATCH_FRAMES];
    int n;
    string label;
    for (int f = 0; f < PATCH_FRAMES; f++) begin
      count[f] = 0;
      last[f] = -1;
      early_marks[f] = 0;
      full[f] = stream_encoders(s) *
                (((f == 0 ? patch_first_budget : patch_budget) + patch_coded_bytes - 1) / patch_coded_bytes);
    end
    for (int p = p0; p < pkts.size(); p++) begin
      n = timestamp_number(s, -1, pkts[p].timestamp, PATCH_FRAMES - 1);
      if (n < 0) begin
        report_error($sformatf("gap %0d, %s: RTP timestamp %0d belongs to none of the case's frames", gap,
                               packet_name(p), pkts[p].timestamp));
        continue;
      end
      if (last[n] >= 0 && pkts[last[n]].marker)
        early_marks[n]++;
      if (last[n] >= 0 && p != last[n] + 1)
        report_error($sformatf("gap %0d, %s: frame %0d continues after another frame's packets", gap, packet_name(p),
                               n + 1));
      count[n]++;
      last[n] = p;
    end
    $display("[tb] gap %0d: packets of frames 1 to 4: %0d %0d %0d %0d of %0d %0d %0d %0d, last marked %0d %0d %0d %0d",
             gap, count[0], count[1], count[2], count[3], full[0], full[1], full[2], full[3],
             last[0] >= 0 && pkts[last[0]].marker, last[1] >= 0 && pkts[last[1]].marker,
             last[2] >= 0 && pkts[last[2]].marker, last[3] >= 0 && pkts[last[3]].marker);

    // Check the case as planned: frame 1 whole, frames 2 and 3 overflowed after at least one packet
    if (count[0] != full[0])
      report_error($sformatf("gap %0d: frame 1 sent %0d of %0d packets, it must fit whole", gap, count[0], full[0]));
    for (int f = 1; f < 3; f++) begin
      if (count[f] == 0 || count[f] >= full[f])
        report_error($sformatf("gap %0d: frame %0d sent %0d of %0d packets, the case needs it to overflow after at least one",
                               gap, f + 1, count[f], full[f]));
    end
    if (count[3] == 0)
      report_error($sformatf("gap %0d: frame 4 sent no packet, the stream did not resume at its start of frame", gap));

    // Check the marker on the last packet sent of each frame and on no other
    for (int f = 0; f < PATCH_FRAMES; f++) begin
      if (early_marks[f] > 0)
        report_error($sformatf("gap %0d: %0d packets of frame %0d carry the RTP marker before its last", gap,
                               early_marks[f], f + 1));
      if (last[f] < 0 || pkts[last[f]].marker)
        continue;
      label = packet_name(last[f]);

      // Frame 3's late mark can take frame 2's over, but not before frame 3 has started.
      if (f == 1 && pkts[last[f]].first_cycle + 5 > sof3) begin
        patch_taken_over++;
        $display("[tb] gap %0d: frame 2's last packet (%s) unmarked, its late mark taken over by frame 3's", gap,
                 label);
        continue;
      end
      if (f == 2)
        patch_frame3_unmarked++;
      report_error($sformatf("gap %0d, %s: last packet sent of frame %0d (%0d of %0d packets) lacks the RTP marker", gap,
                             label, f + 1, count[f], full[f]));
    end
    if (last[1] >= 0 && last[2] >= 0 && pkts[last[1]].marker && pkts[last[2]].marker)
      patch_both_marked++;
  endfunction

  task automatic patch_case(int s, int gap);
    int first [PATCH_FRAMES];
    int p0;
    longint ready_cyc;
    longint sof3;
    logic [31:0] status;

    // Reset the core and program the short frame's budget
    mac_hold_low = 1'b1;
    power_on_reset();
    abandon_open_frames();
    next_sequence[s] = 0;
    program_patch_stream(s, patch_first_budget);
    p0 = pkts.size();

    // Send frames 1 and 2 behind the held MAC, frame 2 on the full budget
    // Every case codes the same four pictures, so that only the timing moves.
    for (int f = 0; f < PATCH_FRAMES; f++) begin
      first[f] = src_beat[s].size();
      queue_frame(s, f, PATCH_WIDTH, 1);
      if (f > 0)
        beat_offset[s][first[f]] = PATCH_FAR;
    end
    while (!take_cycle[s].exists(first[1] - 1))
      @(posedge clk);
    program_budget(s, 0, PATCH_WIDTH, 1, patch_budget);
    beat_offset[s][first[1]] = cyc - pace_base_cyc;
    while (!take_cycle[s].exists(first[2] - 1))
      @(posedge clk);
    repeat (PATCH_SETTLE_CYCLES) begin
      @(posedge clk);
      last_progress_cyc = cyc;
    end

    // Release the MAC, then start frame 3 gap cycles later and frame 4 after it
    mac_hold_low = 1'b0;
    while (mac_tready !== 1'b1)
      @(posedge clk);
    ready_cyc = cyc;
    beat_offset[s][first[2]] = ready_cyc + gap - 1 - pace_base_cyc;
    while (!take_cycle[s].exists(first[2]))
      @(posedge clk);
    sof3 = take_cycle[s][first[2]];
    beat_offset[s][first[3]] = sof3 + PATCH_NEXT_CYCLES - pace_base_cyc;
    $display("[tb] gap %0d: mac_tready high from cycle %0d, frame 3 taken at cycle %0d", gap, ready_cyc, sof3);
    if (sof3 - ready_cyc != gap)
      report_error($sformatf("gap %0d: frame 3 taken %0d cycles after mac_tready rose", gap, sof3 - ready_cyc));
    wait_drained(800);
    abandon_open_frames();
    judge_patch_case(s, gap, p0, sof3);

    reg_read(16'h0004, status);
    if (status != 32'(1 << s))
      report_error($sformatf("gap %0d: IRQ_STATUS 0x%08h after two overflows on stream %0d, expected 0x%08h", gap,
                             status, s, 32'(1 << s)));
  endtask

  task automatic run_markpatch();
    watchdog_limit = 1000000;
    record_takes = 1'b1;
    allow_open_frames = 1'b1;
    fixed_mode[0] = MODE_CODED;
    patch_watch_on = 1'b1;

    power_on_reset();
    check_id();

    // Choose the settings and the sweep by the stream's encoder count
    if (stream_encoders(0) == 1) begin
      patch_coded_bytes = 8;
      patch_budget = 600;
      patch_first_budget = 24;
      patch_gap_first = 68;
      patch_gap_last = 96;
    end else begin
      patch_coded_bytes = 21;
      patch_budget = 75;
      patch_first_budget = 42;
      patch_gap_first = 40;
      patch_gap_last = 64;
    end
    $display("[tb] stream 0: %0d encoders, %0d pixels a line, B = %0d (first frame %0d), %0d coded bytes a packet",
             stream_encoders(0), PATCH_WIDTH, patch_budget, patch_first_budget, patch_coded_bytes);
    $display("[tb] frame 3 starts %0d to %0d cycles after mac_tready rises", patch_gap_first, patch_gap_last);

    for (int gap = patch_gap_first; gap <= patch_gap_last; gap++)
      patch_case(0, gap);

    // Check that the sweep crosses from both marks kept to frame 3's taking over
    $display("[tb] %0d cases: both marks kept in %0d, frame 2's taken over in %0d, frame 3 unmarked in %0d",
             patch_gap_last - patch_gap_first + 1, patch_both_marked, patch_taken_over, patch_frame3_unmarked);
    if (patch_both_marked == 0 || patch_taken_over == 0)
      report_error("the sweep does not reach both sides of the cycle in which the two late marks meet");
    latency_figures();
  endtask


  // ---------------------------------------------------------------------------------------------
  // raw starts of frame right behind a cut

  // Part 1 sends three frames of a raw 2x2 stream, one beat a line and one pgroup a packet, behind
  // a held MAC. Frame A is its start-of-frame beat alone, frame B 80 cycles later the same, and
  // frame C follows B's beat at once, so that B and C each cut a frame at a line end. Part 2 cuts a
  // frame of 96x2 in line 1, and the cutting frame in line 0 one to six beats later, back to back.
  // Its packets of 24 pgroups take the link about as long as their beats take the input, so that
  // no slot runs out.
  localparam int DOUBLE_GAP = 80;
  localparam int DOUBLE_RELEASE = 200;
  localparam int MIDCUT_WIDTH = 96;
  localparam int MIDCUT_LINES = 2;
  localparam int MIDCUT_PGROUPS = 24;
  localparam int MIDCUT_FIRST_BEATS = MIDCUT_WIDTH / 2 + 30;
  localparam int MIDCUT_SECOND_MAX = 6;

  // tready of stream 0 while it is raw
  // It may be low only in the cycle after the transfer of a start of frame that cut a frame, and
  // the source then holds the next beat.
  bit cut_ready_on = 1'b0;
  int cut_ready_due = 0;
  int cut_ready_taken = 0;
  bit cut_ready_excused = 1'b0;
  int cut_ready_low = 0;
  int cut_sofs = 0;

  always @(posedge clk) begin
    bit take;
    if (cut_ready_on) begin
      take = vid_valid[0] && vid_ready[0] === 1'b1;
      if (vid_ready[0] !== 1'b1 && cut_ready_excused) begin
        cut_ready_low++;
      end else if (vid_ready[0] !== 1'b1) begin
        report_error($sformatf("stream 0 raw: tready low at cycle %0d, %0d beats into a frame of %0d, not after a cutting start of frame",
                               cyc, cut_ready_taken, cut_ready_due));
      end
      cut_ready_excused = take && vid_user[0][0] && cut_ready_taken > 0 && cut_ready_taken < cut_ready_due;
      if (cut_ready_excused)
        cut_sofs++;
      if (take)
        cut_ready_taken = vid_user[0][0] ? 1 : cut_ready_taken + 1;
    end
  end

  // Restart stream 0 raw, clear LATENCY and watch tready from the restart on
  task automatic restart_cut_stream(int width, int lines, int pgroups);
    cut_ready_on = 1'b0;
    program_raw(0, width, lines, pgroups);
    reg_write(16'h000c, 32'h0000_0000);
    cut_ready_due = width / 2 * lines;
    cut_ready_taken = 0;
    cut_ready_excused = 1'b0;
    cut_ready_on = 1'b1;
  endtask

  // Read the longest raw path since the restart and the status bits of the cuts
  task automatic check_cut_part(string what);
    logic [31:0] latency;
    logic [31:0] status;
    reg_read(16'h000c, latency);
    $display("[tb] %s: LATENCY raw path %0d cycles, limit %0d", what, latency[3:0], RAW_PATH_LIMIT);
    if (latency[3:0] == 0 || latency[3:0] > RAW_PATH_LIMIT)
      report_error($sformatf("%s: LATENCY raw path %0d cycles, limit %0d", what, latency[3:0], RAW_PATH_LIMIT));
    reg_read(16'h0004, status);
    if (status != 32'h0000_0100)
      report_error($sformatf("%s: IRQ_STATUS 0x%08h after frames cut short on stream 0, expected 0x00000100", what,
                             status));
    reg_write(16'h0004, status);
  endtask

  task automatic run_rawdoublecut();
    int a;
    int b;
    int c;
    int p;
    int k;
    int sofs;
    longint after;
    watchdog_limit = 200000;
    record_takes = 1'b1;

    power_on_reset();
    check_id();
    program_template(0);
    pace_base_cyc = cyc;

    // Part 1: A alone, then B and C back to back, each cutting at a line end
    mac_hold_low = 1'b1;
    restart_cut_stream(2, 2, 1);
    a = src_beat[0].size();
    add_spec(0, next_src_frame[0], 2, 1, 1, 1'b1, 1, 1, 1'b1, 1'b0, 0, 1'b0);
    queue_faulty_frame(0, 2, 2, 1, 1'b0);
    b = src_beat[0].size();
    add_spec(0, next_src_frame[0], 2, 1, 1, 1'b1, 1, 1, 1'b1, 1'b0, 0, 1'b0);
    queue_faulty_frame(0, 2, 2, 1, 1'b0);
    c = src_beat[0].size();
    send_raw_frame(0, 2, 2, 1);
    beat_offset[0][b] = MARK_FAR;
    beat_offset[0][a] = cyc + 10 - pace_base_cyc;
    while (!take_cycle[0].exists(a))
      @(posedge clk);
    beat_offset[0][b] = take_cycle[0][a] + DOUBLE_GAP - pace_base_cyc;
    while (!source_done(0) || vid_valid[0])
      @(posedge clk);
    $display("[tb] part 1: A taken at cycle %0d, B %0d idle cycles later, C's beats at cycles %0d and %0d",
             take_cycle[0][a], take_cycle[0][b] - take_cycle[0][a] - 1, take_cycle[0][c], take_cycle[0][c + 1]);
    if (take_cycle[0][b] - take_cycle[0][a] - 1 != DOUBLE_GAP)
      report_error($sformatf("part 1: B taken %0d idle cycles after A, the case wants %0d",
                             take_cycle[0][b] - take_cycle[0][a] - 1, DOUBLE_GAP));
    repeat (DOUBLE_RELEASE) @(posedge clk);
    mac_hold_low = 1'b0;
    wait_drained(300);
    check_cut_part("part 1");

    // Check the marker of A and B, whose last packets leave well after the cuts
    k = frames[0].size() - 3;
    for (int f = 0; f < 2 && k >= 0; f++) begin
      p = canon[0][frames[0][k + f].first + frames[0][k + f].count - 1];
      after = pkts[p].first_cycle - take_cycle[0][f == 0 ? b : c];
      $display("[tb] part 1: frame %s ends with %s, first MAC beat %0d cycles after the start of frame that cut it, marker %0d",
               f == 0 ? "A" : "B", packet_name(p), after, pkts[p].marker);
      if (after <= CUT_PICK_CYCLES)
        report_error($sformatf("part 1: frame %s's last packet left %0d cycles after the cut, the case needs more than %0d",
                               f == 0 ? "A" : "B", after, CUT_PICK_CYCLES));
      if (!pkts[p].marker)
        report_error($sformatf("part 1, %s: frame %s was cut at a line end and its last packet lacks the RTP marker",
                               packet_name(p), f == 0 ? "A" : "B"));
    end
    if (k < 0)
      report_error($sformatf("part 1: %0d frames received, expected A, B and C", frames[0].size()));

    // Part 2: mid-line cuts with the cutting frame cut again
    for (int second = 1; second <= MIDCUT_SECOND_MAX; second++) begin
      restart_cut_stream(MIDCUT_WIDTH, MIDCUT_LINES, MIDCUT_PGROUPS);
      sofs = cut_sofs;
      add_spec(0, next_src_frame[0], MIDCUT_WIDTH, MIDCUT_LINES, MIDCUT_PGROUPS, 1'b1, MIDCUT_LINES, MIDCUT_PGROUPS,
               1'b1, 1'b1, 4, 1'b0);
      queue_faulty_frame(0, MIDCUT_WIDTH, MIDCUT_LINES, MIDCUT_FIRST_BEATS, 1'b0);
      add_spec(0, next_src_frame[0], MIDCUT_WIDTH, MIDCUT_LINES, MIDCUT_PGROUPS, 1'b1, MIDCUT_LINES, MIDCUT_PGROUPS,
               1'b1, 1'b1, (second + MIDCUT_PGROUPS - 1) / MIDCUT_PGROUPS, 1'b0);
      queue_faulty_frame(0, MIDCUT_WIDTH, MIDCUT_LINES, second, 1'b0);
      send_raw_frame(0, MIDCUT_WIDTH, MIDCUT_LINES, MIDCUT_PGROUPS);
      wait_drained(300);
      if (cut_sofs - sofs != 2)
        report_error($sformatf("part 2, %0d beats: %0d cutting starts of frame seen, expected 2", second,
                               cut_sofs - sofs));
      check_cut_part($sformatf("part 2, second frame cut after %0d beats", second));
    end
    cut_ready_on = 1'b0;

    // Check every frame's packets and markers
    judge_stream(0);
    $display("[tb] stream 0: %0d packets, %0d frames, %0d cutting starts of frame, tready low in %0d cycles after them",
             packets_seen[0], frames[0].size(), cut_sofs, cut_ready_low);
    if (cut_sofs != 2 + 2 * MIDCUT_SECOND_MAX)
      report_error($sformatf("%0d cutting starts of frame seen, the run sends %0d", cut_sofs, 2 + 2 * MIDCUT_SECOND_MAX));
    latency_figures();
  endtask

  // ---------------------------------------------------------------------------------------------
  // compressed line coded in two halves at a tight slice budget

  // A single encoder codes a 1944-pixel line as two halves of 972 pixels. Each trial resets the
  // core and sends one picture of random samples at a beat a cycle, two lines a slice, with the
  // schedule registers at reset so that every packet is due at once. The pictures are chosen so
  // that one half's first slice line fills its budget to the last bit, half 0 in some trials and
  // half 1 in others.
  localparam int TIGHT_WIDTH = 1944;
  localparam int TIGHT_SLICE_LINES = 2;
  localparam int TIGHT_CODED_BYTES = 1452;
  localparam int TIGHT_QUIET = 500;
  localparam int TIGHT_TRIALS = 7;

  // Half and slice row whose first line fills the budget, by trial: 0 and 0, 1 and 0, 1 and 1,
  // 0 and 0, 1 and 0, 0 and 0, 1 and 0
  int tight_lines [TIGHT_TRIALS] = '{4, 4, 4, 4, 4, 2, 2};
  int tight_budgets [TIGHT_TRIALS] = '{36, 36, 36, 24, 24, 40, 40};
  int tight_pictures [TIGHT_TRIALS] = '{0, 8, 11, 0, 8, 96, 11};

  bit tight_watch_on = 1'b0;
  int tight_stream = 0;
  int tight_low = 0;
  int tight_longest = 0;

  // Count the cycles in a row in which a beat waits for tready
  always @(posedge clk) begin
    if (tight_watch_on && vid_valid[tight_stream] && vid_ready[tight_stream] !== 1'b1) begin
      tight_low++;
      if (tight_low > tight_longest)
        tight_longest = tight_low;
    end else begin
      tight_low = 0;
    end
  end

  // Queue a picture drawn the same for every stream
  task automatic queue_picture(int s, int picture, int width, int lines);
    logic [41:0] beat;
    for (int line = 0; line < lines; line++) begin
      for (int b = 0; b < width / 2; b++) begin
        beat[39:0] = beat_pattern(0, picture, line, b);
        beat[40] = line == 0 && b == 0;
        beat[41] = b == width / 2 - 1;
        src_beat[s].push_back(beat);
        src_frame[s].push_back(next_src_frame[s]);
      end
    end
    next_src_frame[s]++;
  endtask

  // Longest wait of a beat for tready
  // The bound is the drain bound W of *Elblag-VTX specification*, section Mode changes, for one
  // encoder in two halves, because a beat waits at most for the beats buffered ahead of it and the
  // fillers of two slice rows.
  function automatic int tight_bound(int budget);
    return 64 + 2 * (2 * ((budget + 3) / 4) + 4);
  endfunction

  task automatic tight_trial(int s, int trial);
    int lines;
    int budget;
    int picture;
    int slices;
    int first;
    int last;
    int k;
    int received;
    lines = tight_lines[trial];
    budget = tight_budgets[trial];
    picture = tight_pictures[trial];
    slices = 2 * lines / TIGHT_SLICE_LINES;

    // Reset the core and program the stream, schedule registers left at reset
    power_on_reset();
    abandon_open_frames();
    next_sequence[s] = 0;
    frame_due[s] = 0;
    reg_write(stream_addr(s, 16'h04), {3'b000, 13'(lines), 3'b000, 13'(TIGHT_WIDTH)});
    reg_write(stream_addr(s, 16'h08), {12'h000, 4'd0, 4'd6, 4'd0, 8'(TIGHT_SLICE_LINES)});
    reg_write(stream_addr(s, 16'h0c), {5'b00000, 11'(TIGHT_CODED_BYTES), 16'h0000});
    for (int row = 0; row < lines / TIGHT_SLICE_LINES; row++)
      program_budget(s, row, TIGHT_WIDTH, TIGHT_SLICE_LINES, budget);
    reg_write(stream_addr(s, 16'h00), 32'(MODE_CODED));

    // Send the picture and watch tready
    k = frames[s].size();
    first = src_beat[s].size();
    queue_picture(s, picture, TIGHT_WIDTH, lines);
    last = src_beat[s].size() - 1;
    tight_stream = s;
    tight_longest = 0;
    tight_watch_on = 1'b1;
    while (!take_cycle[s].exists(last) && tight_low <= tight_bound(budget))
      @(posedge clk);
    tight_watch_on = 1'b0;
    if (!take_cycle[s].exists(last)) begin
      report_error($sformatf("stream %0d trial %0d, picture %0d at B = %0d: tready low for %0d cycles after %0d of %0d beats, bound %0d",
                             s, trial, picture, budget, tight_low, head[s] - first, last - first + 1,
                             tight_bound(budget)));
      flush_request[s] = 1'b1;
      @(posedge clk);
      @(posedge clk);
      return;
    end

    // Expect the frame whole
    wait_drained(TIGHT_QUIET);
    close_open_frames(s);
    received = frames[s].size() - k;
    $display("[tb] trial %0d: picture %0d, %0dx%0d at B = %0d, taken in %0d cycles, tready low for at most %0d cycles (bound %0d), %0d frames received",
             trial, picture, TIGHT_WIDTH, lines, budget, beats_took(s, first, last), tight_longest, tight_bound(budget),
             received);
    if (received != 1)
      report_error($sformatf("stream %0d trial %0d: picture %0d arrived as %0d frames", s, trial, picture, received));
    else
      check_whole_coded(s, k, slices, TIGHT_CODED_BYTES, $sformatf("trial %0d, picture %0d", trial, picture));
    check_overflow_bit(s, 1'b0, $sformatf("after trial %0d", trial));
  endtask

  task automatic run_halvestight();
    int s;
    watchdog_limit = 300000;
    record_takes = 1'b1;

    power_on_reset();
    check_id();

    // pick the first stream with one encoder
    s = 0;
    while (s < STREAMS && stream_encoders(s) != 1)
      s++;
    if (s == STREAMS) begin
      report_error($sformatf("NUM_ENCODERS %0d gives no stream one encoder, and only such a stream codes a line in two halves",
                             id_value[15:8]));
      return;
    end
    fixed_mode[s] = MODE_CODED;
    $display("[tb] case: NUM_ENCODERS %0d, stream %0d with one encoder and %0d halves, %0d coded bytes a packet", id_value[15:8],
             s, stream_halves(s, TIGHT_WIDTH), TIGHT_CODED_BYTES);
    program_template(s);

    for (int trial = 0; trial < TIGHT_TRIALS; trial++)
      tight_trial(s, trial);
    latency_figures();
  endtask
