The current RTL without the corrected-bit count of ECO 1, so that the count can be found again as
the change from this copy to the sources. Applied by make to a copy of the RTL, with patch -p1.

diff -ruN a/rtl/cf_decode_core.sv b/rtl/cf_decode_core.sv
--- a/rtl/cf_decode_core.sv
+++ b/rtl/cf_decode_core.sv
@@ -67,7 +67,6 @@
   logic        write_copy;
   logic [3:0]  credits;
   logic        status_pending;
-  logic [2:1]  status_wait;
   logic [63:0] status_word;
   logic [7:0]  rows_ok;
   logic [7:0]  cols_ok;
@@ -159,17 +158,14 @@
     end
   end
 
-  // credits and status beat, which waits two cycles so that the corrected-bit count
-  // includes the last data beat
+  // credits and status beat
   always_ff @(posedge clk) begin
     if (!rst_int_n) begin
       credits <= 4'(OUT_DEPTH);
-      status_wait <= '0;
       status_pending <= 1'b0;
     end else begin
       credits <= credits - 4'(out_fire || status_fire) + 4'(out_credit);
-      status_wait <= {status_wait[1], last_out};
-      if (status_wait[2]) begin
+      if (last_out) begin
         status_pending <= 1'b1;
       end else if (status_fire) begin
         status_pending <= 1'b0;
@@ -407,7 +403,6 @@
 
   // lanes and their chains
   logic [LANES-1:0]                    hard_bits;
-  logic [LANES-1:0]                    changed_bits;
   logic [LANES-1:0][SYNDROME_BITS-1:0] chain_syndrome;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [LANES-1:0][ENTRY_BITS-1:0]    chain_entry;
@@ -457,7 +452,6 @@
       .entry_in        (entry_in),
       .entry_out       (chain_entry[k]),
       .hard_bit        (hard_bits[k]),
-      .changed_bit     (changed_bits[k]),
       .accumulator_new (accumulator_new)
     );
 
@@ -584,46 +578,6 @@
     end
   end
 
-  // corrected-bit count, by lane group and then over the beat
-  logic [GROUPS-1:0][3:0] group_count;
-  logic [6:0]             groups_total;
-  logic [6:0]             beat_count;
-  logic [2:1]             count_token;
-  logic [14:0]            corrected;
-
-  function automatic logic [3:0] ones(input logic [GROUP_LANES-1:0] bits);
-    logic [3:0] total;
-    total = '0;
-    for (int lane = 0; lane < GROUP_LANES; lane++) begin
-      total = total + 4'(bits[lane]);
-    end
-    return total;
-  endfunction
-
-  always_comb begin
-    groups_total = '0;
-    for (int group = 0; group < GROUPS; group++) begin
-      groups_total = groups_total + 7'(group_count[group]);
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    for (int group = 0; group < GROUPS; group++) begin
-      group_count[group] <= ones(changed_bits[group * GROUP_LANES +: GROUP_LANES]);
-    end
-    beat_count <= groups_total;
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_int_n) begin
-      count_token <= '0;
-      corrected <= '0;
-    end else begin
-      count_token <= {count_token[1], out_token[AGE_HEAD]};
-      corrected <= (status_token[AGE_HEAD] ? 15'd0 : corrected) + (count_token[2] ? 15'(beat_count) : 15'd0);
-    end
-  end
-
   // output beats
   always_ff @(posedge clk) begin
     if (!rst_int_n) begin
@@ -636,15 +590,13 @@
   end
 
   always_ff @(posedge clk) begin
-    out_data <= status_token[AGE_HEAD] ? {1'b0, corrected, status_word[47:0]} : hard_bits;
+    out_data <= status_token[AGE_HEAD] ? status_word : hard_bits;
   end
 
-  // the status beat never meets a data beat or a count at the head, and no read issues while it waits
+  // the status beat never meets a data beat at the head
   always_ff @(posedge clk) begin
     if (rst_int_n === 1'b1) begin
       assert (!(status_token[AGE_HEAD] === 1'b1 && out_token[AGE_HEAD] === 1'b1));
-      assert (!(status_token[AGE_HEAD] === 1'b1 && count_token[2] === 1'b1));
-      assert (!(out_fire === 1'b1 && status_wait !== 2'b00));
     end
   end
 
diff -ruN a/rtl/cf_lane.sv b/rtl/cf_lane.sv
--- a/rtl/cf_lane.sv
+++ b/rtl/cf_lane.sv
@@ -40,7 +40,6 @@
   output logic [ENTRY_BITS-1:0]    entry_out,
 
   output logic                     hard_bit,
-  output logic                     changed_bit,
   output logic [2:0]               accumulator_new
 );
 
@@ -123,15 +122,6 @@
 
   assign hard_bit = delay_x[0];
 
-  // output bit against the channel decision, for the corrected-bit count
-  logic diff;
-
-  always_ff @(posedge delay_clk) begin
-    diff <= output_bit ^ l1_sign;
-  end
-
-  assign changed_bit = diff;
-
   // row vote
   logic [6:0] column;
   logic       row_flip;
