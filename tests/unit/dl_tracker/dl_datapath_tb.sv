// Downlink datapath vectors from the reference model

`timescale 1ps / 1ps

module dl_datapath_tb;

  import maloja_pkg::*;

  localparam int HALF_WIDTH = 10 + $clog2(CORR_TAPS / 2);
  localparam int Y_DELAY    = 1 + SINCOS_LATENCY + ROTATOR_LATENCY;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #452 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("%0t ERROR: %s", $time, message);
    end
    errors++;
  endtask

  // derotator chain
  logic               acc_valid = 1'b0;
  logic [1:0]         acc_stream = 2'd0;
  logic               acc_load = 1'b0;
  logic [31:0]        acc_adj = '0;
  logic [31:0]        acc_step = '0;
  logic [31:0]        acc_frequency = '0;
  logic [31:0]        acc_rate = '0;
  logic [31:0]        theta;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [15:0] x_i = '0;
  logic signed [15:0] x_q = '0;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  phase_accumulator u_phase (
    .clk       (clk),
    .rst       (rst),
    .valid     (acc_valid),
    .stream    (acc_stream),
    .load      (acc_load),
    .adj       (acc_adj),
    .step      (acc_step),
    .frequency (acc_frequency),
    .rate      (acc_rate),
    .theta     (theta)
  );

  sine_table u_sine (
    .clk    (clk),
    .phase  (theta[31:22]),
    .sine   (sine),
    .cosine (cosine)
  );

  complex_rotator #(
    .CONJUGATE (1'b1)
  ) u_rotator (
    .clk    (clk),
    .xi     (x_i),
    .xq     (x_q),
    .cosine (cosine),
    .sine   (sine),
    .yi     (y_i),
    .yq     (y_q)
  );

  // correlator of one stream
  logic                         sample_valid = 1'b0;
  logic signed [15:0]           sample_i = '0;
  logic signed [15:0]           sample_q = '0;
  logic [2*CORR_TAPS-1:0]       sync_taps = '0;
  logic [3:0]                   corr_valid;
  logic [1:0]                   corr_stream;
  logic                         corr_first;
  logic [15:0]                  corr_magnitude;
  logic signed [HALF_WIDTH-1:0] corr_c1_i;
  logic signed [HALF_WIDTH-1:0] corr_c1_q;
  logic signed [HALF_WIDTH-1:0] corr_c2_i;
  logic signed [HALF_WIDTH-1:0] corr_c2_q;

  dl_correlator #(
    .TAPS (CORR_TAPS)
  ) u_correlator (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (1'b0),
    .sample_valid   (sample_valid),
    .sample_stream  (2'd0),
    .sample_first   (1'b0),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sync_taps      (sync_taps),
    .corr_valid     (corr_valid),
    .corr_stream    (corr_stream),
    .corr_first     (corr_first),
    .corr_magnitude (corr_magnitude),
    .corr_c1_i      (corr_c1_i),
    .corr_c1_q      (corr_c1_q),
    .corr_c2_i      (corr_c2_i),
    .corr_c2_q      (corr_c2_q)
  );

  // vectors
  logic [31:0] nco [0:8191];
  logic [31:0] correlation [0:8191];

  // Give an 8-bit value random low bits that round back to it, saturating at 127.
  function automatic logic signed [15:0] widen(input logic signed [7:0] value);
    int low;
    if (value == -128) begin
      low = $urandom_range(0, 127);
    end else if (value == 127) begin
      low = int'($urandom_range(0, 383)) - 128;
    end else begin
      low = int'($urandom_range(0, 255)) - 128;
    end
    return 16'(int'(value) * 256 + low);
  endfunction

  function automatic logic [31:0] pair(input logic signed [15:0] low, input logic signed [15:0] high);
    return {high, low};
  endfunction

  initial begin
    #(400_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int records;
    int base;
    int compared;
    int words;
    logic [31:0] expected_theta [$];
    logic [31:0] expected_y [$];
    logic [31:0] expected_x [$];
    logic [31:0] expected_corr [$];
    logic [31:0] x_line [Y_DELAY+1];
    bit          valid_line [Y_DELAY+1];

    for (int i = 0; i < 8192; i++) begin
      nco[i] = 'x;
      correlation[i] = 'x;
    end
    $readmemh("tests/cases/nco_derotator.hex", nco);
    $readmemh("tests/cases/correlator.hex", correlation);
    if ($isunknown(nco[0]) || $isunknown(correlation[0])) begin
      fail("vector files not found");
    end

    // hold reset long enough for the delay line to fill with zeros
    repeat (CORR_TAPS + 4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Drive one sample a cycle. theta leaves the accumulator one cycle later, the sample meets its
    // sine and cosine at the rotator three cycles after the accumulator, and y follows
    // ROTATOR_LATENCY cycles later.
    records = int'(nco[0]);
    $display("derotator: %0d samples", records);
    compared = 0;
    for (int i = 0; i <= Y_DELAY; i++) begin
      valid_line[i] = 1'b0;
    end
    for (int n = 0; n < records + Y_DELAY + 1; n++) begin
      base = 1 + 9 * n;
      @(negedge clk);
      acc_valid = n < records;
      if (n < records) begin
        acc_stream    = nco[base][1:0];
        acc_load      = nco[base+1][0];
        acc_adj       = nco[base+2];
        acc_step      = nco[base+3];
        acc_frequency = nco[base+4];
        acc_rate      = nco[base+5];
      end
      for (int i = Y_DELAY; i > 0; i--) begin
        x_line[i] = x_line[i-1];
        valid_line[i] = valid_line[i-1];
      end
      x_line[0] = n < records ? nco[base+6] : '0;
      valid_line[0] = n < records;
      x_i = x_line[3][15:0];
      x_q = x_line[3][31:16];
      if (valid_line[1]) begin
        if (theta != nco[1 + 9 * (n - 1) + 7]) begin
          fail($sformatf("sample %0d theta %h, expected %h", n - 1, theta, nco[1 + 9 * (n - 1) + 7]));
        end
      end
      if (valid_line[Y_DELAY]) begin
        compared++;
        if (pair(y_i, y_q) != nco[1 + 9 * (n - Y_DELAY) + 8]) begin
          fail($sformatf("sample %0d y %h, expected %h", n - Y_DELAY, pair(y_i, y_q), nco[1 + 9 * (n - Y_DELAY) + 8]));
        end
      end
    end
    $display("derotator: %0d samples compared", compared);

    // correlator on stream 0 from a cleared delay line
    if (int'(correlation[0]) != CORR_TAPS) begin
      fail($sformatf("correlator vectors are for %0d taps, the package has %0d", correlation[0], CORR_TAPS));
    end else begin
      words = (CORR_TAPS + 15) / 16;
      for (int j = 0; j < words; j++) begin
        for (int k = 0; k < 16 && 16 * j + k < CORR_TAPS; k++) begin
          sync_taps[2*(16*j+k)+:2] = correlation[1+j][2*k+:2];
        end
      end
      records = int'(correlation[1+words]);
      base = 2 + words;
      $display("correlator: %0d samples, %0d taps", records, CORR_TAPS);
      compared = 0;
      fork
        begin
          for (int n = 0; n < records; n++) begin
            @(negedge clk);
            sample_valid = 1'b1;
            sample_i = widen(correlation[base+4*n][7:0]);
            sample_q = widen(correlation[base+4*n][15:8]);
          end
          @(negedge clk);
          sample_valid = 1'b0;
        end
        begin
          while (compared < records) begin
            @(posedge clk);
            if (corr_valid[0]) begin
              if (corr_magnitude != correlation[base+4*compared+1][15:0] ||
                  pair(16'(corr_c1_i), 16'(corr_c1_q)) != correlation[base+4*compared+2] ||
                  pair(16'(corr_c2_i), 16'(corr_c2_q)) != correlation[base+4*compared+3]) begin
                fail($sformatf("sample %0d M %0d C1 %h C2 %h, expected %0d %h %h", compared, corr_magnitude,
                               pair(16'(corr_c1_i), 16'(corr_c1_q)), pair(16'(corr_c2_i), 16'(corr_c2_q)),
                               correlation[base+4*compared+1], correlation[base+4*compared+2],
                               correlation[base+4*compared+3]));
              end
              compared++;
            end
          end
        end
      join
      $display("correlator: %0d samples compared", compared);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
