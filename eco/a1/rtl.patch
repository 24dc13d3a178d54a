--- a/rtl/hje_shuffle_arbiter.sv
+++ b/rtl/hje_shuffle_arbiter.sv
@@ -30,15 +30,17 @@
   logic [7:0]      flush_select;    // one-hot flush_dest
 
   // CREDIT TEST
-  // One test per destination feeds both requests below, so that a change of
-  // the grant rule touches only these signals and the two AND terms.
+  // A full batch leaves the destination's last credit to its end-of-stream
+  // batch, so that the flush never waits for a full batch's credit to return.
   logic [7:0] credit_ok;
+  logic [7:0] two_credits;
   logic [7:0] full_request;
   logic [7:0] eos_request;
 
   for (genvar d = 0; d < 8; d++) begin : g_request
     assign credit_ok[d] = credits[d] != 3'd0;
-    assign full_request[d] = batch_ready[d] && credit_ok[d];
+    assign two_credits[d] = credits[d] > 3'd1;
+    assign full_request[d] = batch_ready[d] && two_credits[d];
     assign eos_request[d] = flush_select[d] && !batch_ready[d] && credit_ok[d];
   end
 
--- a/rtl/hje_slice.sv
+++ b/rtl/hje_slice.sv
@@ -353,6 +353,19 @@
     end
   end
 
+  // DROPPED BUILD FLAG
+  // Set by the first build that finds both slots and the stash entry full,
+  // and cleared with the counters.
+  logic build_dropped;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      build_dropped <= 1'b0;
+    end else if (w_drop) begin
+      build_dropped <= 1'b1;
+    end
+  end
+
   // STATUS
   logic [2:0]  status_select;
   logic [31:0] status_next;
@@ -363,7 +376,7 @@
 
   always_comb begin
     case (status_select)
-      3'd0: status_next = {30'd0, idle, 1'b0};
+      3'd0: status_next = {30'd0, idle, build_dropped};
       3'd1: status_next = build_count;
       3'd2: status_next = probe_count;
       3'd3: status_next = match_count;
