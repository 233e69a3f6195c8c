`timescale 1ns / 1ps

module count_tb;

  localparam int Lanes = 64;
  localparam int FrameBeats = 256;
  localparam int FrameLimit = 6000;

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

  // The lanes' difference flops are forced for the whole frame, output pass included. Real
  // decoding changes at most two bits in each component decode, so the upper bits of the
  // field are reached only this way.
  logic             forcing;
  logic             shuffling;
  logic [Lanes-1:0] forced;

  for (genvar k = 0; k < Lanes; k++) begin : g_force
    always @(forcing or forced) begin
      if (forcing) force dut.u_core.g_lane[k].u_lane.diff = forced[k];
      else release dut.u_core.g_lane[k].u_lane.diff;
    end
  end

  // the frame is all +0, which decodes to zeros
  int sent;
  bit sending;

  always @(posedge clk) begin
    if (llr_valid && llr_ready) sent <= sent + 1;
  end

  // decoded beats
  int          data_beats;
  int          nonzero_beats;
  int          status_beats;
  int          markers;
  int          head_count;
  logic [63:0] status_word;
  logic [63:0] marker_word;

  // the difference bits count in the cycle in which their data beat is at the head of the lanes
  always @(posedge clk) begin
    if (forcing && dut.u_core.out_token[cf_pkg::AGE_HEAD]) head_count += $countones(forced);
  end

  always @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      if (!dec_status) begin
        data_beats++;
        if (dec_data != '0) nonzero_beats++;
      end else if (dec_data[0]) begin
        markers++;
        marker_word = dec_data;
      end else begin
        status_beats++;
        status_word = dec_data;
      end
    end
  end

  int cycle;
  int stall_percent;
  int failed;
  int checked;

  always @(negedge clk) begin
    cycle++;
    llr_valid = rst_n && sending && sent < FrameBeats;
    llr_last = sent == FrameBeats - 1;
    dec_ready = $urandom_range(0, 99) >= stall_percent;
    if (shuffling) forced = {$urandom, $urandom};
  end

  task automatic start_frame(logic [Lanes-1:0] lanes);
    @(negedge clk);
    forced = lanes;
    forcing = 1'b1;
    sent = 0;
    sending = 1'b1;
    data_beats = 0;
    nonzero_beats = 0;
    head_count = 0;
  endtask

  task automatic wait_for(ref int count, input int target);
    int start;
    start = cycle;
    while (count < target && cycle - start < FrameLimit) @(negedge clk);
  endtask

  task automatic check(string name, int expected);
    logic [14:0] corrected;
    corrected = status_word[62:48];
    checked++;
    if (corrected != 15'(expected) || status_word[63] || data_beats != FrameBeats || nonzero_beats != 0) begin
      failed++;
      $display("count: %s: corrected %0d, expected %0d, bit 63 %0d, %0d data beats, %0d not zero",
               name, corrected, expected, status_word[63], data_beats, nonzero_beats);
    end else begin
      $display("count: %s: corrected %0d", name, corrected);
    end
  endtask

  task automatic frame(string name, logic [Lanes-1:0] lanes, int percent, bit shuffle);
    int statuses;
    statuses = status_beats;
    stall_percent = percent;
    start_frame(lanes);
    shuffling = shuffle;
    wait_for(status_beats, statuses + 1);
    forcing = 1'b0;
    shuffling = 1'b0;
    if (status_beats == statuses) begin
      failed++;
      $display("count: %s: no status beat", name);
    end else begin
      check(name, shuffle ? head_count : $countones(lanes) * FrameBeats);
    end
  endtask

  task automatic reset_block();
    int markers_seen;
    markers_seen = markers;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_for(markers, markers_seen + 1);
    checked++;
    if (markers == markers_seen || marker_word != 64'd1) begin
      failed++;
      $display("count: marker beat %h after the reset", marker_word);
    end
  endtask

  initial begin
    cycle = 0;
    failed = 0;
    checked = 0;
    sent = 0;
    sending = 1'b0;
    forcing = 1'b0;
    shuffling = 1'b0;
    forced = '0;
    stall_percent = 0;
    data_beats = 0;
    nonzero_beats = 0;
    status_beats = 0;
    markers = 0;
    head_count = 0;
    status_word = '0;
    marker_word = '0;
    rst_n = 1'b0;
    llr_valid = 1'b0;
    llr_data = '0;
    llr_cfg = 1'b0;
    llr_last = 1'b0;
    dec_ready = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_for(markers, 1);

    frame("no lane", '0, 0, 0);
    frame("lane 0", 64'd1, 0, 0);
    frame("33 lanes", {31'd0, {33{1'b1}}}, 30, 0);
    frame("every lane", '1, 0, 0);
    frame("every lane again", '1, 30, 0);
    frame("every other lane", {32{2'b10}}, 0, 0);
    frame("a new pattern every cycle", '0, 30, 1);

    // a frame cut off by a reset takes its count with it
    stall_percent = 0;
    start_frame('1);
    wait_for(data_beats, 100);
    reset_block();
    forcing = 1'b0;
    frame("lanes 7 and 63 after a reset", 64'h8000_0000_0000_0080, 0, 0);

    $display("count: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) $fatal(1, "count check failed");
    $finish;
  end

endmodule
