--- a/rtl/rvc_lookup.sv
+++ b/rtl/rvc_lookup.sv
@@ -444,9 +444,14 @@
   // for in a cycle, because each gives a single idle cycle.
   logic [UPDATES-1:0] steal_wanted;
 
+  // An update that holds its row also takes a slot for its write when the next
+  // commit enters. A row that came without a slot restarts the wait for an idle
+  // cycle, and the update would otherwise still hold its entry when the install
+  // after that commits, five cycles later.
   always_comb begin
     for (int k = 0; k < UPDATES; k++) begin
-      steal_wanted[k] = update_valid[k] & ((~update_forced[k] & (update_age[k] == 3'(STEAL_WAIT))) | update_write_due[k][1]);
+      steal_wanted[k] = update_valid[k] & ((~update_forced[k] & (update_age[k] == 3'(STEAL_WAIT))) | update_write_due[k][1]
+                                           | (~update_forced[k] & update_have_row[k] & commit_valid));
     end
   end
 
