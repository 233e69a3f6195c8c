module cf_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst_ingress_next_n,
  output logic rst_ingress_n,
  output logic rst_core_n,
  output logic rst_output_n
);

  logic port_rst_n;
  logic middle_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    middle_rst_n <= port_rst_n;
  end

  assign rst_ingress_next_n = middle_rst_n;

  // one register per unit, so that no reset net crosses the die in one cycle
  always_ff @(posedge clk) begin
    rst_ingress_n <= middle_rst_n;
    rst_core_n <= middle_rst_n;
    rst_output_n <= middle_rst_n;
  end

endmodule
