// Elblag-VTX shared types

package vtx_pkg;

  // stream modes
  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_RAW = 2'd1;
  localparam logic [1:0] MODE_CODED = 2'd2;

  // quantizer
  localparam logic [3:0] STEP_SKIP = 4'd15;
  localparam int RATE_HYSTERESIS = 96;
  localparam int RATE_RESERVE = 192;
  localparam int PAD_LIMIT = 48;

  // packet buffer
  localparam int SLOTS = 8;
  localparam int SLOT_WORDS = 96;
  localparam int BANK_ROWS = 32;

  // encoders of stream s for a given encoder count
  function automatic int stream_encoders(input int num_encoders, input int stream);
    stream_encoders = num_encoders / 4 + ((stream < num_encoders % 4) ? 1 : 0);
  endfunction

  // live settings of one stream, as the registers hold them
  typedef struct packed {
    logic [1:0] mode;
    logic [12:0] width;
    logic [12:0] height;
    logic [7:0] slice_lines;
    logic [3:0] qmin;
    logic [3:0] qmax;
    logic [3:0] qinit;
    logic [8:0] raw_pgroups;
    logic [10:0] coded_bytes;
    logic [31:0] frame_ns;
    logic [15:0] frame_frac;
    logic [31:0] trs;
    logic [31:0] tro;
    logic [29:0] start_ns;
    logic [47:0] start_sec;
  } stream_regs_t;

  // settings of one frame, latched at its start-of-frame beat
  typedef struct packed {
    stream_regs_t regs;
    logic restart;
  } frame_cfg_t;

  // video bus word
  typedef struct packed {
    logic [39:0] data;
    logic sof;
    logic eol;
    logic eof;
    logic abort;
    logic [1:0] dest;
    logic parity;
    logic [3:0] stamp;
  } vbus_t;

  // rate up-link, encoder to controller
  typedef struct packed {
    logic kind;
    logic half;
    logic parity;
    logic [7:0] value;
    logic [3:0] stamp;
  } uplink_t;

  localparam logic UP_SIZE = 1'b0;
  localparam logic UP_SLICE = 1'b1;

  // rate down-link, controller to encoder
  typedef struct packed {
    logic kind;
    logic half;
    logic [19:0] value;
    logic [3:0] stamp;
  } downlink_t;

  localparam logic DN_DECISION = 1'b0;
  localparam logic DN_BUDGET = 1'b1;

  // coded word, encoder output
  typedef struct packed {
    logic [31:0] data;
    logic [2:0] nbytes;
    logic half;
    logic sos;
    logic eos;
    logic [7:0] row;
    logic last_row;
    logic parity;
    logic frame_end;
  } cword_t;

  // coded bus word, after the merge
  typedef struct packed {
    cword_t word;
    logic [1:0] enc;
  } cbus_t;

  // packet buffer write
  typedef struct packed {
    logic valid;
    logic [2:0] slot;
    logic [6:0] word;
    logic [127:0] data;
  } pbwr_t;

  // packet commit
  typedef struct packed {
    logic valid;
    logic [2:0] slot;
    logic [10:0] bytes;
    logic first;
    logic last;
    logic parity;
  } pbcommit_t;

  // memory window request and response
  typedef struct packed {
    logic req;
    logic we;
    logic [9:0] addr;
    logic [255:0] wdata;
  } win_req_t;

  typedef struct packed {
    logic ack;
    logic [255:0] rdata;
  } win_rsp_t;

endpackage
