--- a/rtl/rvc_evict.sv
+++ b/rtl/rvc_evict.sv
@@ -340,6 +340,7 @@
   logic [1:0] stage_have;
   logic [1:0] stage_reading;
   logic stage_start;
+  logic stage_first;
   logic stage_need;
   logic stage_beat;
   logic stage_read;
@@ -359,7 +360,14 @@
 
   assign stage_start = head_pending & ~head_doomed & link_up & ~stage_started & ~pop;
   assign stage_beat = stage_have[0] | stage_reading[0];
-  assign stage_need = stage_started & ~(stage_have[stage_beat] | stage_reading[stage_beat]);
+
+  // Read the first beat in the start cycle. Beat writes go ahead of staging
+  // reads, and with the read a cycle later the next line's writes could fall
+  // on both reads of every install, which then held each install at seven
+  // cycles. A start cycle never pops, so pop is left out to keep inst_ready
+  // off the buffer's address.
+  assign stage_first = head_pending & ~head_doomed & link_up & ~stage_started;
+  assign stage_need = (stage_started | stage_first) & ~(stage_have[stage_beat] | stage_reading[stage_beat]);
 
   // Drop a taken line, or any line while the link is down or accepted
   // while it was down. A dropped pending line stays readable until the
@@ -709,6 +716,9 @@
     if (state_rst_n && stage_started) begin
       assert (head_matched == |(head_onehot & match2));
     end
+    if (state_rst_n && stage_first) begin
+      assert (!pop);
+    end
   end
 
 endmodule
