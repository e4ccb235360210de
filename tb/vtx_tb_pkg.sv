// Elblag-VTX testbench types

package vtx_tb_pkg;

  localparam int STREAMS = 4;
  localparam int MODE_OFF = 0;
  localparam int MODE_RAW = 1;
  localparam int MODE_CODED = 2;
  // A frame whose mode is known only once its first packet arrives
  localparam int MODE_EITHER = -1;

  localparam int HEADER_BYTES = 54;
  localparam int PAYLOAD_HEADER_BYTES = 8;

  // one packet seen on the MAC port
  typedef struct {
    int stream;
    int start;
    int length;
    bit marker;
    int unsigned seq_number;
    int unsigned timestamp;
    longint first_cycle;
    longint last_cycle;
    longint first_ptp_ns;
    longint link_free_ptp_ns;
    longint link_idle_count;
    int frame;
  } packet_t;

  // one frame of a stream, its packets in canonical order
  typedef struct {
    int first;
    int count;
    bit complete;
    int mode;
    int unsigned timestamp;
  } frame_t;

  // expectation for one generated raw frame
  typedef struct {
    int pattern;
    int width;
    int lines_old;
    int pgroups_old;
    bit present_old;
    int lines_new;
    int pgroups_new;
    bit present_new;
    bit prefix_ok;
    int min_packets;
    bit optional;
  } frame_spec_t;

  // one MODE write placed against a start of frame
  typedef struct {
    int stream;
    int from_mode;
    int offset;
    longint request;
    longint done;
    longint old_last;
    longint next_sof;
    longint next_last;
    longint third_sof;
    longint third_offer;
    int next_mode;
    bit dropped;
    int first_frame;
    int errors;
  } edge_trial_t;

  // one MODE write landing after an accepted start of frame
  typedef struct {
    int stream;
    int from_mode;
    int lead;
    longint request;
    longint done;
    longint sof;
    longint last;
    longint next_offer;
    longint next_sof;
    int first_frame;
    int first_mode;
    bit dropped;
    int errors;
  } number_trial_t;

  // mix four words into pixel data
  function automatic logic [39:0] beat_pattern(int stream, int frame, int line, int beat);
    logic [63:0] x;
    x = 64'h9e37_79b9_7f4a_7c15;
    x = x ^ (64'(stream) << 56) ^ (64'(frame) << 40) ^ (64'(line) << 20) ^ 64'(beat);
    x = x ^ (x >> 31);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 33);
    return x[39:0];
  endfunction

  // 90 kHz media clock of a frame time
  function automatic int unsigned rtp_timestamp(longint sec, longint ns);
    longint unsigned ticks;
    ticks = longint'(sec) * 90000 + (ns * 9) / 100000;
    return ticks[31:0];
  endfunction

  // bytes of one 4:2:2 10-bit pgroup
  function automatic logic [39:0] pgroup_bytes(logic [39:0] beat);
    logic [9:0] y0;
    logic [9:0] cb;
    logic [9:0] y1;
    logic [9:0] cr;
    y0 = beat[9:0];
    cb = beat[19:10];
    y1 = beat[29:20];
    cr = beat[39:30];
    return {y1[7:0], cr[5:0], y1[9:8], y0[3:0], cr[9:6], cb[1:0], y0[9:4], cb[9:2]};
  endfunction

endpackage
