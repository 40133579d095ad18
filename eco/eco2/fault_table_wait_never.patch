# deliberate test bug: table_wait never rises, so a register access waits while H0 keeps reading the lane's tables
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
 
