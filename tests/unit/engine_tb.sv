`timescale 1ns / 1ps

module engine_tb;

  localparam int InputDepth = 8192;
  localparam int OutputDepth = 4096;
  localparam int CycleLimit = 40000;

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

  // model beats {cfg, last, data} and {status, data}, ended by a line of ones
  logic [195:0] input_beats [InputDepth];
  logic [67:0]  expected_beats [OutputDepth];
  int           input_count;
  int           expected_count;
  int           stall_percent;
  int           reset_cycle;
  int           resume_beat;

  int input_index;
  int output_index;
  int cycle;
  int failed;
  int status_count;
  int last_status_cycle;
  int frame_cycles;

  // transfers, sampled at the clock edge
  always @(posedge clk) begin
    if (llr_valid && llr_ready) begin
      input_index <= input_index + 1;
    end
    if (dec_valid && dec_ready) begin
      output_index <= output_index + 1;
      if (output_index >= expected_count) begin
        failed++;
        $display("extra beat %0d: status %0d data %h", output_index, dec_status, dec_data);
      end else if ({3'b000, dec_status, dec_data} !== expected_beats[output_index]) begin
        failed++;
        if (failed <= 12) begin
          $display("beat %0d (frame %0d, beat %0d of the frame): status %0d data %h, expected %h",
                   output_index, (output_index - 1) / 257, (output_index - 1) % 257, dec_status,
                   dec_data, expected_beats[output_index]);
          $display("  differing bits %h", dec_data ^ expected_beats[output_index][63:0]);
        end
      end
      if (dec_status && !dec_data[0]) begin
        status_count++;
        if (last_status_cycle > 0) begin
          frame_cycles = cycle - last_status_cycle;
        end
        last_status_cycle = cycle;
      end
    end
  end

  // no control output of the engine is unknown once its reset has taken effect
  int unknown_controls;

  always @(negedge clk) begin
    if (cycle > 12 && $isunknown({dut.u_core.frame_release, dut.u_core.llr_rd_en, dut.u_core.llr_rd_addr,
                                  dut.u_core.acc_rd_en, dut.u_core.acc_rd_addr, dut.u_core.acc_wr_en,
                                  dut.u_core.acc_wr_addr, dut.u_core.out_valid, dut.u_core.out_status})) begin
      unknown_controls++;
      if (unknown_controls == 1) $display("unknown engine control output at cycle %0d", cycle);
    end
  end

  // The converged register must read 0 from the edge at which a reset takes effect. A frame's status
  // word takes the field only after that frame's start_frame has cleared it, so the ports cannot show
  // a register that ignores the reset, and the bench reads the register itself.
  int   reset_converged;
  int   stale_converged;
  logic reset_taken;
  logic reset_before;
  logic [2:0] running_converged;
  logic [2:0] running_iteration;

  always @(posedge clk) begin
    reset_taken <= !dut.u_core.rst_int_n;
  end

  always @(negedge clk) begin
    if (!reset_taken) begin
      running_converged = dut.u_core.converged;
      running_iteration = dut.u_core.iteration;
    end
    if (reset_taken && !reset_before && reset_cycle != 0 && cycle > reset_cycle) begin
      $display("engine: reset in iteration %0d with converged %0d", running_iteration, running_converged);
      if (reset_converged >= 0 && running_converged != 3'(reset_converged)) begin
        failed++;
        $display("converged %0d when the reset came, expected %0d", running_converged, reset_converged);
      end
    end
    reset_before = reset_taken;
    if (reset_taken && dut.u_core.converged !== 3'd0) begin
      stale_converged++;
      if (stale_converged == 1) begin
        $display("converged %0d at cycle %0d after the reset took effect", dut.u_core.converged, cycle);
      end
    end
  end

  // Solver entries that the solver never gives, decoded with valid1 set and valid0 clear, forced once
  // in iteration 1 on a row result of solver 0 or a column entry of solver 1. A variable keeps its
  // forced value after the release until its next assignment, so two entries may take it.
  localparam logic [16:0] Valid1Only = {1'b1, 1'b1, 7'd5, 1'b0, 7'd0};

  string dirty;
  int    dirty_count;

  always @(negedge clk) begin
    if (dirty_count == 1) begin
      release dut.u_core.g_solver[0].u_solver.entry;
      release dut.u_core.g_solver[1].u_solver.entry;
    end
    if (dirty_count == 0 && dirty == "row" && dut.u_core.iteration == 3'd1 && dut.u_core.slot >= 8'd100
        && dut.u_core.row_token[cf_pkg::AGE_VOTE - 2]
        && dut.u_core.token_half[cf_pkg::AGE_VOTE - 2]) begin
      force dut.u_core.g_solver[0].u_solver.entry = Valid1Only;
      dirty_count = 1;
      $display("engine: row result forced to %h at cycle %0d", Valid1Only, cycle);
    end else if (dirty_count == 0 && dirty == "column" && dut.u_core.column_entry
                 && dut.u_core.column_iteration == 3'd1) begin
      force dut.u_core.g_solver[1].u_solver.entry = Valid1Only;
      dirty_count = 1;
      $display("engine: column entry forced to %h at cycle %0d", Valid1Only, cycle);
    end else if (dirty_count == 1) begin
      dirty_count = 2;
    end
  end

  // stimulus changes at the falling edge
  initial begin
    string input_file;
    string output_file;
    if (!$value$plusargs("in=%s", input_file)) $fatal(1, "no +in file");
    if (!$value$plusargs("out=%s", output_file)) $fatal(1, "no +out file");
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("reset_at=%d", reset_cycle)) reset_cycle = 0;
    if (!$value$plusargs("resume=%d", resume_beat)) resume_beat = 0;
    if (!$value$plusargs("reset_converged=%d", reset_converged)) reset_converged = -1;
    if (!$value$plusargs("dirty=%s", dirty)) dirty = "";
    stale_converged = 0;
    dirty_count = 0;
    for (int i = 0; i < InputDepth; i++) input_beats[i] = '1;
    for (int i = 0; i < OutputDepth; i++) expected_beats[i] = '1;
    $readmemh(input_file, input_beats);
    $readmemh(output_file, expected_beats);
    input_count = 0;
    while (input_count < InputDepth && input_beats[input_count][195:194] == 2'b00) input_count++;
    expected_count = 0;
    while (expected_count < OutputDepth && expected_beats[expected_count][67:65] == 3'b000) expected_count++;
    if (input_count == 0 || expected_count == 0) $fatal(1, "no beats in the files");

    input_index = 0;
    output_index = 0;
    failed = 0;
    unknown_controls = 0;
    status_count = 0;
    last_status_cycle = 0;
    frame_cycles = 0;
    rst_n = 1'b0;
    llr_valid = 1'b0;
    llr_data = '0;
    llr_cfg = 1'b0;
    llr_last = 1'b0;
    dec_ready = 1'b0;
    for (cycle = 0; cycle < CycleLimit; cycle++) begin
      @(negedge clk);
      if (cycle == 8 || (reset_cycle != 0 && cycle == reset_cycle + 4)) rst_n = 1'b1;
      if (reset_cycle != 0 && cycle == reset_cycle) rst_n = 1'b0;
      llr_valid = rst_n && input_index < input_count;
      if (reset_cycle != 0 && cycle < reset_cycle + 4 && input_index >= resume_beat) llr_valid = 1'b0;
      if (input_index < input_count) begin
        {llr_cfg, llr_last, llr_data} = input_beats[input_index][193:0];
      end
      dec_ready = $urandom_range(0, 99) >= stall_percent;
      if (output_index >= expected_count && input_index >= input_count) break;
    end
    repeat (50) @(negedge clk);

    if (unknown_controls != 0) begin
      failed++;
      $display("%0d cycles with unknown engine control outputs", unknown_controls);
    end
    if (stale_converged != 0) begin
      failed++;
      $display("stale converged register in %0d cycles of reset", stale_converged);
    end
    if (dirty != "" && dirty_count == 0) begin
      failed++;
      $display("engine: no %s entry of iteration 1 was forced", dirty);
    end
    if (output_index != expected_count) begin
      failed++;
      $display("%0d of %0d beats came out in %0d cycles", output_index, expected_count, cycle);
    end
    $display("engine: %0d frames, %0d cycles between the last two status beats", status_count, frame_cycles);
    $display("engine: %0d passed, %0d failed", output_index - failed, failed);
    if (failed != 0) $fatal(1, "engine check failed");
    $finish;
  end

endmodule
