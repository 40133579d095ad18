# deliberate test bug: TS_CODE bit 19 reads the registered OR of both alarms, bit 17's source, instead of the sensor's alarm alone
--- a/build/eco2/src/rtl/pau_ts_ctrl.sv
+++ b/build/eco2/src/rtl/pau_ts_ctrl.sv
@@ -70,7 +70,7 @@
     end else if (access) begin
       ts_ack <= 1'b1;
       if (cmd_addr == CODE_ADDRESS) begin
-        read_value <= {sensor_alarm_registered, threshold_alarm, ts_alarm, captured, 4'd0, code};
+        read_value <= {ts_alarm, threshold_alarm, ts_alarm, captured, 4'd0, code};
       end else if (cmd_addr == THRESHOLD_ADDRESS) begin
         read_value <= {3'd0, threshold_enable, 4'd0, threshold};
       end else begin
