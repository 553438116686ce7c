// Stitched top with a flop outside its chain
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

  wire [7:0] middle;

  // two scan flops in each chain
  genvar chain;
  generate
    for (chain = 0; chain < 8; chain = chain + 1) begin : chains
      SDFHx1_ASAP7_75t_R u_first (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .QN(middle[chain]));
      // chain 2 has its second flop's scan enable tied low, so it captures D instead of shifting
      SDFHx1_ASAP7_75t_SL u_second (.CLK(clk_core), .D(1'b0), .SE(chain == 2 ? 1'b0 : scan_en),
                                     .SI(middle[chain]), .QN(scan_out[chain]));
    end
  endgenerate

  assign {bb_clk, bb_slot, bb_ul_tready, gnss_ready} = 4'd0;
  assign {bb_dl_tdata, bb_dl_tdest, bb_dl_tuser, bb_dl_tvalid} = 68'd0;
  assign {cfg_ready, cfg_rsp_data, cfg_rsp_valid} = 34'd0;
  assign {rf_ul_data, rf_ul_valid} = 129'd0;

endmodule
