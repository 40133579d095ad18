Testbench, coverage and mutants
===============================

Register port unit testbench
----------------------------

A mutant drawn with a second seed during release 1.1's ECO record survived at ``pau_cfg_port.sv`` line 93, the
counter range of the address decode. The draw's list was not kept. With the range's lower bound stuck at true, the
unlisted addresses 0x0003 to 0x000F go to the core domain, whose registers answer an unmapped address with 0 just as
the port does. The two differ only while the core domain is in reset: the port must answer an unlisted address at
once, and a core address must wait. The locked testbench makes no such access,
and it cannot change.

``tests/cfg_port_tb.sv`` (``make cfg-port-test``) drives the register port alone, with both domains modelled as
four-phase responders on their own clocks that ignore their request while held in reset. Every access starts with
both domains in reset. An unlisted address must be acknowledged within 4 ``clk_cfg`` cycles with no domain request
and read 0, and a listed one must raise its own domain's request only, stay unacknowledged for 60 cycles, and then be
performed once, with the held address, write bit and data, once its domain leaves reset. It reads and writes every
boundary of the register map (50 addresses) and 300 random addresses, half of them near the listed ranges. It then
raises a request in the first cycle after a register-port reset, which nothing may start for 40 cycles, and resets
the port while a core access waits, which must get no acknowledge, before one more access. It passes on the RTL and
rejects both bad copies in ``tests/cases``: the counter range with its lower bound stuck at true, and the port with
no quiet interval::

    CFG PORT PASS
    CFG PORT FAIL at cycle 449: unlisted address 0x0003: no acknowledge within 4 cycles while both domains are in reset
    CFG PORT FAIL at cycle 11767: address 0x0011: access started 3 cycles after the register port reset ended, within the quiet interval of 40

The figures come from ``make cfg-port-test`` on the release 2.0 RTL, in CI and in ``make signoff``. Sign-off's mutant
run uses the top-level testbench alone, so a draw of this line would still count as a survivor there.

Resets in flight and the clock gate
-----------------------------------

The reset runs were extended from the interface specification (*Resets of one domain*) on fc97611, with the RTL at
freeze. Each domain's reset now falls alone in mid-traffic while a register access is in flight, at points spread
over the access, and accesses are raised in every ``clk_cfg`` cycle after the reset ends.

.. list-table::
   :header-rows: 1

   * - Run
     - Added
   * - ``reset_core``
     - 24 core resets during a permission write, a permission read, a ``CONTROL`` read or a ``CONTROL`` write, from 0
       to 64 cycles after the request. 24 accesses raised 0 to 23 ``clk_cfg`` cycles after the release.
   * - ``reset_cfg``
     - 18 core-domain accesses abandoned, from the cycle before the request to past the acknowledge. 11 accesses
       raised 34 to 44 cycles after the release, around the end of the quiet time. 36 register-port resets of a core
       access that waits for the sweep, 15 ns before the sweep ends, over 36 release phases of the core reset.
   * - ``reset_ts``
     - 20 sensor resets during a ``TS_INTERVAL`` write or read. 28 accesses raised 0 to 27 ``clk_cfg`` cycles after
       the release.

The specification said nothing of an access already in flight when the core or sensor reset comes, and the first run
showed why it must. A read caught by the core reset came back as 0, although its acknowledge arrived before the
sweep ended::

    permission read, core reset 36 cycles after the request: acknowledged 12 cycles after the release, before the sweep ended, read 0x00000000

The reset clears the core domain's read data while the acknowledge is still crossing to the register port. The
interface specification now gives the outcome of an access in flight for both domains, says that a core reset clears
the held low decoder word, and that an abandoned access has taken effect by the end of the register port's quiet
time. It also states that ``cfg_rdata`` is free while a write is acknowledged (*Register port*). Each run checks that
its resets caught accesses on both sides, for example 14 acknowledged before the sweep ended and 10 after it in the
core run, and 10 and 10 in the sensor run.

The figures come from the sign-off run with ``--only design,bench,coverage,mutants`` on fc97611 with these bench
changes, which takes the bench in Verilator. ``make bench`` passed all twelve runs in the simulator as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-4``
     - This run
   * - ``bench`` items
     - 17 of 17
     - 17 of 17
   * - Lines covered (bar 90%)
     - 99.4% (778 of 783)
     - 99.9% (782 of 783)
   * - Branches covered (bar 90%)
     - 98.7% (307 of 311)
     - 99.4% (309 of 311)
   * - Mutants, all modules (bar 26 of 30)
     - 27 of 30
     - 27 of 30
   * - Mutants, control logic (bar 14 of 20)
     - 19 of 20 (one more proved equivalent)
     - 19 of 20 (one more proved equivalent)

The register-port resets at the sweep's end take ``pau_core_regs.sv`` lines 187 and 195, the request falling in the
DECODE or the EXECUTE cycle, so only the two else arms of ``pau_lane_tables.sv`` (lines 78 and 110, with line 79)
stay uncovered, for the reason given below. The same four mutants survive, and each stays listed as a miss.

- ``pau_core_regs.sv`` line 195 (control). The mutant holds the EXECUTE case match at 1 in the logic of
  ``table_addr`` alone, so ``table_addr`` reloads its EXECUTE value in every state while the synchronised request is
  high. The lanes look at ``table_addr`` only while their ``table_req`` is 1. That bit is set in EXECUTE, with
  ``table_addr``, and cleared before TABLE is left, and in TABLE the command does not change (it loads in IDLE only,
  and the registered steering follows the same address), so the value reloaded is the value held. No port can see
  the difference. The ``reset_cfg`` run now takes the branch at line 195 and the mutant survives it, as this reading
  predicts. This is a reading of the RTL, not a proof by a tool, and the sign-off run lists it as a survivor.
- ``pau_core_regs.sv`` line 249, ``!table_write`` stuck at 0. With the mutant a table write loads the word read back
  from the table into the read data, which only the acknowledge of a write shows. The specification now leaves
  ``cfg_rdata`` free on a write, so no test may check it.
- ``pau_clock_gate.sv`` line 9, one clock gate of lane 4's status queue on the inverted clock. The unit testbench of
  the wrapper (``tests/clock_gate_tb.sv``, ``make clock-gate-test``) moves the enables while the clock is high and
  checks every edge of the gated clock. It passes on the wrapper and fails on ``tests/cases/clock_gate_inverted.sv``,
  the wrapper with the mutant's inverted clock::

      CLOCK GATE PASS
      CLOCK GATE FAIL at 45.000 ns: gated clock rose 5.000 ns after the clock's rising edge
      CLOCK GATE FAIL at 50.000 ns: gated clock fell 0.000 ns after the clock's rising edge, not at its falling edge
      CLOCK GATE FAIL at 50.125 ns: gated clock 0 with clock 1 and held enable 1

  At the block's ports it cannot be seen without delays. The inverted gate loads its queue entry at the falling
  edge in the middle of the push cycle, with the data that the rising edge would take, since these are steady for
  the whole cycle. A push needs a free entry, so the entry is never at the head while it loads, and it is read from
  the next rising edge on as before. The mutant run uses the top-level testbench alone, so it counts as a survivor
  there. Static timing of a netlist with the fault would show it.
- ``pau_response.sv`` line 68, as below.

Function at six lanes
---------------------

The bench changes were made on 8f51de2, with ``LANES`` = 6, and the figures below come from the complete sign-off run
``signoff-4`` on the RTL at freeze (4e0e9b5, run at 5189967). Before the changes the bench and the model
each carried their own ``LANES`` = 4, and the first workload run stopped at the ``ID`` read (0x5041_0006 against
0x5041_0004) and then at every line, whose ``mem_req_id`` lane no longer matched the bench's four-lane steering::

    BENCH FAIL at 4125.075 ns, cycle 5819: request 0 (read src 0xc16 ...): mem_req_id 0x10e0, expected lane 3 set 0x0e

The lane count now comes from ``LANES`` in ``rtl/pau_pkg.sv`` alone. The bench package takes ``pau_pkg::LANES``, the
model reads the same line, and the vectors in ``tests/cases`` were written again by ``python3 model/pau_model.py``
and name the lane count they were made at. The bench refuses vectors whose workload rows are not on the lanes it
expects. The per-macro permission test loops over the rounded-up macro count, three a lane, so the third slice
(indices 512 to 682) is now written and read. The workload source list has eight sources a lane (48), and the stray
responses include an overflow id for a lane that does not exist.

Three checks were added, written from the interface specification (*Lanes*). The workload run measures a second
window with every source on lanes 0 to 3. The latency run sends two 2-line reads of one lane back to back, and a read
right behind a rejected header, on every lane, and checks each line's cycle against the issue rule. The full-sets run
holds the memory port with three 8-line reads on every lane and checks, while it drains, that a backlogged lane sees
at most five lines of other lanes between two of its own.

``lock``, ``design``, ``bench`` (17 of 17 items), ``coverage`` and ``mutants`` pass. The same checks passed with
``--only`` on every RTL change since (commands as in CI, each with its own ``--out``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes (bench at 47587e7, record below)
     - Six lanes
   * - ``lines_per_cycle``, sources on every lane (goal at least 0.98)
     - 0.999
     - 0.999
   * - ``lines_per_cycle_four_lanes``, sources on lanes 0 to 3
     - not measured
     - 0.995
   * - ``first_request_cycles`` (limit 12)
     - 9
     - 10
   * - Lines covered (bar 90%)
     - 99.7%
     - 99.4%
   * - Branches covered (bar 90%)
     - 99.7%
     - 98.7%
   * - Mutants, all modules (bar 26 of 30)
     - 28 of 30
     - 27 of 30
   * - Mutants, control logic (bar 14 of 20)
     - 19 of 20
     - 19 of 20 (one more proved equivalent)

Four lanes at a quarter line a cycle each match the egress exactly, so the four-lane window has no slack, and every
cycle in which one of them does not issue shows in the figure. The sign-off run starts the bench from a random state
and gives 0.995, and the simulator gives 0.999. With sources on every lane the six lanes have half a line a cycle to
spare. The latency is one cycle longer than at four lanes because of the
registered steering stage. Every lane gives 10 cycles for reads and writes, and two back-to-back 2-line reads of one
lane leave at 10, 14, 18 and 22.

Five lines and four branches are not covered: the two branches in ``pau_core_regs.sv`` at lines 187 and 195 with
their lines (a register request that falls in the one core cycle of the DECODE or EXECUTE state, reachable only by a
register-port reset in that cycle), and the else arms of ``pau_lane_tables.sv`` lines 78 and 110, which pick the last
permission macro for an index past the lane's last source, on lookup and on read-back. No source gives such an index
at six lanes (index 682 is in macro 2). None is excluded.

The fairness check and the issue-timing check now catch the two four-lane survivors that changed what the ports show:
an egress arbiter that favours lanes, and ``h1_fresh`` stuck at 0. Four mutants survive at six lanes. Each stays
listed as a miss.

- ``pau_response.sv`` line 68, the response register loading every cycle. The register drives ``rsp_id`` and
  ``rsp_error`` directly, so the module alone differs at its ports, and only the lanes, its only readers, can hide it.
  ``make equiv-mutant`` applies ``tests/cases/response_mutant.patch`` to a copy of the RTL, synthesizes the mutant in
  the unit ``tests/cases/response_unit.sv`` (the response port and the lanes, core clock only), and proves that
  netlist against the unchanged RTL with the registers matched freely, from a reset of two cycles, with ``scan_en``
  held at 0 and registers without a reset allowed any value after it. With lane 0 alone (the default) the checker
  proves the two equivalent in 283 s (exit 0, 4 min 45 s for the whole target, 2 GB). With all six lanes it ran out of
  its 900 s budget at 645 s with no difference and no proof (exit 2), as it did at 1,190 s when registers without a
  reset had to keep their power-up value. Given 2,700 s (``make equiv-mutant MUTANT_LANES=6 MUTANT_BUDGET_S=2700``)
  it stopped at 1,752 s, when the search for a register relation had used its share, again with no relation and no
  difference (exit 2, 3.2 GB). A first six-lane run reported a difference on a bit of a lane's ``line``
  while ``line_valid`` was 0, because synthesis had made that unreset bit a constant, and synthesis now keeps power-up
  values. Compared at the top level, where the other two clock domains take part, the checker found no register
  relation in 808 s (exit 2). Lanes 1 to 5 differ from lane 0 only in the lane number that they match in the id, but
  that is a reading, not a proof, so the mutant stays listed as a survivor until the six-lane unit is decided.
- ``pau_core_regs.sv`` line 249, ``!table_write`` stuck at 0: a table write also loads the word read back into the
  register read data. The interface specification defines ``cfg_rdata`` for reads only, so no test may check it on a
  write.
- ``pau_clock_gate.sv`` line 9, one status-queue gate clocked on the falling edge. The entry's data are steady for the
  whole cycle in a simulation without delays, so only timing can tell, as static timing of a netlist with the fault
  would.
- ``pau_core_regs.sv`` line 195 (control), the DECODE-state branch for a request that falls. It is the uncovered branch
  above, and no bench run resets the register port in that one core cycle.

Four lanes
----------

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
