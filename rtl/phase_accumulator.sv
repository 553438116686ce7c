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

  logic [31:0] phase [4];
  logic [47:0] frequency_state [4];

  logic [31:0] phase_now;
  logic [47:0] frequency_now;
  logic [31:0] phase_loaded;
  logic [31:0] phase_advanced;
  logic [47:0] frequency_loaded;
  logic [47:0] frequency_advanced;
  logic [31:0] phase_next;
  logic [47:0] frequency_next;

  // select the stream
  assign phase_now     = phase[stream];
  assign frequency_now = frequency_state[stream];

  // update once per sample
  // Both outcomes are summed in parallel and the load selects after the adders, to keep the
  // stream loop to one mux, one carry chain and the write enable.
  assign phase_loaded       = phase_now + step;
  assign phase_advanced     = phase_now + frequency_now[47:16];
  assign frequency_loaded   = {frequency + {{16{rate[31]}}, rate[31:16]}, rate[15:0]};
  assign frequency_advanced = frequency_now + {{16{rate[31]}}, rate};
  assign phase_next         = load ? phase_loaded : phase_advanced;
  assign frequency_next     = load ? frequency_loaded : frequency_advanced;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        phase[s]           <= '0;
        frequency_state[s] <= '0;
      end
    end else if (valid) begin
      phase[stream]           <= phase_next;
      frequency_state[stream] <= frequency_next;
    end
  end

  // form theta
  always_ff @(posedge clk) begin
    theta <= phase_now + (load ? adj : 32'h0);
  end

endmodule
