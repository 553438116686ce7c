// Downlink timing and frequency residuals

module dl_residuals #(
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [3:0]              close,
  input  logic [1:0]              stream,
  input  logic [15:0]             early [4],
  input  logic [15:0]             late [4],
  input  logic signed [WIDTH-1:0] peak_c1_i [4],
  input  logic signed [WIDTH-1:0] peak_c1_q [4],
  input  logic signed [WIDTH-1:0] peak_c2_i [4],
  input  logic signed [WIDTH-1:0] peak_c2_q [4],
  output logic [15:0]             resid_t [2],
  output logic [15:0]             resid_f [2],
  output logic [1:0]              resid_valid
);

  localparam int PRODUCT_WIDTH = 2 * WIDTH;
  localparam int TERM_WIDTH    = PRODUCT_WIDTH + 1 - 11;
  localparam int SUM_WIDTH     = (TERM_WIDTH > 17 ? TERM_WIDTH : 17) + 1;

  function automatic logic [15:0] saturate16(input logic signed [SUM_WIDTH-1:0] value);
    if (value > 32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // take the closing window's peak
  logic                    record_valid;
  logic [1:0]              record_stream;
  logic [15:0]             record_early;
  logic [15:0]             record_late;
  logic signed [WIDTH-1:0] record_c1_i;
  logic signed [WIDTH-1:0] record_c1_q;
  logic signed [WIDTH-1:0] record_c2_i;
  logic signed [WIDTH-1:0] record_c2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= |close;
    end
  end

  // At most one stream closes in a cycle, so close is a one-hot select.
  always_ff @(posedge clk) begin
    if (|close) begin
      record_stream <= stream;
      record_early  <= '0;
      record_late   <= '0;
      record_c1_i   <= '0;
      record_c1_q   <= '0;
      record_c2_i   <= '0;
      record_c2_q   <= '0;
      for (int s = 0; s < 4; s++) begin
        if (close[s]) begin
          record_early <= early[s];
          record_late  <= late[s];
          record_c1_i  <= peak_c1_i[s];
          record_c1_q  <= peak_c1_q[s];
          record_c2_i  <= peak_c2_i[s];
          record_c2_q  <= peak_c2_q[s];
        end
      end
    end
  end

  // Closes come at least two cycles apart, so one multiplier forms both cross products in turn.
  logic [3:0]                      stage_valid;
  logic signed [WIDTH-1:0]         operand_a;
  logic signed [WIDTH-1:0]         operand_b;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [PRODUCT_WIDTH-1:0] first_product;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      operand_a <= record_c2_q;
      operand_b <= record_c1_i;
    end else begin
      operand_a <= record_c2_i;
      operand_b <= record_c1_q;
    end
  end

  dl_multiplier #(
    .WIDTH (WIDTH)
  ) u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 4'b0000;
    end else begin
      stage_valid <= {stage_valid[2:0], record_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      first_product <= product;
    end
  end

  // carry the timing term beside the multiplier
  logic [1:0]         product_stream [4];
  logic signed [16:0] timing_term [4];

  always_ff @(posedge clk) begin
    product_stream[0] <= record_stream;
    timing_term[0]    <= $signed({1'b0, record_late}) - $signed({1'b0, record_early});
    for (int i = 1; i < 4; i++) begin
      product_stream[i] <= product_stream[i-1];
      timing_term[i]    <= timing_term[i-1];
    end
  end

  // per-stream terms of the last closed window
  logic signed [16:0]           stream_timing [4];
  logic signed [TERM_WIDTH-1:0] stream_frequency [4];
  logic [3:0]                   stream_closed;
  logic [3:0]                   stream_done;
  logic [1:0]                   carrier_ready;
  logic signed [PRODUCT_WIDTH:0] difference;

  assign difference    = (PRODUCT_WIDTH+1)'(first_product) - (PRODUCT_WIDTH+1)'(product);
  assign carrier_ready = {&stream_closed[3:2], &stream_closed[1:0]};
  assign stream_done   = {carrier_ready[1], carrier_ready[1], carrier_ready[0], carrier_ready[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_closed <= 4'b0000;
      for (int s = 0; s < 4; s++) begin
        stream_timing[s]    <= '0;
        stream_frequency[s] <= '0;
      end
    end else begin
      stream_closed <= stream_closed & ~stream_done;
      if (stage_valid[3]) begin
        stream_closed[product_stream[3]]    <= 1'b1;
        stream_timing[product_stream[3]]    <= timing_term[3];
        stream_frequency[product_stream[3]] <= TERM_WIDTH'(difference >>> 11);
      end
    end
  end

  // combine the two polarizations of each carrier
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        resid_t[c] <= 16'd0;
        resid_f[c] <= 16'd0;
      end
      resid_valid <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        resid_valid[c] <= carrier_ready[c];
        if (carrier_ready[c]) begin
          resid_t[c] <= saturate16(SUM_WIDTH'(stream_timing[2*c]) + SUM_WIDTH'(stream_timing[2*c+1]));
          resid_f[c] <= saturate16(SUM_WIDTH'(stream_frequency[2*c]) + SUM_WIDTH'(stream_frequency[2*c+1]));
        end
      end
    end
  end

endmodule
