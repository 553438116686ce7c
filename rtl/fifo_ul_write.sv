// Uplink FIFO write side

module fifo_ul_write (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ul_wr_valid,
  input  logic [1:0]           ul_wr_stream,
  input  logic [63:0]          ul_wr_data,
  input  logic                 ul_wr_first,
  input  logic [7:0]           ul_wr_advance,
  input  logic [1:0][7:0]      read_pointer,
  output logic [3:0][7:0]      write_pointer,
  output logic [3:0]           ram_write,
  output logic [6:0]           ram_address,
  output logic [63:0]          ram_data,
  output logic [7:0]           ul_level,
  output logic [1:0]           bundle_toggle,
  output logic [1:0][7:0]      bundle_address,
  output logic [1:0][7:0]      bundle_advance
);

  // Hold each bundle for 12 clk_div2 cycles before a newer one replaces it, because
  // clk_rf can still sample it up to four of its own cycles (9 clk_div2 cycles) later.
  localparam logic [3:0] BUNDLE_HOLD = 4'd12;

  logic [6:0]      stream_address;
  logic [3:0][7:0] fill;
  logic [7:0]      level_a;
  logic [7:0]      level_b;
  logic [1:0]      slot_start;
  logic [1:0][7:0] next_address;
  logic [1:0][7:0] next_advance;
  logic [1:0]      next_waiting;
  logic [1:0][3:0] hold_count;
  logic [1:0]      send;

  // register the word for the macros
  assign stream_address = 7'(write_pointer[ul_wr_stream]);

  always_ff @(posedge clk) begin
    ram_data    <= ul_wr_data;
    ram_address <= stream_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_write <= '0;
    end else begin
      ram_write <= ul_wr_valid ? (4'b0001 << ul_wr_stream) : 4'b0000;
    end
  end

  // advance the write pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (ul_wr_valid) begin
      write_pointer[ul_wr_stream] <= write_pointer[ul_wr_stream] + 8'd1;
    end
  end

  // measure the fill against the published read pointers
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fill[s] = write_pointer[s] - read_pointer[s / 2];
    end
  end

  assign level_a = (fill[0] > fill[1]) ? fill[0] : fill[1];
  assign level_b = (fill[2] > fill[3]) ? fill[2] : fill[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      ul_level <= '0;
    end else begin
      ul_level <= (level_a > level_b) ? level_a : level_b;
    end
  end

  // record the first word of a slot in streams 0 and 2
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      slot_start[c] = ul_wr_valid && ul_wr_first && (ul_wr_stream == 2'(2 * c));
      send[c]       = next_waiting[c] && (hold_count[c] == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_address <= '0;
      next_advance <= '0;
      next_waiting <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (slot_start[c]) begin
          next_address[c] <= write_pointer[2 * c];
          next_advance[c] <= ul_wr_advance;
          next_waiting[c] <= 1'b1;
        end else if (send[c]) begin
          next_waiting[c] <= 1'b0;
        end
      end
    end
  end

  // hand the bundle over and hold it
  always_ff @(posedge clk) begin
    if (rst) begin
      bundle_toggle  <= '0;
      bundle_address <= '0;
      bundle_advance <= '0;
      hold_count     <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (send[c]) begin
          bundle_toggle[c]  <= !bundle_toggle[c];
          bundle_address[c] <= next_address[c];
          bundle_advance[c] <= next_advance[c];
          hold_count[c]     <= BUNDLE_HOLD;
        end else if (hold_count[c] != 4'd0) begin
          hold_count[c] <= hold_count[c] - 4'd1;
        end
      end
    end
  end

endmodule
