// Shared sizes and the records that pass between units
package ozona_pkg;

  // block sizes
  localparam int TRIOS = 3;
  localparam int PHASES = 16;
  localparam int MATCHERS_MAX = 12;
  localparam int POSITIONS = 9;
  localparam int TS_BITS = 58;
  localparam int ROW_BITS = 7;
  localparam int DESKEW_MAX = 100;

  // Fixed latencies. FE_LATENCY counts clk_samp edges from the input register's capture of a
  // group's last sample to the edge that loads the group into fe_group_t. TRIG_LATENCY counts
  // clk_qtr cycles from a word's aligned cycle to the cycle in which trig_valid is high.
  localparam int FE_LATENCY = 8;
  localparam int TRIG_LATENCY = 13;

  // wire-state codes {CA, BC, AB}
  localparam logic [2:0] STATE_PX = 3'b001;
  localparam logic [2:0] STATE_PY = 3'b010;
  localparam logic [2:0] STATE_PZ = 3'b100;
  localparam logic [2:0] STATE_NX = 3'b110;
  localparam logic [2:0] STATE_NY = 3'b101;
  localparam logic [2:0] STATE_NZ = 3'b011;

  // symbol values {flip, rotation, polarity}
  localparam logic [2:0] SYMBOL_FLIP = 3'd4;
  localparam logic [20:0] SYNC_WORD = {3'd3, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd3};

  // Front end to demapper, per trio and clk_samp cycle. Symbol 0 (first received) is in [20:18].
  typedef struct packed {
    logic        word;
    logic [20:0] symbols;
    logic [3:0]  word_phase;
    logic        sync;
    logic [3:0]  sync_phase;
    logic        lost;
  } fe_group_t;

  // Lane merge to header parser and matchers, per position and clk_qtr cycle.
  // Positions are in packet order: position 0 is the oldest word of the cycle.
  typedef struct packed {
    logic        valid;
    logic        header;
    logic [2:0]  index;
    logic [1:0]  trio;
    logic [15:0] data;
    logic        code_error;
    logic [5:0]  fine;
    logic [6:0]  row;
  } merge_word_t;

  // Start of a packet as seen by the lane merge
  typedef struct packed {
    logic              start;
    logic [TS_BITS-1:0] sync_cycle;
    logic [5:0]        sync_fine;
  } merge_start_t;

  // acquisition settings (clk_qtr registers, static while traffic runs unless noted)
  typedef struct packed {
    logic                 acq_enable;
    logic [1:0]           lanes;
    logic                 deskew_program;
    logic [TRIOS-1:0][6:0] deskew_delay;
    logic                 deskew_restart;
    logic [7:0]           acq_quiet;
  } acq_config_t;

  // trigger settings
  typedef struct packed {
    logic                    enable;
    logic                    rearm;
    logic                    a_then_b;
    logic [MATCHERS_MAX-1:0] set_a;
    logic [MATCHERS_MAX-1:0] set_b;
    logic [23:0]             timeout;
  } trig_config_t;

  // one matcher: mode 0 off, 1 header, 2 payload window
  typedef struct packed {
    logic [1:0]  mode;
    logic [63:0] value;
    logic [63:0] mask;
  } matcher_config_t;

  // record bank settings
  typedef struct packed {
    logic       enable;
    logic       hold;
    logic       flush;
    logic [1:0] release_bank;
  } rec_config_t;

  // deskew status
  typedef struct packed {
    logic                  locked;
    logic                  out_of_range;
    logic                  align_error;
    logic [TRIOS-1:0][6:0] delay;
  } deskew_status_t;

  // one latched trigger
  typedef struct packed {
    logic                fire;
    logic [1:0]          trio;
    logic [3:0]          source;
    logic [5:0]          fine;
    logic [TS_BITS-1:0]  cycle;
  } trig_event_t;

  // deskew unit

  // Sync, loss and code-error flags of one clk_half cycle of a trio, on their way from the
  // row writer to the row reader. cycle is the own clk_qtr cycle mod 256, one bit more than
  // the row address; high marks the second half of that cycle (sub-cycles 2 and 3). Bit 0
  // of each flag pair is the even sub-cycle. A pair holds at most one sync word.
  typedef struct packed {
    logic [7:0] cycle;
    logic       high;
    logic [1:0] code_error;
    logic [1:0] sync;
    logic [1:0] loss;
    logic [3:0] sync_phase;
  } deskew_event_t;

  // one word of an aligned row, row reader to lane merge
  typedef struct packed {
    logic        valid;
    logic [2:0]  burst;
    logic        code_error;
    logic [5:0]  fine;
    logic [15:0] data;
  } deskew_word_t;

  // One trio's share of an aligned row. burst and in_burst are the reader's state after the
  // rows before this one.
  typedef struct packed {
    deskew_word_t [2:0] word;
    logic               sync;
    logic [2:0]         sync_burst;
    logic [5:0]         sync_fine;
    logic [2:0]         burst;
    logic               in_burst;
  } deskew_row_t;

endpackage
