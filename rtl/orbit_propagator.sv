// Orbit propagator

module orbit_propagator
  import maloja_pkg::*;
(
  input  logic        clk_core,
  input  logic        en_div4,
  input  logic        test_mode,
  input  logic        rst_core,
  input  logic        clk_gnss,
  input  logic        rst_gnss,
  input  logic        rst_gnss_core,
  input  logic        rst_core_gnss,
  input  logic [31:0] gnss_data,
  input  logic        gnss_last,
  input  logic        gnss_valid,
  output logic        gnss_ready,
  input  config_t     cfg,
  input  logic        start_toggle,
  output logic        done_toggle,
  output corr_word_t  words [4],
  input  logic [15:0] resid_t [2],
  input  logic [15:0] resid_f [2],
  input  logic [1:0]  resid_fresh,
  input  logic        eph_req_toggle,
  input  logic        eph_write,
  input  logic [8:0]  eph_address,
  input  logic [63:0] eph_wdata,
  output logic        eph_ack_toggle,
  output logic [63:0] eph_rdata,
  output logic [43:0] adv_report,
  output logic [31:0] range_rate,
  output corr_word_t  computed_words [4],
  output logic [31:0] gnss_fix [4],
  output logic [15:0] gnss_drops
);

  logic clk_div4;

  clock_gate u_div4_gate (
    .clk         (clk_core),
    .enable      (en_div4),
    .test_enable (test_mode),
    .gclk        (clk_div4)
  );

  // collect GNSS fixes
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic        fix_new;
  logic [31:0] fix_words [4];
  logic        fix_take;

  gnss_fifo u_gnss_fifo (
    .clk_write   (clk_gnss),
    .rst_write   (rst_gnss || rst_core_gnss),
    .write_data  (gnss_data),
    .write_last  (gnss_last),
    .write_valid (gnss_valid),
    .write_ready (gnss_ready),
    .clk_read    (clk_div4),
    .rst_read    (rst_core || rst_gnss_core),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .read_last   (fifo_last),
    .read_take   (1'b1)
  );

  gnss_fix_collector u_fix (
    .clk        (clk_div4),
    .rst        (rst_core),
    .rst_link   (rst_gnss_core),
    .word_valid (fifo_valid),
    .word_data  (fifo_data),
    .word_last  (fifo_last),
    .fix_take   (fix_take),
    .fix_new    (fix_new),
    .fix_words  (fix_words),
    .drops      (gnss_drops)
  );

  // accept start and ephemeris requests
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    READBACK
  } state_t;

  state_t state;
  logic   start_seen;
  logic   start_copy;
  logic   eph_copy;
  logic   start_arriving;
  logic   start_request;
  logic   eph_request;
  logic   engine_busy;
  logic   engine_start;
  logic   engine_done;

  assign start_arriving = start_toggle != start_copy;
  assign start_request  = start_seen != start_copy;
  assign eph_request    = eph_req_toggle != eph_copy;
  assign engine_start   = state == IDLE && !engine_busy && start_request;

  // A computation waits for an access in progress, and an access waits for the computation.
  always_ff @(posedge clk_div4) begin
    if (rst_core) begin
      state      <= IDLE;
      start_seen <= 1'b0;
      start_copy <= 1'b0;
      eph_copy   <= 1'b0;
    end else begin
      start_seen <= start_toggle;
      case (state)
        IDLE: begin
          if (engine_start) begin
            start_copy <= start_seen;
          end else if (!engine_busy && eph_request) begin
            eph_copy <= eph_req_toggle;
            state    <= ACCESS;
          end
        end
        ACCESS: begin
          if (eph_write)
            state <= IDLE;
          else
            state <= READBACK;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // snapshot the registers
  // The copy follows cfg until the start toggle flips, so it keeps the values from the edge that
  // began the strobe cycle. The raw toggle is compared here to stop the copy one edge early, and
  // the registered one starts the engine.
  config_t settings;

  always_ff @(posedge clk_div4) begin
    if (!engine_busy && !start_arriving)
      settings <= cfg;
  end

  // keep HOLD of the previous strobe
  // Residuals reach the loops two strobes after the slot that they measure, so a strobe also drops
  // them when the snapshot before it had HOLD set. The copy is taken when a computation ends, since
  // the snapshot follows cfg again from then on.
  logic hold_previous;

  always_ff @(posedge clk_div4) begin
    if (rst_core)
      hold_previous <= 1'b0;
    else if (engine_done)
      hold_previous <= settings.hold;
  end

  // store the ephemeris in two macros
  logic        ram_enable;
  logic        ram_write;
  logic [4:0]  ram_set;
  logic [3:0]  ram_word;
  logic        ram_high;
  logic [63:0] ram_rdata0;
  logic [63:0] ram_rdata1;
  logic [63:0] eph_data;
  logic        engine_read;
  logic [3:0]  engine_word;

  always_comb begin
    if (state == ACCESS) begin
      ram_enable = 1'b1;
      ram_write  = eph_write;
      ram_set    = eph_address[8:4];
      ram_word   = eph_address[3:0];
    end else begin
      ram_enable = engine_read;
      ram_write  = 1'b0;
      ram_set    = settings.eph_select;
      ram_word   = engine_word;
    end
  end

  ephemeris_ram u_eph_ram0 (
    .clk     (clk_div4),
    .enable  (ram_enable && !ram_word[3]),
    .write   (ram_write),
    .address ({ram_set, ram_word[2:0]}),
    .wdata   (eph_wdata),
    .rdata   (ram_rdata0)
  );

  ephemeris_ram u_eph_ram1 (
    .clk     (clk_div4),
    .enable  (ram_enable && ram_word[3]),
    .write   (ram_write),
    .address ({ram_set, ram_word[2:0]}),
    .wdata   (eph_wdata),
    .rdata   (ram_rdata1)
  );

  always_ff @(posedge clk_div4) begin
    if (ram_enable && !ram_write)
      ram_high <= ram_word[3];
  end

  assign eph_data = ram_high ? ram_rdata1 : ram_rdata0;

  // answer configuration accesses
  always_ff @(posedge clk_div4) begin
    if (rst_core) begin
      eph_ack_toggle <= 1'b0;
      eph_rdata      <= '0;
    end else if (state == ACCESS && eph_write) begin
      eph_ack_toggle <= !eph_ack_toggle;
    end else if (state == READBACK) begin
      eph_ack_toggle <= !eph_ack_toggle;
      eph_rdata      <= eph_data;
    end
  end

  // compute the words
  corr_word_t manual_words [4];

  assign manual_words[0] = settings.manual_ul_a;
  assign manual_words[1] = settings.manual_ul_b;
  assign manual_words[2] = settings.manual_dl_a;
  assign manual_words[3] = settings.manual_dl_b;

  orbit_engine u_engine (
    .clk            (clk_div4),
    .rst            (rst_core),
    .start          (engine_start),
    .settings       (settings),
    .loops_held     (settings.hold || hold_previous),
    .manual_words   (manual_words),
    .resid_t        (resid_t),
    .resid_f        (resid_f),
    .resid_fresh    (resid_fresh),
    .fix_new        (fix_new),
    .fix_words      (fix_words),
    .fix_take       (fix_take),
    .eph_read       (engine_read),
    .eph_word       (engine_word),
    .eph_data       (eph_data),
    .busy           (engine_busy),
    .done           (engine_done),
    .words          (words),
    .computed_words (computed_words),
    .adv_report     (adv_report),
    .range_rate     (range_rate),
    .gnss_fix       (gnss_fix)
  );

  always_ff @(posedge clk_div4) begin
    if (rst_core)
      done_toggle <= 1'b0;
    else if (engine_done)
      done_toggle <= !done_toggle;
  end

endmodule
