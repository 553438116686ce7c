// Uplink read position of one carrier

module fifo_ul_carrier (
  input  logic             clk,
  input  logic             rst,
  input  logic             step,
  input  logic [1:0][7:0]  write_pointer,
  input  logic             bundle_toggle,
  input  logic [7:0]       bundle_address,
  input  logic [7:0]       bundle_advance,
  output logic [8:0]       fetch,
  output logic             emit_zero,
  output logic             starved,
  output logic             ready,
  output logic             ample,
  output logic             clamp,
  output logic [7:0]       read_pointer
);

  import maloja_pkg::*;

  logic              toggle_stable;
  logic              toggle_seen;
  logic              pending;
  logic [7:0]        slot_address;
  logic [7:0]        slot_advance;
  logic [8:0]        position;
  logic [7:0]        offset;
  logic [7:0]        zeros;

  logic [7:0]        word;
  logic signed [7:0] fill_x;
  logic signed [7:0] fill_y;
  logic signed [7:0] fill;
  logic signed [9:0] available;
  logic signed [9:0] limit;
  logic signed [8:0] change;
  logic signed [7:0] behind;
  logic              reached;
  logic              retard;
  logic              skip;
  logic [8:0]        jump;

  // take a new bundle
  sync_2ff #(
    .WIDTH (1)
  ) u_bundle_sync (
    .clk (clk),
    .d   (bundle_toggle),
    .q   (toggle_stable)
  );

  // count what is written ahead of R
  assign word      = position[8:1];
  assign fill_x    = write_pointer[0] - word;
  assign fill_y    = write_pointer[1] - word;
  assign fill      = (fill_x < fill_y) ? fill_x : fill_y;
  assign available = {fill[7], fill, 1'b0} - {9'd0, position[0]};
  assign limit     = available - 10'sd1;
  assign ready     = fill >= 8'(UL_START_LEVEL);
  assign ample     = fill >= 8'(UL_START_HIGH);

  // The bundle is also applied when R is already past its address, which happens only
  // if the toggle resolved a cycle after the pointer. It would otherwise wait a lap.
  assign behind  = word - slot_address;
  assign reached = pending && (zeros == 8'd0) && (behind >= 0);
  assign change  = {slot_advance[7], slot_advance} - {offset[7], offset};
  assign retard  = reached && (change < 0);
  assign skip    = reached && (change > 0);
  assign clamp   = skip && ($signed({change[8], change}) > limit);

  always_comb begin
    if (clamp) begin
      jump = limit[8:0];
    end else if (skip) begin
      jump = change;
    end else begin
      jump = 9'd0;
    end
  end

  assign fetch     = position + jump;
  assign emit_zero = (zeros != 8'd0) || retard;
  assign starved   = !emit_zero && (available <= 0);

  // move R, O and the zero count
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      offset   <= '0;
      zeros    <= '0;
    end else if (step) begin
      if (zeros != 8'd0) begin
        zeros <= zeros - 8'd1;
      end else if (retard) begin
        zeros  <= 8'(-change - 9'sd1);
        offset <= offset + 8'(change);
      end else begin
        position <= fetch + 9'd1;
        offset   <= offset + 8'(jump);
      end
    end
  end

  // hold one bundle until R reaches it
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen  <= 1'b0;
      pending      <= 1'b0;
      slot_address <= '0;
      slot_advance <= '0;
    end else begin
      toggle_seen <= toggle_stable;
      if (toggle_stable != toggle_seen) begin
        pending      <= 1'b1;
        slot_address <= bundle_address;
        slot_advance <= bundle_advance;
      end else if (step && reached) begin
        pending <= 1'b0;
      end
    end
  end

  // publish R one word per cycle at most
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (word != read_pointer) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

endmodule
