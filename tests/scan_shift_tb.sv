// Scan shift through every chain of the layout's netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // Every clock shifts at 10 ns, in phase
  logic clk = 1'b0;
  always #5 clk = !clk;

  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  // Functional inputs are left floating, since shifting must not depend on them.
  greenshank_pau dut (
    .clk_core   (clk),
    .clk_cfg    (clk),
    .clk_ts     (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .rst_ts_n   (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain lengths from the chain report
  int length [CHAINS];
  int longest = 0;

  // Shift pattern
  // Each chain is filled with alternating bits and then with zeros, through which a single one
  // walks. The phase of the alternating bits and the place of the one differ between chains,
  // so two crossed chains of equal length fail too.
  function automatic logic pattern(int chain, int position);
    if (position < longest)
      return logic'((position + chain) % 2);
    return logic'(position == 2 * longest + chain);
  endfunction

  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycles;
    int failed;

    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    cycles = 3 * longest + CHAINS + 1;
    failed = 0;

    // Shift
    // Inputs change on the falling edge. After the rising edge of cycle n the last flop holds
    // the bit shifted in at cycle n + 1 - length, inverted once per flop.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle + 1 - length[chain];
        if (position < 0)
          continue;
        expected = pattern(chain, position) ^ logic'(length[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0)
            first_error[chain] = position;
          errors[chain]++;
        end
      end
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d length %0d: PASS (%0d bits)", chain, length[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %0d length %0d: FAIL (%0d of %0d bits wrong, first at bit %0d)",
                 chain, length[chain], errors[chain], checked[chain], first_error[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
