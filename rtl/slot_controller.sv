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

  // uplink word buffers
  // Each carrier keeps one waiting word, and a new word replaces it, so a slot start takes the word of
  // the newest strobe. The pop comes late from the word latch, so it only clears the valid flag.
  corr_word_t waiting_word [2];
  logic [1:0] waiting_valid;

  for (genvar c = 0; c < 2; c++) begin : g_buffer
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        waiting_word[c]  <= '0;
        waiting_valid[c] <= 1'b0;
      end else if (done_event) begin
        waiting_word[c]  <= prop_words[c];
        waiting_valid[c] <= 1'b1;
      end else if (ul_word_pop[c]) begin
        waiting_valid[c] <= 1'b0;
      end
    end

    assign ul_word[c]       = waiting_word[c];
    assign ul_word_valid[c] = waiting_valid[c];
  end

endmodule
