// Unit testbench of the clock gate wrapper
`timescale 1ns / 1ps

module clock_gate_tb;

  localparam real PERIOD = 10.0;
  localparam real HIGH = 5.0;
  localparam real STEP = 0.25;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  int failures = 0;
  int cycles = 0;
  int pulses = 0;
  int expected_pulses = 0;
  int high_phase_moves = 0;
  bit level_reported = 1'b0;
  int unsigned random_state = 32'h7a31_c5e9;

  pau_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  function automatic void fail(string message);
    failures++;
    $display("CLOCK GATE FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 20) begin
      $display("CLOCK GATE FAIL: too many failures, stopping");
      $finish;
    end
  endfunction

  // Clock, rising at every multiple of the period
  initial begin
    #(PERIOD);
    forever begin
      clk = 1'b1;
      #(HIGH);
      clk = 1'b0;
      #(PERIOD - HIGH);
    end
  end

  // Reference: the enable seen by a cycle is the one held while the clock was low before its rising edge
  logic held_enable = 1'b0;

  always @(clk or enable or test_enable)
    if (clk === 1'b0)
      held_enable = enable | test_enable;

  // Time into the clock cycle; the clock rises at 0 and falls at HIGH
  function automatic real phase();
    return $realtime - PERIOD * $floor($realtime / PERIOD);
  endfunction

  // Edges of the gated clock only at the clock's own edges, at most one pulse a cycle
  always @(posedge clk) begin
    cycles++;
    level_reported = 1'b0;
    if (held_enable)
      expected_pulses++;
  end

  // The cell's output leaves its unknown start at time 0, which is not an edge
  always @(posedge gated_clk) begin
    if ($realtime > 0.0) begin
      pulses++;
      if (phase() > 0.001 && phase() < PERIOD - 0.001)
        fail($sformatf("gated clock rose %0.3f ns after the clock's rising edge", phase()));
      if (!held_enable)
        fail("gated clock rose in a cycle whose enable was 0 before the edge");
    end
  end

  always @(negedge gated_clk)
    if ($realtime > 0.0 && (phase() < HIGH - 0.001 || phase() > HIGH + 0.001))
      fail($sformatf("gated clock fell %0.3f ns after the clock's rising edge, not at its falling edge", phase()));

  // Level check on a grid between the edges, so that no delta race with an edge is judged; one report a cycle
  initial begin
    #(STEP / 2.0);
    forever begin
      if (gated_clk !== (clk & held_enable) && !level_reported) begin
        fail($sformatf("gated clock %b with clock %b and held enable %b", gated_clk, clk, held_enable));
        level_reported = 1'b1;
      end
      #(STEP);
    end
  end

  // Moves of the enables at a point of a cycle, given in ns after its rising edge
  task automatic move_at(input real offset, input logic enable_value, input logic test_value);
    @(posedge clk);
    #(offset);
    enable = enable_value;
    test_enable = test_value;
    if (offset < HIGH)
      high_phase_moves++;
  endtask

  initial begin
    real offset;

    // Enable moved while the clock is low
    for (int i = 0; i < 16; i++)
      move_at(7.1, 1'((32'h5b3c >> i) & 1), 1'b0);

    // Enable rising while the clock is high: no pulse until the next cycle
    move_at(7.1, 1'b0, 1'b0);
    move_at(1.1, 1'b1, 1'b0);
    move_at(7.1, 1'b1, 1'b0);

    // Enable falling while the clock is high: the pulse keeps its full width
    move_at(2.6, 1'b0, 1'b0);
    move_at(7.1, 1'b0, 1'b0);

    // Several moves within one high phase, after an enable of 0 and after an enable of 1
    move_at(7.1, 1'b0, 1'b0);
    @(posedge clk);
    #0.2;
    for (int i = 0; i < 6; i++) begin
      enable = !enable;
      high_phase_moves++;
      #0.6;
    end
    move_at(7.1, 1'b1, 1'b0);
    move_at(0.6, 1'b0, 1'b0);
    for (int i = 0; i < 6; i++) begin
      #0.6;
      enable = !enable;
      high_phase_moves++;
    end

    // Test enable alone, and moved while the clock is high
    move_at(7.1, 1'b0, 1'b1);
    move_at(7.1, 1'b0, 1'b1);
    move_at(3.3, 1'b0, 1'b0);
    move_at(4.4, 1'b0, 1'b1);
    move_at(7.1, 1'b1, 1'b1);
    move_at(8.6, 1'b0, 1'b0);

    // Random moves, kept off the clock edges
    for (int i = 0; i < 400; i++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      offset = 0.1 + 0.25 * real'(random_state % 39);
      move_at(offset, random_state[8], random_state[12] & random_state[13]);
    end
    repeat (3) @(posedge clk);
    #1.0;

    if (pulses != expected_pulses)
      fail($sformatf("%0d gated pulses, expected %0d", pulses, expected_pulses));
    $display("%0d cycles, %0d gated pulses, %0d enable moves while the clock was high", cycles, pulses,
             high_phase_moves);
    if (failures == 0)
      $display("CLOCK GATE PASS");
    else
      $display("CLOCK GATE FAIL: %0d failures", failures);
    $finish;
  end

endmodule
