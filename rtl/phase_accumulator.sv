// Phase accumulator

module phase_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic [1:0]  stream,
  input  logic        load,
  input  logic [31:0] adj,
  input  logic [31:0] step,
  input  logic [31:0] frequency,
  input  logic [31:0] rate,
  output logic [31:0] theta
);

  // The frequency of a stream is {frequency_high, frequency_low} + (carry << 16). The carry out
  // of the low half is held for one update and enters the next high sum as a carry in. This
  // keeps every adder in the state loop at 32 bits or less.
  logic [31:0] phase [4];
  logic [31:0] frequency_high [4];
  logic [15:0] frequency_low [4];
  logic        carry [4];

  // prepare the loaded frequency
  logic [31:0] loaded_high;
  logic [31:0] rate_high;

  assign rate_high   = {{16{rate[31]}}, rate[31:16]};
  assign loaded_high = frequency + rate_high;

  // update once per sample
  // Every stream has its own adders. The stream select is then only a write enable and stays
  // out of the one-cycle state loop.
  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic        write;
    logic [31:0] phase_addend;
    logic        phase_carry;
    logic [31:0] phase_next;
    logic [16:0] low_sum;
    logic [31:0] high_sum;

    assign write        = valid && stream == 2'(s);
    assign phase_addend = load ? step : frequency_high[s];
    assign phase_carry  = !load && carry[s];
    assign phase_next   = phase[s] + phase_addend + 32'(phase_carry);
    assign low_sum      = 17'(frequency_low[s]) + 17'(rate[15:0]);
    assign high_sum     = frequency_high[s] + rate_high + 32'(carry[s]);

    always_ff @(posedge clk) begin
      if (rst) begin
        phase[s]          <= '0;
        frequency_high[s] <= '0;
        frequency_low[s]  <= '0;
        carry[s]          <= 1'b0;
      end else if (write) begin
        phase[s]          <= phase_next;
        frequency_high[s] <= load ? loaded_high : high_sum;
        frequency_low[s]  <= load ? rate[15:0] : low_sum[15:0];
        carry[s]          <= !load && low_sum[16];
      end
    end
  end

  // select the stream for theta
  logic [31:0] phase_now;

  assign phase_now = phase[stream];

  // form theta
  always_ff @(posedge clk) begin
    theta <= phase_now + (load ? adj : 32'h0);
  end

endmodule
