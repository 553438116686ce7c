// Sample FIFOs

module sample_fifos (
  input  logic         clk_core,
  input  logic         en_div2,
  input  logic         test_mode,
  input  logic         clk_rf,
  input  logic         rst_core,
  input  logic         rst_rf,
  input  logic         rst_rf_core,
  input  logic         rst_core_rf,
  input  logic         ul_wr_valid,
  input  logic [1:0]   ul_wr_stream,
  input  logic [63:0]  ul_wr_data,
  input  logic         ul_wr_first,
  input  logic [7:0]   ul_wr_advance,
  output logic [7:0]   ul_level,
  output logic [3:0]   dl_nonempty,
  input  logic         dl_rd_en,
  input  logic [1:0]   dl_rd_stream,
  output logic [63:0]  dl_rd_data,
  input  logic [127:0] rf_dl_data,
  input  logic         rf_dl_valid,
  output logic [127:0] rf_ul_data,
  output logic         rf_ul_valid,
  output logic         ev_adv_clamp,
  output logic         ev_ul_underrun,
  output logic         ev_dl_overflow
);

  logic            clk_div2;
  logic            rst_div2;
  logic            rst_rf_side;

  logic [3:0][7:0]  ul_write_pointer;
  logic [3:0][7:0]  ul_write_pointer_rf;
  logic [1:0][7:0]  ul_read_pointer;
  logic [1:0][7:0]  ul_read_pointer_div2;
  logic [3:0]       ul_ram_write;
  logic [6:0]       ul_ram_address;
  logic [63:0]      ul_ram_data;
  logic [1:0]       ul_ram_read;
  logic [1:0][6:0]  ul_ram_raddress;
  logic [3:0][63:0] ul_ram_rdata;
  logic [1:0]       bundle_toggle;
  logic [1:0][7:0]  bundle_address;
  logic [1:0][7:0]  bundle_advance;

  logic [7:0]       dl_write_pointer;
  logic [7:0]       dl_write_pointer_div2;
  logic [3:0][7:0]  dl_read_pointer;
  logic [3:0][7:0]  dl_read_pointer_rf;
  logic             dl_ram_write;
  logic [6:0]       dl_ram_address;
  logic [3:0][63:0] dl_ram_data;
  logic [3:0]       dl_ram_read;
  logic [3:0][6:0]  dl_ram_raddress;
  logic [3:0][63:0] dl_ram_rdata;

  logic             rf_adv_clamp;
  logic             rf_ul_underrun;
  logic             rf_dl_overflow;

  clock_gate u_div2_gate (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (test_mode),
    .gclk        (clk_div2)
  );

  // reset both sides as one unit
  assign rst_div2    = rst_core || rst_rf_core;
  assign rst_rf_side = rst_rf || rst_core_rf;

  // uplink write side
  fifo_ul_write u_ul_write (
    .clk            (clk_div2),
    .rst            (rst_div2),
    .ul_wr_valid    (ul_wr_valid),
    .ul_wr_stream   (ul_wr_stream),
    .ul_wr_data     (ul_wr_data),
    .ul_wr_first    (ul_wr_first),
    .ul_wr_advance  (ul_wr_advance),
    .read_pointer   (ul_read_pointer_div2),
    .write_pointer  (ul_write_pointer),
    .ram_write      (ul_ram_write),
    .ram_address    (ul_ram_address),
    .ram_data       (ul_ram_data),
    .ul_level       (ul_level),
    .bundle_toggle  (bundle_toggle),
    .bundle_address (bundle_address),
    .bundle_advance (bundle_advance)
  );

  fifo_pointer_sync #(
    .COUNT (4),
    .WIDTH (8)
  ) u_ul_write_sync (
    .src_clk     (clk_div2),
    .src_rst     (rst_div2),
    .src_pointer (ul_write_pointer),
    .dst_clk     (clk_rf),
    .dst_rst     (rst_rf_side),
    .dst_pointer (ul_write_pointer_rf)
  );

  fifo_pointer_sync #(
    .COUNT (2),
    .WIDTH (8)
  ) u_ul_read_sync (
    .src_clk     (clk_rf),
    .src_rst     (rst_rf_side),
    .src_pointer (ul_read_pointer),
    .dst_clk     (clk_div2),
    .dst_rst     (rst_div2),
    .dst_pointer (ul_read_pointer_div2)
  );

  // uplink RF side
  fifo_ul_read u_ul_read (
    .clk            (clk_rf),
    .rst            (rst_rf_side),
    .rst_port       (rst_rf),
    .write_pointer  (ul_write_pointer_rf),
    .bundle_toggle  (bundle_toggle),
    .bundle_address (bundle_address),
    .bundle_advance (bundle_advance),
    .ram_rdata      (ul_ram_rdata),
    .ram_read       (ul_ram_read),
    .ram_address    (ul_ram_raddress),
    .read_pointer   (ul_read_pointer),
    .rf_ul_data     (rf_ul_data),
    .rf_ul_valid    (rf_ul_valid),
    .ev_adv_clamp   (rf_adv_clamp),
    .ev_ul_underrun (rf_ul_underrun)
  );

  // uplink macros
  sample_ram u_ul_ram0 (
    .wclk     (clk_div2),
    .write    (ul_ram_write[0]),
    .waddress (ul_ram_address),
    .wdata    (ul_ram_data),
    .rclk     (clk_rf),
    .read     (ul_ram_read[0]),
    .raddress (ul_ram_raddress[0]),
    .rdata    (ul_ram_rdata[0])
  );

  sample_ram u_ul_ram1 (
    .wclk     (clk_div2),
    .write    (ul_ram_write[1]),
    .waddress (ul_ram_address),
    .wdata    (ul_ram_data),
    .rclk     (clk_rf),
    .read     (ul_ram_read[0]),
    .raddress (ul_ram_raddress[0]),
    .rdata    (ul_ram_rdata[1])
  );

  sample_ram u_ul_ram2 (
    .wclk     (clk_div2),
    .write    (ul_ram_write[2]),
    .waddress (ul_ram_address),
    .wdata    (ul_ram_data),
    .rclk     (clk_rf),
    .read     (ul_ram_read[1]),
    .raddress (ul_ram_raddress[1]),
    .rdata    (ul_ram_rdata[2])
  );

  sample_ram u_ul_ram3 (
    .wclk     (clk_div2),
    .write    (ul_ram_write[3]),
    .waddress (ul_ram_address),
    .wdata    (ul_ram_data),
    .rclk     (clk_rf),
    .read     (ul_ram_read[1]),
    .raddress (ul_ram_raddress[1]),
    .rdata    (ul_ram_rdata[3])
  );

  // downlink RF side
  fifo_dl_write u_dl_write (
    .clk            (clk_rf),
    .rst            (rst_rf_side),
    .rf_dl_data     (rf_dl_data),
    .rf_dl_valid    (rf_dl_valid),
    .read_pointer   (dl_read_pointer_rf),
    .write_pointer  (dl_write_pointer),
    .ram_write      (dl_ram_write),
    .ram_address    (dl_ram_address),
    .ram_data       (dl_ram_data),
    .ev_dl_overflow (rf_dl_overflow)
  );

  fifo_pointer_sync #(
    .COUNT (1),
    .WIDTH (8)
  ) u_dl_write_sync (
    .src_clk     (clk_rf),
    .src_rst     (rst_rf_side),
    .src_pointer (dl_write_pointer),
    .dst_clk     (clk_div2),
    .dst_rst     (rst_div2),
    .dst_pointer (dl_write_pointer_div2)
  );

  fifo_pointer_sync #(
    .COUNT (4),
    .WIDTH (8)
  ) u_dl_read_sync (
    .src_clk     (clk_div2),
    .src_rst     (rst_div2),
    .src_pointer (dl_read_pointer),
    .dst_clk     (clk_rf),
    .dst_rst     (rst_rf_side),
    .dst_pointer (dl_read_pointer_rf)
  );

  // downlink read side
  fifo_dl_read u_dl_read (
    .clk           (clk_div2),
    .rst           (rst_div2),
    .write_pointer (dl_write_pointer_div2),
    .dl_rd_en      (dl_rd_en),
    .dl_rd_stream  (dl_rd_stream),
    .ram_rdata     (dl_ram_rdata),
    .dl_nonempty   (dl_nonempty),
    .ram_read      (dl_ram_read),
    .ram_address   (dl_ram_raddress),
    .read_pointer  (dl_read_pointer),
    .dl_rd_data    (dl_rd_data)
  );

  // downlink macros
  sample_ram u_dl_ram0 (
    .wclk     (clk_rf),
    .write    (dl_ram_write),
    .waddress (dl_ram_address),
    .wdata    (dl_ram_data[0]),
    .rclk     (clk_div2),
    .read     (dl_ram_read[0]),
    .raddress (dl_ram_raddress[0]),
    .rdata    (dl_ram_rdata[0])
  );

  sample_ram u_dl_ram1 (
    .wclk     (clk_rf),
    .write    (dl_ram_write),
    .waddress (dl_ram_address),
    .wdata    (dl_ram_data[1]),
    .rclk     (clk_div2),
    .read     (dl_ram_read[1]),
    .raddress (dl_ram_raddress[1]),
    .rdata    (dl_ram_rdata[1])
  );

  sample_ram u_dl_ram2 (
    .wclk     (clk_rf),
    .write    (dl_ram_write),
    .waddress (dl_ram_address),
    .wdata    (dl_ram_data[2]),
    .rclk     (clk_div2),
    .read     (dl_ram_read[2]),
    .raddress (dl_ram_raddress[2]),
    .rdata    (dl_ram_rdata[2])
  );

  sample_ram u_dl_ram3 (
    .wclk     (clk_rf),
    .write    (dl_ram_write),
    .waddress (dl_ram_address),
    .wdata    (dl_ram_data[3]),
    .rclk     (clk_div2),
    .read     (dl_ram_read[3]),
    .raddress (dl_ram_raddress[3]),
    .rdata    (dl_ram_rdata[3])
  );

  // status events
  fifo_event_sync #(
    .WIDTH (3)
  ) u_event_sync (
    .src_clk   (clk_rf),
    .src_rst   (rst_rf_side),
    .src_event ({rf_dl_overflow, rf_ul_underrun, rf_adv_clamp}),
    .dst_clk   (clk_div2),
    .dst_rst   (rst_div2),
    .dst_pulse ({ev_dl_overflow, ev_ul_underrun, ev_adv_clamp})
  );

endmodule
