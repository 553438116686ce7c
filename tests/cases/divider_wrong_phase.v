// Top whose divider leaves reset one edge late
module maloja_pce (
  input clk_core, input rst_n, input test_mode, input scan_en, input [7:0] scan_in, output [7:0] scan_out,
  output bb_clk, output reg bb_slot,
  input [63:0] bb_ul_tdata, input [1:0] bb_ul_tdest, input bb_ul_tuser, input bb_ul_tvalid, output bb_ul_tready,
  output [63:0] bb_dl_tdata, output [1:0] bb_dl_tdest, output bb_dl_tuser, output bb_dl_tvalid, input bb_dl_tready,
  input [31:0] cfg_data, input cfg_last, input cfg_valid, output cfg_ready,
  output [31:0] cfg_rsp_data, output cfg_rsp_valid, input cfg_rsp_ready,
  input clk_rf, input rf_rst_n, input [127:0] rf_dl_data, input rf_dl_valid, output [127:0] rf_ul_data,
  output rf_ul_valid,
  input clk_gnss, input gnss_rst_n, input [31:0] gnss_data, input gnss_last, input gnss_valid, output gnss_ready
);

  // reset synchronizer
  reg meta, rst_core;
  always @(posedge clk_core or negedge rst_n)
    if (!rst_n) {rst_core, meta} <= 2'b11;
    else {rst_core, meta} <= {meta, 1'b0};

  // divider, reset to phase 0 instead of 3
  reg [1:0] phase;
  reg enable;
  always @(posedge clk_core)
    if (rst_core) {phase, enable} <= 3'b001;
    else {phase, enable} <= {phase + 2'd1, !phase[0]};

  ICGx2_ASAP7_75t_R u_cell (.CLK(clk_core), .ENA(enable), .SE(test_mode), .GCLK(bb_clk));

  // slot counter of 1,105,920 cycles
  reg [20:0] count;
  reg last;
  always @(posedge clk_core)
    if (rst_core) {count, last} <= {21'd0, 1'b1};
    else {count, last} <= last ? 22'd0 : {count + 21'd1, count == 21'd1105918};

  always @(posedge bb_clk)
    bb_slot <= !rst_core && last;

  // accept every packet and answer done
  reg pending;
  always @(posedge bb_clk)
    pending <= !rst_core && (pending ? !cfg_rsp_ready : cfg_valid && cfg_last);

  assign cfg_ready = !rst_core && !pending;
  assign cfg_rsp_valid = pending;
  assign cfg_rsp_data = 32'h00100003;
  assign {scan_out, bb_ul_tready, gnss_ready} = 10'd0;
  assign {bb_dl_tdata, bb_dl_tdest, bb_dl_tuser, bb_dl_tvalid} = 68'd0;
  assign {rf_ul_data, rf_ul_valid} = 129'd0;

endmodule
