diff -ruN a/rtl/pau_ts_ctrl.sv b/rtl/pau_ts_ctrl.sv
--- a/rtl/pau_ts_ctrl.sv
+++ b/rtl/pau_ts_ctrl.sv
@@ -1,7 +1,8 @@
 // Sensor controller: register handshake, conversion timing, code capture and the alarm port.
 // A conversion is started by a one-cycle start pulse every TS_INTERVAL cycles unless one is still
 // running, and the code is captured in the cycle that done is high. The alarm pin carries the
-// sensor's own alarm or, once enabled, a captured code at or above the programmed threshold.
+// sensor's own alarm or, once enabled, a captured code at or above the programmed threshold, and
+// the sensor's alarm is also registered alone for software to read.
 // Register accesses arrive as a four-phase request with the command held by the register port,
 // and are performed in one cycle.
 module pau_ts_ctrl (
@@ -34,7 +35,7 @@
   logic access;
   logic interval_write;
   logic threshold_write;
-  logic [18:0] read_value;
+  logic [19:0] read_value;
 
   logic [15:0] interval;
   logic [15:0] interval_count;
@@ -48,6 +49,8 @@
   logic threshold_enable;
   logic threshold_alarm;
 
+  logic sensor_alarm_registered;
+
   // Request synchroniser
   pau_sync u_req_sync (
     .clk(clk),
@@ -63,22 +66,22 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ts_ack <= 1'b0;
-      read_value <= 19'd0;
+      read_value <= 20'd0;
     end else if (access) begin
       ts_ack <= 1'b1;
       if (cmd_addr == CODE_ADDRESS) begin
-        read_value <= {threshold_alarm, ts_alarm, captured, 4'd0, code};
+        read_value <= {sensor_alarm_registered, threshold_alarm, ts_alarm, captured, 4'd0, code};
       end else if (cmd_addr == THRESHOLD_ADDRESS) begin
-        read_value <= {2'd0, threshold_enable, 4'd0, threshold};
+        read_value <= {3'd0, threshold_enable, 4'd0, threshold};
       end else begin
-        read_value <= {3'd0, interval};
+        read_value <= {4'd0, interval};
       end
     end else if (!request) begin
       ts_ack <= 1'b0;
     end
   end
 
-  assign ts_rdata = {13'd0, read_value};
+  assign ts_rdata = {12'd0, read_value};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -146,4 +149,13 @@
     end
   end
 
+  // Sensor alarm alone, for TS_CODE bit 19
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sensor_alarm_registered <= 1'b0;
+    end else begin
+      sensor_alarm_registered <= sensor_alarm;
+    end
+  end
+
 endmodule
