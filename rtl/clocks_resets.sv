// Clocks and resets

module clocks_resets (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       clk_rf,
  input  logic       rf_rst_n,
  input  logic       clk_gnss,
  input  logic       gnss_rst_n,
  input  logic       test_mode,
  output logic       rst_core,
  output logic       rst_port,
  output logic       rst_uplink,
  output logic       rst_downlink,
  output logic       rst_orbit,
  output logic       rst_slot,
  output logic       rst_config,
  output logic       rst_fifos,
  output logic       rst_rf_uplink,
  output logic       rst_rf_downlink,
  output logic       rst_rf_fifos,
  output logic       rst_rf,
  output logic       rst_gnss,
  output logic       rst_rf_core,
  output logic       rst_core_rf,
  output logic       rst_gnss_core,
  output logic       rst_core_gnss,
  output logic [1:0] div_phase,
  output logic       en_div2,
  output logic       en_div4,
  output logic       bb_clk
);

  // domain resets
  reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_n),
    .rst_out  (rst_core)
  );

  reset_sync u_rf_reset (
    .clk      (clk_rf),
    .rst_in_n (rf_rst_n),
    .rst_out  (rst_rf)
  );

  reset_sync u_gnss_reset (
    .clk      (clk_gnss),
    .rst_in_n (gnss_rst_n),
    .rst_out  (rst_gnss)
  );

  // resets seen in the other domain
  sync_2ff u_rf_reset_to_core (
    .clk (clk_core),
    .d   (rst_rf),
    .q   (rst_rf_core)
  );

  sync_2ff u_core_reset_to_rf (
    .clk (clk_rf),
    .d   (rst_core),
    .q   (rst_core_rf)
  );

  sync_2ff u_gnss_reset_to_core (
    .clk (clk_core),
    .d   (rst_gnss),
    .q   (rst_gnss_core)
  );

  sync_2ff u_core_reset_to_gnss (
    .clk (clk_gnss),
    .d   (rst_core),
    .q   (rst_core_gnss)
  );

  // Give every unit its own copy of the core and RF resets, one clk_core cycle later, so that each reset
  // tree spans one unit. Every copy releases on the same edge, so the units stay aligned with each other
  // and with the divider. The ports are gated with rst_port, below.
  logic rst_divider;

  (* keep *) always_ff @(posedge clk_core) rst_divider <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_uplink <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_downlink <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_orbit <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_slot <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_config <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_fifos <= rst_core;
  (* keep *) always_ff @(posedge clk_core) rst_rf_uplink <= rst_rf_core;
  (* keep *) always_ff @(posedge clk_core) rst_rf_downlink <= rst_rf_core;
  (* keep *) always_ff @(posedge clk_core) rst_rf_fifos <= rst_rf_core;

  // divider count and gate enables
  // In reset the phase is held at 3 with both enables high, so the divided clocks pass every edge
  // and the first edge after release starts phase 0 on a common edge of all three clocks.
  always_ff @(posedge clk_core) begin
    if (rst_divider) begin
      div_phase <= 2'd3;
      en_div2   <= 1'b1;
      en_div4   <= 1'b1;
    end else begin
      div_phase <= div_phase + 2'd1;
      en_div2   <= !div_phase[0];
      en_div4   <= div_phase == 2'd2;
    end
  end

  // Release the baseband port gating on a clk_div2 edge, so that its path to the ports starts on the clock
  // that times them. It still asserts at once, and the units leave reset on clk_core edges either side of it,
  // which only holds a port idle for a cycle longer.
  logic clk_div2_port;

  clock_gate u_div2_gate_port (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (test_mode),
    .gclk        (clk_div2_port)
  );

  reset_sync u_port_reset (
    .clk      (clk_div2_port),
    .rst_in_n (rst_n),
    .rst_out  (rst_port)
  );

  // forwarded baseband clock
  clock_gate u_bb_clk_gate (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (test_mode),
    .gclk        (bb_clk)
  );

endmodule
