// Downlink FIFO read schedule

module dl_read_schedule
  import maloja_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        rst_core,
  input  logic        rst_rf_core,
  input  logic        strobe,
  input  corr_word_t  dl_word [2],
  input  logic [1:0]  dl_word_fresh,
  input  logic [3:0]  dl_nonempty,
  input  logic        buffer_pop,
  output logic        dl_rd_en,
  output logic [1:0]  dl_rd_stream,
  output logic        read_first,
  output logic [1:0]  read_epoch,
  output logic [1:0]  slot_epoch,
  output logic        read_load,
  output logic [31:0] read_frequency,
  output logic [31:0] read_rate
);

  // Words read and not yet in the output register. There is one credit for each clk_div2 cycle
  // from a read decision to the return of its credit, so reads never wait on their own credits.
  // Every two rotator stages add one clk_div2 cycle.
  localparam logic [3:0] CREDITS = 4'(5 + ROTATOR_LATENCY / 2);

  // slot strobe as a toggle, fresh flags held beside it
  logic       strobe_toggle;
  logic [1:0] fresh_held;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      strobe_toggle <= 1'b0;
      fresh_held    <= 2'b00;
    end else if (strobe) begin
      strobe_toggle <= !strobe_toggle;
      fresh_held    <= dl_word_fresh;
    end
  end

  // slot start seen on clk_div2
  logic       strobe_seen;
  logic       new_slot;
  logic [3:0] first_pending;
  logic [3:0] load_pending;
  logic [3:0] first_now;
  logic [3:0] load_now;

  assign new_slot  = strobe_toggle != strobe_seen;
  assign first_now = first_pending | {4{new_slot}};
  assign load_now  = new_slot ? {fresh_held[1], fresh_held[1], fresh_held[0], fresh_held[0]} : load_pending;

  // read decision
  logic [1:0] next_stream;
  logic [3:0] outstanding;
  logic       read_now;
  logic [3:0] read_mask;

  assign read_now  = dl_nonempty[next_stream] && (outstanding != CREDITS || buffer_pop) && !rst_rf_core;
  assign read_mask = read_now ? 4'b0001 << next_stream : 4'b0000;

  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      strobe_seen   <= 1'b0;
      first_pending <= 4'b0000;
      load_pending  <= 4'b0000;
    end else begin
      strobe_seen   <= strobe_toggle;
      first_pending <= first_now & ~read_mask;
      load_pending  <= load_now;
    end
  end

  // Count slot strobes. Each read takes the count of the strobe it follows, and the count travels
  // with the beat, so that a carrier pairs the windows that first beats read after the same strobe
  // close. The count outlives rf_rst_n, which can drop a read first beat. It goes out as well, so
  // that a window waits for its partner only until the count has moved two strobes past its own.
  logic [1:0] epoch_now;

  assign epoch_now = slot_epoch + {1'b0, new_slot};

  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      slot_epoch <= 2'd0;
    end else begin
      slot_epoch <= epoch_now;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_core || rst_rf_core) begin
      dl_rd_en     <= 1'b0;
      dl_rd_stream <= 2'd0;
      read_first   <= 1'b0;
      read_epoch   <= 2'd0;
      read_load    <= 1'b0;
      next_stream  <= 2'd0;
      outstanding  <= 4'd0;
    end else begin
      dl_rd_en    <= read_now;
      outstanding <= outstanding + {3'd0, read_now} - {3'd0, buffer_pop};
      if (read_now) begin
        dl_rd_stream <= next_stream;
        read_first   <= first_now[next_stream];
        read_epoch   <= epoch_now;
        read_load    <= first_now[next_stream] && load_now[next_stream];
        next_stream  <= next_stream + 2'd1;
      end
    end
  end

  // A read decided at the strobe edge still takes the old word, which dl_word holds until then.
  corr_word_t next_word;

  assign next_word = dl_word[next_stream[1]];

  always_ff @(posedge clk_div2) begin
    if (read_now) begin
      read_frequency <= next_word.frequency;
      read_rate      <= next_word.rate;
    end
  end

endmodule
