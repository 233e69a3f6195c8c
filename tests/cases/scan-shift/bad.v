// Two scan flops in every chain but chain 5, which has one; the chain file gives every chain two.
module cacao_fec (
  input clk,
  input rst_n,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  wire [15:0] middle;

  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
    SDFHx1_ASAP7_75t_R first (.QN(middle[chain]), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .CLK(clk));
    if (chain == 5) begin : g_short
      assign scan_out[chain] = middle[chain];
    end else begin : g_full
      SDFHx1_ASAP7_75t_L second (.QN(scan_out[chain]), .D(1'b0), .SE(scan_en), .SI(middle[chain]), .CLK(clk));
    end
  end

endmodule
