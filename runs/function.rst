Testbench, coverage and mutants
===============================

The twelve runs of the testbench pass under the sign-off command in Verilator and in the simulator. The first mutant
run stopped before drawing a mutant: with no mutant on, ten runs failed on the RTL as the mutation flow reads it::

    run test=workload ... does not pass on the RTL as Yosys reads it: BENCH FAIL at 3452.943 ns, cycle 4871:
    source 0x494: mem_req_seq 0, expected 1

The order-state write mask was built with a variable part-select as the target. The flow's front end writes that out
with a negative offset, which Verilator reads as zero, so the mask was empty for every source not at byte 0 of its word
and the sequence never advanced. The RTL now builds the mask from fixed byte offsets, with the same logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants, all modules (bar 26 of 30)
     - not drawn
     - 28 of 30
   * - Mutants, control logic (bar 14 of 20)
     - not drawn
     - 19 of 20
   * - Lines covered (bar 90%)
     - 99.2%
     - 99.7%
   * - Branches covered (bar 90%)
     - 99.3%
     - 99.7%

On a copy with the fix, the first draw left five survivors; the bench gained delayed write beats and full sets in
every lane, per-macro permission masks, sensor interval spacing and an abandoned decoder read, which caught two of
them. Three survivors stay, since no test at the ports can see them: ``pau_response.sv`` line 68 (the response
register loading every cycle changes no output), ``pau_round_robin.sv`` line 41 (an arbiter that favours lanes 1 to 3
changes only fairness, which the specification leaves free) and ``pau_lane_lookup.sv`` line 130 (``h1_fresh`` stuck at
0 costs a re-read cycle but changes no outcome).

The remaining uncovered branch is ``pau_core_regs.sv`` line 180, a register request that falls in the one core cycle of
the EXECUTE state. It is reachable only by a register-port reset in that cycle at the end of the sweep; it is not
excluded.
