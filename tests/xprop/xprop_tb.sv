`timescale 1ns/1ps

module xprop_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic llr_valid = 1'b0;
  logic [191:0] llr_data = '0;
  logic llr_cfg = 1'b0;
  logic llr_last = 1'b0;
  logic dec_ready = 1'b1;
  logic tx_in_valid = 1'b0;
  logic [255:0] tx_in_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire llr_ready;
  wire dec_valid;
  wire [63:0] dec_data;
  wire dec_status;
  wire dec_last;
  wire tx_out_valid;
  wire [255:0] tx_out_data;
  wire [15:0] scan_out;
  int errors = 0;
  int cycle = 0;

  cacao_fec dut (.*);

  always #0.444444 clk = ~clk;

  // control outputs must be known from the edge at which the reset takes effect
  task automatic check_known(input string where);
    if ($isunknown({llr_ready, dec_valid, dec_status, dec_last})) begin
      $display("XPROP FAIL: control output unknown %s at cycle %0d: llr_ready=%b dec_valid=%b dec_status=%b dec_last=%b",
               where, cycle, llr_ready, dec_valid, dec_status, dec_last);
      errors++;
    end
  endtask

  initial begin
    // reset held for eight cycles, as a power-up reset
    repeat (8) begin
      @(posedge clk);
      cycle++;
      // The reset pipeline is unknown for its first cycles, and a register under
      // if (!rst_n) then takes its else branch, which can hide a missing reset.
      // Once the reset has reached the output registers they are made unknown,
      // so that only their own reset can clear them.
      if (cycle == 5) begin
        #0.1;
        force dut.u_ingress.llr_ready = 1'bx;
        force dut.u_output.dec_valid = 1'bx;
        force dut.u_output.dec_status = 1'bx;
        force dut.u_output.dec_last = 1'bx;
        #0.1;
        release dut.u_ingress.llr_ready;
        release dut.u_output.dec_valid;
        release dut.u_output.dec_status;
        release dut.u_output.dec_last;
      end
    end
    #0.1;
    check_known("in reset");
    if (llr_ready !== 1'b0 || dec_valid !== 1'b0 || dec_status !== 1'b0 || dec_last !== 1'b0) begin
      $display("XPROP FAIL: control outputs not low in reset");
      errors++;
    end
    rst_n = 1'b1;

    // idle after reset, then one configuration beat and a few data beats
    repeat (40) begin
      @(posedge clk);
      cycle++;
      #0.1;
      check_known("after reset");
    end
    llr_cfg = 1'b1;
    llr_valid = 1'b1;
    llr_data = 192'h4444_3;
    do begin
      @(posedge clk);
      cycle++;
      #0.1;
      check_known("during configuration");
    end while (!llr_ready);
    llr_cfg = 1'b0;
    for (int beat = 0; beat < 8; beat++) begin
      llr_data = {6{32'h0123_4567 + beat}};
      @(posedge clk);
      cycle++;
      #0.1;
      check_known("during data");
    end
    llr_valid = 1'b0;
    repeat (200) begin
      @(posedge clk);
      cycle++;
      #0.1;
      check_known("after data");
    end

    // the pass-through is known once its two stages have taken known inputs
    if ($isunknown({tx_out_valid, tx_out_data})) begin
      $display("XPROP FAIL: pass-through output unknown");
      errors++;
    end

    if (errors == 0) begin
      $display("XPROP PASS: control outputs known for %0d cycles from reset", cycle);
    end
    else begin
      $display("XPROP FAIL: %0d unknown control outputs", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
