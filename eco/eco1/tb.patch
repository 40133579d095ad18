diff -ruN a/tb/greenshank_pau_tb.sv b/tb/greenshank_pau_tb.sv
--- a/tb/greenshank_pau_tb.sv
+++ b/tb/greenshank_pau_tb.sv
@@ -297,6 +297,375 @@
     end
   endfunction
 
+  // Sensor domain reference
+  // For every clk_ts edge the bench keeps the state that the sensor registers hold after it, and ts_alarm and every
+  // sensor register read are compared with it wherever that state is known. A capture takes the code that the sensor
+  // model loaded one edge earlier, and a register access is performed at the latest clk_ts edge at least one clk_cfg
+  // period before cfg_ack rises, since its acknowledge passes two clk_cfg flops.
+
+  localparam real CFG_PERIOD_NS = 5.0;
+
+  localparam int CAPTURES_FREE = 0;
+  localparam int CAPTURES_NONE = 1;
+  localparam int CAPTURES_PLANNED = 2;
+  localparam longint ONCE = 64'h4000_0000;
+
+  localparam int EVENT_WRITE = 1;
+  localparam int EVENT_UNKNOWN = 2;
+
+  typedef struct {
+    logic [11:0] code;
+    logic        captured;
+    bit          code_known;
+    logic [11:0] threshold;
+    logic        enable;
+    bit          threshold_known;
+  } sensor_state_t;
+
+  typedef struct {
+    longint      ts_edge;
+    logic [15:0] addr;
+    logic [31:0] data;
+    logic        alarm_before;
+    logic        alarm_after;
+  } sensor_read_t;
+
+  sensor_state_t sensor_state[longint];
+  bit            rst_ts_seen[longint];
+  bit            sensor_alarm_input[longint];
+  logic [11:0]   sensor_code_input[longint];
+  logic          alarm_seen[longint];
+  bit            alarm_decided[longint];
+  bit            alarm_failed[longint];
+  real           ts_edge_time[longint];
+  real           ts_latest_time = 0.0;
+  int            threshold_event[longint];
+  logic [31:0]   threshold_event_value[longint];
+  longint        capture_mode_edge[$];
+  int            capture_mode_kind[$];
+  longint        capture_mode_first[$];
+  longint        capture_mode_period[$];
+  sensor_read_t  pending_reads[$];
+  longint        alarm_last_edge = 0;
+  longint        reads_checked = 0;
+  real           cfg_ack_rise_time = 0.0;
+
+  always @(posedge cfg_ack)
+    cfg_ack_rise_time = $realtime;
+
+  function automatic bit sensor_in_reset(longint ts_edge);
+    return rst_ts_seen.exists(ts_edge - 2) && !rst_ts_seen[ts_edge - 2];
+  endfunction
+
+
+  function automatic void set_capture_mode(longint ts_edge, int kind, longint first, longint period);
+    int index = capture_mode_edge.size();
+    while (index > 0 && capture_mode_edge[index - 1] > ts_edge)
+      index--;
+    if (index > 0 && capture_mode_edge[index - 1] == ts_edge) begin
+      capture_mode_kind[index - 1] = kind;
+      capture_mode_first[index - 1] = first;
+      capture_mode_period[index - 1] = period;
+    end else begin
+      capture_mode_edge.insert(index, ts_edge);
+      capture_mode_kind.insert(index, kind);
+      capture_mode_first.insert(index, first);
+      capture_mode_period.insert(index, period);
+    end
+  endfunction
+
+  // 0: no capture at this edge, 1: a capture, 2: unknown
+  function automatic int capture_at(longint ts_edge);
+    for (int i = capture_mode_edge.size() - 1; i >= 0; i--)
+      if (capture_mode_edge[i] <= ts_edge) begin
+        if (capture_mode_kind[i] == CAPTURES_NONE)
+          return 0;
+        if (capture_mode_kind[i] == CAPTURES_PLANNED)
+          return (ts_edge >= capture_mode_first[i] &&
+                  (ts_edge - capture_mode_first[i]) % capture_mode_period[i] == 0) ? 1 : 0;
+        return 2;
+      end
+    return 2;
+  endfunction
+
+  function automatic void sensor_step(longint ts_edge, bit live);
+    sensor_state_t state;
+    int capture;
+    if (sensor_in_reset(ts_edge)) begin
+      state.code = '0;
+      state.captured = 1'b0;
+      state.code_known = 1'b1;
+      state.threshold = '0;
+      state.enable = 1'b0;
+      state.threshold_known = 1'b1;
+      sensor_state[ts_edge] = state;
+
+      // A conversion running when the reset came may still deliver its code afterwards
+      if (live && !sensor_in_reset(ts_edge - 1))
+        set_capture_mode(ts_edge, CAPTURES_FREE, 0, 0);
+      return;
+    end
+    if (!sensor_state.exists(ts_edge - 1))
+      return;
+    state = sensor_state[ts_edge - 1];
+    if (threshold_event.exists(ts_edge)) begin
+      if (threshold_event[ts_edge] == EVENT_WRITE) begin
+        state.threshold = threshold_event_value[ts_edge][11:0];
+        state.enable = threshold_event_value[ts_edge][16];
+        state.threshold_known = 1'b1;
+      end else begin
+        state.threshold_known = 1'b0;
+      end
+    end
+    capture = capture_at(ts_edge);
+    if (capture == 1) begin
+      state.code = sensor_code_input[ts_edge - 1];
+      state.captured = 1'b1;
+      state.code_known = 1'b1;
+    end else if (capture == 2) begin
+      state.code_known = 1'b0;
+    end
+    sensor_state[ts_edge] = state;
+  endfunction
+
+  function automatic void threshold_alarm(sensor_state_t state, output bit known, output logic value);
+    known = 1'b1;
+    value = 1'b0;
+    if (state.threshold_known && !state.enable)
+      return;
+    if (state.code_known && !state.captured)
+      return;
+    if (!state.threshold_known || !state.code_known) begin
+      known = 1'b0;
+      return;
+    end
+    value = state.code >= state.threshold;
+  endfunction
+
+  function automatic void check_alarm(longint ts_edge);
+    bit known;
+    logic expected;
+    if (!alarm_seen.exists(ts_edge))
+      return;
+    if (sensor_in_reset(ts_edge)) begin
+      known = 1'b1;
+      expected = 1'b0;
+    end else begin
+      if (!sensor_state.exists(ts_edge - 1) || !sensor_alarm_input.exists(ts_edge - 1))
+        return;
+      threshold_alarm(sensor_state[ts_edge - 1], known, expected);
+      if (sensor_alarm_input[ts_edge - 1]) begin
+        known = 1'b1;
+        expected = 1'b1;
+      end
+    end
+    if (!known)
+      return;
+    alarm_decided[ts_edge] = 1'b1;
+    if (alarm_seen[ts_edge] === expected || alarm_failed.exists(ts_edge))
+      return;
+
+    // One report for a run of wrong edges
+    alarm_failed[ts_edge] = 1'b1;
+    if (!alarm_failed.exists(ts_edge - 1))
+      fail($sformatf("ts_alarm is %b after clk_ts edge %0d, expected %b", alarm_seen[ts_edge], ts_edge, expected));
+  endfunction
+
+  // 1: the value is one of the known candidates, 0: it is neither of two known ones, 2: undecided
+  function automatic int match_either(bit known_before, logic [31:0] value_before, bit known_after,
+                                      logic [31:0] value_after, logic [31:0] value);
+    if ((known_before && value === value_before) || (known_after && value === value_after))
+      return 1;
+    return (known_before && known_after) ? 0 : 2;
+  endfunction
+
+  function automatic logic [31:0] threshold_word(sensor_state_t state);
+    return {15'd0, state.enable, 4'd0, state.threshold};
+  endfunction
+
+  // A read returns the state as it stands at the edge that performs it, taken as either side of that edge
+  function automatic bit check_read(sensor_read_t read);
+    sensor_state_t state_before;
+    sensor_state_t state_after;
+    bit known_before;
+    bit known_after;
+    logic alarm_before;
+    logic alarm_after;
+    int verdict[3];
+    if (!sensor_state.exists(read.ts_edge - 1) || !sensor_state.exists(read.ts_edge))
+      return 1'b1;
+    state_before = sensor_state[read.ts_edge - 1];
+    state_after = sensor_state[read.ts_edge];
+    if (read.addr == REG_TS_THRESHOLD) begin
+      verdict[0] = match_either(state_before.threshold_known, threshold_word(state_before),
+                                state_after.threshold_known, threshold_word(state_after), read.data);
+      verdict[1] = 1;
+      verdict[2] = 1;
+    end else begin
+      verdict[0] = match_either(state_before.code_known, {15'd0, state_before.captured, 4'd0, state_before.code},
+                                state_after.code_known, {15'd0, state_after.captured, 4'd0, state_after.code},
+                                read.data & 32'h0001_0fff);
+      verdict[1] = match_either(1'b1, {31'd0, read.alarm_before}, 1'b1, {31'd0, read.alarm_after},
+                                {31'd0, read.data[17]});
+      threshold_alarm(state_before, known_before, alarm_before);
+      threshold_alarm(state_after, known_after, alarm_after);
+      verdict[2] = match_either(known_before, {31'd0, alarm_before}, known_after, {31'd0, alarm_after},
+                                {31'd0, read.data[18]});
+    end
+    if (verdict[0] == 0 || verdict[1] == 0 || verdict[2] == 0) begin
+      fail($sformatf("register 0x%04h read 0x%08h at clk_ts edge %0d; the %s does not match the sensor state there",
+                     read.addr, read.data, read.ts_edge,
+                     verdict[0] == 0 ? "value" : (verdict[1] == 0 ? "registered alarm" : "threshold alarm")));
+      return 1'b1;
+    end
+    if (verdict[0] == 2 || verdict[2] == 2)
+      return 1'b0;
+    reads_checked++;
+    return 1'b1;
+  endfunction
+
+  function automatic void check_pending_reads();
+    sensor_read_t kept[$];
+    foreach (pending_reads[i])
+      if (!check_read(pending_reads[i]) && pending_reads[i].ts_edge + 400 > ts_cycle)
+        kept.push_back(pending_reads[i]);
+    pending_reads = kept;
+  endfunction
+
+  // Recompute the state from an edge on, after something about it has become known
+  function automatic void sensor_replay(longint from);
+    for (longint ts_edge = from; ts_edge <= ts_cycle; ts_edge++)
+      sensor_step(ts_edge, 1'b0);
+    for (longint ts_edge = from; ts_edge <= alarm_last_edge; ts_edge++)
+      check_alarm(ts_edge);
+    check_pending_reads();
+  endfunction
+
+  // Register accesses and scenario steps leave notes that one process applies, so that the reference code stands
+  // once in the compiled bench rather than at every call
+  localparam int NOTE_ACCESS = 0;
+  localparam int NOTE_ABANDONED = 1;
+  localparam int NOTE_CAPTURES = 2;
+
+  typedef struct {
+    int          kind;
+    longint      ts_edge;
+    logic        write;
+    logic [15:0] addr;
+    logic [31:0] data;
+    logic [31:0] rdata;
+    logic        alarm_now;
+    int          mode;
+    longint      first;
+    longint      period;
+  } sensor_note_t;
+
+  sensor_note_t sensor_notes[$];
+  event         sensor_noted;
+
+  function automatic void note_sensor(int kind, longint ts_edge, logic write, logic [15:0] addr, logic [31:0] data,
+                                      logic [31:0] rdata, int mode, longint first, longint period);
+    sensor_note_t note;
+    note.kind = kind;
+    note.ts_edge = ts_edge;
+    note.write = write;
+    note.addr = addr;
+    note.data = data;
+    note.rdata = rdata;
+    note.alarm_now = ts_alarm;
+    note.mode = mode;
+    note.first = first;
+    note.period = period;
+    sensor_notes.push_back(note);
+    -> sensor_noted;
+  endfunction
+
+  // Returns the edge from which the state must be recomputed, or -1
+  function automatic longint apply_note(sensor_note_t note);
+    sensor_read_t read;
+    if (note.kind == NOTE_CAPTURES) begin
+      set_capture_mode(note.ts_edge, note.mode, note.first, note.period);
+      return note.ts_edge;
+    end
+    if (note.addr != REG_TS_INTERVAL && note.addr != REG_TS_CODE && note.addr != REG_TS_THRESHOLD)
+      return -1;
+
+    // An abandoned write may be performed at any edge until the register-port reset's quiet time has passed
+    if (note.kind == NOTE_ABANDONED) begin
+      if (!note.write || note.addr == REG_TS_CODE)
+        return -1;
+      if (note.addr == REG_TS_THRESHOLD)
+        threshold_event[note.ts_edge] = EVENT_UNKNOWN;
+      else
+        set_capture_mode(note.ts_edge, CAPTURES_FREE, 0, 0);
+      return note.ts_edge;
+    end
+
+    if (sensor_in_reset(note.ts_edge))
+      fail($sformatf("access to 0x%04h performed at clk_ts edge %0d, while the sensor domain is in reset", note.addr,
+                     note.ts_edge));
+    if (note.write && note.addr == REG_TS_THRESHOLD) begin
+      threshold_event[note.ts_edge] = EVENT_WRITE;
+      threshold_event_value[note.ts_edge] = note.data;
+      return note.ts_edge;
+    end
+    if (note.write) begin
+      if (note.addr == REG_TS_INTERVAL)
+        set_capture_mode(note.ts_edge, CAPTURES_FREE, 0, 0);
+      return note.ts_edge;
+    end
+    if (note.addr == REG_TS_INTERVAL)
+      return -1;
+
+    // A threshold left unknown by an abandoned write is taken from its next read
+    if (note.addr == REG_TS_THRESHOLD && sensor_state.exists(note.ts_edge) &&
+        !sensor_state[note.ts_edge].threshold_known) begin
+      threshold_event[note.ts_edge] = EVENT_WRITE;
+      threshold_event_value[note.ts_edge] = note.rdata;
+      return note.ts_edge;
+    end
+    read.ts_edge = note.ts_edge;
+    read.addr = note.addr;
+    read.data = note.rdata;
+    read.alarm_before = alarm_seen.exists(note.ts_edge - 1) ? alarm_seen[note.ts_edge - 1] : 1'bx;
+    read.alarm_after = note.alarm_now;
+    if (!check_read(read))
+      pending_reads.push_back(read);
+    return -1;
+  endfunction
+
+  // The access that register_access has just finished, noted by a process of its own for the same reason
+  int          finished_kind;
+  longint      finished_edge;
+  logic        finished_write;
+  logic [15:0] finished_addr;
+  logic [31:0] finished_data;
+  logic [31:0] finished_rdata;
+  event        access_finished;
+
+  function automatic void finish_access(int kind, longint ts_edge, logic write, logic [15:0] addr,
+                                        logic [31:0] data, logic [31:0] rdata);
+    finished_kind = kind;
+    finished_edge = ts_edge;
+    finished_write = write;
+    finished_addr = addr;
+    finished_data = data;
+    finished_rdata = rdata;
+    -> access_finished;
+  endfunction
+
+  always @(access_finished)
+    note_sensor(finished_kind, finished_edge, finished_write, finished_addr, finished_data, finished_rdata, 0, 0, 0);
+
+  always @(sensor_noted) begin
+    longint from;
+    while (sensor_notes.size() > 0) begin
+      from = apply_note(sensor_notes.pop_front());
+      if (from >= 0)
+        sensor_replay(from);
+    end
+  end
+
   // Register port
 
   bit     register_abort = 1'b0;
@@ -304,10 +673,14 @@
   longint register_ack_cfg_cycle;
   longint register_ack_ts_cycle;
   longint register_ack_time;
+  longint register_ack_edge;
 
   task automatic register_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                                  output logic [31:0] rdata, output bit acknowledged);
     int waited = 0;
+    real request_time;
+    real ack_rise;
+    longint request_edge;
     acknowledged = 1'b0;
     rdata = '0;
     @(posedge clk_cfg);
@@ -319,6 +692,8 @@
     cfg_write <= write;
     cfg_addr <= addr;
     cfg_wdata <= data;
+    request_time = $realtime;
+    request_edge = ts_cycle;
     note_register_start(write, addr, data);
     waited = 0;
     do begin
@@ -327,6 +702,7 @@
     end while (cfg_ack !== 1'b1 && waited < REGISTER_TIMEOUT && !register_abort);
     if (register_abort) begin
       cfg_req <= 1'b0;
+      finish_access(NOTE_ABANDONED, request_edge, write, addr, data, '0);
       return;
     end
     if (cfg_ack !== 1'b1) begin
@@ -339,8 +715,11 @@
     register_ack_cfg_cycle = cfg_cycle;
     register_ack_ts_cycle = ts_cycle;
     register_ack_time = longint'($realtime * 1000.0);
+    ack_rise = (cfg_ack_rise_time > request_time) ? cfg_ack_rise_time : $realtime;
+    register_ack_edge = (ts_latest_time > ack_rise - CFG_PERIOD_NS) ? ts_cycle - 1 : ts_cycle;
     rdata = cfg_rdata;
     note_register_end(write, addr, data);
+    finish_access(NOTE_ACCESS, register_ack_edge, write, addr, data, rdata);
     cfg_req <= 1'b0;
     cfg_write <= 1'(random_below(2));
     cfg_addr <= 16'(random_below(65536));
@@ -381,6 +760,7 @@
   longint      background_ack_cycle;
   longint      background_ack_cfg_cycle;
   longint      background_ack_ts_cycle;
+  longint      background_ack_edge;
 
   task automatic start_background(input logic write, input logic [15:0] addr, input logic [31:0] data);
     automatic logic        access_write = write;
@@ -395,6 +775,7 @@
           background_ack_cycle = register_ack_cycle;
           background_ack_cfg_cycle = register_ack_cfg_cycle;
           background_ack_ts_cycle = register_ack_ts_cycle;
+          background_ack_edge = register_ack_edge;
         end
         background_done = 1'b1;
       end
@@ -1939,10 +2320,10 @@
     register_expect(REG_STATUS, 32'h1, 32'h1);
     register_write(16'h0003, 32'hffff_ffff);
     register_write(16'h3000, 32'h1234_5678);
-    register_write(16'h0102, 32'h0000_0005);
+    register_write(16'h0103, 32'h0000_0005);
     register_expect(16'h0003, 32'h0, '1);
     register_expect(16'h3000, 32'h0, '1);
-    register_expect(16'h0102, 32'h0, '1);
+    register_expect(16'h0103, 32'h0, '1);
     register_expect(16'h0017, 32'h0, '1);
 
     // Held low decoder word
@@ -2013,18 +2394,18 @@
     register_write(REG_TS_INTERVAL, 32'd14);
     register_expect(REG_TS_INTERVAL, 32'd14, '1);
     wait_ts_cycles(40);
-    register_expect(REG_TS_CODE, 32'h0001_09c4, 32'h0003_0fff);
+    register_expect(REG_TS_CODE, 32'h0001_09c4, CODE_BITS);
     thermal_sensor_stimulus::code = 12'h3a7;
     wait_ts_cycles(40);
-    register_expect(REG_TS_CODE, 32'h0001_03a7, 32'h0003_0fff);
+    register_expect(REG_TS_CODE, 32'h0001_03a7, CODE_BITS);
 
     // Alarm
     thermal_sensor_stimulus::alarm = 1'b1;
     expect_alarm(1'b1, 4);
-    register_expect(REG_TS_CODE, 32'h0003_03a7, 32'h0003_0fff);
+    register_expect(REG_TS_CODE, 32'h0003_03a7, CODE_BITS);
     thermal_sensor_stimulus::alarm = 1'b0;
     expect_alarm(1'b0, 4);
-    register_expect(REG_TS_CODE, 32'h0001_03a7, 32'h0003_0fff);
+    register_expect(REG_TS_CODE, 32'h0001_03a7, CODE_BITS);
 
     // Captures one interval apart: the next one comes 64 cycles after the one just seen, which was at most
     // 12 cycles before the read returned
@@ -2043,14 +2424,16 @@
     wait_ts_cycles(20);
     thermal_sensor_stimulus::code = 12'h7e2;
     wait_ts_cycles(40);
-    register_expect(REG_TS_CODE, 32'h0001_07e2, 32'h0003_0fff);
+    register_expect(REG_TS_CODE, 32'h0001_07e2, CODE_BITS);
 
     // Conversions stopped
     register_write(REG_TS_INTERVAL, 32'd0);
     wait_ts_cycles(20);
     thermal_sensor_stimulus::code = 12'h0f1;
     wait_ts_cycles(40);
-    register_expect(REG_TS_CODE, 32'h0001_07e2, 32'h0003_0fff);
+    register_expect(REG_TS_CODE, 32'h0001_07e2, CODE_BITS);
+
+    sensor_threshold();
     check_counters();
   endtask
 
@@ -2099,6 +2482,12 @@
 
   always @(posedge clk_ts) begin
     ts_cycle = ts_cycle + 1;
+    ts_edge_time[ts_cycle] = $realtime;
+    ts_latest_time = $realtime;
+    rst_ts_seen[ts_cycle] = rst_ts_n;
+    sensor_alarm_input[ts_cycle] = thermal_sensor_stimulus::alarm;
+    sensor_code_input[ts_cycle] = thermal_sensor_stimulus::code;
+    sensor_step(ts_cycle, 1'b1);
     ts_reset_cycles = rst_ts_n ? 0 : ts_reset_cycles + 1;
     if (ts_reset_cycles >= RESET_ACTS && ts_alarm !== 1'b0)
       fail($sformatf("ts_alarm is %b during the sensor reset", ts_alarm));
@@ -2106,6 +2495,568 @@
       fail("ts_alarm unknown after reset");
   end
 
+  // Sensor stimulus between clk_ts edges
+  // Marker codes give every cycle its own code, so a captured code tells the edge at which the sensor loaded it.
+  localparam logic [15:0] ALARM_PATTERN = 16'b0110_0011_1010_0001;
+  bit          marker_on = 1'b0;
+  logic [11:0] marker_base = '0;
+  bit          alarm_pattern_on = 1'b0;
+
+  always @(negedge clk_ts) begin
+    alarm_seen[ts_cycle] = ts_alarm;
+    alarm_last_edge = ts_cycle;
+    check_alarm(ts_cycle);
+    if (marker_on)
+      thermal_sensor_stimulus::code = marker_base + 12'(ts_cycle % 64);
+    if (alarm_pattern_on)
+      thermal_sensor_stimulus::alarm = ALARM_PATTERN[ts_cycle % 16];
+  end
+
+  // Sensor scenario steps
+
+  longint plan_first = 0;
+  longint plan_period = 1;
+
+  // Waits into the low phase of the clk_ts cycle that ends with the given edge
+  task automatic wait_low_before(longint ts_edge);
+    if (ts_cycle >= ts_edge)
+      fail($sformatf("clk_ts edge %0d has already passed", ts_edge));
+    while (ts_cycle < ts_edge - 1 || clk_ts !== 1'b0)
+      @(negedge clk_ts);
+  endtask
+
+  // The sensor loads this code at the given edge, and the controller captures it at the next one
+  task automatic load_code(longint ts_edge, logic [11:0] code);
+    wait_low_before(ts_edge);
+    thermal_sensor_stimulus::code = code;
+  endtask
+
+  // The sensor registers this alarm at the given edge, and ts_alarm follows at the next one
+  task automatic set_sensor_alarm(longint ts_edge, logic value);
+    wait_low_before(ts_edge);
+    thermal_sensor_stimulus::alarm = value;
+  endtask
+
+  task automatic wait_edge_recorded(longint ts_edge);
+    while (ts_cycle <= ts_edge)
+      @(negedge clk_ts);
+  endtask
+
+  task automatic expect_alarm_edges(longint first, longint last, logic value, string what);
+    wait_edge_recorded(last);
+    for (longint ts_edge = first; ts_edge <= last; ts_edge++)
+      if (alarm_seen[ts_edge] !== value) begin
+        fail($sformatf("%s: ts_alarm is %b after clk_ts edge %0d, expected %b from edge %0d to %0d", what,
+                       alarm_seen[ts_edge], ts_edge, value, first, last));
+        break;
+      end
+  endtask
+
+  // TS_THRESHOLD write with the sensor alarm at 0 and no capture changing the comparison: ts_alarm keeps its value
+  // after the edge that performs the write and takes the new one from the next edge, the first after cfg_ack rose
+  task automatic write_threshold(logic [31:0] data, logic alarm_before, logic alarm_after, string what);
+    longint performed;
+    real rise;
+    register_write(REG_TS_THRESHOLD, data);
+    performed = register_ack_edge;
+    rise = cfg_ack_rise_time;
+    expect_alarm_edges(performed, performed, alarm_before, what);
+    expect_alarm_edges(performed + 1, performed + 2, alarm_after, what);
+    if (ts_edge_time[performed + 1] < rise)
+      fail($sformatf("%s: cfg_ack rose after clk_ts edge %0d, more than one clk_ts cycle after the write", what,
+                     performed + 1));
+  endtask
+
+  // First planned capture after the given edge
+  function automatic longint next_capture(longint from);
+    longint steps = (from < plan_first) ? 0 : (from - plan_first) / plan_period + 1;
+    return plan_first + steps * plan_period;
+  endfunction
+
+  // Latest edge, up to the given one, at which the sensor loaded this code
+  function automatic longint load_edge_of(logic [11:0] code, longint latest);
+    for (longint ts_edge = latest; ts_edge > latest - 64 && ts_edge > 0; ts_edge--)
+      if (sensor_code_input.exists(ts_edge) && sensor_code_input[ts_edge] === code)
+        return ts_edge;
+    return -1;
+  endfunction
+
+  // Conversions started from stopped, with marker codes; the first capture after the TS_INTERVAL write fixes the
+  // edges of all later ones
+  task automatic start_conversions(int interval, logic [11:0] base);
+    logic [31:0] value;
+    longint written;
+    longint load;
+    plan_first = -1;
+    marker_base = base;
+    marker_on = 1'b1;
+    register_write(REG_TS_INTERVAL, 32'(interval));
+    written = register_ack_edge;
+    for (int poll = 0; poll < 24 && plan_first < 0; poll++) begin
+      register_read(REG_TS_CODE, value);
+      load = load_edge_of(value[11:0], register_ack_edge - 1);
+      if (value[16] === 1'b1 && load >= written)
+        plan_first = load + 1;
+    end
+    if (plan_first < 0) begin
+      fail($sformatf("no code captured in 24 TS_CODE reads after TS_INTERVAL was set to %0d", interval));
+      plan_first = ts_cycle;
+    end
+    plan_period = interval;
+    note_sensor(NOTE_CAPTURES, written, 1'b0, '0, '0, '0, CAPTURES_PLANNED, plan_first, plan_period);
+  endtask
+
+  // Sensor reset alone, asserted now and held for the given clk_ts cycles; returns the edge at which it acts and the
+  // first edge after it
+  task automatic sensor_reset(input int hold, output longint acts, output longint ends);
+    rst_ts_n = 1'b0;
+    acts = ts_cycle + 3;
+    wait_ts_cycles(hold);
+    @(negedge clk_ts);
+    rst_ts_n = 1'b1;
+    ends = ts_cycle + 3;
+  endtask
+
+  // Once a sensor reset has settled, TS_CODE tells whether the conversion running at the reset delivered its code
+  // after it; TS_INTERVAL is 0 after the reset, so no other conversion starts
+  task automatic resolve_reset_capture(input longint acts, input longint ends, output longint capture);
+    logic [31:0] value;
+    longint load;
+    capture = -1;
+    register_read(REG_TS_CODE, value);
+    if (value[16] === 1'b1) begin
+      load = load_edge_of(value[11:0], register_ack_edge - 1);
+      if (load < 0 || load + 1 < ends)
+        fail($sformatf("TS_CODE read 0x%08h after the sensor reset, a code loaded at edge %0d, in or before the reset",
+                       value, load));
+      else
+        capture = load + 1;
+    end
+    if (capture >= 0)
+      note_sensor(NOTE_CAPTURES, acts, 1'b0, '0, '0, '0, CAPTURES_PLANNED, capture, ONCE);
+    else
+      note_sensor(NOTE_CAPTURES, acts, 1'b0, '0, '0, '0, CAPTURES_NONE, 0, 0);
+  endtask
+
+  function automatic longint later(longint a, longint b);
+    return (a > b) ? a : b;
+  endfunction
+
+  // Threshold alarm with conversions running
+  task automatic sensor_threshold();
+    logic [31:0] enable_off_values[5] = '{32'h0000_0000, 32'h0000_0020, 32'hfffe_ffff, 32'h0000_003f, 32'h0000_0001};
+    logic [31:0] readback_values[5] = '{32'hffff_ffff, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h8001_0000, 32'hfffe_f000};
+    logic [11:0] codes[6] = '{12'h3fe, 12'h400, 12'h3ff, 12'hfff, 12'h000, 12'h401};
+    logic [31:0] value;
+    logic [31:0] expected;
+    longint first;
+    longint last;
+    longint load;
+    longint capture;
+    longint ts_edge;
+    logic previous;
+    logic alarm;
+    int high = 0;
+
+    // Periodic captures, marker codes 0x000 to 0x03f
+    register_expect(REG_TS_THRESHOLD, 32'h0, '1);
+    start_conversions(16, 12'h000);
+    for (int i = 0; i < 2; i++) begin
+      wait_ts_cycles(10);
+      register_read(REG_TS_CODE, value);
+      load = load_edge_of(value[11:0], register_ack_edge - 1);
+      if (load < 0 || (load + 1 - plan_first) % plan_period != 0)
+        fail($sformatf("TS_CODE read 0x%08h names a capture at edge %0d, not %0d edges after the one at %0d", value,
+                       load + 1, plan_period, plan_first));
+    end
+
+    // Enable at 0: ts_alarm is the registered sensor alarm and bit 18 stays 0 while thresholds are written, most of
+    // them at or below the codes
+    first = ts_cycle + 1;
+    alarm_pattern_on = 1'b1;
+    foreach (enable_off_values[i]) begin
+      register_write(REG_TS_THRESHOLD, enable_off_values[i]);
+      register_expect(REG_TS_THRESHOLD, enable_off_values[i] & THRESHOLD_BITS, '1);
+      register_read(REG_TS_CODE, value);
+      if (value[18] !== 1'b0)
+        fail($sformatf("TS_CODE read 0x%08h with the threshold alarm disabled", value));
+    end
+    last = ts_cycle - 1;
+    alarm_pattern_on = 1'b0;
+    set_sensor_alarm(ts_cycle + 1, 1'b0);
+    wait_edge_recorded(last);
+    for (longint k = first; k <= last; k++) begin
+      if (alarm_seen[k] !== sensor_alarm_input[k - 1]) begin
+        fail($sformatf("ts_alarm is %b after clk_ts edge %0d with the threshold alarm disabled, the sensor alarm %b",
+                       alarm_seen[k], k, sensor_alarm_input[k - 1]));
+        break;
+      end
+      high += int'(alarm_seen[k] === 1'b1);
+    end
+    if (high == 0 || high == last - first + 1)
+      fail("the sensor alarm did not change while the threshold alarm was disabled");
+    wait_ts_cycles(3);
+
+    // Read-back: bits 11:0 and 16 are kept and every other bit reads 0; threshold 0 with enable raises the alarm
+    // on any code
+    foreach (readback_values[i]) begin
+      value = readback_values[i] & THRESHOLD_BITS;
+      alarm = value == THRESHOLD_ENABLE;
+      write_threshold(readback_values[i], i == 4, alarm, $sformatf("TS_THRESHOLD write of 0x%08h", readback_values[i]));
+      register_expect(REG_TS_THRESHOLD, value, '1);
+    end
+
+    // One capture each of codes around a threshold of 0x400; ts_alarm follows at the edge after the capture
+    marker_on = 1'b0;
+    write_threshold(THRESHOLD_ENABLE | 32'h400, 1'b0, 1'b0, "threshold 0x400 above every code");
+    previous = 1'b0;
+    foreach (codes[i]) begin
+      alarm = codes[i] >= 12'h400;
+      capture = next_capture(ts_cycle + 2);
+      load_code(capture - 1, codes[i]);
+      expect_alarm_edges(capture, capture, previous, $sformatf("capture of code 0x%03h", codes[i]));
+      expect_alarm_edges(capture + 1, capture + 3, alarm, $sformatf("capture of code 0x%03h", codes[i]));
+      register_read(REG_TS_CODE, value);
+      expected = {13'd0, alarm, alarm, 1'b1, 4'd0, codes[i]};
+      if (register_ack_edge <= capture || register_ack_edge >= capture + plan_period)
+        fail($sformatf("TS_CODE read at clk_ts edge %0d, not between the captures at %0d and %0d", register_ack_edge,
+                       capture, capture + plan_period));
+      else if ((value & CODE_BITS) !== expected)
+        fail($sformatf("TS_CODE read 0x%08h after a capture of code 0x%03h against threshold 0x400, expected 0x%08h",
+                       value, codes[i], expected));
+      previous = alarm;
+    end
+
+    // Enable cleared while the alarm is up and set again, then thresholds just above and equal to the code 0x401
+    write_threshold(32'h0000_0400, 1'b1, 1'b0, "enable cleared while the alarm is up");
+    register_expect(REG_TS_CODE, CODE_CAPTURED | 32'h401, CODE_BITS);
+    write_threshold(THRESHOLD_ENABLE | 32'h400, 1'b0, 1'b1, "enable set again");
+    write_threshold(THRESHOLD_ENABLE | 32'h402, 1'b1, 1'b0, "threshold written above the code");
+    write_threshold(THRESHOLD_ENABLE | 32'h401, 1'b0, 1'b1, "threshold written equal to the code");
+
+    // TS_CODE bit 17 is the pin and bit 18 the threshold alarm, so the two sources can be told apart
+    register_expect(REG_TS_CODE, CODE_THRESHOLD_ALARM | CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
+    ts_edge = ts_cycle + 2;
+    set_sensor_alarm(ts_edge, 1'b1);
+    expect_alarm_edges(ts_edge, ts_edge + 2, 1'b1, "sensor alarm raised under the threshold alarm");
+    write_threshold(THRESHOLD_ENABLE | 32'h402, 1'b1, 1'b1, "threshold alarm cleared under the sensor alarm");
+    register_expect(REG_TS_CODE, CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
+    write_threshold(THRESHOLD_ENABLE | 32'h401, 1'b1, 1'b1, "threshold alarm raised under the sensor alarm");
+    register_expect(REG_TS_CODE, CODE_THRESHOLD_ALARM | CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
+    ts_edge = ts_cycle + 2;
+    set_sensor_alarm(ts_edge, 1'b0);
+    expect_alarm_edges(ts_edge, ts_edge + 2, 1'b1, "sensor alarm cleared under the threshold alarm");
+    register_expect(REG_TS_CODE, CODE_THRESHOLD_ALARM | CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
+    write_threshold(THRESHOLD_ENABLE | 32'h402, 1'b1, 1'b0, "threshold alarm cleared alone");
+    register_expect(REG_TS_CODE, CODE_CAPTURED | 32'h401, CODE_BITS);
+    ts_edge = ts_cycle + 2;
+    set_sensor_alarm(ts_edge, 1'b1);
+    expect_alarm_edges(ts_edge, ts_edge, 1'b0, "sensor alarm alone");
+    expect_alarm_edges(ts_edge + 1, ts_edge + 2, 1'b1, "sensor alarm alone");
+    register_expect(REG_TS_CODE, CODE_ALARM | CODE_CAPTURED | 32'h401, CODE_BITS);
+    ts_edge = ts_cycle + 2;
+    set_sensor_alarm(ts_edge, 1'b0);
+    expect_alarm_edges(ts_edge + 1, ts_edge + 2, 1'b0, "sensor alarm cleared");
+
+    threshold_capture_collision();
+
+    register_write(REG_TS_THRESHOLD, 32'h0);
+    register_write(REG_TS_INTERVAL, 32'h0);
+    marker_on = 1'b0;
+  endtask
+
+  // TS_THRESHOLD write launched so that the edge performing it moves around the edge that captures a code. The
+  // values are picked so that only the new code against the new threshold gives the new alarm: rising attempts go
+  // from code 0x3fe against 0x400 to code 0x3ff against 0x3ff, falling ones from 0x3ff against 0x3fe to 0x3fe
+  // against 0x3ff. Either way the alarm changes once, at the edge after the later of the two events.
+  task automatic threshold_capture_collision();
+    localparam int ATTEMPTS = 12;
+    int lead[8];
+    int hits[2] = '{0, 0};
+    int early_writes = 0;
+    int late_writes = 0;
+    for (int j = 0; j < 8; j++)
+      lead[j] = 4;
+    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
+      automatic bit rising = attempt % 2 == 0;
+      automatic int offset = (attempt * 3) % 8;
+      automatic logic [11:0] old_threshold = rising ? 12'h400 : 12'h3fe;
+      automatic logic [11:0] new_threshold = 12'h3ff;
+      automatic logic [11:0] old_code = rising ? 12'h3fe : 12'h3ff;
+      automatic logic [11:0] new_code = rising ? 12'h3ff : 12'h3fe;
+      automatic logic old_alarm = !rising;
+      automatic logic new_alarm = rising;
+      longint first;
+      longint capture;
+      longint launch;
+      longint performed;
+      longint change;
+
+      register_write(REG_TS_THRESHOLD, THRESHOLD_ENABLE | 32'(old_threshold));
+      first = next_capture(ts_cycle + 2);
+      capture = first + plan_period;
+      launch = capture - lead[offset];
+      load_code(first - 1, old_code);
+      fork
+        load_code(capture - 1, new_code);
+        begin
+          while (ts_cycle < launch)
+            @(negedge clk_ts);
+          repeat (offset) @(posedge clk_cfg);
+          register_write(REG_TS_THRESHOLD, THRESHOLD_ENABLE | 32'(new_threshold));
+          performed = register_ack_edge;
+        end
+      join
+      change = later(capture, performed) + 1;
+      expect_alarm_edges(first + 1, change - 1, old_alarm, $sformatf("write at edge %0d, capture at %0d", performed,
+                                                                      capture));
+      expect_alarm_edges(change, change + 2, new_alarm, $sformatf("write at edge %0d, capture at %0d", performed,
+                                                                   capture));
+      register_expect(REG_TS_CODE, {13'd0, new_alarm, new_alarm, 1'b1, 4'd0, new_code}, CODE_BITS);
+      if (performed == capture)
+        hits[rising]++;
+      else if (performed < capture)
+        early_writes++;
+      else
+        late_writes++;
+      lead[offset] += int'(performed - capture);
+    end
+    $display("TS_THRESHOLD writes around a capture: %0d at its edge (%0d rising, %0d falling), %0d before, %0d after",
+             hits[0] + hits[1], hits[1], hits[0], early_writes, late_writes);
+    if (hits[0] == 0 || hits[1] == 0)
+      fail("no TS_THRESHOLD write of each kind was performed at the edge of a capture");
+  endtask
+
+  // Threshold alarm across sensor resets
+  task automatic reset_ts_threshold();
+    longint acts;
+    longint ends;
+    longint performed;
+    longint capture;
+
+    // The reset clears TS_THRESHOLD; no conversion runs through it
+    set_sensor_alarm(ts_cycle + 2, 1'b0);
+    register_write(REG_TS_INTERVAL, 32'd0);
+    wait_ts_cycles(24);
+    register_write(REG_TS_THRESHOLD, THRESHOLD_ENABLE | 32'habc);
+    register_expect(REG_TS_THRESHOLD, THRESHOLD_ENABLE | 32'habc, '1);
+    @(negedge clk_ts);
+    sensor_reset(5, acts, ends);
+    note_sensor(NOTE_CAPTURES, acts, 1'b0, '0, '0, '0, CAPTURES_NONE, 0, 0);
+    register_expect(REG_TS_THRESHOLD, 32'h0, '1);
+    register_expect(REG_TS_CODE, 32'h0, CODE_BITS);
+
+    // Threshold 0 before any capture: no alarm until the first code, then one for every code, 0 included
+    write_threshold(THRESHOLD_ENABLE, 1'b0, 1'b0, "threshold 0 with no code captured");
+    performed = register_ack_edge;
+    wait_ts_cycles(24);
+    register_expect(REG_TS_CODE, 32'h0, CODE_BITS);
+    start_conversions(16, 12'h000);
+    expect_alarm_edges(performed, plan_first, 1'b0, "threshold 0 before the first capture");
+    expect_alarm_edges(plan_first + 1, plan_first + 2, 1'b1, "threshold 0 at the first capture");
+    marker_on = 1'b0;
+    capture = next_capture(ts_cycle + 2);
+    load_code(capture - 1, 12'h000);
+    expect_alarm_edges(plan_first + 1, capture + 2 * plan_period + 1, 1'b1, "code 0 against threshold 0");
+    register_expect(REG_TS_CODE, CODE_THRESHOLD_ALARM | CODE_ALARM | CODE_CAPTURED, CODE_BITS);
+
+    // Stop, so that each step below starts its conversions from stopped
+    register_write(REG_TS_INTERVAL, 32'd0);
+    wait_ts_cycles(24);
+
+    reset_ts_threshold_in_flight();
+    reset_ts_threshold_first_access();
+    register_write(REG_TS_THRESHOLD, 32'h0);
+    marker_on = 1'b0;
+  endtask
+
+  // Sensor reset in mid-conversion with a TS_THRESHOLD write or a TS_CODE read in flight
+  // The reset falls at points spread over the access and over the conversion's last cycles. A write performed before
+  // the reset acted is cleared by it and one performed after it stays, never a mix of the two, and a read performed
+  // before it sees the alarms as they were. The threshold alarm stays 0 until a code is captured after the reset,
+  // which only the conversion that was running can deliver.
+  task automatic reset_ts_threshold_in_flight();
+    localparam int STEPS = 12;
+    logic [31:0] written;
+    logic [31:0] value;
+    longint length;
+    longint length_cfg;
+    longint acts;
+    longint ends;
+    longint capture;
+    longint launch;
+    longint delivered;
+    longint change;
+    int delay;
+    bit early;
+    int early_count = 0;
+    int late_count = 0;
+    int delivered_count = 0;
+
+    measure_access(REG_TS_THRESHOLD, length, length_cfg);
+    for (int step = 0; step < STEPS; step++) begin
+      automatic bit write = step % 2 == 0;
+      delay = (step / 2) * (int'(length_cfg) + 4) / (STEPS / 2 - 1);
+      written = THRESHOLD_ENABLE | (32'h700 + 32'(step));
+      start_conversions(16, 12'h800);
+      if (!write)
+        register_write(REG_TS_THRESHOLD, THRESHOLD_ENABLE | 32'h7ff);
+
+      // The reset acts between the conversion's start and a few edges after its code is loaded
+      capture = next_capture(ts_cycle + 14);
+      launch = capture - 10 - delay / 8 + step % 4;
+      while (ts_cycle < launch)
+        @(negedge clk_ts);
+      start_background(write, write ? REG_TS_THRESHOLD : REG_TS_CODE, written);
+      repeat (delay) @(posedge clk_cfg);
+      @(negedge clk_cfg);
+      sensor_reset(5, acts, ends);
+      wait (background_done);
+      wait_ts_cycles(16);
+      resolve_reset_capture(acts, ends, delivered);
+      if (!background_acknowledged)
+        continue;
+      early = background_ack_edge < acts;
+      if (early)
+        early_count++;
+      else
+        late_count++;
+      if (early != (background_ack_ts_cycle < ends - 3))
+        fail($sformatf("access performed at clk_ts edge %0d acknowledged %s the sensor reset ended", background_ack_edge,
+                       early ? "after" : "before"));
+      if (delivered >= 0)
+        delivered_count++;
+
+      if (write) begin
+        register_read(REG_TS_THRESHOLD, value);
+        if (value !== (early ? 32'h0 : written))
+          fail($sformatf("TS_THRESHOLD read 0x%08h after a write of 0x%08h performed at clk_ts edge %0d, %s",
+                         value, written, background_ack_edge, $sformatf("the reset acting at %0d", acts)));
+      end else if (background_rdata[18:17] !== (early ? 2'b11 : 2'b00)) begin
+        fail($sformatf("TS_CODE read 0x%08h performed at clk_ts edge %0d, the reset acting at %0d", background_rdata,
+                       background_ack_edge, acts));
+      end
+
+      // The written threshold is below every marker code, so the alarm rises once both it and a code are there
+      change = (write && !early && delivered >= 0) ? later(delivered, background_ack_edge) + 1 : NEVER;
+      expect_alarm_edges(acts, (change == NEVER) ? ts_cycle - 1 : change - 1, 1'b0,
+                         $sformatf("threshold alarm after a sensor reset at edge %0d", acts));
+      if (change != NEVER)
+        expect_alarm_edges(change, ts_cycle - 1, 1'b1, $sformatf("threshold alarm after a sensor reset at edge %0d",
+                                                                  acts));
+    end
+    $display("sensor resets with a threshold access in flight: %0d performed before the reset, %0d after, %s",
+             early_count, late_count, $sformatf("%0d codes delivered after it", delivered_count));
+    if (early_count == 0 || late_count == 0 || delivered_count == 0)
+      fail("the sensor resets did not catch accesses on both sides of the reset and a conversion delivering after it");
+  endtask
+
+  // Accesses raised in each of the first clk_cfg cycles after a sensor reset in mid-conversion. Each is performed
+  // once the domain has left reset, and the alarm then follows the written threshold and the code, if any, that the
+  // running conversion delivers.
+  task automatic reset_ts_threshold_first_access();
+    localparam int OFFSETS = 8;
+    logic [31:0] written;
+    longint acts;
+    longint ends;
+    longint capture;
+    longint performed;
+    longint delivered;
+    longint change;
+    int delivered_count = 0;
+    for (int offset = 0; offset < OFFSETS; offset++) begin
+      automatic bit write = offset % 2 == 0;
+      written = THRESHOLD_ENABLE | (32'h780 + 32'(offset));
+      start_conversions(16, 12'h800);
+      register_write(REG_TS_THRESHOLD, THRESHOLD_ENABLE | 32'h7ff);
+
+      // The code is loaded just after the reset ends, or while it acts
+      capture = next_capture(ts_cycle + 12);
+      while (ts_cycle < capture - ((offset / 2) % 2 == 0 ? 9 : 6))
+        @(negedge clk_ts);
+      sensor_reset(5, acts, ends);
+      repeat (offset) @(posedge clk_cfg);
+      if (write)
+        register_write(REG_TS_THRESHOLD, written);
+      else
+        register_expect(REG_TS_THRESHOLD, 32'h0, '1);
+      performed = register_ack_edge;
+      if (performed < ends)
+        fail($sformatf("access %0d clk_cfg cycles after the sensor release performed at clk_ts edge %0d, before %0d",
+                       offset, performed, ends));
+      wait_ts_cycles(16);
+      resolve_reset_capture(acts, ends, delivered);
+      if (delivered >= 0)
+        delivered_count++;
+      if (write)
+        register_expect(REG_TS_THRESHOLD, written, '1);
+      change = (write && delivered >= 0) ? later(delivered, performed) + 1 : NEVER;
+      expect_alarm_edges(acts, (change == NEVER) ? ts_cycle - 1 : change - 1, 1'b0,
+                         $sformatf("threshold alarm after a sensor reset at edge %0d", acts));
+      if (change != NEVER)
+        expect_alarm_edges(change, ts_cycle - 1, 1'b1, $sformatf("threshold alarm after a sensor reset at edge %0d",
+                                                                  acts));
+    end
+    if (delivered_count == 0 || delivered_count == OFFSETS)
+      fail($sformatf("%0d of %0d conversions running at the sensor reset delivered their code after it, expected some",
+                     delivered_count, OFFSETS));
+  endtask
+
+  // TS_THRESHOLD writes abandoned by the register-port reset
+  // Each is performed with its own data or not at all, and the sensor domain carries on through the reset: every
+  // threshold written is below the code, so ts_alarm stays up throughout.
+  task automatic reset_cfg_threshold();
+    int delays[6] = '{1, 7, 13, 19, 26, 34};
+    logic [31:0] previous = THRESHOLD_ENABLE | 32'h001;
+    logic [31:0] value;
+    longint first;
+    int performed = 0;
+    int not_performed = 0;
+
+    set_sensor_alarm(ts_cycle + 2, 1'b0);
+    load_code(ts_cycle + 2, 12'hfff);
+    register_write(REG_TS_INTERVAL, 32'd16);
+    register_write(REG_TS_THRESHOLD, previous);
+    wait_ts_cycles(30);
+    register_expect(REG_TS_CODE, CODE_THRESHOLD_ALARM | CODE_ALARM | CODE_CAPTURED | 32'hfff, CODE_BITS);
+    first = ts_cycle;
+    foreach (delays[rep]) begin
+      automatic logic [31:0] written = THRESHOLD_ENABLE | (32'h002 + 32'(rep));
+      background_done = 1'b0;
+      fork
+        begin
+          register_write(REG_TS_THRESHOLD, written);
+          background_done = 1'b1;
+        end
+      join_none
+      @(posedge cfg_req);
+      repeat (delays[rep]) @(posedge clk_cfg);
+      @(negedge clk_cfg);
+      rst_cfg_n = 1'b0;
+      register_abort = 1'b1;
+      repeat (5) @(negedge clk_cfg);
+      wait (background_done);
+      register_abort = 1'b0;
+      rst_cfg_n = 1'b1;
+      register_read(REG_TS_THRESHOLD, value);
+      if (value === written)
+        performed++;
+      else if (value === previous)
+        not_performed++;
+      else
+        fail($sformatf("TS_THRESHOLD read 0x%08h after a write of 0x%08h abandoned by the register-port reset, %s",
+                       value, written, $sformatf("expected it or 0x%08h", previous)));
+      previous = value;
+    end
+    expect_alarm_edges(first, ts_cycle - 1, 1'b1, "ts_alarm through register-port resets");
+    register_expect(REG_TS_CODE, CODE_THRESHOLD_ALARM | CODE_ALARM | CODE_CAPTURED | 32'hfff, CODE_BITS);
+    $display("TS_THRESHOLD writes abandoned by the register-port reset: %0d performed, %0d not", performed,
+             not_performed);
+    if (performed == 0 || not_performed == 0)
+      fail("the register-port resets did not catch TS_THRESHOLD writes on both sides of their performance");
+    register_write(REG_TS_THRESHOLD, 32'h0);
+  endtask
+
   task automatic core_reset(int hold);
     traffic_on = 1'b0;
     @(negedge clk_core);
@@ -2316,6 +3267,7 @@
 
     reset_cfg_core_accesses();
     reset_cfg_quiet_end();
+    reset_cfg_threshold();
 
     // Core access after the reset
     @(negedge clk_cfg);
@@ -2533,7 +3485,7 @@
     register_write(REG_TS_INTERVAL, 32'd12);
     expect_alarm(1'b1, 6);
     wait_ts_cycles(30);
-    register_expect(REG_TS_CODE, 32'h0003_05a5, 32'h0003_0fff);
+    register_expect(REG_TS_CODE, 32'h0003_05a5, CODE_BITS);
 
     // Access during the reset
     @(negedge clk_ts);
@@ -2569,10 +3521,11 @@
     expect_alarm(1'b1, 6);
     thermal_sensor_stimulus::code = 12'h1c3;
     wait_ts_cycles(40);
-    register_expect(REG_TS_CODE, 32'h0003_01c3, 32'h0003_0fff);
+    register_expect(REG_TS_CODE, 32'h0003_01c3, CODE_BITS);
 
     reset_ts_in_flight();
     reset_ts_first_access();
+    reset_ts_threshold();
     register_write(REG_TS_INTERVAL, 32'd0);
     wait_quiet(4000);
     check_counters();
@@ -2715,6 +3668,10 @@
 
   // Watchdog
   initial begin
+    string run = "";
+    void'($value$plusargs("test=%s", run));
+    if (run == "sensor" || run == "reset_ts")
+      run_limit_ns = 160000.0;
     void'($value$plusargs("limit_ns=%f", run_limit_ns));
     #(run_limit_ns);
     $display("BENCH FAIL: watchdog, run %s still going at %0.1f ns (cycle %0d)", test_name, $realtime, cycle);
@@ -2760,6 +3717,8 @@
 
     $display("lines %0d, requests %0d, duplicates %0d, access errors %0d, memory errors %0d, stray %0d, at cycle %0d",
              count_lines, count_requests, count_duplicates, count_access, count_memory_errors, count_stray, cycle);
+    $display("sensor domain: ts_alarm checked after %0d of %0d clk_ts edges, %0d sensor register reads checked",
+             alarm_decided.num(), alarm_seen.num(), reads_checked);
     if (failures == 0)
       $display("BENCH PASS");
     else
diff -ruN a/tb/pau_tb_pkg.sv b/tb/pau_tb_pkg.sv
--- a/tb/pau_tb_pkg.sv
+++ b/tb/pau_tb_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [15:0] REG_CNT_STRAY_RESPONSES = 16'h0016;
   localparam logic [15:0] REG_TS_INTERVAL = 16'h0100;
   localparam logic [15:0] REG_TS_CODE = 16'h0101;
+  localparam logic [15:0] REG_TS_THRESHOLD = 16'h0102;
   localparam logic [15:0] REG_PERMISSION = 16'h1000;
   localparam logic [15:0] REG_DECODER = 16'h2000;
   localparam logic [31:0] ID_VALUE = 32'h5041_0000 + LANES;
@@ -31,6 +32,14 @@
   localparam logic [31:0] CONTROL_ENABLE = 32'h1;
   localparam logic [31:0] CONTROL_PARITY_INVERT = 32'h2;
 
+  // Sensor register fields
+  localparam logic [31:0] THRESHOLD_ENABLE = 32'h0001_0000;
+  localparam logic [31:0] THRESHOLD_BITS = 32'h0001_0fff;
+  localparam logic [31:0] CODE_CAPTURED = 32'h0001_0000;
+  localparam logic [31:0] CODE_ALARM = 32'h0002_0000;
+  localparam logic [31:0] CODE_THRESHOLD_ALARM = 32'h0004_0000;
+  localparam logic [31:0] CODE_BITS = 32'h0007_0fff;
+
   // Completion status
   localparam logic [1:0] STATUS_OK = 2'd0;
   localparam logic [1:0] STATUS_ACCESS_ERROR = 2'd1;
