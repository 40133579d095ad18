# deliberate test bug: a register access that H0 keeps out of a lane's tables never raises table_wait, so it waits as long as H0 reads
--- a/build/eco2/src/rtl/pau_lane_tables.sv
+++ b/build/eco2/src/rtl/pau_lane_tables.sv
@@ -90,7 +90,7 @@
     end else begin
       access_pending <= access;
       table_ack <= access_pending;
-      table_wait <= table_req && !access_pending && !table_ack && !access;
+      table_wait <= 1'b0;
     end
   end
 
