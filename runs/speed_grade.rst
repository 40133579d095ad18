Speed grade: 666 ps
===================

Release 2.0 runs ``clk_core`` at 666 ps on release 1.1's outline and pins. We built release 1.1's RTL at 666 ps
through placement and the clock tree (run ``grade-trial``, commit 2ca8c63, RTL of b5bb1e9), read the worst 100
endpoints at SS and grouped them by their start and end registers with ``scripts/worst_paths.tcl`` and
``scripts/worst_paths.py``. Beside them are the same groups in release 1.1's build at 709 ps, at the same stage
(release 1.0's layout database after the clock tree, timed at 709 ps). All figures in this record are the flow's
own, at SS with the wires estimated from placement or extracted by the flow, and rest on the typical-only SRAM
views, so they are estimates.

The trial
---------

.. list-table:: Worst 100 endpoints after the clock tree (slack in ps, lanes folded)
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - 666 ps trial
     - 709 ps release build
   * - decoder -> ``h2_check_ok``
     - 1
     - -38.9
     - +8.8
   * - ``h2_check_ok`` -> decoder address
     - 4
     - -30.0
     - not in the worst 100
   * - tag way -> ``h1_offset``
     - 74
     - -29.1
     - +6.1
   * - tag way -> ``h1_bad``, ``h1_carry``, ``h1_fresh``, ``h1_index``, ``h1_segment``, ``h1_lines``
     - 18
     - -27.7
     - +8.7
   * - tag way -> header queue read pointer
     - 2
     - -20.6
     - +9.6
   * - ``u_core_regs.access_addr`` -> ``source_lane``
     - 1
     - -20.4
     - not in the worst 100
   * - ``u_core_regs.line_event`` -> counter
     - not in the worst 100
     - 
     - +11.9

The trial ended the clock tree at -38.9 ps (TNS -4,181 ps). The 709 ps build's worst 100 reach from -0.3 ps (a
port group, ``mem_rsp_valid``) to +12.0 ps and hold the same tag-cycle groups. In the worst tag-cycle path the way's
read data arrives 240 ps after its clock, the bypass, compare and decision take about 250 ps, and five rebuffers take
about 90 ps to reach the load enables of the H1 registers, some 160 um away. The next 300 endpoints add the
completion merge (-7.7 ps), the ingress steering stage (-11.2 ps), the line engine's address (-4.5 ps) and the H2
outcome into H1 (-13 ps).

RTL changes and layout runs
---------------------------

Each RTL change answers a group of the report before it (the list, with its causes, is in the plan's section *RTL
changes for 666 ps*). Each layout run below rebuilt the whole flow from synthesis, with the thread counts of the
make files, and every run repeats exactly.

.. list-table:: Setup WNS at SS in ps (flow)
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Routed, after the ECO stage
   * - ``grade-trial``
     - release 1.1's RTL
     - -38.9
     - not routed
   * - ``grade-1``
     - decision cloned per field group (four groups), registered read select, segment checks in three parts
     - -39.0
     - not routed
   * - ``grade-2``
     - eight groups, set and carry in the queue entry, counters, register decode, completion merge, line engine,
       table reads chosen from registers
     - -69.4
     - not routed
   * - ``grade-3``
     - compare-then-select bypass in the ways
     - -53.5
     - -25.4
   * - ``grade-4``
     - tag ways one level higher in the clock tree
     - -11.0
     - +13.8
   * - ``grade-5``
     - table reads as before (the registered choice failed the bench, below)
     - -23.6
     - -16.4
   * - ``grade-6``
     - H1 offset taken every edge and picked by a register of the decision
     - +4.3
     - +19.1
   * - ``grade-7``
     - BUFx16f and BUFx24 in the clock tree
     - 
     - +13.0 (hold +8.0)

``grade-2`` moved the worst path to the H2 insert bypass: the H2 outcome selected the whole 33-bit way word ahead of
the key compare and fanned out to 66 multiplexers. Comparing each source with H1's key first took it off the list.
After routing (``grade-3``) only the tag cycle was left, in lanes 2 and 3. Their tag ways were clocked 57 ps after the
H1 registers (346 ps against 289 ps), and those registers stood 160 um south of the ways, pulled there by the decoder
at the south end of the stack. Hanging each way one level higher in the tree gave ``grade-4`` its +13.8 ps.

``grade-4`` had also chosen the permission and decoder reads from registers, on H0's wish to read rather than its
actual read. That starved register accesses to the tables under traffic: the locked bench's ``registers`` run ran past
its 60 us watchdog in the sign-off simulator (16 of 17 items), where it had ended at 15 us. The change was taken back
(``grade-5``), and the placement it changed left the lanes' offset registers as far from the ways as before. The offset
is wanted only after H1 decides, so ``grade-6`` takes it from the queue head at every edge, holds the old one apart,
and picks between them with one register of the decision.

The clock script then failed the insertion target. ``grade-6`` put the mean ``clk_core`` insertion at 343.9 ps at SS
and 222.0 ps at FF, 26.3 ps and 13.4 ps after release 1.1's 317.6 ps and 208.6 ps. A tree without the trunk's second
buffer came out 18.1 ps early at SS, and a tree allowed BUFx16f and BUFx24 came out at 319.1 ps and 211.6 ps. That is
``grade-7``, the layout of release 2.0:

::

    router violations 0
    unrouted nets 0
    setup WNS 13.0 ps
    hold WNS 8.0 ps
    PASS port registers at slow: 1754 west and 1120 east within 24.5 ps against 33.3 ps
    PASS clk_core mean insertion at slow: 319.1 ps against release 1.1's 317.6 ps, +1.5 ps (limit 10 ps)
    PASS clk_core mean insertion at fast: 211.6 ps against release 1.1's 208.6 ps, +3.0 ps (limit 10 ps)

On ``grade-7`` sign-off's slack, clocks and electrical checks of ``greenshank_pau_fast`` passed (36 of 36 and 13 of 13
items, run ``grade-7-slack``). The locked bench passes 17 of 17 on the final RTL with idle latency 10 cycles and 0.999
lines per cycle, coverage and mutants pass, and both the synthesized and the ECO netlists are proved equal to the RTL.

Misses and weaknesses
---------------------

- Two new control mutants survive in ``pau_lane_lookup.sv`` (lines 191 and 193: ``h1_full_stall`` stuck at 1, and the
  H2 stall term of its next state stuck at 1). Both only make H1 read again more often. Freshness stays exact, so no
  answer changes, and the extra cycle hides behind the line engine's four cycles a line. Only a unit test that counts
  H1's cycles could catch them, and none is written.
- An H2 stall now costs one more cycle, since the read select sees it a cycle late. No bench run measures that cost.
- The setup margin at 666 ps is 13.0 ps in the flow, exactly the aim. Run-to-run placement moved the routed figure
  between -25 and +19 ps for small RTL changes before the offset change, so later RTL changes need a new layout run.
- The ingress steering change was tried on a copy and made its own group worse (-63 ps against -11 ps); it was not
  taken, and the steering stage was not on the routed list.
