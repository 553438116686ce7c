// Maloja-PCE package

package maloja_pkg;

  // correlator length, 16 to 48 taps
  localparam int CORR_TAPS = 16;
  localparam int SYNC_WORDS = (CORR_TAPS + 15) / 16;

  // slot timing
  localparam logic [20:0] SLOT_PERIOD_RESET = 21'd1105920;
  localparam int SLOT_PERIOD_MIN = 4608;

  // FIFO levels in words
  localparam int UL_FILL_LIMIT = 80;
  localparam int UL_START_LEVEL = 40;
  localparam int UL_START_HIGH = 72;

  // pipeline latencies shared by the uplink and downlink
  localparam int SINCOS_LATENCY = 2;
  localparam int ROTATOR_LATENCY = 6;

  // correction word
  typedef struct packed {
    logic [31:0] advance;
    logic [31:0] frequency;
    logic [31:0] rate;
  } corr_word_t;

  // registers that the units read
  // HOLD is placed first, so that every other field keeps the bit positions that it has in the released
  // netlist.
  typedef struct packed {
    logic        hold;
    logic        manual;
    logic        loops;
    logic [20:0] slot_period;
    logic [47:0] slot_time;
    logic [31:0] k_rate;
    logic [27:0] base_advance;
    logic [4:0]  eph_select;
    logic [4:0]  kp_t;
    logic [4:0]  ki_t;
    logic [4:0]  kp_f;
    logic [4:0]  ki_f;
    logic [31:0] k_f_ul_a;
    logic [31:0] k_f_ul_b;
    logic [31:0] k_f_dl_a;
    logic [31:0] k_f_dl_b;
    corr_word_t  manual_ul_a;
    corr_word_t  manual_ul_b;
    corr_word_t  manual_dl_a;
    corr_word_t  manual_dl_b;
  } config_t;

  // STATUS bits
  localparam int ST_UL_LATE_A = 0;
  localparam int ST_UL_LATE_B = 1;
  localparam int ST_DL_LATE = 2;
  localparam int ST_ADV_CLAMP = 3;
  localparam int ST_ADV_RANGE = 4;
  localparam int ST_DL_OVERFLOW = 5;
  localparam int ST_UL_UNDERRUN = 6;
  localparam int ST_INTERLEAVE = 7;
  localparam int ST_PROP_LATE = 8;
  localparam int STATUS_BITS = 9;

endpackage
