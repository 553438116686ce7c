// Downlink timing and frequency residuals

module dl_residuals #(
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [3:0]              close,
  input  logic [1:0]              close_epoch,
  input  logic [1:0]              slot_epoch,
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

  // Register the reset here, so that the core reset tree ends at one flip-flop.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // take the closing window's peak and the slot count carried by the beat that closes it
  logic                    record_valid;
  logic [1:0]              record_stream;
  logic [1:0]              record_epoch;
  logic [15:0]             record_early;
  logic [15:0]             record_late;
  logic signed [WIDTH-1:0] record_c1_i;
  logic signed [WIDTH-1:0] record_c1_q;
  logic signed [WIDTH-1:0] record_c2_i;
  logic signed [WIDTH-1:0] record_c2_q;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= |close;
    end
  end

  // At most one stream closes in a cycle, so close is a one-hot select.
  always_ff @(posedge clk) begin
    if (|close) begin
      record_stream <= {close[3] || close[2], close[3] || close[1]};
      record_epoch  <= close_epoch;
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
  // The first product leaves the multiplier four cycles after the record and the second one cycle
  // later. Their difference is registered, and the stream terms are written on the next cycle.
  localparam int STAGES = 6;

  logic [STAGES-1:0]               stage_valid;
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
    if (rst_local) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], record_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-3]) begin
      first_product <= product;
    end
  end

  // frequency term of the window
  logic signed [PRODUCT_WIDTH:0]  difference;
  logic signed [TERM_WIDTH-1:0]   frequency_term;

  assign difference = (PRODUCT_WIDTH+1)'(first_product) - (PRODUCT_WIDTH+1)'(product);

  always_ff @(posedge clk) begin
    frequency_term <= TERM_WIDTH'(difference >>> 11);
  end

  // carry the timing term beside the multiplier
  logic [1:0]         product_stream [STAGES];
  logic [1:0]         product_epoch [STAGES];
  logic signed [16:0] timing_term [STAGES];

  always_ff @(posedge clk) begin
    product_stream[0] <= record_stream;
    product_epoch[0]  <= record_epoch;
    timing_term[0]    <= $signed({1'b0, record_late}) - $signed({1'b0, record_early});
    for (int i = 1; i < STAGES; i++) begin
      product_stream[i] <= product_stream[i-1];
      product_epoch[i]  <= product_epoch[i-1];
      timing_term[i]    <= timing_term[i-1];
    end
  end

  // Per-stream terms of the last closed window. The terms need no reset, because a carrier
  // reads them only after both of its streams have written them.
  // A window pairs only with its partner's window of the same slot count. A close of another count
  // drops the partner's waiting window, so a stream that lost a first beat cannot pair across slots.
  // A partner's close carries a waiting window's count only if its beat was read before the next
  // strobe, and it arrives here a few tens of cycles after that read, while strobes are at least
  // 4,608 cycles apart. So a window still waiting when the strobe count has moved two past its own
  // is dropped, before the two-bit count can come round to it again.
  logic signed [16:0]           stream_timing [4];
  logic signed [TERM_WIDTH-1:0] stream_frequency [4];
  logic [1:0]                   stream_epoch [4];
  logic [3:0]                   stream_closed;
  logic [3:0]                   stream_done;
  logic [1:0]                   carrier_ready;
  logic [1:0]                   closing_stream;
  logic [1:0]                   partner_stream;

  assign carrier_ready  = {&stream_closed[3:2], &stream_closed[1:0]};
  assign stream_done    = {carrier_ready[1], carrier_ready[1], carrier_ready[0], carrier_ready[0]};
  assign closing_stream = product_stream[STAGES-1];
  assign partner_stream = closing_stream ^ 2'd1;

  logic [3:0] stream_stale;

  always_comb begin
    for (int s = 0; s < 4; s++)
      stream_stale[s] = 2'(slot_epoch - stream_epoch[s]) == 2'd2;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      stream_closed <= 4'b0000;
    end else begin
      stream_closed <= stream_closed & ~stream_done & ~stream_stale;
      if (stage_valid[STAGES-1]) begin
        stream_closed[closing_stream] <= 1'b1;
        if (stream_epoch[partner_stream] != product_epoch[STAGES-1])
          stream_closed[partner_stream] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1]) begin
      stream_timing[closing_stream]    <= timing_term[STAGES-1];
      stream_frequency[closing_stream] <= frequency_term;
    end
  end

  // The counts reset, so that a stream that has not closed yet compares known bits.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      for (int s = 0; s < 4; s++)
        stream_epoch[s] <= 2'd0;
    end else if (stage_valid[STAGES-1]) begin
      stream_epoch[closing_stream] <= product_epoch[STAGES-1];
    end
  end

  // sum the two polarizations of each carrier
  logic [1:0]                  sum_valid;
  logic signed [SUM_WIDTH-1:0] sum_t [2];
  logic signed [SUM_WIDTH-1:0] sum_f [2];

  always_ff @(posedge clk) begin
    if (rst_local) begin
      sum_valid <= 2'b00;
    end else begin
      sum_valid <= carrier_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (carrier_ready[c]) begin
        sum_t[c] <= SUM_WIDTH'(stream_timing[2*c]) + SUM_WIDTH'(stream_timing[2*c+1]);
        sum_f[c] <= SUM_WIDTH'(stream_frequency[2*c]) + SUM_WIDTH'(stream_frequency[2*c+1]);
      end
    end
  end

  // saturate the carrier residuals
  always_ff @(posedge clk) begin
    if (rst_local) begin
      for (int c = 0; c < 2; c++) begin
        resid_t[c] <= 16'd0;
        resid_f[c] <= 16'd0;
      end
      resid_valid <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        resid_valid[c] <= sum_valid[c];
        if (sum_valid[c]) begin
          resid_t[c] <= saturate16(sum_t[c]);
          resid_f[c] <= saturate16(sum_f[c]);
        end
      end
    end
  end

endmodule
