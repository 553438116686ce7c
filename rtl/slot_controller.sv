// Slot controller

module slot_controller
  import maloja_pkg::*;
(
  input  logic        clk_core,
  input  logic        en_div2,
  input  logic        test_mode,
  input  logic        rst_core,
  input  logic [1:0]  div_phase,
  input  logic [20:0] slot_period,
  output logic        strobe,
  output logic        bb_slot,
  output logic        prop_start_toggle,
  input  logic        prop_done_toggle,
  input  corr_word_t  prop_words [4],
  input  logic [15:0] resid_t [2],
  input  logic [15:0] resid_f [2],
  input  logic [1:0]  resid_valid,
  output logic [15:0] prop_resid_t [2],
  output logic [15:0] prop_resid_f [2],
  output logic [1:0]  prop_resid_fresh,
  output corr_word_t  ul_word [2],
  output logic [1:0]  ul_word_valid,
  input  logic [1:0]  ul_word_pop,
  output corr_word_t  dl_word [2],
  output logic [1:0]  dl_word_fresh,
  output logic        ev_dl_late,
  output logic        ev_prop_late
);

  // slot counter
  // slot_last marks the final cycle of a slot, so every strobe action is taken on the edge that starts
  // the strobe cycle. It resets high, which makes edge 0 the first strobe.
  logic [20:0] slot_count;
  logic [20:0] slot_end;
  logic        slot_last;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      slot_count <= '0;
      slot_end   <= SLOT_PERIOD_RESET - 21'd2;
      slot_last  <= 1'b1;
      strobe     <= 1'b0;
    end else begin
      strobe <= slot_last;
      if (slot_last) begin
        slot_count <= '0;
        slot_end   <= slot_period - 21'd2;
        slot_last  <= 1'b0;
      end else begin
        slot_count <= slot_count + 21'd1;
        slot_last  <= slot_count == slot_end;
      end
    end
  end

  // baseband slot marker
  logic clk_div2;

  clock_gate u_div2_gate (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (test_mode),
    .gclk        (clk_div2)
  );

  always_ff @(posedge clk_div2) begin
    if (rst_core)
      bb_slot <= 1'b0;
    else
      bb_slot <= slot_last;
  end

  // propagator handshake
  logic done_seen;
  logic done_event;
  logic prop_busy;
  logic dl_pending;
  logic first_slot;

  assign done_event = prop_done_toggle != done_seen;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      done_seen         <= 1'b0;
      prop_start_toggle <= 1'b0;
      prop_busy         <= 1'b0;
      ev_prop_late      <= 1'b0;
    end else begin
      done_seen    <= prop_done_toggle;
      ev_prop_late <= slot_last && prop_busy && !done_event;
      if (slot_last) begin
        prop_start_toggle <= !prop_start_toggle;
        prop_busy         <= 1'b1;
      end else if (done_event) begin
        prop_busy <= 1'b0;
      end
    end
  end

  // active downlink words
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      dl_word[0]    <= '0;
      dl_word[1]    <= '0;
      dl_word_fresh <= '0;
      dl_pending    <= 1'b0;
      first_slot    <= 1'b1;
      ev_dl_late    <= 1'b0;
    end else begin
      ev_dl_late <= 1'b0;
      if (slot_last) begin
        first_slot <= 1'b0;
        dl_pending <= 1'b0;
        if (dl_pending || done_event) begin
          dl_word[0]    <= prop_words[2];
          dl_word[1]    <= prop_words[3];
          dl_word_fresh <= 2'b11;
        end else begin
          dl_word_fresh <= 2'b00;
          ev_dl_late    <= !first_slot;
        end
      end else if (done_event) begin
        dl_pending <= 1'b1;
      end
    end
  end

  // residuals for the loops
  logic [1:0] resid_pending;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      prop_resid_t[0]  <= '0;
      prop_resid_t[1]  <= '0;
      prop_resid_f[0]  <= '0;
      prop_resid_f[1]  <= '0;
      prop_resid_fresh <= '0;
      resid_pending    <= '0;
    end else if (slot_last) begin
      prop_resid_t[0]  <= resid_t[0];
      prop_resid_t[1]  <= resid_t[1];
      prop_resid_f[0]  <= resid_f[0];
      prop_resid_f[1]  <= resid_f[1];
      prop_resid_fresh <= resid_pending | resid_valid;
      resid_pending    <= '0;
    end else begin
      resid_pending <= resid_pending | resid_valid;
    end
  end

  // uplink word queues
  // A push into a full queue drops the head, so the queue keeps the two newest words.
  // The pop comes late from the clk_div2 word latch, so both outcomes are formed from local state
  // and the pop only picks one at the flop. The tail takes every pushed word, because its content
  // matters only while the queue holds two.
  corr_word_t queue_head [2];
  corr_word_t queue_tail [2];
  logic [1:0] queue_count [2];

  for (genvar c = 0; c < 2; c++) begin : g_queue
    logic       push;
    corr_word_t head_stay;
    corr_word_t head_pop;
    logic [1:0] count_stay;
    logic [1:0] count_pop;

    assign push = done_event;

    // prepare the next state without a pop
    always_comb begin
      head_stay = queue_head[c];
      if (push && queue_count[c] == 2'd0)
        head_stay = prop_words[c];
      else if (push && queue_count[c] == 2'd2)
        head_stay = queue_tail[c];

      count_stay = queue_count[c];
      if (push && queue_count[c] != 2'd2)
        count_stay = queue_count[c] + 2'd1;
    end

    // prepare the next state with a pop
    // An empty queue ignores the pop.
    always_comb begin
      if (queue_count[c] == 2'd0) begin
        head_pop  = head_stay;
        count_pop = count_stay;
      end else begin
        head_pop  = push && queue_count[c] == 2'd1 ? prop_words[c] : queue_tail[c];
        count_pop = push ? queue_count[c] : queue_count[c] - 2'd1;
      end
    end

    // select with the pop
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        queue_head[c]  <= '0;
        queue_tail[c]  <= '0;
        queue_count[c] <= 2'd0;
      end else begin
        queue_head[c]  <= ul_word_pop[c] ? head_pop : head_stay;
        queue_count[c] <= ul_word_pop[c] ? count_pop : count_stay;
        if (push)
          queue_tail[c] <= prop_words[c];
      end
    end

    assign ul_word[c]       = queue_head[c];
    assign ul_word_valid[c] = queue_count[c] != 2'd0;
  end

endmodule
