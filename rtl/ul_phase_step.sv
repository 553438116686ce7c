// Uplink phase adjustment

module ul_phase_step (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [1:0]  in_stream,
  input  logic        in_load,
  input  logic [8:0]  in_retard,
  input  logic [31:0] in_frequency,
  input  logic [31:0] in_rate,

  // three cycles later
  output logic        out_valid,
  output logic [1:0]  out_stream,
  output logic        out_load,
  output logic [31:0] out_adj,
  output logic [31:0] out_step,
  output logic [31:0] out_frequency,
  output logic [31:0] out_rate
);

  // adj = -D * frequency and step = frequency + adj, modulo 2^32

  logic [2:1]  valid;
  logic [1:0]  stream [2:1];
  logic        load [2:1];
  logic [31:0] frequency [2:1];
  logic [31:0] rate [2:1];

  // multiply by the retard in two parts
  logic [35:0] product_low;
  logic [36:0] product_high;
  logic [31:0] partial_low;
  logic [27:0] partial_high;

  assign product_low  = in_frequency * in_retard[3:0];
  assign product_high = $signed(in_frequency) * $signed(in_retard[8:4]);

  always_ff @(posedge clk) begin
    partial_low  <= product_low[31:0];
    partial_high <= product_high[27:0];
  end

  // sum the parts into adj
  logic [31:0] adj;

  always_ff @(posedge clk) begin
    adj <= partial_low + {partial_high, 4'h0};
  end

  // add the frequency for step
  always_ff @(posedge clk) begin
    out_adj  <= adj;
    out_step <= frequency[2] + adj;
  end

  // carry the sample along
  always_ff @(posedge clk) begin
    if (rst) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else begin
      valid[1]  <= in_valid;
      valid[2]  <= valid[1];
      out_valid <= valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stream[1]     <= in_stream;
    load[1]       <= in_load;
    frequency[1]  <= in_frequency;
    rate[1]       <= in_rate;
    stream[2]     <= stream[1];
    load[2]       <= load[1];
    frequency[2]  <= frequency[1];
    rate[2]       <= rate[1];
    out_stream    <= stream[2];
    out_load      <= load[2];
    out_frequency <= frequency[2];
    out_rate      <= rate[2];
  end

endmodule
