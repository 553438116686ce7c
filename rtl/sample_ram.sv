// Sample FIFO memory

module sample_ram (
  input  logic        wclk,
  input  logic        write,
  input  logic [6:0]  waddress,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read,
  input  logic [6:0]  raddress,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (write),
    .waddr_in  (waddress),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (read),
    .raddr_in  (raddress),
    .rdata_out (rdata)
  );

endmodule
