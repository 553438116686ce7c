// GNSS word FIFO

module gnss_fifo (
  input  logic        clk_write,
  input  logic        rst_write,
  input  logic [31:0] write_data,
  input  logic        write_last,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic        clk_read,
  input  logic        rst_read,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_last,
  input  logic        read_take
);

  logic [32:0] storage [4];
  logic [2:0]  write_binary;
  logic [2:0]  write_gray;
  logic [2:0]  read_binary;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_sync;
  logic [2:0]  write_gray_sync;
  logic [2:0]  write_next;
  logic [2:0]  read_next;
  logic        full;
  logic        empty;
  logic        push;
  logic        pop;

  // cross the pointers
  sync_2ff #(.WIDTH(3)) u_read_to_write (
    .clk (clk_write),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  sync_2ff #(.WIDTH(3)) u_write_to_read (
    .clk (clk_read),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // write on clk_gnss
  assign full        = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
  assign write_ready = !full && !rst_write;
  assign push        = write_valid && write_ready;
  assign write_next  = write_binary + 3'd1;

  always_ff @(posedge clk_write) begin
    if (rst_write) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk_write) begin
    if (push)
      storage[write_binary[1:0]] <= {write_last, write_data};
  end

  // read on clk_div4
  // Hold the output idle in reset, because the write pointer that crosses over can still show the
  // words from before the other side's reset.
  assign empty      = read_gray == write_gray_sync;
  assign read_valid = !empty && !rst_read;
  assign read_data  = storage[read_binary[1:0]][31:0];
  assign read_last  = storage[read_binary[1:0]][32];
  assign pop        = read_take && read_valid;
  assign read_next  = read_binary + 3'd1;

  always_ff @(posedge clk_read) begin
    if (rst_read) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

endmodule
