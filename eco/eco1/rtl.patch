diff -ruN a/rtl/pau_cfg_port.sv b/rtl/pau_cfg_port.sv
--- a/rtl/pau_cfg_port.sv
+++ b/rtl/pau_cfg_port.sv
@@ -99,7 +99,7 @@
     if (port_addr[15:9] == 7'b0010_000) begin
       core_target = 1'b1;
     end
-    if (port_addr[15:1] == 15'h0080) begin
+    if (port_addr[15:1] == 15'h0080 || port_addr == 16'h0102) begin
       ts_target = 1'b1;
     end
   end
diff -ruN a/rtl/pau_ts_ctrl.sv b/rtl/pau_ts_ctrl.sv
--- a/rtl/pau_ts_ctrl.sv
+++ b/rtl/pau_ts_ctrl.sv
@@ -1,7 +1,9 @@
 // Sensor controller: register handshake, conversion timing, code capture and the alarm port.
 // A conversion is started by a one-cycle start pulse every TS_INTERVAL cycles unless one is still
-// running, and the code is captured in the cycle that done is high. Register accesses arrive as a
-// four-phase request with the command held by the register port, and are performed in one cycle.
+// running, and the code is captured in the cycle that done is high. The alarm pin carries the
+// sensor's own alarm or, once enabled, a captured code at or above the programmed threshold.
+// Register accesses arrive as a four-phase request with the command held by the register port,
+// and are performed in one cycle.
 module pau_ts_ctrl (
   input  logic        clk,
   input  logic        rst_n,
@@ -26,11 +28,13 @@
 
   localparam logic [15:0] INTERVAL_ADDRESS = 16'h0100;
   localparam logic [15:0] CODE_ADDRESS = 16'h0101;
+  localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0102;
 
   logic request;
   logic access;
   logic interval_write;
-  logic [17:0] read_value;
+  logic threshold_write;
+  logic [18:0] read_value;
 
   logic [15:0] interval;
   logic [15:0] interval_count;
@@ -40,6 +44,10 @@
   logic [11:0] code;
   logic captured;
 
+  logic [11:0] threshold;
+  logic threshold_enable;
+  logic threshold_alarm;
+
   // Request synchroniser
   pau_sync u_req_sync (
     .clk(clk),
@@ -50,24 +58,27 @@
   // Register access
   assign access = request && !ts_ack;
   assign interval_write = access && cmd_write && cmd_addr == INTERVAL_ADDRESS;
+  assign threshold_write = access && cmd_write && cmd_addr == THRESHOLD_ADDRESS;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ts_ack <= 1'b0;
-      read_value <= 18'd0;
+      read_value <= 19'd0;
     end else if (access) begin
       ts_ack <= 1'b1;
       if (cmd_addr == CODE_ADDRESS) begin
-        read_value <= {ts_alarm, captured, 4'd0, code};
+        read_value <= {threshold_alarm, ts_alarm, captured, 4'd0, code};
+      end else if (cmd_addr == THRESHOLD_ADDRESS) begin
+        read_value <= {2'd0, threshold_enable, 4'd0, threshold};
       end else begin
-        read_value <= {2'd0, interval};
+        read_value <= {3'd0, interval};
       end
     end else if (!request) begin
       ts_ack <= 1'b0;
     end
   end
 
-  assign ts_rdata = {14'd0, read_value};
+  assign ts_rdata = {13'd0, read_value};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -112,12 +123,26 @@
     end
   end
 
+  // Threshold alarm
+  // The code is taken to rise with temperature, so the alarm holds from the threshold up.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      threshold <= 12'd0;
+      threshold_enable <= 1'b0;
+    end else if (threshold_write) begin
+      threshold <= cmd_wdata[11:0];
+      threshold_enable <= cmd_wdata[16];
+    end
+  end
+
+  assign threshold_alarm = threshold_enable && captured && code >= threshold;
+
   // Alarm port register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ts_alarm <= 1'b0;
     end else begin
-      ts_alarm <= sensor_alarm;
+      ts_alarm <= sensor_alarm || threshold_alarm;
     end
   end
 
