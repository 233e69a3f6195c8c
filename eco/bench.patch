Testbench of ECO 1: the case folder from +cases_dir, the corrected-bit count in the status print,
long stalls in the back-pressure run, and a unit test of the count.
Applied by make to a copy of the release sources, with patch -p1.

diff -ruN a/tb/cacao_fec_tb.sv b/tb/cacao_fec_tb.sv
--- a/tb/cacao_fec_tb.sv
+++ b/tb/cacao_fec_tb.sv
@@ -9,6 +9,8 @@
   localparam int FrameCycleLimit = 1536;
   localparam int ResetLatency = 3;
   localparam int ReadySlack = 4;
+  localparam int StatusGap = 3;
+  localparam int GapReadyRun = 300;
   localparam int DrainCycles = 100;
   localparam int ProgressLimit = 8000;
   localparam int MaxErrors = 8;
@@ -20,6 +22,16 @@
   localparam int TriggerAfterInput = 2;
   localparam int TriggerOutputCount = 3;
 
+  // long stalls on the decoded stream
+  localparam int LongOff = 0;
+  localparam int LongStep = 1;
+  localparam int LongHold = 2;
+  localparam int LongRelease = 3;
+  localparam int StepFrom = 224;
+  localparam int StepGap = 16;
+  localparam int LongStallCycles = 2000;
+  localparam int ReleasePulses = 40;
+
   logic clk;
   logic rst_n;
   logic llr_valid;
@@ -65,6 +77,7 @@
   // run selection
   string test;
   string cases;
+  string cases_dir;
   int seed;
   real period_ns;
 
@@ -83,6 +96,7 @@
   int trigger_stall;
   int reset_cycles;
   int cycle_limit;
+  int long_stalls;
 
   // vectors of the current segment
   logic [195:0] input_beats [InputDepth];
@@ -122,6 +136,16 @@
   int ready_quiet;
   int status_cycles [64];
   int status_total;
+  int last_data_cycle;
+  int ready_run;
+  int gaps_checked;
+  int frame_beat;
+  int long_count;
+  int long_state;
+  int long_timer;
+  int long_next;
+  int long_pulses;
+  bit long_ready;
 
   function automatic int unsigned next_random();
     random_state ^= random_state << 13;
@@ -145,7 +169,7 @@
 
   task automatic load_segment(int number);
     string stem;
-    stem = $sformatf("tests/cases/bench/%s_%0d", cases, number);
+    stem = $sformatf("%s/%s_%0d", cases_dir, cases, number);
     for (int i = 0; i < InputDepth; i++) input_beats[i] = '1;
     for (int i = 0; i < ExpectedDepth; i++) expected_beats[i] = '1;
     $readmemh({stem, "_in.hex"}, input_beats);
@@ -182,6 +206,7 @@
     trigger_stall = 0;
     reset_cycles = 0;
     cycle_limit = 40000;
+    long_stalls = 0;
 
     case (test)
       "workload": measure = 1;
@@ -197,6 +222,7 @@
       "backpressure": begin
         sink_pattern = 1;
         sink_waits = 1;
+        long_stalls = 3;
       end
       "framing": begin
         source_gap_percent = 10;
@@ -242,10 +268,74 @@
 
   function automatic string describe(logic [64:0] beat);
     if (!beat[64]) return $sformatf("data %016h", beat[63:0]);
-    return $sformatf("status %016h (mark %0d default %0d iterations %0d dropped %0d rows %0d cols %0d frame %0d)",
-                     beat[63:0], beat[0], beat[1], beat[4:2], beat[15:8], beat[23:16], beat[31:24], beat[47:32]);
+    return {$sformatf("status %016h (mark %0d default %0d iterations %0d dropped %0d rows %0d cols %0d",
+                      beat[63:0], beat[0], beat[1], beat[4:2], beat[15:8], beat[23:16], beat[31:24]),
+            $sformatf(" frame %0d corrected %0d)", beat[47:32], beat[62:48])};
   endfunction
 
+  // The first stalls hand the FIFO back one entry at a time until llr_ready shows that the
+  // frame's last read has issued. That read then holds the last credit, so the status beat
+  // waits for a credit while the next frame decodes and waits behind it. The last stall
+  // starts on the frame's last data beat, with the status beat already queued.
+  task automatic long_stall();
+    if (long_state == LongOff && long_count < long_stalls && finished_frames == long_count && dec_valid === 1'b1) begin
+      if (long_count + 1 < long_stalls && frame_beat == StepFrom) begin
+        if (llr_ready !== 1'b0) fail("llr_ready is high before a stepped stall, so the release cannot be seen");
+        long_state = LongStep;
+        long_timer = -1;
+      end else if (long_count + 1 == long_stalls && frame_beat == FrameBeats - 1) begin
+        long_state = LongHold;
+        long_timer = -1;
+      end
+      if (long_state != LongOff)
+        $display("long stall %0d from cycle %0d on data beat %0d of frame %0d", long_count, cycle, frame_beat,
+                 finished_frames);
+    end
+    long_timer++;
+
+    case (long_state)
+      LongStep: begin
+        if (llr_ready === 1'b1) begin
+          long_state = LongHold;
+          long_timer = 0;
+        end else if (frame_beat == FrameBeats) begin
+          fail("the status beat came before llr_ready rose in a stepped stall");
+          long_state = LongHold;
+          long_timer = 0;
+        end
+      end
+      LongHold: begin
+        if (long_timer == LongStallCycles) begin
+          long_state = LongRelease;
+          long_timer = 0;
+          long_next = 0;
+          long_pulses = 0;
+        end
+      end
+      LongRelease: begin
+        if (long_pulses == ReleasePulses) begin
+          long_state = LongOff;
+          long_count++;
+        end
+      end
+      default: ;
+    endcase
+
+    // ready pulses 1, 2 and 3 cycles apart, each stall starting at another spacing
+    long_ready = 0;
+    case (long_state)
+      LongStep: long_ready = long_timer % StepGap == 0;
+      LongRelease: begin
+        long_ready = long_timer == long_next;
+        if (long_ready) begin
+          long_pulses++;
+          long_next += 1 + (long_count + long_pulses - 1) % 3;
+        end
+      end
+      default: ;
+    endcase
+  endtask
+
   function automatic bit in_reset(int index);
     return index >= low_edge + ResetLatency + 1 && index <= high_edge + ResetLatency;
   endfunction
@@ -274,6 +364,7 @@
       frame_beats = 0;
       accepted_frames = 0;
       finished_frames = 0;
+      frame_beat = 0;
       sink_hold = 0;
       source_gap = 0;
     end
@@ -304,10 +395,13 @@
 
     // decoded sink
     if (cycle == low_edge + ResetLatency + 3) cut_stall = 0;
+    long_stall();
     if (cut_stall) begin
       dec_ready = 0;
     end else if (in_reset(cycle) || cycle == high_edge + ResetLatency + 1) begin
       dec_ready = 1;
+    end else if (long_state != LongOff) begin
+      dec_ready = long_ready;
     end else if (sink_waits && dec_valid !== 1'b1) begin
       // the sink waits for dec_valid, which the valid/ready rules allow, so a
       // block that waits for dec_ready before it offers a beat stalls here
@@ -395,6 +489,18 @@
 
     // decoded transfer at the coming edge
     dec_transfer = dec_valid === 1'b1 && dec_ready;
+    ready_run = dec_ready ? ready_run + 1 : 0;
+    if (dec_transfer && dec_status !== 1'b1) last_data_cycle = cycle;
+
+    // With the sink ready since before the frame's first data beat, the output FIFO holds no
+    // backlog, and the status beat follows the frame's last data beat by StatusGap cycles: the two
+    // that the corrected-bit count takes and one more.
+    if (dec_transfer && dec_status === 1'b1 && dec_data[0] !== 1'b1 && ready_run > GapReadyRun) begin
+      gaps_checked++;
+      if (cycle - last_data_cycle != StatusGap)
+        fail($sformatf("status beat %0d cycles after the last data beat, expected %0d", cycle - last_data_cycle,
+                       StatusGap));
+    end
     if (dec_transfer) begin
       if (expected_index >= expected_count) begin
         fail($sformatf("unexpected beat %0d: %s", expected_index, describe(seen)));
@@ -403,6 +509,7 @@
         if (seen !== expected)
           fail($sformatf("beat %0d: expected %s, seen %s", expected_index, describe(expected), describe(seen)));
       end
+      frame_beat = dec_status === 1'b1 ? 0 : frame_beat + 1;
       if (dec_status === 1'b1 && dec_data[0] !== 1'b1) begin
         finished_frames++;
         ready_quiet = 0;
@@ -475,6 +582,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("cases=%s", cases)) cases = test;
+    if (!$value$plusargs("cases_dir=%s", cases_dir)) cases_dir = "tests/cases/bench";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888888;
     random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
@@ -510,6 +618,14 @@
     finished_frames = 0;
     ready_quiet = 0;
     status_total = 0;
+    last_data_cycle = 0;
+    ready_run = 0;
+    gaps_checked = 0;
+    frame_beat = 0;
+    long_count = 0;
+    long_state = LongOff;
+    long_timer = 0;
+    long_ready = 0;
     for (int i = 0; i < 4; i++) tx_history[i] = '0;
     load_segment(0);
     $display("test %s, cases %s, seed %0d, period %f ns", test, cases, seed, period_ns);
@@ -524,7 +640,7 @@
 
     if (measure) report_throughput();
     if (errors == 0) begin
-      $display("%0d cycles, %0d frames", cycle, status_total);
+      $display("%0d cycles, %0d frames, %0d status gaps checked", cycle, status_total, gaps_checked);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL %s: %0d errors", test, errors);
diff -ruN a/tests/unit/count_tb.sv b/tests/unit/count_tb.sv
--- a/tests/unit/count_tb.sv
+++ b/tests/unit/count_tb.sv
@@ -0,0 +1,224 @@
+`timescale 1ns / 1ps
+
+module count_tb;
+
+  localparam int Lanes = 64;
+  localparam int FrameBeats = 256;
+  localparam int FrameLimit = 6000;
+
+  logic         clk;
+  logic         rst_n;
+  logic         llr_valid;
+  logic         llr_ready;
+  logic [191:0] llr_data;
+  logic         llr_cfg;
+  logic         llr_last;
+  logic         dec_valid;
+  logic         dec_ready;
+  logic [63:0]  dec_data;
+  logic         dec_status;
+  logic         dec_last;
+  logic         tx_out_valid;
+  logic [255:0] tx_out_data;
+  logic [15:0]  scan_out;
+
+  cacao_fec dut (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .llr_valid    (llr_valid),
+    .llr_ready    (llr_ready),
+    .llr_data     (llr_data),
+    .llr_cfg      (llr_cfg),
+    .llr_last     (llr_last),
+    .dec_valid    (dec_valid),
+    .dec_ready    (dec_ready),
+    .dec_data     (dec_data),
+    .dec_status   (dec_status),
+    .dec_last     (dec_last),
+    .tx_in_valid  (1'b0),
+    .tx_in_data   ('0),
+    .tx_out_valid (tx_out_valid),
+    .tx_out_data  (tx_out_data),
+    .scan_en      (1'b0),
+    .scan_in      ('0),
+    .scan_out     (scan_out)
+  );
+
+  initial clk = 1'b0;
+  always #0.5 clk = ~clk;
+
+  // The lanes' difference flops are forced for the whole frame, output pass included. Real
+  // decoding changes at most two bits in each component decode, so the upper bits of the
+  // field are reached only this way.
+  logic             forcing;
+  logic             shuffling;
+  logic [Lanes-1:0] forced;
+
+  for (genvar k = 0; k < Lanes; k++) begin : g_force
+    always @(forcing or forced) begin
+      if (forcing) force dut.u_core.g_lane[k].u_lane.diff = forced[k];
+      else release dut.u_core.g_lane[k].u_lane.diff;
+    end
+  end
+
+  // the frame is all +0, which decodes to zeros
+  int sent;
+  bit sending;
+
+  always @(posedge clk) begin
+    if (llr_valid && llr_ready) sent <= sent + 1;
+  end
+
+  // decoded beats
+  int          data_beats;
+  int          nonzero_beats;
+  int          status_beats;
+  int          markers;
+  int          head_count;
+  logic [63:0] status_word;
+  logic [63:0] marker_word;
+
+  // the difference bits count in the cycle in which their data beat is at the head of the lanes
+  always @(posedge clk) begin
+    if (forcing && dut.u_core.out_token[cf_pkg::AGE_HEAD]) head_count += $countones(forced);
+  end
+
+  always @(posedge clk) begin
+    if (dec_valid && dec_ready) begin
+      if (!dec_status) begin
+        data_beats++;
+        if (dec_data != '0) nonzero_beats++;
+      end else if (dec_data[0]) begin
+        markers++;
+        marker_word = dec_data;
+      end else begin
+        status_beats++;
+        status_word = dec_data;
+      end
+    end
+  end
+
+  int cycle;
+  int stall_percent;
+  int failed;
+  int checked;
+
+  always @(negedge clk) begin
+    cycle++;
+    llr_valid = rst_n && sending && sent < FrameBeats;
+    llr_last = sent == FrameBeats - 1;
+    dec_ready = $urandom_range(0, 99) >= stall_percent;
+    if (shuffling) forced = {$urandom, $urandom};
+  end
+
+  task automatic start_frame(logic [Lanes-1:0] lanes);
+    @(negedge clk);
+    forced = lanes;
+    forcing = 1'b1;
+    sent = 0;
+    sending = 1'b1;
+    data_beats = 0;
+    nonzero_beats = 0;
+    head_count = 0;
+  endtask
+
+  task automatic wait_for(ref int count, input int target);
+    int start;
+    start = cycle;
+    while (count < target && cycle - start < FrameLimit) @(negedge clk);
+  endtask
+
+  task automatic check(string name, int expected);
+    logic [14:0] corrected;
+    corrected = status_word[62:48];
+    checked++;
+    if (corrected != 15'(expected) || status_word[63] || data_beats != FrameBeats || nonzero_beats != 0) begin
+      failed++;
+      $display("count: %s: corrected %0d, expected %0d, bit 63 %0d, %0d data beats, %0d not zero",
+               name, corrected, expected, status_word[63], data_beats, nonzero_beats);
+    end else begin
+      $display("count: %s: corrected %0d", name, corrected);
+    end
+  endtask
+
+  task automatic frame(string name, logic [Lanes-1:0] lanes, int percent, bit shuffle);
+    int statuses;
+    statuses = status_beats;
+    stall_percent = percent;
+    start_frame(lanes);
+    shuffling = shuffle;
+    wait_for(status_beats, statuses + 1);
+    forcing = 1'b0;
+    shuffling = 1'b0;
+    if (status_beats == statuses) begin
+      failed++;
+      $display("count: %s: no status beat", name);
+    end else begin
+      check(name, shuffle ? head_count : $countones(lanes) * FrameBeats);
+    end
+  endtask
+
+  task automatic reset_block();
+    int markers_seen;
+    markers_seen = markers;
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    wait_for(markers, markers_seen + 1);
+    checked++;
+    if (markers == markers_seen || marker_word != 64'd1) begin
+      failed++;
+      $display("count: marker beat %h after the reset", marker_word);
+    end
+  endtask
+
+  initial begin
+    cycle = 0;
+    failed = 0;
+    checked = 0;
+    sent = 0;
+    sending = 1'b0;
+    forcing = 1'b0;
+    shuffling = 1'b0;
+    forced = '0;
+    stall_percent = 0;
+    data_beats = 0;
+    nonzero_beats = 0;
+    status_beats = 0;
+    markers = 0;
+    head_count = 0;
+    status_word = '0;
+    marker_word = '0;
+    rst_n = 1'b0;
+    llr_valid = 1'b0;
+    llr_data = '0;
+    llr_cfg = 1'b0;
+    llr_last = 1'b0;
+    dec_ready = 1'b0;
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+    wait_for(markers, 1);
+
+    frame("no lane", '0, 0, 0);
+    frame("lane 0", 64'd1, 0, 0);
+    frame("33 lanes", {31'd0, {33{1'b1}}}, 30, 0);
+    frame("every lane", '1, 0, 0);
+    frame("every lane again", '1, 30, 0);
+    frame("every other lane", {32{2'b10}}, 0, 0);
+    frame("a new pattern every cycle", '0, 30, 1);
+
+    // a frame cut off by a reset takes its count with it
+    stall_percent = 0;
+    start_frame('1);
+    wait_for(data_beats, 100);
+    reset_block();
+    forcing = 1'b0;
+    frame("lanes 7 and 63 after a reset", 64'h8000_0000_0000_0080, 0, 0);
+
+    $display("count: %0d passed, %0d failed", checked - failed, failed);
+    if (failed != 0) $fatal(1, "count check failed");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/unit/run.sh b/tests/unit/run.sh
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -32,7 +32,7 @@
     if ! "$out/$name/${name}_tb" "$@" > "$out/$name/$log.log" 2>&1; then
         status=1
     fi
-    grep -E '^(solver|lane|engine|mismatch|beat|extra)' "$out/$name/$log.log" || true
+    grep -E '^(solver|lane|engine|count|mismatch|beat|extra)' "$out/$name/$log.log" || true
 }
 
 if build solver "$rtl/cf_pkg.sv" "$rtl/cf_bch_solver.sv"; then
@@ -50,7 +50,8 @@
 files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
 sources=""
 for file in $files; do
-    sources="$sources $root/$file"
+    # a patched copy's design.json counts its paths from the project root
+    sources="$sources $root/rtl/${file##*rtl/}"
 done
 
 # shellcheck disable=SC2086
@@ -64,4 +65,10 @@
     done
 fi
 
+# shellcheck disable=SC2086
+if build count $sources "$root/tb/sram/fakeram_256x128.sv" "$root/tb/sram/fakeram_256x64.sv" \
+        "$unit/ICGx1_ASAP7_75t_R.sv"; then
+    run count run
+fi
+
 exit $status
