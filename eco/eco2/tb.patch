diff -ruN a/tb/greenshank_pau_tb.sv b/tb/greenshank_pau_tb.sv
--- a/tb/greenshank_pau_tb.sv
+++ b/tb/greenshank_pau_tb.sv
@@ -320,6 +320,8 @@
     logic [11:0] threshold;
     logic        enable;
     bit          threshold_known;
+    logic        sensor_alarm;
+    bit          sensor_alarm_known;
   } sensor_state_t;
 
   typedef struct {
@@ -348,6 +350,7 @@
   sensor_read_t  pending_reads[$];
   longint        alarm_last_edge = 0;
   longint        reads_checked = 0;
+  longint        alarm_bit_reads[4] = '{0, 0, 0, 0};
   real           cfg_ack_rise_time = 0.0;
 
   always @(posedge cfg_ack)
@@ -398,6 +401,8 @@
       state.threshold = '0;
       state.enable = 1'b0;
       state.threshold_known = 1'b1;
+      state.sensor_alarm = 1'b0;
+      state.sensor_alarm_known = 1'b1;
       sensor_state[ts_edge] = state;
 
       // A conversion running when the reset came may still deliver its code afterwards
@@ -408,6 +413,8 @@
     if (!sensor_state.exists(ts_edge - 1))
       return;
     state = sensor_state[ts_edge - 1];
+    state.sensor_alarm_known = sensor_alarm_input.exists(ts_edge - 1);
+    state.sensor_alarm = state.sensor_alarm_known ? sensor_alarm_input[ts_edge - 1] : 1'bx;
     if (threshold_event.exists(ts_edge)) begin
       if (threshold_event[ts_edge] == EVENT_WRITE) begin
         state.threshold = threshold_event_value[ts_edge][11:0];
@@ -483,7 +490,10 @@
     return {15'd0, state.enable, 4'd0, state.threshold};
   endfunction
 
-  // A read returns the state as it stands at the edge that performs it, taken as either side of that edge
+  // A read returns the state as it stands at the edge that performs it, taken as either side of that edge. Bit 19
+  // is held to the state before that edge alone, so that a read at the first edge of a change or at the first edge
+  // after a sensor reset is decided. On release 2.0, bits 17 and 18 of every read in the sensor and reset_ts runs
+  // matched the state before the estimated edge, so the estimate is exact there.
   function automatic bit check_read(sensor_read_t read);
     sensor_state_t state_before;
     sensor_state_t state_after;
@@ -491,7 +501,8 @@
     bit known_after;
     logic alarm_before;
     logic alarm_after;
-    int verdict[3];
+    int verdict[5];
+    string field;
     if (!sensor_state.exists(read.ts_edge - 1) || !sensor_state.exists(read.ts_edge))
       return 1'b1;
     state_before = sensor_state[read.ts_edge - 1];
@@ -501,6 +512,8 @@
                                 state_after.threshold_known, threshold_word(state_after), read.data);
       verdict[1] = 1;
       verdict[2] = 1;
+      verdict[3] = 1;
+      verdict[4] = 1;
     end else begin
       verdict[0] = match_either(state_before.code_known, {15'd0, state_before.captured, 4'd0, state_before.code},
                                 state_after.code_known, {15'd0, state_after.captured, 4'd0, state_after.code},
@@ -511,16 +524,36 @@
       threshold_alarm(state_after, known_after, alarm_after);
       verdict[2] = match_either(known_before, {31'd0, alarm_before}, known_after, {31'd0, alarm_after},
                                 {31'd0, read.data[18]});
-    end
-    if (verdict[0] == 0 || verdict[1] == 0 || verdict[2] == 0) begin
+      if (!state_before.sensor_alarm_known)
+        verdict[3] = 2;
+      else
+        verdict[3] = (read.data[19] === state_before.sensor_alarm) ? 1 : 0;
+      verdict[4] = ((read.data & ~CODE_BITS) === 32'h0) ? 1 : 0;
+
+      // Bits 19 and 17 come from one sample of the sensor alarm
+      if (read.data[19] === 1'b1 && read.data[17] !== 1'b1)
+        verdict[1] = 0;
+    end
+    if (verdict[0] == 0 || verdict[1] == 0 || verdict[2] == 0 || verdict[3] == 0 || verdict[4] == 0) begin
+      if (verdict[0] == 0)
+        field = "value";
+      else if (verdict[1] == 0)
+        field = "registered alarm";
+      else if (verdict[2] == 0)
+        field = "threshold alarm";
+      else if (verdict[3] == 0)
+        field = "sensor alarm (bit 19)";
+      else
+        field = "bits that read 0";
       fail($sformatf("register 0x%04h read 0x%08h at clk_ts edge %0d; the %s does not match the sensor state there",
-                     read.addr, read.data, read.ts_edge,
-                     verdict[0] == 0 ? "value" : (verdict[1] == 0 ? "registered alarm" : "threshold alarm")));
+                     read.addr, read.data, read.ts_edge, field));
       return 1'b1;
     end
-    if (verdict[0] == 2 || verdict[2] == 2)
+    if (verdict[0] == 2 || verdict[2] == 2 || verdict[3] == 2)
       return 1'b0;
     reads_checked++;
+    if (read.addr == REG_TS_CODE && known_before)
+      alarm_bit_reads[{read.data[19], alarm_before}]++;
     return 1'b1;
   endfunction
 
@@ -1527,6 +1560,20 @@
     end
   end
 
+  // Misaligned reads of one source in segment 9 offered at every edge, each answered with status 1 and no line
+  localparam int MISALIGNED_SEG = 9;
+
+  bit          misaligned_on = 1'b0;
+  logic [11:0] misaligned_src = '0;
+
+  initial
+    forever begin
+      @(posedge clk_core);
+      while (misaligned_on && rst_core_n && send_queue.size() < 4)
+        send_queue.push_back(make_request(1'b0, misaligned_src, data_address(MISALIGNED_SEG) | 52'h8, 64,
+                                          take_tag(misaligned_src)));
+    end
+
   task automatic send(send_t request);
     send_queue.push_back(request);
   endtask
@@ -2381,6 +2428,181 @@
     run_vectors("tests/cases/duplicates.hex");
     wait_quiet(2000);
     check_counters();
+
+    table_wait_errors();
+    table_wait_stall();
+  endtask
+
+  // Table accesses against a lane that reads its tables in every cycle
+  // A table access waits at most one clk_core cycle for its lane, so it takes the port's usual time. An idle table
+  // write takes 6 or 7 clk_cfg cycles from cfg_req to cfg_ack in this bench, the crossings' own register stages
+  // included, and the limit adds five cycles to that. A wait without bound runs to thousands of cycles.
+  localparam int TABLE_ACCESS_LIMIT = 12;
+
+  // Table write raised while its lane is kept busy; cfg_ack must rise within the limit. The caller then frees the
+  // lane, so that the access finishes either way.
+  task automatic table_write_in_time(input logic [15:0] addr, input logic [31:0] data, input string what);
+    real raised;
+    int waited = 0;
+    start_background(1'b1, addr, data);
+    raised = $realtime;
+    while (cfg_ack !== 1'b1 && waited < TABLE_ACCESS_LIMIT) begin
+      @(posedge clk_cfg);
+      waited++;
+    end
+    if (cfg_ack === 1'b1)
+      $display("%s: cfg_ack rose %0.1f ns after cfg_req", what, cfg_ack_rise_time - raised);
+    else
+      fail($sformatf("%s: cfg_ack still 0 %0d clk_cfg cycles after cfg_req", what, TABLE_ACCESS_LIMIT));
+  endtask
+
+  // Misaligned reads offered for the given cycles; fab_req_valid must be 1 at every edge
+  task automatic misaligned_window(input int length, output longint accepted);
+    longint beats_before = beats_accepted;
+    int idle = 0;
+    misaligned_on = 1'b1;
+    wait_cycles(2);
+    repeat (length) begin
+      @(posedge clk_core);
+      if (fab_req_valid !== 1'b1)
+        idle++;
+    end
+    accepted = beats_accepted - beats_before;
+    if (idle > 0)
+      fail($sformatf("misaligned reads of source 0x%03h: fab_req_valid 0 at %0d of %0d edges", misaligned_src, idle,
+                     length));
+  endtask
+
+  // Source of another permission word in the same macro of the same lane
+  function automatic logic [11:0] macro_neighbour(logic [11:0] src);
+    return unlisted_source(steer_lane(src), int'(src) / LANES / 256, 0);
+  endfunction
+
+  // Decoder entry of the spare segment for one step of these runs
+  function automatic logic [63:0] spare_entry(int step);
+    return decoder_entry(1'b1, 1'b1, 5'(step % 16), 26'h15_0000 + 26'(64 * step), 24'd48, 7'(step));
+  endfunction
+
+  task automatic expect_decoder(int seg, logic [63:0] entry);
+    register_expect(REG_DECODER + 16'(2 * seg), entry[31:0], '1);
+    register_expect(REG_DECODER + 16'(2 * seg + 1), entry[63:32], '1);
+  endtask
+
+  // Misaligned reads of one source at every edge, and from 500 cycles on a PERMISSION write to another source of
+  // its macro or a DECODER high-word write, on every lane. The same writes on the idle unit come first.
+  task automatic table_wait_errors();
+    logic [11:0] busy;
+    logic [11:0] neighbour;
+    logic [31:0] mask;
+    logic [63:0] entry;
+    longint accepted;
+    if (decoder_now[MISALIGNED_SEG][63] !== 1'b1)
+      fail($sformatf("DECODER[%0d] is not valid after the setup vectors", MISALIGNED_SEG));
+
+    // Idle
+    neighbour = macro_neighbour(source(0));
+    table_write_in_time(REG_PERMISSION + 16'(neighbour), 32'h0000_0001, "idle: PERMISSION write");
+    wait (background_done);
+    entry = spare_entry(63);
+    register_write(REG_DECODER + 16'(2 * SEG_SPARE), entry[31:0]);
+    table_write_in_time(REG_DECODER + 16'(2 * SEG_SPARE + 1), entry[63:32], "idle: DECODER high-word write");
+    wait (background_done);
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      busy = source(lane);
+      neighbour = macro_neighbour(busy);
+      for (int kind = 0; kind < 2; kind++) begin
+        mask = WORKLOAD_MASK & mix32(32'(2 * lane + kind));
+        entry = spare_entry(2 * lane + kind);
+        if (kind == 1)
+          register_write(REG_DECODER + 16'(2 * SEG_SPARE), entry[31:0]);
+        misaligned_src = busy;
+        misaligned_window(500, accepted);
+        $display("lane %0d: %0d misaligned reads of source 0x%03h accepted in 500 cycles", lane, accepted, busy);
+        if (kind == 0)
+          table_write_in_time(REG_PERMISSION + 16'(neighbour), mask,
+                              $sformatf("lane %0d: PERMISSION write to source 0x%03h beside misaligned reads of 0x%03h",
+                                        lane, neighbour, busy));
+        else
+          table_write_in_time(REG_DECODER + 16'(2 * SEG_SPARE + 1), entry[63:32],
+                              $sformatf("lane %0d: DECODER[%0d] high-word write beside misaligned reads of 0x%03h",
+                                        lane, SEG_SPARE, busy));
+        misaligned_on = 1'b0;
+        wait (background_done);
+        wait_quiet(2000);
+        if (kind == 0)
+          register_expect(REG_PERMISSION + 16'(neighbour), mask, '1);
+        else
+          expect_decoder(SEG_SPARE, entry);
+      end
+    end
+    check_counters();
+  endtask
+
+  // Sixteen 1-line reads of one source held behind a stopped memory port, and 300 cycles later a PERMISSION write to
+  // another source of its macro or a DECODER high-word write, on every lane. The port stays stopped until cfg_ack.
+  task automatic table_wait_stall();
+    localparam int HELD_READS = 16;
+    logic [11:0] busy;
+    logic [11:0] neighbour;
+    logic [31:0] mask;
+    logic [63:0] entry;
+    send_t request;
+    int serials[$];
+    int accepted;
+    int waited;
+    longint lines_before;
+    for (int lane = 0; lane < LANES; lane++) begin
+      busy = source(lane);
+      neighbour = macro_neighbour(busy);
+      for (int kind = 0; kind < 2; kind++) begin
+        mask = WORKLOAD_MASK & mix32(32'(2 * lane + kind) + 32'h40);
+        entry = spare_entry(2 * lane + kind + 16);
+        if (kind == 1)
+          register_write(REG_DECODER + 16'(2 * SEG_SPARE), entry[31:0]);
+        wait_for_cycle(cycle);
+        memory.hold_ready = 1'b1;
+        serials.delete();
+        for (int i = 0; i < HELD_READS; i++) begin
+          request = make_request(1'b0, busy, data_address(SEG_DATA_FIRST + i % SEG_DATA_COUNT), 64, take_tag(busy));
+          serials.push_back(request.serial);
+          send(request);
+        end
+        waited = 0;
+        do begin
+          @(posedge clk_core);
+          waited++;
+          accepted = 0;
+          foreach (serials[i])
+            if (records.exists(serials[i]))
+              accepted++;
+        end while (accepted < HELD_READS && waited < 400);
+        if (accepted < HELD_READS)
+          fail($sformatf("lane %0d: %0d of %0d reads of source 0x%03h accepted with mem_req_ready at 0", lane, accepted,
+                         HELD_READS, busy));
+        wait_cycles(300);
+        lines_before = lines_seen;
+        if (kind == 0)
+          table_write_in_time(REG_PERMISSION + 16'(neighbour), mask,
+                              $sformatf("lane %0d: PERMISSION write to source 0x%03h behind %0d held reads of 0x%03h",
+                                        lane, neighbour, HELD_READS, busy));
+        else
+          table_write_in_time(REG_DECODER + 16'(2 * SEG_SPARE + 1), entry[63:32],
+                              $sformatf("lane %0d: DECODER[%0d] high-word write behind %0d held reads of 0x%03h",
+                                        lane, SEG_SPARE, HELD_READS, busy));
+        if (lines_seen != lines_before || mem_req_ready !== 1'b0)
+          fail($sformatf("lane %0d: the memory port moved during the table write", lane));
+        wait_for_cycle(cycle);
+        memory.hold_ready = 1'b0;
+        wait (background_done);
+        wait_quiet(3000);
+        if (kind == 0)
+          register_expect(REG_PERMISSION + 16'(neighbour), mask, '1);
+        else
+          expect_decoder(SEG_SPARE, entry);
+      end
+    end
+    check_counters();
   endtask
 
   // Conversions, TS_CODE and the alarm
@@ -2402,7 +2624,7 @@
     // Alarm
     thermal_sensor_stimulus::alarm = 1'b1;
     expect_alarm(1'b1, 4);
-    register_expect(REG_TS_CODE, 32'h0003_03a7, CODE_BITS);
+    register_expect(REG_TS_CODE, 32'h000b_03a7, CODE_BITS);
     thermal_sensor_stimulus::alarm = 1'b0;
     expect_alarm(1'b0, 4);
     register_expect(REG_TS_CODE, 32'h0001_03a7, CODE_BITS);
@@ -2434,6 +2656,7 @@
     register_expect(REG_TS_CODE, 32'h0001_07e2, CODE_BITS);
 
     sensor_threshold();
+    sensor_alarm_bit();
     check_counters();
   endtask
 
@@ -2740,9 +2963,10 @@
     set_sensor_alarm(ts_edge, 1'b1);
     expect_alarm_edges(ts_edge, ts_edge + 2, 1'b1, "sensor alarm raised under the threshold alarm");
     write_threshold(THRESHOLD_ENABLE | 32'h402, 1'b1, 1'b1, "threshold alarm cleared under the sensor alarm");
-    register_expect(REG_TS_CODE, CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
+    register_expect(REG_TS_CODE, CODE_SENSOR_ALARM | CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
     write_threshold(THRESHOLD_ENABLE | 32'h401, 1'b1, 1'b1, "threshold alarm raised under the sensor alarm");
-    register_expect(REG_TS_CODE, CODE_THRESHOLD_ALARM | CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
+    register_expect(REG_TS_CODE, CODE_SENSOR_ALARM | CODE_THRESHOLD_ALARM | CODE_ALARM | CODE_CAPTURED | 32'h401,
+                    CODE_BITS);
     ts_edge = ts_cycle + 2;
     set_sensor_alarm(ts_edge, 1'b0);
     expect_alarm_edges(ts_edge, ts_edge + 2, 1'b1, "sensor alarm cleared under the threshold alarm");
@@ -2753,7 +2977,7 @@
     set_sensor_alarm(ts_edge, 1'b1);
     expect_alarm_edges(ts_edge, ts_edge, 1'b0, "sensor alarm alone");
     expect_alarm_edges(ts_edge + 1, ts_edge + 2, 1'b1, "sensor alarm alone");
-    register_expect(REG_TS_CODE, CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
+    register_expect(REG_TS_CODE, CODE_SENSOR_ALARM | CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
     ts_edge = ts_cycle + 2;
     set_sensor_alarm(ts_edge, 1'b0);
     expect_alarm_edges(ts_edge + 1, ts_edge + 2, 1'b0, "sensor alarm cleared");
@@ -2827,6 +3051,226 @@
       fail("no TS_THRESHOLD write of each kind was performed at the edge of a capture");
   endtask
 
+  // TS_CODE bit 19, the sensor's own alarm
+  // The cases are those of the table under "Sensor alarm in TS_CODE" in the interface specification, each with a
+  // TS_CODE read aimed at one of the edges that it names. The threshold stays at 0x200 with enable set, and the
+  // threshold alarm is raised and cleared by captures of codes 0x200 and 0x1ff, so that it changes at a planned edge
+  // while a read is in flight. The reference checks every read as well.
+
+  // Edges from the launch of a read to the edge that performs it, corrected by every aimed read
+  int read_lead = 4;
+  int reset_lead = 3;
+
+  // TS_CODE read performed, if the lead holds, at the given edge; launched in the low phase after edge target - lead,
+  // or at once if that has passed
+  task automatic aimed_read(input longint target, input int lead, output logic [31:0] value, output longint performed);
+    if (ts_cycle < target - lead + 1)
+      wait_low_before(target - lead + 1);
+    start_background(1'b0, REG_TS_CODE, '0);
+    wait (background_done);
+    value = background_rdata;
+    performed = background_ack_edge;
+  endtask
+
+  // One row of the table: from the given alarms, one of them changes at event edge e (a, f or n there), and TS_CODE
+  // is read at e + offset. Bits 19:17 of that read must equal expected.
+  task automatic alarm_case(bit threshold_event, logic sensor_before, logic threshold_before, logic value, int offset,
+                            logic [2:0] expected, string what);
+    logic [31:0] data;
+    longint capture;
+    longint event_edge;
+    longint target;
+    longint performed;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+
+      // Both alarms settled at their starting values
+      set_sensor_alarm(ts_cycle + 2, sensor_before);
+      capture = next_capture(ts_cycle + 2);
+      load_code(capture - 1, threshold_before ? 12'h200 : 12'h1ff);
+      wait_edge_recorded(capture + 1);
+
+      // The change, and the read aimed after it
+      event_edge = threshold_event ? next_capture(ts_cycle + read_lead + 2) : ts_cycle + read_lead + 3;
+      target = event_edge + offset;
+      fork
+        if (threshold_event)
+          load_code(event_edge - 1, value ? 12'h200 : 12'h1ff);
+        else
+          set_sensor_alarm(event_edge - 1, value);
+        aimed_read(target, read_lead, data, performed);
+      join
+      if (performed == target) begin
+        if (data[19:17] !== expected)
+          fail($sformatf("%s: TS_CODE read 0x%08h at clk_ts edge %0d (%s + %0d), expected bits 19:17 %b", what, data,
+                         performed, threshold_event ? "n" : (value ? "a" : "f"), offset, expected));
+        return;
+      end
+      read_lead += int'(performed - target);
+    end
+    fail($sformatf("%s: no TS_CODE read was performed at clk_ts edge %0d in four attempts", what, target));
+  endtask
+
+  // Sensor reset with the sensor alarm up throughout and a TS_CODE read aimed at edge r + offset, where r is the edge
+  // at which the domain leaves reset. Marker codes run through the reset, so that the code that the running
+  // conversion may deliver after it is known.
+  task automatic alarm_reset_case(logic threshold_before, int offset, logic [2:0] expected, string what);
+    logic [31:0] data;
+    longint acts;
+    longint ends;
+    longint delivered;
+    longint target;
+    longint performed;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      start_conversions(16, 12'h800);
+      register_write(REG_TS_THRESHOLD, (threshold_before ? THRESHOLD_ENABLE : 32'h0) | 32'h200);
+      set_sensor_alarm(ts_cycle + 2, 1'b1);
+      wait_ts_cycles(4);
+      register_expect(REG_TS_CODE, {12'd0, 1'b1, threshold_before, 1'b1, 17'd0}, CODE_ALARM | CODE_THRESHOLD_ALARM |
+                      CODE_SENSOR_ALARM);
+      @(negedge clk_ts);
+      sensor_reset(5, acts, ends);
+      target = ends + offset;
+      aimed_read(target, reset_lead, data, performed);
+      wait_ts_cycles(16);
+      resolve_reset_capture(acts, ends, delivered);
+      marker_on = 1'b0;
+      if (performed == target) begin
+        if (data[19:17] !== expected)
+          fail($sformatf("%s: TS_CODE read 0x%08h at clk_ts edge %0d (r + %0d), expected bits 19:17 %b", what, data,
+                         performed, offset, expected));
+        return;
+      end
+      if (performed < ends)
+        fail($sformatf("%s: TS_CODE read performed at clk_ts edge %0d, before the sensor domain left reset at %0d",
+                       what, performed, ends));
+      reset_lead += int'(performed - target);
+    end
+    fail($sformatf("%s: no TS_CODE read was performed at clk_ts edge %0d in four attempts", what, target));
+  endtask
+
+  // TS_CODE reads in flight when a sensor reset comes in mid-alarm
+  // Each read is launched so that, undisturbed, it would be performed from three edges before the edge at which the
+  // reset acts to two after it. One performed before the reset acts returns both alarms as they were, and any other
+  // is held until r and returns bits 19:17 at 0 there and the sensor alarm alone after it.
+  task automatic alarm_reset_in_flight();
+    localparam int STEPS = 6;
+    logic [31:0] data;
+    logic threshold_before;
+    logic [2:0] expected;
+    longint assert_edge;
+    longint launch_edge;
+    longint acts;
+    longint ends;
+    longint delivered;
+    int early_count = 0;
+    int late_count = 0;
+    for (int step = 0; step < STEPS; step++) begin
+      threshold_before = step % 2 == 0;
+      start_conversions(16, 12'h800);
+      register_write(REG_TS_THRESHOLD, (threshold_before ? THRESHOLD_ENABLE : 32'h0) | 32'h200);
+      set_sensor_alarm(ts_cycle + 2, 1'b1);
+      wait_ts_cycles(4);
+
+      // The reset is asserted in the low phase after assert_edge and acts three edges later
+      assert_edge = ts_cycle + 6;
+      launch_edge = assert_edge + 3 + (step - 3) - read_lead;
+      if (launch_edge <= assert_edge) begin
+        wait_low_before(launch_edge + 1);
+        start_background(1'b0, REG_TS_CODE, '0);
+        if (ts_cycle < assert_edge)
+          wait_low_before(assert_edge + 1);
+        sensor_reset(5, acts, ends);
+      end else begin
+        wait_low_before(assert_edge + 1);
+        fork
+          sensor_reset(5, acts, ends);
+          begin
+            wait_low_before(launch_edge + 1);
+            start_background(1'b0, REG_TS_CODE, '0);
+          end
+        join
+      end
+      wait (background_done);
+      wait_ts_cycles(16);
+      resolve_reset_capture(acts, ends, delivered);
+      marker_on = 1'b0;
+      if (!background_acknowledged)
+        continue;
+      data = background_rdata;
+      if (background_ack_edge < acts) begin
+        expected = {1'b1, threshold_before, 1'b1};
+        early_count++;
+      end else begin
+        expected = (background_ack_edge == ends) ? 3'b000 : 3'b101;
+        late_count++;
+      end
+      if (data[19:17] !== expected)
+        fail($sformatf("TS_CODE read 0x%08h performed at clk_ts edge %0d, a sensor reset in mid-alarm acting at %0d %s",
+                       data, background_ack_edge, acts, $sformatf("and ending at %0d, expected bits 19:17 %b", ends,
+                                                                   expected)));
+    end
+    $display("TS_CODE reads in flight at a sensor reset in mid-alarm: %0d performed before it, %0d after it",
+             early_count, late_count);
+    if (early_count == 0 || late_count == 0)
+      fail("the sensor resets in mid-alarm did not catch TS_CODE reads on both sides of the reset");
+  endtask
+
+  task automatic sensor_alarm_bit();
+    logic [31:0] value;
+
+    // Captures every 16 cycles against threshold 0x200
+    register_write(REG_TS_INTERVAL, 32'h0);
+    wait_ts_cycles(24);
+    start_conversions(16, 12'h000);
+    marker_on = 1'b0;
+    register_write(REG_TS_THRESHOLD, THRESHOLD_ENABLE | 32'h200);
+
+    // Rows of the table: rise and fall of each alarm alone and under the other, in both orders
+    alarm_case(1'b0, 1'b0, 1'b0, 1'b1, 0, 3'b000, "sensor alarm rises, threshold alarm 0, read at a");
+    alarm_case(1'b0, 1'b0, 1'b0, 1'b1, 1, 3'b101, "sensor alarm rises, threshold alarm 0, read at a + 1");
+    alarm_case(1'b0, 1'b1, 1'b0, 1'b0, 0, 3'b101, "sensor alarm falls, threshold alarm 0, read at f");
+    alarm_case(1'b0, 1'b1, 1'b0, 1'b0, 1, 3'b000, "sensor alarm falls, threshold alarm 0, read at f + 1");
+    alarm_case(1'b1, 1'b0, 1'b0, 1'b1, 0, 3'b000, "threshold alarm rises, sensor alarm 0, read at n");
+    alarm_case(1'b1, 1'b0, 1'b0, 1'b1, 1, 3'b010, "threshold alarm rises, sensor alarm 0, read at n + 1");
+    alarm_case(1'b1, 1'b0, 1'b0, 1'b1, 2, 3'b011, "threshold alarm rises, sensor alarm 0, read at n + 2");
+    alarm_case(1'b1, 1'b0, 1'b1, 1'b0, 0, 3'b011, "threshold alarm falls, sensor alarm 0, read at n");
+    alarm_case(1'b1, 1'b0, 1'b1, 1'b0, 1, 3'b001, "threshold alarm falls, sensor alarm 0, read at n + 1");
+    alarm_case(1'b1, 1'b0, 1'b1, 1'b0, 2, 3'b000, "threshold alarm falls, sensor alarm 0, read at n + 2");
+    alarm_case(1'b0, 1'b0, 1'b1, 1'b1, 0, 3'b011, "sensor alarm rises under the threshold alarm, read at a");
+    alarm_case(1'b0, 1'b0, 1'b1, 1'b1, 1, 3'b111, "sensor alarm rises under the threshold alarm, read at a + 1");
+    alarm_case(1'b1, 1'b1, 1'b0, 1'b1, 0, 3'b101, "threshold alarm rises under the sensor alarm, read at n");
+    alarm_case(1'b1, 1'b1, 1'b0, 1'b1, 1, 3'b111, "threshold alarm rises under the sensor alarm, read at n + 1");
+    alarm_case(1'b0, 1'b1, 1'b1, 1'b0, 0, 3'b111, "sensor alarm falls first, read at f");
+    alarm_case(1'b0, 1'b1, 1'b1, 1'b0, 1, 3'b011, "sensor alarm falls first, read at f + 1");
+    alarm_case(1'b1, 1'b1, 1'b1, 1'b0, 0, 3'b111, "threshold alarm falls first, read at n");
+    alarm_case(1'b1, 1'b1, 1'b1, 1'b0, 1, 3'b101, "threshold alarm falls first, read at n + 1");
+
+    // The sensor alarm changing every few cycles under the threshold alarm, read back to back
+    load_code(next_capture(ts_cycle + 2) - 1, 12'h200);
+    wait_ts_cycles(18);
+    alarm_pattern_on = 1'b1;
+    for (int i = 0; i < 12; i++)
+      register_read(REG_TS_CODE, value);
+    alarm_pattern_on = 1'b0;
+
+    // Sensor resets, each starting its conversions from stopped
+    register_write(REG_TS_INTERVAL, 32'h0);
+    wait_ts_cycles(24);
+    alarm_reset_case(1'b0, 0, 3'b000, "first read after a sensor reset, sensor alarm up, read at r");
+    alarm_reset_case(1'b0, 1, 3'b101, "first read after a sensor reset, sensor alarm up, read at r + 1");
+    alarm_reset_case(1'b1, 0, 3'b000, "sensor reset under both alarms, read at r");
+    alarm_reset_case(1'b1, 1, 3'b101, "sensor reset under both alarms, read at r + 1");
+    alarm_reset_in_flight();
+    set_sensor_alarm(ts_cycle + 2, 1'b0);
+    wait_ts_cycles(4);
+
+    foreach (alarm_bit_reads[i])
+      if (alarm_bit_reads[i] == 0) begin
+        fail($sformatf("no checked TS_CODE read with bit 19 at %0d and the threshold alarm at %0d", i / 2, i % 2));
+        break;
+      end
+  endtask
+
   // Threshold alarm across sensor resets
   task automatic reset_ts_threshold();
     longint acts;
@@ -2932,7 +3376,7 @@
         if (value !== (early ? 32'h0 : written))
           fail($sformatf("TS_THRESHOLD read 0x%08h after a write of 0x%08h performed at clk_ts edge %0d, %s",
                          value, written, background_ack_edge, $sformatf("the reset acting at %0d", acts)));
-      end else if (background_rdata[18:17] !== (early ? 2'b11 : 2'b00)) begin
+      end else if (background_rdata[19:17] !== (early ? 3'b011 : 3'b000)) begin
         fail($sformatf("TS_CODE read 0x%08h performed at clk_ts edge %0d, the reset acting at %0d", background_rdata,
                        background_ack_edge, acts));
       end
@@ -3313,6 +3757,8 @@
     wait_cycles(600);
     wait_quiet(4000);
     check_counters();
+
+    reset_cfg_decoder();
   endtask
 
   // Core-domain accesses abandoned by the register-port reset, in mid-traffic
@@ -3473,6 +3919,104 @@
              (PHASES + 2) / 3);
   endtask
 
+  // DECODER high-word write abandoned by the register-port reset while lane 3 reads its tables in every cycle
+  // The write moves the base of DECODER[7] by 2, and rst_cfg_n falls 8 ns after cfg_req in the first round and at
+  // other points later. After the quiet interval a read of offset 0x1000 from each lane must go to one memory line,
+  // of the old entry or of the new one, and the register must read back that entry.
+  task automatic reset_cfg_decoder();
+    localparam int SEG = 7;
+    localparam int BUSY_LANE = 3;
+    localparam logic [43:0] OFFSET = 44'h1000;
+    real delays[6] = '{8.0, 3.0, 5.5, 10.5, 15.5, 23.0};
+    logic [63:0] old_entry;
+    logic [63:0] new_entry;
+    logic [63:0] seen_entry;
+    logic [39:0] old_line;
+    logic [39:0] new_line;
+    logic [39:0] lines[LANES];
+    logic [31:0] low;
+    logic [31:0] high;
+    send_t request;
+    int serials[LANES];
+    bit split;
+    int performed = 0;
+    int not_performed = 0;
+    longint accepted;
+    string text;
+
+    old_entry = decoder_entry(1'b1, 1'b0, 5'd3, 26'h0a_5a54, 24'd16, 7'h15);
+    register_write(REG_DECODER + 16'(2 * SEG), old_entry[31:0]);
+    register_write(REG_DECODER + 16'(2 * SEG + 1), old_entry[63:32]);
+    expect_decoder(SEG, old_entry);
+
+    foreach (delays[round]) begin
+      new_entry = old_entry + {7'd0, 26'd2, 31'd0};
+      old_line = translate(old_entry, {8'(SEG), OFFSET}, 0);
+      new_line = translate(new_entry, {8'(SEG), OFFSET}, 0);
+
+      // Lane 3 busy, the low word held, the high word cut off by the reset
+      misaligned_src = source(BUSY_LANE + LANES);
+      misaligned_window(200, accepted);
+      register_write(REG_DECODER + 16'(2 * SEG), new_entry[31:0]);
+      start_background(1'b1, REG_DECODER + 16'(2 * SEG + 1), new_entry[63:32]);
+      #(delays[round]);
+      rst_cfg_n = 1'b0;
+      register_abort = 1'b1;
+      #(9.0 * CFG_PERIOD_NS);
+      wait (background_done);
+      register_abort = 1'b0;
+      rst_cfg_n = 1'b1;
+      misaligned_on = 1'b0;
+      wait_quiet(2000);
+      while (cfg_cycle < cfg_release_cycle + 40)
+        @(posedge clk_cfg);
+
+      // One read of the segment from every lane
+      for (int lane = 0; lane < LANES; lane++) begin
+        request = make_request(1'b0, source(lane), {8'(SEG), OFFSET}, 64, take_tag(source(lane)));
+        serials[lane] = request.serial;
+        send(request);
+      end
+      wait_quiet(2000);
+      split = 1'b0;
+      text = "";
+      for (int lane = 0; lane < LANES; lane++) begin
+        lines[lane] = (records.exists(serials[lane]) && records[serials[lane]].state == ST_RUN) ?
+                      records[serials[lane]].line0 : 40'hff_ffff_ffff;
+        text = {text, $sformatf(" 0x%010h", lines[lane])};
+        if (lines[lane] != lines[0] || (lines[0] != old_line && lines[0] != new_line))
+          split = 1'b1;
+      end
+      if (split) begin
+        fail($sformatf("DECODER[%0d] high-word write abandoned %0.1f ns after cfg_req: lanes 0 to %0d read line%s, %s",
+                       SEG, delays[round], LANES - 1, text,
+                       $sformatf("expected all at 0x%010h or all at 0x%010h", new_line, old_line)));
+        break;
+      end
+      seen_entry = (lines[0] == new_line) ? new_entry : old_entry;
+      if (lines[0] == new_line)
+        performed++;
+      else
+        not_performed++;
+      register_read(REG_DECODER + 16'(2 * SEG), low);
+      register_read(REG_DECODER + 16'(2 * SEG + 1), high);
+      if ({high, low} !== seen_entry)
+        fail($sformatf("DECODER[%0d] reads 0x%08h_%08h after the abandoned write, but every lane uses 0x%016h", SEG,
+                       high, low, seen_entry));
+
+      // The bench takes the entry that the lanes use from here on
+      decoder_now[SEG] = {1'b1, seen_entry};
+      decoder_before[SEG] = {1'b1, seen_entry};
+      decoder_end[SEG] = cycle;
+      old_entry = seen_entry;
+    end
+    $display("DECODER writes abandoned by the register-port reset beside a busy lane: %0d performed, %0d not",
+             performed, not_performed);
+    if (performed == 0 && !split)
+      fail("no abandoned DECODER write was performed, so none could have been split between the lanes");
+    check_counters();
+  endtask
+
   // Sensor reset in mid-traffic
   task automatic run_reset_ts();
     logic [31:0] value;
@@ -3485,7 +4029,7 @@
     register_write(REG_TS_INTERVAL, 32'd12);
     expect_alarm(1'b1, 6);
     wait_ts_cycles(30);
-    register_expect(REG_TS_CODE, 32'h0003_05a5, CODE_BITS);
+    register_expect(REG_TS_CODE, 32'h000b_05a5, CODE_BITS);
 
     // Access during the reset
     @(negedge clk_ts);
@@ -3521,7 +4065,7 @@
     expect_alarm(1'b1, 6);
     thermal_sensor_stimulus::code = 12'h1c3;
     wait_ts_cycles(40);
-    register_expect(REG_TS_CODE, 32'h0003_01c3, CODE_BITS);
+    register_expect(REG_TS_CODE, 32'h000b_01c3, CODE_BITS);
 
     reset_ts_in_flight();
     reset_ts_first_access();
@@ -3719,6 +4263,9 @@
              count_lines, count_requests, count_duplicates, count_access, count_memory_errors, count_stray, cycle);
     $display("sensor domain: ts_alarm checked after %0d of %0d clk_ts edges, %0d sensor register reads checked",
              alarm_decided.num(), alarm_seen.num(), reads_checked);
+    $display("TS_CODE bit 19 in checked reads: %0d with the sensor alarm alone, %0d with both alarms, %s",
+             alarm_bit_reads[2], alarm_bit_reads[3], $sformatf("%0d with the threshold alarm alone, %0d with neither",
+                                                                alarm_bit_reads[1], alarm_bit_reads[0]));
     if (failures == 0)
       $display("BENCH PASS");
     else
diff -ruN a/tb/pau_tb_pkg.sv b/tb/pau_tb_pkg.sv
--- a/tb/pau_tb_pkg.sv
+++ b/tb/pau_tb_pkg.sv
@@ -38,7 +38,8 @@
   localparam logic [31:0] CODE_CAPTURED = 32'h0001_0000;
   localparam logic [31:0] CODE_ALARM = 32'h0002_0000;
   localparam logic [31:0] CODE_THRESHOLD_ALARM = 32'h0004_0000;
-  localparam logic [31:0] CODE_BITS = 32'h0007_0fff;
+  localparam logic [31:0] CODE_SENSOR_ALARM = 32'h0008_0000;
+  localparam logic [31:0] CODE_BITS = 32'h000f_0fff;
 
   // Completion status
   localparam logic [1:0] STATUS_OK = 2'd0;
