// Clocks and resets unit test

`timescale 1ns / 1ps

module clocks_resets_tb;

  logic       clk_core = 1'b0;
  logic       clk_rf = 1'b0;
  logic       clk_gnss = 1'b0;
  logic       rst_n = 1'b0;
  logic       rf_rst_n = 1'b0;
  logic       gnss_rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_core;
  logic       rst_rf;
  logic       rst_gnss;
  logic       rst_rf_core;
  logic       rst_slot;
  logic       rst_core_rf;
  logic       rst_gnss_core;
  logic       rst_core_gnss;
  logic [1:0] div_phase;
  logic       en_div2;
  logic       en_div4;
  logic       bb_clk;
  logic       clk_div4;

  int errors = 0;

  // clocks
  always #0.452 clk_core = !clk_core;
  always #2.0345 clk_rf = !clk_rf;
  always #3.0547 clk_gnss = !clk_gnss;

  clocks_resets dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_rf        (clk_rf),
    .rf_rst_n      (rf_rst_n),
    .clk_gnss      (clk_gnss),
    .gnss_rst_n    (gnss_rst_n),
    .test_mode     (test_mode),
    .rst_core      (rst_core),
    .rst_slot      (rst_slot),
    .rst_rf        (rst_rf),
    .rst_gnss      (rst_gnss),
    .rst_rf_core   (rst_rf_core),
    .rst_core_rf   (rst_core_rf),
    .rst_gnss_core (rst_gnss_core),
    .rst_core_gnss (rst_core_gnss),
    .div_phase     (div_phase),
    .en_div2       (en_div2),
    .en_div4       (en_div4),
    .bb_clk        (bb_clk)
  );

  // a unit's clk_div4 gate
  clock_gate u_div4_gate (
    .clk         (clk_core),
    .enable      (en_div4),
    .test_enable (test_mode),
    .gclk        (clk_div4)
  );

  task automatic fail(input string message);
    if (errors < 20)
      $display("%0t ERROR: %s", $time, message);
    errors++;
  endtask

  // follow the divider from edge 0
  // Edge 0 is the first clk_core edge at which the units' reset copy (rst_slot) is found low.
  int  edge_number = 0;
  bit  tracking = 1'b0;
  bit  reset_before = 1'b1;
  int  releases = 0;

  always @(posedge clk_core) begin
    bit reset_at_edge;

    reset_at_edge = rst_slot;
    #0.1;

    // skip the power-up edges, where the gate enables are still unknown
    if ($realtime > 5.0) begin
      if (!reset_at_edge && reset_before) begin
        tracking    = 1'b1;
        edge_number = 0;
        releases++;
      end else if (tracking) begin
        edge_number++;
      end
      if (reset_at_edge)
        tracking = 1'b0;

      // gates pass every edge while the core is in reset
      if (reset_before || test_mode) begin
        if (!bb_clk || !clk_div4)
          fail("divided clock missed an edge in reset or test mode");
      end else if (tracking) begin
        if (div_phase != 2'(edge_number % 4))
          fail($sformatf("div_phase %0d at edge %0d", div_phase, edge_number));
        if (bb_clk != (edge_number % 2 == 0))
          fail($sformatf("bb_clk %0d at edge %0d", bb_clk, edge_number));
        if (clk_div4 != (edge_number % 4 == 0))
          fail($sformatf("clk_div4 %0d at edge %0d", clk_div4, edge_number));
      end
    end
    reset_before = reset_at_edge;
  end

  // count edges of one clock until a signal reaches a level
  task automatic edges_until(input int clock_select, input int expected, input string name);
    int count;

    count = 0;
    while (1) begin
      case (clock_select)
        0: @(posedge clk_core);
        1: @(posedge clk_rf);
        default: @(posedge clk_gnss);
      endcase
      #0.05;
      count++;
      case (name)
        "rst_core up":        if (rst_core) break;
        "rst_core down":      if (!rst_core) break;
        "rst_rf down":        if (!rst_rf) break;
        "rst_gnss down":      if (!rst_gnss) break;
        "rst_core_rf up":     if (rst_core_rf) break;
        "rst_core_rf down":   if (!rst_core_rf) break;
        "rst_core_gnss up":   if (rst_core_gnss) break;
        "rst_core_gnss down": if (!rst_core_gnss) break;
        "rst_rf_core up":     if (rst_rf_core) break;
        "rst_rf_core down":   if (!rst_rf_core) break;
        "rst_gnss_core up":   if (rst_gnss_core) break;
        "rst_gnss_core down": if (!rst_gnss_core) break;
        default: begin
          fail({"unknown signal ", name});
          break;
        end
      endcase
      if (count > 8)
        break;
    end
    if (count != expected)
      fail($sformatf("%s after %0d edges, expected %0d", name, count, expected));
  endtask

  initial begin
    // power up with all resets low for 40 ns
    #40.3;
    rf_rst_n = 1'b1;
    gnss_rst_n = 1'b1;
    #1.7;
    $display("%0t release rst_n", $time);
    rst_n = 1'b1;
    edges_until(0, 2, "rst_core down");
    #200;

    // core reset alone, released at many phases
    for (int n = 0; n < 12; n++) begin
      #(0.1 + 0.077 * n);
      rst_n = 1'b0;
      #0.01;
      if (!rst_core)
        fail("rst_core did not assert at once");
      if (rst_rf || rst_gnss)
        fail("rst_n reached a foreign domain reset");
      fork
        edges_until(1, 2, "rst_core_rf up");
        edges_until(2, 2, "rst_core_gnss up");
      join
      #40;
      rst_n = 1'b1;
      fork
        edges_until(0, 2, "rst_core down");
        begin
          @(negedge rst_core);
          edges_until(1, 2, "rst_core_rf down");
        end
        begin
          @(negedge rst_core);
          edges_until(2, 2, "rst_core_gnss down");
        end
      join
      #(50 + 3.1 * n);
    end
    $display("%0t core reset released %0d times", $time, releases);

    // RF reset alone
    #0.33;
    rf_rst_n = 1'b0;
    #0.01;
    if (!rst_rf || rst_core || rst_gnss)
      fail("rf_rst_n did not assert rst_rf alone");
    edges_until(0, 2, "rst_rf_core up");
    #40;
    rf_rst_n = 1'b1;
    fork
      edges_until(1, 2, "rst_rf down");
      begin
        @(negedge rst_rf);
        edges_until(0, 2, "rst_rf_core down");
      end
    join
    if (rst_core)
      fail("rf_rst_n reached rst_core");
    $display("%0t RF reset checked", $time);

    // GNSS reset alone
    #1.21;
    gnss_rst_n = 1'b0;
    #0.01;
    if (!rst_gnss || rst_core || rst_rf)
      fail("gnss_rst_n did not assert rst_gnss alone");
    edges_until(0, 2, "rst_gnss_core up");
    #40;
    gnss_rst_n = 1'b1;
    fork
      edges_until(2, 2, "rst_gnss down");
      begin
        @(negedge rst_gnss);
        edges_until(0, 2, "rst_gnss_core down");
      end
    join
    $display("%0t GNSS reset checked", $time);

    // test mode passes clk_core through every gate
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    test_mode = 1'b0;
    #100;
    $display("%0t test mode checked", $time);

    if (releases != 13)
      fail($sformatf("%0d releases seen, expected 13", releases));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
