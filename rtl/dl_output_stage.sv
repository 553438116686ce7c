// Downlink beat buffer and output register

module dl_output_stage
  import maloja_pkg::*;
(
  input  logic        clk_div2,
  input  logic        rst_core,
  input  logic        rst_port,
  input  logic        rst_rf_core,
  input  logic        beat_valid,
  input  logic [1:0]  beat_stream,
  input  logic        beat_first,
  input  logic [63:0] beat_data,
  output logic        buffer_pop,
  output logic [63:0] bb_dl_tdata,
  output logic [1:0]  bb_dl_tdest,
  output logic        bb_dl_tuser,
  output logic        bb_dl_tvalid,
  input  logic        bb_dl_tready
);

  // one entry per read credit
  localparam int DEPTH = 5 + ROTATOR_LATENCY / 2;

  // Register the beat where it enters clk_div2, so that the path from clk_core carries no logic.
  logic        arrival_valid;
  logic [66:0] arrival;

  always_ff @(posedge clk_div2) begin
    if (rst_core || rst_rf_core) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    arrival <= {beat_first, beat_stream, beat_data};
  end

  // beat buffer
  logic [66:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  fill;
  logic        buffer_empty;

  assign buffer_empty = fill == 4'd0;

  // output register, fed past the buffer when the buffer is empty
  logic out_valid;
  logic advance;
  logic available;
  logic load;
  logic bypass;
  logic store;

  assign advance   = !out_valid || bb_dl_tready;
  assign available = (!buffer_empty || arrival_valid) && !rst_rf_core;
  assign load      = advance && available;
  assign bypass    = load && buffer_empty;
  assign store     = arrival_valid && !bypass;

  always_ff @(posedge clk_div2) begin
    if (store) begin
      entry[write_pointer] <= arrival;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_core || rst_rf_core) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 4'd0;
      buffer_pop    <= 1'b0;
    end else begin
      buffer_pop <= load;
      if (store) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (load && !bypass) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      fill <= fill + {3'd0, store} - {3'd0, load && !bypass};
    end
  end

  // An RF reset empties the buffer but leaves the beat on offer until it is taken.
  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= available;
    end
  end

  // reset the sideband so that no control output is unknown after reset
  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      {bb_dl_tuser, bb_dl_tdest} <= '0;
    end else if (bypass) begin
      {bb_dl_tuser, bb_dl_tdest} <= arrival[66:64];
    end else if (load) begin
      {bb_dl_tuser, bb_dl_tdest} <= entry[read_pointer][66:64];
    end
  end

  always_ff @(posedge clk_div2) begin
    if (bypass) begin
      bb_dl_tdata <= arrival[63:0];
    end else if (load) begin
      bb_dl_tdata <= entry[read_pointer][63:0];
    end
  end

  assign bb_dl_tvalid = out_valid && !rst_port;

endmodule
