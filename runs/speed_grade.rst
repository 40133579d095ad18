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

Sign-off margin at 666 ps
-------------------------

The record run of ``grade-7`` read setup at SS +6.9 ps at sign-off against +13.0 ps in the flow, under the plan's
13 ps. A slack-only sign-off run (``slack-666``) put all 179 endpoints under 20 ps on input ports, and no register
path under 22.8 ps::

    80 mem_rsp_data -> u_response.response
    48 mem_req_ready -> u_egress.u_port.out_data
    22 mem_rsp_valid -> u_response.response
    18 fab_req_data -> u_ingress.u_port.out_data

The worst, ``fab_req_src[6]`` to ``u_ingress.u_port.out_data[594]``, read +23.1 ps in the flow and +6.9 ps at
sign-off. Its port buffer is a delay cell (HB1xp67) that drives a long wire, and sign-off's extraction gave that wire
10.9 fF against the flow's 9.8 fF, which with the slower slew downstream cost 11 ps. Of the 1,200 input port buffers,
638 were delay cells, and on the 200 worst input paths the flow found 30 to 40 ps of hold slack at FF (198 of them
above 25 ps) beside 16 to 20 ps of setup at SS. The tree stage had mended hold on placement wires and the unrouted
tree, and overshot.

Two changes went into the ECO stage. Setup is repaired to 24 ps, which covers the extraction difference, and on every
input path under that margin each delay cell steps down to the next smaller one while its worst hold path keeps
12 ps at FF. Each part was tried on a copy of the routed database and judged by a slack-only sign-off run:

.. list-table::
   :header-rows: 1

   * - run
     - ECO stage
     - flow setup / hold (ps)
     - sign-off setup / hold at 666 ps (ps)
   * - ``grade-7``
     - repair to 12 ps, SLVT below 18 ps
     - +13.0 / +8.0
     - +6.9 / +7.7
   * - ``margin-1``
     - repair to 24 ps
     - +15.3 / +8.9
     - +13.1 / +8.5
   * - ``margin-2``
     - delay cells stepped down (697), repair to 12 ps
     - +14.7 / +8.5
     - +6.6 / +8.5
   * - ``margin-3``
     - delay cells stepped down (406), repair to 24 ps
     - +18.3 / +8.8
     - +14.9 / +8.5

The delay cells alone leave the fabric input ``fab_req_src[6]`` where it was, since its port buffer holds hold at
12 ps, and the repair alone stops at the memory response inputs. Together they clear 2% of the period (13.3 ps). The
SLVT share fell from 11.0% to 10.1%, since fewer paths stay under the 18 ps swap margin after the repair.
``margin-3`` is the ECO stage of release 2.0. Run ``build-4`` rebuilt it with the committed script and read the
same +18.3 ps and +8.8 ps in the flow. Its sign-off runs are in the release record.

Misses and weaknesses
---------------------

- Two new control mutants survive the locked testbench in ``pau_lane_lookup.sv`` (lines 191 and 193:
  ``h1_full_stall`` stuck at 1, and the H2 stall term of its next state stuck at 1). Both only make H1 read again
  more often, and the extra cycle hides behind the line engine's four cycles a line. The lookup unit testbench
  (``make lookup-test``) counts H1's cycles and rejects exact copies of both. The sign-off mutant run still lists
  them as survivors, since it runs only the top-level testbench.
- An H2 stall now costs one more cycle, since the read select sees it a cycle late. The lookup unit testbench
  measures it on the unit; no top-level run measures its cost in throughput.
- Run-to-run placement moved the routed figure between -25 and +19 ps for small RTL changes before the offset change,
  so later RTL changes need a new layout run.
- The ingress steering change was tried on a copy and made its own group worse (-63 ps against -11 ps); it was not
  taken, and the steering stage was not on the routed list.
