// Uplink datapath testbench on the model vectors

module ul_datapath_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int FARROW_WORDS = 4;
  localparam int NCO_WORDS = 9;
  localparam int HISTORY_LATENCY = 3;
  localparam int FILTER_LATENCY = 13;
  localparam int ROTATOR_CHECK = 2 + maloja_pkg::SINCOS_LATENCY + maloja_pkg::ROTATOR_LATENCY;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  int          errors = 0;
  logic [31:0] farrow_file [8192];
  int          farrow_records;

  always #452 clk = !clk;

  // cycles since reset, read by every driver on the same edge
  int edge_count = 0;

  always @(posedge clk) begin
    if (!rst) begin
      edge_count <= edge_count + 1;
    end
  end

  // Farrow history and filter
  logic               farrow_valid = 1'b0;
  logic [1:0]         farrow_stream = '0;
  logic [31:0]        farrow_x = '0;
  logic [15:0]        farrow_fraction = '0;
  logic signed [19:0] diff3 [2];
  logic signed [19:0] diff2 [2];
  logic signed [19:0] diff1 [2];
  logic signed [18:0] centre6 [2];
  logic signed [15:0] farrow_y [2];

  ul_farrow_history u_history (
    .clk           (clk),
    .rst           (rst),
    .sample_valid  (farrow_valid),
    .sample_stream (farrow_stream),
    .sample_data   (farrow_x),
    .diff3         (diff3),
    .diff2         (diff2),
    .diff1         (diff1),
    .centre6       (centre6)
  );

  for (genvar k = 0; k < 2; k++) begin : g_filter
    ul_farrow_filter u_filter (
      .clk      (clk),
      .fraction (farrow_fraction),
      .diff3    (diff3[k]),
      .diff2    (diff2[k]),
      .diff1    (diff1[k]),
      .centre6  (centre6[k]),
      .y        (farrow_y[k])
    );
  end

  // phase accumulator, table and rotator, e^(+j theta) on chain 0 and e^(-j theta) on chain 1
  logic [31:0] rotator_file [8192];
  logic [31:0] derotator_file [8192];
  int          nco_records [2];
  int          theta_checked [2];
  int          rotator_checked [2];

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    logic               nco_valid = 1'b0;
    logic [1:0]         nco_stream = '0;
    logic               nco_load = 1'b0;
    logic [31:0]        nco_adj = '0;
    logic [31:0]        nco_step = '0;
    logic [31:0]        nco_frequency = '0;
    logic [31:0]        nco_rate = '0;
    logic [31:0]        theta;
    logic signed [15:0] sine;
    logic signed [15:0] cosine;
    logic [31:0]        rotator_x = '0;
    logic signed [15:0] rotated_i;
    logic signed [15:0] rotated_q;

    phase_accumulator u_accumulator (
      .clk       (clk),
      .rst       (rst),
      .valid     (nco_valid),
      .stream    (nco_stream),
      .load      (nco_load),
      .adj       (nco_adj),
      .step      (nco_step),
      .frequency (nco_frequency),
      .rate      (nco_rate),
      .theta     (theta)
    );

    sine_table u_table (
      .clk    (clk),
      .phase  (theta[31:22]),
      .sine   (sine),
      .cosine (cosine)
    );

    complex_rotator #(.CONJUGATE(chain == 1)) u_rotator (
      .clk    (clk),
      .xi     (rotator_x[15:0]),
      .xq     (rotator_x[31:16]),
      .cosine (cosine),
      .sine   (sine),
      .yi     (rotated_i),
      .yq     (rotated_q)
    );

    function automatic logic [31:0] field(input int record, input int index);
      return chain == 0 ? rotator_file[1 + NCO_WORDS * record + index]
                        : derotator_file[1 + NCO_WORDS * record + index];
    endfunction

    // drive one record per cycle and check theta and y at their latency
    always @(posedge clk) begin
      int n;
      if (!rst) begin
        n = edge_count;
        nco_valid <= n < nco_records[chain];
        if (n < nco_records[chain]) begin
          nco_stream    <= 2'(field(n, 0));
          nco_load      <= field(n, 1) != 0;
          nco_adj       <= field(n, 2);
          nco_step      <= field(n, 3);
          nco_frequency <= field(n, 4);
          nco_rate      <= field(n, 5);
        end
        n = edge_count - 3;
        if (n >= 0 && n < nco_records[chain]) begin
          rotator_x <= field(n, 6);
        end
        n = edge_count - 2;
        if (n >= 0 && n < nco_records[chain]) begin
          if (theta !== field(n, 7)) begin
            $display("ERROR: chain %0d theta record %0d: got %h, expected %h", chain, n, theta, field(n, 7));
            errors++;
          end
          theta_checked[chain]++;
        end
        n = edge_count - ROTATOR_CHECK;
        if (n >= 0 && n < nco_records[chain]) begin
          if ({rotated_q, rotated_i} !== field(n, 8)) begin
            $display("ERROR: chain %0d rotator record %0d: got %h, expected %h", chain, n, {rotated_q, rotated_i},
                     field(n, 8));
            errors++;
          end
          rotator_checked[chain]++;
        end
      end
    end
  end

  function automatic logic [31:0] farrow_field(input int record, input int field);
    return farrow_file[1 + FARROW_WORDS * record + field];
  endfunction

  int farrow_checked = 0;

  // drive one Farrow record per cycle and check y at its latency
  always @(posedge clk) begin
    int n;
    if (!rst) begin
      n = edge_count;
      farrow_valid <= n < farrow_records;
      if (n < farrow_records) begin
        farrow_stream <= 2'(farrow_field(n, 0));
        farrow_x      <= farrow_field(n, 2);
      end
      if (n >= HISTORY_LATENCY && n - HISTORY_LATENCY < farrow_records) begin
        farrow_fraction <= 16'(farrow_field(n - HISTORY_LATENCY, 1));
      end
      n = edge_count - 1 - HISTORY_LATENCY - FILTER_LATENCY;
      if (n >= 0 && n < farrow_records) begin
        if ({farrow_y[1], farrow_y[0]} !== farrow_field(n, 3)) begin
          $display("ERROR: Farrow record %0d: got %h, expected %h", n, {farrow_y[1], farrow_y[0]}, farrow_field(n, 3));
          errors++;
        end
        farrow_checked++;
      end
    end
  end

  initial begin
    $readmemh("tests/cases/farrow.hex", farrow_file);
    $readmemh("tests/cases/nco_rotator.hex", rotator_file);
    $readmemh("tests/cases/nco_derotator.hex", derotator_file);
    farrow_records = int'(farrow_file[0]);
    nco_records[0] = int'(rotator_file[0]);
    nco_records[1] = int'(derotator_file[0]);
    if (farrow_records <= 0 || farrow_records > 2000 || nco_records[0] <= 0 || nco_records[0] > 900
        || nco_records[1] <= 0 || nco_records[1] > 900) begin
      $display("ERROR: vector files missing or malformed (%0d, %0d, %0d records)", farrow_records, nco_records[0],
               nco_records[1]);
      $display("BENCH FAIL");
      $finish;
    end
    $display("ul_datapath_tb: %0d Farrow records, %0d rotator and %0d derotator records", farrow_records,
             nco_records[0], nco_records[1]);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (edge_count > farrow_records + 2 + HISTORY_LATENCY + FILTER_LATENCY
          && edge_count > nco_records[0] + 1 + ROTATOR_CHECK && edge_count > nco_records[1] + 1 + ROTATOR_CHECK);
    @(negedge clk);

    $display("checked %0d Farrow outputs, %0d and %0d theta, %0d rotator and %0d derotator outputs, %0d errors",
             farrow_checked, theta_checked[0], theta_checked[1], rotator_checked[0], rotator_checked[1], errors);
    if (errors == 0 && farrow_checked == farrow_records && rotator_checked[0] == nco_records[0]
        && rotator_checked[1] == nco_records[1]) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd50_000_000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
