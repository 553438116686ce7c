// Sample FIFO four-state check

`timescale 1ps / 1ps

module sample_fifos_x_tb;

  // clocks
  logic clk_core = 1'b0;
  logic clk_rf   = 1'b0;

  always #452 clk_core = !clk_core;

  initial begin
    #611;
    forever #2035 clk_rf = !clk_rf;
  end

  // resets
  logic rst_n    = 1'b1;
  logic rf_rst_n = 1'b1;
  logic rst_core;
  logic rst_rf;
  logic rst_rf_core;
  logic rst_core_rf;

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

  sync_2ff u_rf_to_core (
    .clk (clk_core),
    .d   (rst_rf),
    .q   (rst_rf_core)
  );

  sync_2ff u_core_to_rf (
    .clk (clk_rf),
    .d   (rst_core),
    .q   (rst_core_rf)
  );

  // divider
  logic [1:0] div_phase;
  logic       clk_div2;
  wire        en_div2 = rst_core || div_phase[0];

  always @(posedge clk_core) begin
    if (rst_core) begin
      div_phase <= 2'd0;
    end else begin
      div_phase <= div_phase + 2'd1;
    end
  end

  clock_gate u_tb_div2_gate (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (1'b0),
    .gclk        (clk_div2)
  );

  // device under test
  logic         ul_wr_valid = 1'b0;
  logic [1:0]   ul_wr_stream = 2'd0;
  logic [63:0]  ul_wr_data = 64'd0;
  logic         ul_wr_first = 1'b0;
  logic [7:0]   ul_wr_advance = 8'd0;
  logic [7:0]   ul_level;
  logic [3:0]   dl_nonempty;
  logic         dl_rd_en = 1'b0;
  logic [1:0]   dl_rd_stream = 2'd0;
  logic [63:0]  dl_rd_data;
  logic [127:0] rf_dl_data = '0;
  logic         rf_dl_valid = 1'b0;
  logic [127:0] rf_ul_data;
  logic         rf_ul_valid;
  logic         ev_adv_clamp;
  logic         ev_ul_underrun;
  logic         ev_dl_overflow;

  sample_fifos dut (
    .clk_core       (clk_core),
    .en_div2        (en_div2),
    .test_mode      (1'b0),
    .clk_rf         (clk_rf),
    .rst_core       (rst_core),
    .rst_rf         (rst_rf),
    .rst_rf_core    (rst_rf_core),
    .rst_core_rf    (rst_core_rf),
    .ul_wr_valid    (ul_wr_valid),
    .ul_wr_stream   (ul_wr_stream),
    .ul_wr_data     (ul_wr_data),
    .ul_wr_first    (ul_wr_first),
    .ul_wr_advance  (ul_wr_advance),
    .ul_level       (ul_level),
    .dl_nonempty    (dl_nonempty),
    .dl_rd_en       (dl_rd_en),
    .dl_rd_stream   (dl_rd_stream),
    .dl_rd_data     (dl_rd_data),
    .rf_dl_data     (rf_dl_data),
    .rf_dl_valid    (rf_dl_valid),
    .rf_ul_data     (rf_ul_data),
    .rf_ul_valid    (rf_ul_valid),
    .ev_adv_clamp   (ev_adv_clamp),
    .ev_ul_underrun (ev_ul_underrun),
    .ev_dl_overflow (ev_dl_overflow)
  );

  int  errors  = 0;
  bit  checking = 1'b0;
  int  words = 0;

  // uplink writer
  always @(posedge clk_div2) begin
    #1;
    ul_wr_valid = 1'b0;
    ul_wr_first = 1'b0;
    if (checking && ul_level < 8'd76) begin
      ul_wr_valid   = 1'b1;
      ul_wr_stream  = ul_wr_stream + 2'd1;
      ul_wr_data    = {32'(words), 32'(words)};
      ul_wr_first   = (words % 400) < 4;
      ul_wr_advance = 8'(words % 3);
      words         = words + 1;
    end
  end

  // downlink source and reader
  always @(posedge clk_rf) begin
    #1;
    rf_dl_valid = checking;
    rf_dl_data  = {4{32'(words)}};
  end

  always @(posedge clk_div2) begin
    #1;
    dl_rd_en = checking && dl_nonempty[dl_rd_stream + 2'd1];
    dl_rd_stream = dl_rd_stream + 2'd1;
  end

  // no control output is unknown once both sides are out of reset
  always @(posedge clk_div2) begin
    if (checking && ($isunknown(ul_level) || $isunknown(dl_nonempty) || $isunknown(ev_adv_clamp) ||
                     $isunknown(ev_ul_underrun) || $isunknown(ev_dl_overflow))) begin
      errors++;
      $display("%0t ps ERROR unknown clk_div2 output", $time);
    end
  end

  always @(posedge clk_rf) begin
    if (checking && ($isunknown(rf_ul_valid) || (rf_ul_valid && $isunknown(rf_ul_data)))) begin
      errors++;
      $display("%0t ps ERROR unknown RF uplink output", $time);
    end
  end

  int uplink_cycles = 0;
  int downlink_reads = 0;

  always @(posedge clk_rf) begin
    if (rf_ul_valid === 1'b1) uplink_cycles++;
  end

  always @(posedge clk_div2) begin
    if (dl_rd_en === 1'b1) downlink_reads++;
  end

  initial begin
    $display("sample_fifos_x_tb: four-state run");
    #10;
    rst_n    = 1'b0;
    rf_rst_n = 1'b0;
    #40000;
    rst_n    = 1'b1;
    rf_rst_n = 1'b1;
    wait (!rst_core && !rst_rf && !rst_rf_core && !rst_core_rf);
    checking = 1'b1;
    #20000000;
    $display("%0d uplink cycles, %0d downlink reads", uplink_cycles, downlink_reads);
    if (uplink_cycles < 1000 || downlink_reads < 1000) begin
      errors++;
      $display("ERROR too little traffic");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
