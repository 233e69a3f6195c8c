module cf_tx_pass (
  input  logic         clk,
  input  logic         tx_in_valid,
  input  logic [255:0] tx_in_data,
  output logic         tx_out_valid,
  output logic [255:0] tx_out_data
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [255:0] stage2_data;

  // no reset and no enable, so a reset of the decoder never drops a symbol
  always_ff @(posedge clk) begin
    stage1_valid <= tx_in_valid;
    stage1_data <= tx_in_data;
    stage2_valid <= stage1_valid;
    stage2_data <= stage1_data;
  end

  assign tx_out_valid = stage2_valid;
  assign tx_out_data = stage2_data;

endmodule
