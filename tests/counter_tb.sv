// Unit testbench of the core counters read across the wrap of their low half
`timescale 1ns / 1ps

module counter_tb;
  import pau_pkg::*;

  localparam real PERIOD = 10.0;
  localparam int HISTORY = 80000;
  localparam int WINDOW = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic [15:0] cmd_addr = 16'h0000;
  logic core_ack;
  logic [31:0] core_rdata;
  logic sweep_done [LANES];
  logic enable;
  logic parity_invert;
  logic ev_line = 1'b0;
  logic ev_stray [LANES];
  logic no_events [LANES];
  logic table_req [LANES];
  logic table_write;
  logic table_decoder;
  logic [LOCAL_BITS-1:0] table_addr;
  logic [63:0] table_wdata;
  logic no_acks [LANES];
  logic [63:0] no_data [LANES];

  int failures = 0;
  int cycle = 0;
  int unsigned sampled = 0;
  int unsigned total [HISTORY];

  pau_core_regs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_req        (cfg_req),
    .cmd_write      (1'b0),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (32'd0),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .sweep_done     (sweep_done),
    .enable         (enable),
    .parity_invert  (parity_invert),
    .ev_request     (1'b0),
    .ev_line        (ev_line),
    .ev_duplicate   (no_events),
    .ev_access_error(no_events),
    .ev_parity_error(no_events),
    .ev_stray       (ev_stray),
    .ev_memory_error(1'b0),
    .ev_stray_id    (1'b0),
    .table_req      (table_req),
    .table_write    (table_write),
    .table_decoder  (table_decoder),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_ack      (no_acks),
    .table_rdata    (no_data)
  );

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      sweep_done[lane] = 1'b1;
      ev_stray[lane] = 1'b0;
      no_events[lane] = 1'b0;
      no_acks[lane] = 1'b0;
      no_data[lane] = 64'd0;
    end
  end

  always #(PERIOD / 2) clk = !clk;

  // Events sampled up to each edge, counted from the first edge after reset
  // Inputs change at the falling edge, so the value present at a rising edge is the one sampled.
  always @(posedge clk) begin
    if (!rst_n) begin
      sampled = 0;
    end else if (cmd_addr == 16'h0011) begin
      sampled = sampled + 32'(ev_line);
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        sampled = sampled + 32'(ev_stray[lane]);
      end
    end
    if (cycle < HISTORY) begin
      total[cycle] = sampled;
    end
    cycle = cycle + 1;
  end

  function automatic void fail(string message);
    failures++;
    $display("COUNTER FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // One run: reset, events from the first cycle after reset, and one read started at the
  // given cycle. Returns the edge that raised the acknowledge and the value read.
  task automatic run(input logic [15:0] address, input int per_cycle, input int start,
                     output int ack_edge, output int unsigned value);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_req = 1'b0;
    ev_line = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      ev_stray[lane] = 1'b0;
    end
    cmd_addr = address;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    ev_line = address == 16'h0011;
    for (int lane = 0; lane < LANES; lane++) begin
      ev_stray[lane] = address == 16'h0016 && lane < per_cycle;
    end
    while (cycle < start) begin
      @(negedge clk);
    end
    cfg_req = 1'b1;
    @(negedge clk);
    while (core_ack !== 1'b1) begin
      @(negedge clk);
    end
    ack_edge = cycle - 1;
    value = core_rdata;
    cfg_req = 1'b0;
    while (core_ack !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // Reads ending at every edge around the wrap of the low half
  // A read returns the count held before the edge that raises the acknowledge, which holds the
  // events sampled up to two edges earlier (one edge to register the pulse, one to count it).
  task automatic sweep(input logic [15:0] address, input int per_cycle, input int unsigned low_end);
    int wrap_edge;
    int latency;
    int ack_edge;
    int unsigned value;
    int unsigned expected;
    int unsigned previous;
    int previous_edge;
    bit covered [2 * WINDOW + 1];

    wrap_edge = (low_end + per_cycle) / per_cycle + 1;
    run(address, per_cycle, 8, ack_edge, value);
    latency = ack_edge - 8;
    previous = 0;
    previous_edge = -1;
    for (int index = 0; index <= 2 * WINDOW; index++) begin
      covered[index] = 1'b0;
    end
    for (int offset = -WINDOW; offset <= WINDOW; offset++) begin
      run(address, per_cycle, wrap_edge + offset - latency, ack_edge, value);
      expected = total[ack_edge - 2];
      $display("counter 0x%04h: read at edge %0d (wrap offset %0d) returned 0x%08h, expected 0x%08h",
               address, ack_edge, ack_edge - wrap_edge, value, expected);
      if (value !== expected) begin
        fail($sformatf("counter 0x%04h read 0x%08h at edge %0d, expected 0x%08h",
                       address, value, ack_edge, expected));
      end
      if (ack_edge > previous_edge && value < previous) begin
        fail($sformatf("counter 0x%04h went back from 0x%08h to 0x%08h at edge %0d",
                       address, previous, value, ack_edge));
      end
      if (ack_edge - wrap_edge >= -WINDOW && ack_edge - wrap_edge <= WINDOW) begin
        covered[ack_edge - wrap_edge + WINDOW] = 1'b1;
      end
      previous = value;
      previous_edge = ack_edge;
    end
    for (int index = 0; index <= 2 * WINDOW; index++) begin
      if (!covered[index]) begin
        fail($sformatf("counter 0x%04h: no read at wrap offset %0d", address, index - WINDOW));
      end
    end
  endtask

  initial begin
    // Lines, one a cycle, across 0x0000_FFFF to 0x0001_0000
    sweep(16'h0011, 1, 32'h0000_FFFF);

    // Stray responses, six a cycle, so the low half wraps by more than one
    sweep(16'h0016, LANES, 32'h0000_FFFF);

    if (failures == 0) begin
      $display("COUNTER PASS");
    end else begin
      $display("COUNTER FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
