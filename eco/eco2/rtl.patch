diff -ruN a/rtl/pau_core_regs.sv b/rtl/pau_core_regs.sv
--- a/rtl/pau_core_regs.sv
+++ b/rtl/pau_core_regs.sv
@@ -2,7 +2,8 @@
 // The synchronised request is served once the table sweep after core reset has ended. The held
 // command is copied locally, decoded in a cycle of its own, performed, and answered with a level
 // acknowledge that falls after the request falls. A table access that is still waiting for its
-// lanes when the request falls is cancelled.
+// lanes when the request falls is cancelled, except a DECODER write, which goes on until every
+// lane's copy has it, so a register-port reset leaves the copies equal.
 module pau_core_regs
   import pau_pkg::*;
 (
@@ -58,6 +59,8 @@
 
   state_t state;
   logic request;
+  logic request_held;
+  logic decoder_write_held;
   logic ready;
 
   logic access_write;
@@ -122,9 +125,14 @@
     end
   end
 
+  // A DECODER write in the lanes is held as if its request were still up. If the request has fallen,
+  // its acknowledge then rises for one cycle and falls, which the register port, being idle or in
+  // reset, does not take. The flag is 1 exactly while the state is TABLE for a DECODER write.
+  assign request_held = request || decoder_write_held;
+
   // Local copy of the held command
   always_ff @(posedge clk) begin
-    if (state == IDLE && request && ready) begin
+    if (state == IDLE && request_held && ready) begin
       access_write <= cmd_write;
       access_addr <= cmd_addr;
       access_wdata <= cmd_wdata;
@@ -213,19 +221,20 @@
       table_addr <= '0;
       table_wdata <= 64'd0;
       high_word <= 1'b0;
+      decoder_write_held <= 1'b0;
       for (int lane = 0; lane < LANES; lane++) begin
         pending[lane] <= 1'b0;
       end
     end else begin
       case (state)
         IDLE: begin
-          if (request && ready) begin
+          if (request_held && ready) begin
             state <= DECODE;
           end
         end
 
         DECODE: begin
-          if (!request) begin
+          if (!request_held) begin
             state <= IDLE;
           end else begin
             state <= EXECUTE;
@@ -233,7 +242,7 @@
         end
 
         EXECUTE: begin
-          if (!request) begin
+          if (!request_held) begin
             state <= IDLE;
           end else if (permission_access) begin
             table_write <= access_write;
@@ -257,6 +266,7 @@
             table_addr <= LOCAL_BITS'(access_addr[8:1]);
             table_wdata <= {access_wdata, decoder_low};
             high_word <= access_addr[0];
+            decoder_write_held <= access_write;
             if (access_write) begin
               for (int lane = 0; lane < LANES; lane++) begin
                 pending[lane] <= 1'b1;
@@ -277,7 +287,7 @@
         end
 
         TABLE: begin
-          if (!request) begin
+          if (!request_held) begin
             for (int lane = 0; lane < LANES; lane++) begin
               pending[lane] <= 1'b0;
             end
@@ -293,13 +303,14 @@
             end
             if (!any_pending) begin
               core_ack <= 1'b1;
+              decoder_write_held <= 1'b0;
               state <= ACKNOWLEDGE;
             end
           end
         end
 
         default: begin
-          if (!request) begin
+          if (!request_held) begin
             core_ack <= 1'b0;
             state <= IDLE;
           end
diff -ruN a/rtl/pau_lane.sv b/rtl/pau_lane.sv
--- a/rtl/pau_lane.sv
+++ b/rtl/pau_lane.sv
@@ -69,6 +69,7 @@
   logic [SET_BITS-1:0]       sweep_set;
 
   logic                      header_read;
+  logic                      table_wait;
   logic [SET_BITS-1:0]       read_set;
   logic [LOCAL_BITS-1:0]     read_index;
   logic [7:0]                read_segment;
@@ -164,6 +165,7 @@
     .head_carry       (head_carry),
     .head_pop         (head_pop),
     .response_read    (|response_read),
+    .table_wait       (table_wait),
     .header_read      (header_read),
     .read_set         (read_set),
     .read_index       (read_index),
@@ -283,7 +285,8 @@
     .table_addr      (table_addr),
     .table_wdata     (table_wdata),
     .table_ack       (table_ack),
-    .table_rdata     (table_rdata)
+    .table_rdata     (table_rdata),
+    .table_wait      (table_wait)
   );
 
   // Memory responses
diff -ruN a/rtl/pau_lane_lookup.sv b/rtl/pau_lane_lookup.sv
--- a/rtl/pau_lane_lookup.sv
+++ b/rtl/pau_lane_lookup.sv
@@ -2,7 +2,8 @@
 // decides duplicate, access error or insert on the words read at the previous edge
 // plus the bypass, and H2 writes the tag entry and order state and hands the request
 // to the line engine or a status completion out. H1 stays and reads again while it
-// cannot move, and the response path has the tag read ports first. Whether H0 reads
+// cannot move, and the response path has the tag read ports first. In the cycle after a register
+// access to the tables arrives, H0 reads nothing, so the access waits one cycle at most. Whether H0 reads
 // for H1 or for the queue head is decided a cycle ahead and held in a register.
 module pau_lane_lookup
   import pau_pkg::*;
@@ -22,6 +23,7 @@
 
   // H0 table reads
   input  logic                      response_read,
+  input  logic                      table_wait,
   output logic                      header_read,
   output logic [SET_BITS-1:0]       read_set,
   output logic [LOCAL_BITS-1:0]     read_index,
@@ -146,7 +148,7 @@
   // next one. h1_fresh follows exactly which header the words belong to.
   assign head_key = {head.src, head.tag};
   assign header_want = read_h1 || head_valid;
-  assign header_read = !response_read && header_want;
+  assign header_read = !response_read && !table_wait && header_want;
   assign read_set = read_h1 ? h1_set : head_set;
   assign read_index = read_h1 ? h1_index : head.index;
   assign read_segment = read_h1 ? h1_segment : head.addr[51:44];
diff -ruN a/rtl/pau_lane_tables.sv b/rtl/pau_lane_tables.sv
--- a/rtl/pau_lane_tables.sv
+++ b/rtl/pau_lane_tables.sv
@@ -23,7 +23,8 @@
   input  logic [LOCAL_BITS-1:0] table_addr,
   input  logic [63:0]           table_wdata,
   output logic                  table_ack,
-  output logic [63:0]           table_rdata
+  output logic [63:0]           table_rdata,
+  output logic                  table_wait
 );
 
   localparam int MACRO_BITS = LOCAL_BITS - 8;
@@ -79,14 +80,17 @@
                       : MACRO_BITS'(PERM_MACROS - 1);
   assign permission_word = permission_data[lookup_macro];
 
-  // Acknowledge two cycles after the access, with the word read
+  // Acknowledge two cycles after the access, with the word read. H0 leaves the tables alone in the
+  // cycle after an access arrives (table_wait), so an access that H0 kept out waits one cycle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       access_pending <= 1'b0;
       table_ack <= 1'b0;
+      table_wait <= 1'b0;
     end else begin
       access_pending <= access;
       table_ack <= access_pending;
+      table_wait <= table_req && !access_pending && !table_ack && !table_wait;
     end
   end
 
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
