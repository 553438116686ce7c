// Top with an unreset ready flop
module maloja_pce (
  input clk_core, input rst_n, input test_mode, input scan_en, input [7:0] scan_in, output [7:0] scan_out,
  output bb_clk, output bb_slot,
  input [63:0] bb_ul_tdata, input [1:0] bb_ul_tdest, input bb_ul_tuser, input bb_ul_tvalid, output bb_ul_tready,
  output [63:0] bb_dl_tdata, output [1:0] bb_dl_tdest, output bb_dl_tuser, output bb_dl_tvalid, input bb_dl_tready,
  input [31:0] cfg_data, input cfg_last, input cfg_valid, output cfg_ready,
  output [31:0] cfg_rsp_data, output cfg_rsp_valid, input cfg_rsp_ready,
  input clk_rf, input rf_rst_n, input [127:0] rf_dl_data, input rf_dl_valid, output [127:0] rf_ul_data,
  output rf_ul_valid,
  input clk_gnss, input gnss_rst_n, input [31:0] gnss_data, input gnss_last, input gnss_valid, output gnss_ready
);

  // gnss_ready has no reset, so it stays unknown
  reg ready;
  always @(posedge clk_gnss)
    ready <= ready | gnss_valid;

  assign gnss_ready = ready;
  assign {scan_out, bb_clk, bb_slot, bb_ul_tready} = 11'd0;
  assign {bb_dl_tdata, bb_dl_tdest, bb_dl_tuser, bb_dl_tvalid} = 68'd0;
  assign {cfg_ready, cfg_rsp_data, cfg_rsp_valid} = 34'd0;
  assign {rf_ul_data, rf_ul_valid} = 129'd0;

endmodule
