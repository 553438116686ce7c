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

  // four cycles later
  output logic        out_valid,
  output logic [1:0]  out_stream,
  output logic        out_load,
  output logic [31:0] out_adj,
  output logic [31:0] out_step,
  output logic [31:0] out_frequency,
  output logic [31:0] out_rate
);

  // adj = -D * frequency and step = frequency + adj, modulo 2^32

  // multiply by a nibble with two carry-save levels and one carry-propagate add
  function automatic logic [31:0] times_nibble(input logic [31:0] value, input logic [3:0] nibble);
    logic [31:0] row [4];
    logic [31:0] sum1;
    logic [31:0] carry1;
    logic [31:0] sum2;
    logic [31:0] carry2;
    for (int i = 0; i < 4; i++) begin
      row[i] = nibble[i] ? value << i : 32'h0;
    end
    sum1   = row[0] ^ row[1] ^ row[2];
    carry1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    sum2   = sum1 ^ carry1 ^ row[3];
    carry2 = ((sum1 & carry1) | (sum1 & row[3]) | (carry1 & row[3])) << 1;
    return sum2 + carry2;
  endfunction

  logic [3:1]  valid;
  logic [1:0]  stream [3:1];
  logic        load [3:1];
  logic [31:0] frequency [3:1];
  logic [31:0] rate [3:1];

  // multiply by the retard in nibbles
  // The retard is a signed 9-bit value, so bit 8 weighs -256.
  logic [31:0] product_low;
  logic [27:0] product_middle;
  logic [23:0] product_top;

  always_ff @(posedge clk) begin
    product_low    <= times_nibble(in_frequency, in_retard[3:0]);
    product_middle <= 28'(times_nibble(in_frequency, in_retard[7:4]));
    product_top    <= in_retard[8] ? in_frequency[23:0] : 24'h0;
  end

  // sum the nibble products
  logic [31:0] partial;
  logic [23:0] product_top_d;

  always_ff @(posedge clk) begin
    partial       <= product_low + {product_middle, 4'h0};
    product_top_d <= product_top;
  end

  // subtract the top bit for adj
  logic [31:0] adj;

  always_ff @(posedge clk) begin
    adj <= partial - {product_top_d, 8'h0};
  end

  // add the frequency for step
  always_ff @(posedge clk) begin
    out_adj  <= adj;
    out_step <= frequency[3] + adj;
  end

  // carry the sample along
  always_ff @(posedge clk) begin
    if (rst) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else begin
      valid[1]  <= in_valid;
      valid[2]  <= valid[1];
      valid[3]  <= valid[2];
      out_valid <= valid[3];
    end
  end

  always_ff @(posedge clk) begin
    stream[1]    <= in_stream;
    load[1]      <= in_load;
    frequency[1] <= in_frequency;
    rate[1]      <= in_rate;
    for (int i = 2; i <= 3; i++) begin
      stream[i]    <= stream[i-1];
      load[i]      <= load[i-1];
      frequency[i] <= frequency[i-1];
      rate[i]      <= rate[i-1];
    end
    out_stream    <= stream[3];
    out_load      <= load[3];
    out_frequency <= frequency[3];
    out_rate      <= rate[3];
  end

endmodule
