`timescale 1ns / 1ps

module reset_tb;

  logic         clk;
  logic         rst_n;
  logic         llr_valid;
  logic         llr_ready;
  logic [191:0] llr_data;
  logic         llr_cfg;
  logic         llr_last;
  logic         dec_valid;
  logic         dec_ready;
  logic [63:0]  dec_data;
  logic         dec_status;
  logic         dec_last;
  logic         tx_out_valid;
  logic [255:0] tx_out_data;
  logic [15:0]  scan_out;

  cacao_fec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_cfg      (llr_cfg),
    .llr_last     (llr_last),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .dec_status   (dec_status),
    .dec_last     (dec_last),
    .tx_in_valid  (1'b0),
    .tx_in_data   ('0),
    .tx_out_valid (tx_out_valid),
    .tx_out_data  (tx_out_data),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // rst_n as the last five edges sampled it, the latest in bit 0
  logic [4:0] sampled = '0;
  bit         checking;
  int         checked;
  int         failed;
  int         resumed;
  int         expected_resumed;
  int         edge_index;
  string      pattern;

  task automatic miss(input string what);
    $display("reset: pattern %s, edge %0d: %s", pattern, edge_index, what);
    failed++;
  endtask

  // Edge k resets the ingress when edge k-3 sampled rst_n low. The values read here are
  // those of the cycle that edge k closes.
  always @(posedge clk) begin
    if (checking) begin
      checked++;
      if (!sampled[2] && llr_ready !== 1'b0) miss("llr_ready high in the cycle before a reset edge");
      if (!sampled[2] && llr_valid && llr_ready) miss("a beat transferred on a reset edge");
      if (!sampled[3] && llr_ready !== 1'b0) miss("llr_ready high while the reset is in effect");
      if (!sampled[4] && sampled[3] && sampled[2]) begin
        if (llr_ready !== 1'b1) miss("llr_ready low in the first cycle after the reset");
        else resumed++;
      end
    end
    sampled <= {sampled[3:0], rst_n};
    edge_index++;
  end

  // the source offers a configuration beat in every cycle, so every high llr_ready is a transfer
  // a low sample that two high ones follow ends a reset
  task automatic run_pattern(input string values);
    string padded;
    pattern = values;
    padded = {values, "11"};
    for (int i = 0; i < values.len(); i++) begin
      if (padded[i] == "0" && padded[i+1] == "1" && padded[i+2] == "1") expected_resumed++;
    end
    for (int i = 0; i < values.len(); i++) begin
      rst_n = values[i] == "1";
      @(posedge clk);
      #0.1;
    end
    rst_n = 1'b1;
    repeat (12) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    llr_valid = 1'b1;
    llr_cfg = 1'b1;
    llr_last = 1'b0;
    llr_data = 192'h2_0002_0002_0002_0002_0;
    dec_ready = 1'b1;

    // power-up reset
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.1;
    checking = 1'b1;

    // rst_n as sampled at consecutive edges
    run_pattern("0");
    run_pattern("010");
    run_pattern("0110");
    run_pattern("01010");
    run_pattern("000");
    run_pattern("00100");
    run_pattern("01110");

    if (resumed != expected_resumed) begin
      $display("reset: %0d resumptions after a reset, expected %0d", resumed, expected_resumed);
      failed++;
    end
    $display("reset: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) $fatal(1, "reset check failed");
    $finish;
  end

endmodule
