// Downlink RF writer

module fifo_dl_write (
  input  logic             clk,
  input  logic             rst,
  input  logic [127:0]     rf_dl_data,
  input  logic             rf_dl_valid,
  input  logic [3:0][7:0]  read_pointer,
  output logic [7:0]       write_pointer,
  output logic             ram_write,
  output logic [6:0]       ram_address,
  output logic [3:0][63:0] ram_data,
  output logic             ev_dl_overflow
);

  logic [127:0] sample;
  logic [127:0] earlier;
  logic         arrived;
  logic         second;
  logic         complete;
  logic [3:0]   full;

  // register the port
  always_ff @(posedge clk) begin
    sample <= rf_dl_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
      second  <= 1'b0;
    end else begin
      arrived <= rf_dl_valid;
      if (arrived) begin
        second <= !second;
      end
    end
  end

  // keep the first sample of each pair
  always_ff @(posedge clk) begin
    if (arrived && !second) begin
      earlier <= sample;
    end
  end

  // drop the word in all four streams when any is full
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      full[s]     = 8'(write_pointer - read_pointer[s]) >= 8'd128;
      ram_data[s] = {sample[32 * s +: 32], earlier[32 * s +: 32]};
    end
  end

  assign complete       = arrived && second;
  assign ram_write      = complete && (full == 4'b0000);
  assign ram_address    = write_pointer[6:0];
  assign ev_dl_overflow = complete && (full != 4'b0000);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (ram_write) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

endmodule
