# deliberate test bug: both register table mends removed, so a DECODER write that a register-port reset abandons can be cut short in a lane that H0 keeps busy (the held write alone cannot be cut short at the ports while the wait is bounded)
--- a/build/eco2/src/rtl/pau_lane_tables.sv
+++ b/build/eco2/src/rtl/pau_lane_tables.sv
@@ -90,7 +90,7 @@
     end else begin
       access_pending <= access;
       table_ack <= access_pending;
-      table_wait <= table_req && !access_pending && !table_ack && !table_wait;
+      table_wait <= 1'b0;
     end
   end
 
--- a/build/eco2/src/rtl/pau_core_regs.sv
+++ b/build/eco2/src/rtl/pau_core_regs.sv
@@ -128,7 +128,7 @@
   // A DECODER write in the lanes is held as if its request were still up. If the request has fallen,
   // its acknowledge then rises for one cycle and falls, which the register port, being idle or in
   // reset, does not take. The flag is 1 exactly while the state is TABLE for a DECODER write.
-  assign request_held = request || decoder_write_held;
+  assign request_held = request;
 
   // Local copy of the held command
   always_ff @(posedge clk) begin
