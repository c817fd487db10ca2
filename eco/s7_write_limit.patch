--- a/rtl/rvc_lookup.sv
+++ b/rtl/rvc_lookup.sv
@@ -40,6 +40,12 @@
   // Cycles that an update waits for an idle bank cycle before it takes a probe slot
   localparam int STEAL_WAIT = 3;
 
+  // Cycles after its entry at which an update that holds its row takes a probe
+  // slot for the write. A row that comes without a slot restarts the wait for an
+  // idle cycle, and this bound still frees the entry in time for the install
+  // after next, five cycles on.
+  localparam int WRITE_LIMIT = 5;
+
   // Local reset copy, one cycle behind rst_n
   logic state_rst_n;
 
@@ -141,6 +147,7 @@
   logic [PTAG_W-1:0] update_ptag [UPDATES];
   logic [ROW_BITS-1:0] update_row [UPDATES];
   logic [2:0] update_age [UPDATES];
+  logic [2:0] update_life [UPDATES];
   logic [1:0] update_bank [UPDATES];
 
   logic [UPDATES-1:0] slot_steal_entry;
@@ -367,6 +374,7 @@
         update_forced[k] <= 1'b0;
         update_write_due[k] <= '0;
         update_age[k] <= '0;
+        update_life[k] <= '0;
       end else if (commit_valid && commit_slot == 1'(k) && !update_valid[k]) begin
         update_valid[k] <= 1'b1;
         update_have_row[k] <= 1'b0;
@@ -374,7 +382,11 @@
         update_forced[k] <= 1'b0;
         update_write_due[k] <= '0;
         update_age[k] <= '0;
+        update_life[k] <= '0;
       end else if (update_valid[k]) begin
+        if (update_life[k] != 3'(WRITE_LIMIT)) begin
+          update_life[k] <= update_life[k] + 3'd1;
+        end
         if (op_valid && op_entry == 1'(k) && op_write) begin
           update_valid[k] <= 1'b0;
         end
@@ -446,7 +458,8 @@
 
   always_comb begin
     for (int k = 0; k < UPDATES; k++) begin
-      steal_wanted[k] = update_valid[k] & ((~update_forced[k] & (update_age[k] == 3'(STEAL_WAIT))) | update_write_due[k][1]);
+      steal_wanted[k] = update_valid[k] & ((~update_forced[k] & (update_age[k] == 3'(STEAL_WAIT))) | update_write_due[k][1]
+                                           | (~update_forced[k] & update_have_row[k] & (update_life[k] == 3'(WRITE_LIMIT))));
     end
   end
 
