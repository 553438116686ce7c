// Peak search of one downlink stream

module dl_peak_search #(
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    valid,
  input  logic                    first,
  input  logic [15:0]             magnitude,
  input  logic signed [WIDTH-1:0] c1_i,
  input  logic signed [WIDTH-1:0] c1_q,
  input  logic signed [WIDTH-1:0] c2_i,
  input  logic signed [WIDTH-1:0] c2_q,
  output logic                    close,
  output logic [15:0]             early,
  output logic [15:0]             late,
  output logic signed [WIDTH-1:0] peak_c1_i,
  output logic signed [WIDTH-1:0] peak_c1_q,
  output logic signed [WIDTH-1:0] peak_c2_i,
  output logic signed [WIDTH-1:0] peak_c2_q,
  output logic [15:0]             peak_index,
  output logic [15:0]             peak_mag
);

  // Register the reset here, so that the core reset tree ends at one flip-flop.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // window state
  logic        open;
  logic [15:0] index;
  logic [15:0] previous;
  logic [15:0] best_index;
  logic [15:0] best_magnitude;
  logic [15:0] late_value;
  logic        late_pending;
  logic        better;

  assign close  = valid && first && open;
  assign better = magnitude > best_magnitude;
  assign late   = late_pending ? 16'd0 : late_value;

  // open a window at the first sample and report the one it closes
  always_ff @(posedge clk) begin
    if (rst_local) begin
      open       <= 1'b0;
      peak_index <= 16'd0;
      peak_mag   <= 16'd0;
    end else if (valid && first) begin
      open <= 1'b1;
      if (open) begin
        peak_index <= best_index;
        peak_mag   <= best_magnitude;
      end
    end
  end

  // Track the peak. The window state needs no reset, because the first sample of a window
  // loads all of it before the window can close.
  always_ff @(posedge clk) begin
    if (valid && first) begin
      index          <= 16'd1;
      previous       <= magnitude;
      best_index     <= 16'd0;
      best_magnitude <= magnitude;
      early          <= 16'd0;
      late_pending   <= 1'b1;
      peak_c1_i      <= c1_i;
      peak_c1_q      <= c1_q;
      peak_c2_i      <= c2_i;
      peak_c2_q      <= c2_q;
    end else if (valid && open) begin
      index    <= index + 16'd1;
      previous <= magnitude;
      if (better) begin
        best_index     <= index;
        best_magnitude <= magnitude;
        early          <= previous;
        late_pending   <= 1'b1;
        peak_c1_i      <= c1_i;
        peak_c1_q      <= c1_q;
        peak_c2_i      <= c2_i;
        peak_c2_q      <= c2_q;
      end else if (late_pending) begin
        late_value   <= magnitude;
        late_pending <= 1'b0;
      end
    end
  end

endmodule
