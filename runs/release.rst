Release runs
============

The release layout is the one of run ``margin-3``: the frozen RTL of 4e0e9b5, the sensor views with the earliest output
change at the clock edge, and the ECO with useful skew at the tag ways and SLVT on the tag cycle. Two sign-off runs
judge it. Timing through the SRAMs rests on the typical-only SRAM Liberty, and power and drop on the specification's
SRAM and sensor figures, so those figures are estimates.

Record run
----------

Run ``signoff-6`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit a3538f0 in an empty build folder. It ran every
stage from synthesis to the final layout, both equivalence checks, the floorplan, layout and clock checks, the
four-state reset check, the sensor view test, the clock gate testbench, the scan shift through all 16 chains, the
hand-off views with the abstract and timing abstract checks, the full sign-off run and the sensor interface timing.
The flow reproduced the figures of ``margin-3`` exactly (ECO setup +17.6 ps, hold +8.9 ps), and the views it built
equal the committed ones. Of the run's 34 check lines only the ten below were kept; the lines of the other 21 checks that passed
(lock, size, structure, design, crossings, equiv, coverage, rtl, grid, placement, lvs, gatesim, electrical,
parasitics, corners, slack, macros, power, exceptions, sdc, constrained) and of the three checks that did not apply
(frozen, antenna, levels) were not. The last line counts them::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  bench        17 of 17 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 910 s
    PASS  drc          3 of 3 items passed, 931 s
    PASS  ir           3 of 3 items passed, 1263 s
    PASS  routing      6 of 6 items passed, 1506 s
    PASS  clocks       22 of 22 items passed, 2902 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 39 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greenshank_pau: 30 passed; not applicable: frozen, antenna, levels, record

and the project's own lines that followed it::

    PASS VDDA_TS: worst drop 2.54 mV (0.36%) at u_sensor (124.7640, 96.8640), 2.54 mV at the sensor's pins, limit 2% of 0.7 V over 1 nodes
    done	hold	13.0	u_ts_ctrl.captured$_DFFE_PP_/D

Its main figures: setup at SS +21.0 ps (func), +477.5 ps (shift); hold at FF +7.3 ps; drop 1.43% worst of ``VDD`` and
``VSS``; die area 58,941.1 um²; coverage 99.9% of lines and 99.4% of branches; mutants 90% and 95% of control.
``runs/signoff.csv`` holds what the command wrote, committed in cf757b0.

Release run
-----------

Run ``release-1`` is ``make signoff SIGNOFF_FLAGS=--release`` in an empty build folder on a machine with no earlier build products, started at
cf757b0. It rebuilt every stage and ran every project check again, then the sign-off command with the release bars,
which add the release fault (the tag lookup without its bypass mux, which only the full bench run shows) and compare
the run's figures with ``runs/signoff.csv``. The flow gave the same figures as ``margin-3`` and ``signoff-6`` (ECO
setup +17.6 ps, hold +8.9 ps), and the whole target took 76 minutes. The whole sign-off summary, one line a check::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 52 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 134 s
    PASS  crossings    6 of 6 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  bench        17 of 17 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 304 s
    PASS  rtl          6 of 6 items passed, 414 s
    PASS  grid         9 of 9 items passed, 633 s
    PASS  placement    4 of 4 items passed, 668 s
    PASS  lvs          7 of 7 items passed, 704 s
    PASS  gatesim      24 of 24 items passed, 762 s
    PASS  electrical   13 of 13 items passed, 859 s
    PASS  parasitics   3 of 3 items passed, 865 s
    PASS  corners      11 of 11 items passed, 869 s
    PASS  slack        36 of 36 items passed, 871 s
    PASS  macros       23 of 23 items passed, 916 s
    PASS  drc          3 of 3 items passed, 921 s
    PASS  mutants      2 of 2 items passed, 971 s
    PASS  power        5 of 5 items passed, 1043 s
    PASS  ir           3 of 3 items passed, 1428 s
    PASS  routing      6 of 6 items passed, 1690 s
    PASS  exceptions   3 of 3 items passed, 3348 s
    PASS  clocks       22 of 22 items passed, 3350 s
    PASS  sdc          22 of 22 items passed, 3361 s
    PASS  constrained  19 of 19 items passed, 3489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 550 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS greenshank_pau: 31 passed; not applicable: frozen, antenna, levels

``signoff/pending`` was empty. The four faults each failed the check they aim at::

    lookup_bypass_removed       caught by bench:run/test=workload: BENCH FAIL at 6561.908 ns, cycle 9256: request 2820
                                ... line 0: mem_req_id 0x08e0 is still outstanding for request 2819
    cell_in_sensor_keepout      the command exited with 1 and printed 'FAIL sensor keep-out cells'
    abstract_m7_bloated         the command exited with 1 and printed 'FAIL reserved M7 tracks'
    sensor_early_arc_at_latest  the command exited with 1 and printed 'FAIL ss done earliest change'

The project's own lines after it gave the sensor-supply drop and the sensor interface as in ``signoff-6``::

    PASS VDDA_TS: worst drop 2.54 mV (0.36%) at u_sensor (124.7640, 96.8640), 2.54 mV at the sensor's pins, limit 2% of 0.7 V over 1 nodes
    done	hold	13.0	u_ts_ctrl.captured$_DFFE_PP_/D

The figures equal those of ``signoff-6``: setup at SS +21.0 ps, hold at FF +7.3 ps, 71,979 synthesized cells, die
area 58,941 um². Antenna is not applicable because the kit has no antenna rules, and ``frozen`` because this is not an
ECO configuration.

The commits between cf757b0 and the release commit 573554f change only documents, run records and the time budget
of ``make equiv-mutant``, which ``make signoff`` does not run.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with ECO 1 (see *ECO 1: the threshold alarm*). Its configuration,
``signoff/greenshank_pau_eco1.toml``, includes the locked ECO limits, names the patched design, the resynthesized
netlist and the ECO's final layout, and holds the layout to release 1.0's in its ``[frozen]`` table.

Run ``eco1-record`` is ``make eco1-signoff ECO1_SIGNOFF_FLAGS=--record`` at commit 60033a0 on the build of release 1.0
that run ``release-1`` had left. It rebuilt the patched sources, their synthesis, the ECO stage, both equivalence
checks, the ECO layout's own checks, its hand-off views with the abstract and timing abstract checks, and then ran the
sign-off command with ``--record``, which wrote the ``greenshank_pau_eco1`` rows of ``runs/signoff.csv``. The whole
sign-off summary::

    PASS  lock         2 of 2 items passed, 3 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  size         2 of 2 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 84 s
    PASS  design       14 of 14 items passed, 231 s
    PASS  placement    4 of 4 items passed, 266 s
    PASS  frozen       11 of 11 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  bench        17 of 17 items passed, 383 s
    PASS  crossings    6 of 6 items passed, 384 s
    PASS  coverage     3 of 3 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  grid         9 of 9 items passed, 619 s
    PASS  parasitics   3 of 3 items passed, 638 s
    PASS  electrical   13 of 13 items passed, 639 s
    PASS  slack        36 of 36 items passed, 643 s
    PASS  corners      11 of 11 items passed, 643 s
    PASS  rtl          6 of 6 items passed, 965 s
    PASS  gatesim      24 of 24 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 1019 s
    PASS  macros       23 of 23 items passed, 1020 s
    PASS  power        5 of 5 items passed, 1076 s
    PASS  mutants      2 of 2 items passed, 1089 s
    PASS  ir           3 of 3 items passed, 1407 s
    PASS  routing      6 of 6 items passed, 1590 s
    PASS  exceptions   3 of 3 items passed, 2641 s
    PASS  clocks       22 of 22 items passed, 2642 s
    PASS  sdc          22 of 22 items passed, 2646 s
    PASS  constrained  19 of 19 items passed, 2690 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 732 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greenshank_pau_eco1: 31 passed; not applicable: antenna, levels, record

Its drop analysis ran without the block's bump points, which the configuration then lacked: with each supply fed over
its whole M9 pins it read 0.94% on ``VDD`` and 0.26% on ``VDDA_TS``, which says nothing of the bumps. The points were
added in b5fd733, and run ``eco1-ir`` (``--only ir`` on the same build) gave the drop with them, the same as release 1.0's::

    pass drop/VDD: 1.3574 % (at most 2.5), 9.5 mV at g_lane[3].u_lane.u_order.g_macro[0].u_table.u_macro (79.926, 228.912)
    pass drop/VDDA_TS: 0.36329 % (at most 2.5), 2.54 mV at u_sensor (124.764, 96.864)
    pass drop/VSS: 1.4273 % (at most 2.5), 9.99 mV at g_lane[4].u_lane.u_order.g_macro[1].u_table.u_macro (102.014, 96.864)
    PASS VDDA_TS: worst drop 2.54 mV (0.36%) at u_sensor (124.7640, 96.8640), 2.54 mV at the sensor's pins, limit 2% of 0.7 V over 1 nodes

The drop figure is not among the recorded ones, so the record stands.

The project's own lines after the sign-off run, the sensor interface at FF (SS has more margin on every pin)::

    start	hold	25.8	u_sensor/start
    code	hold	15.1	u_ts_ctrl.code[1]$_DFFE_PP_/D
    done	hold	8.4	u_ts_ctrl.captured$_DFFE_PP_/D
    alarm	hold	18.7	u_ts_ctrl.ts_alarm$_DFF_P_/D

Hold at the ``done`` capture fell from 13.0 ps in release 1.0 to 8.4 ps, because the 14 new flops load the clock
leaves of ``clk_ts`` that also clock ``u_ts_ctrl.captured``.

Release run of both
-------------------

Run ``release-2`` is ``make signoff SIGNOFF_FLAGS=--release`` at commit b5fd733 in a fresh clone with an empty build
folder. It rebuilt release 1.0 from synthesis to its final layout and ran its own checks, hand-off views and sign-off
with the release bars, and then ran ECO 1 on that layout: the patched sources, their synthesis, the ECO stage, both
equivalence checks, the ECO layout's own checks, its hand-off views with their checks, its sign-off with the release
bars and the sensor interface timing. ``signoff/pending`` was empty. The whole target took 120 minutes, and the
record check found every main figure within 2% of ``runs/signoff.csv`` (release 1.0's hold at FF read +7.26 ps
against +7.28 ps). Release 1.0's whole summary::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 3 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 155 s
    PASS  crossings    6 of 6 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  bench        17 of 17 items passed, 230 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 279 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  placement    4 of 4 items passed, 490 s
    PASS  grid         9 of 9 items passed, 608 s
    PASS  parasitics   3 of 3 items passed, 818 s
    PASS  electrical   13 of 13 items passed, 818 s
    PASS  slack        36 of 36 items passed, 822 s
    PASS  corners      11 of 11 items passed, 822 s
    PASS  drc          3 of 3 items passed, 873 s
    PASS  gatesim      24 of 24 items passed, 883 s
    PASS  power        5 of 5 items passed, 892 s
    PASS  macros       23 of 23 items passed, 942 s
    PASS  mutants      2 of 2 items passed, 948 s
    PASS  ir           3 of 3 items passed, 1192 s
    PASS  routing      6 of 6 items passed, 1379 s
    PASS  exceptions   3 of 3 items passed, 2856 s
    PASS  clocks       22 of 22 items passed, 2856 s
    PASS  sdc          22 of 22 items passed, 2860 s
    PASS  constrained  19 of 19 items passed, 2912 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 387 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS greenshank_pau: 31 passed; not applicable: frozen, antenna, levels

and ECO 1's::

    PASS  lock         2 of 2 items passed, 3 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 182 s
    PASS  design       14 of 14 items passed, 237 s
    PASS  frozen       11 of 11 items passed, 285 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  placement    4 of 4 items passed, 342 s
    PASS  lvs          7 of 7 items passed, 423 s
    PASS  grid         9 of 9 items passed, 455 s
    PASS  parasitics   3 of 3 items passed, 665 s
    PASS  electrical   13 of 13 items passed, 665 s
    PASS  slack        36 of 36 items passed, 669 s
    PASS  corners      11 of 11 items passed, 669 s
    PASS  bench        17 of 17 items passed, 736 s
    PASS  coverage     3 of 3 items passed, 772 s
    PASS  gatesim      24 of 24 items passed, 888 s
    PASS  rtl          6 of 6 items passed, 908 s
    PASS  macros       23 of 23 items passed, 958 s
    PASS  drc          3 of 3 items passed, 970 s
    PASS  mutants      2 of 2 items passed, 1036 s
    PASS  power        5 of 5 items passed, 1086 s
    PASS  ir           3 of 3 items passed, 1392 s
    PASS  routing      6 of 6 items passed, 1613 s
    PASS  exceptions   3 of 3 items passed, 2555 s
    PASS  clocks       22 of 22 items passed, 2556 s
    PASS  sdc          22 of 22 items passed, 2559 s
    PASS  constrained  19 of 19 items passed, 2607 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 642 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS greenshank_pau_eco1: 32 passed; not applicable: antenna, levels

The project's own lines after each: the ``VDDA_TS`` drop was 2.54 mV (0.36%) for both, and the sensor interface's
least hold at FF 13.0 ps (release 1.0, ``done``) and 8.4 ps (release 1.1, ``done``). Both sets of committed views
equal the built ones (``rebuilt``), and every fault of both configurations failed its check (``faults``).

Release 2.0
-----------

Release 2.0 is one layout built with ``clk_core`` at 666 ps. Run ``release-3`` is ``make signoff`` on commit 5905ccf
from an empty build folder. It rebuilt every stage (the layout equals run ``grade-7``, since every stage repeats
exactly), passed the equivalence checks and the own checks (floorplan, layout, clocks with the mean insertion against
release 1.1's, the four-state reset check, the sensor views, the clock gate and counter unit tests, the scan shift
through 16 chains), wrote the hand-off views and passed the abstract, pin and timing abstract checks. Its sign-off step
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``,
because it asked for ``--record`` and ``--release`` together.

The two configurations were then run with ``--record`` on that build, side by side. An earlier start of the fast run
had failed the RTL comparison on 117 counter registers that synthesis moves (now listed as moved, and proved by the
equivalence checker), and another its power check, because the workload ran at the testbench's default 709 ps (the
configuration now passes 666 ps to the workload).

The first record runs on that build gave ``SIGNOFF PASS greenshank_pau_fast: 30 passed`` (``record-666``, setup at
SS +6.9 ps, hold at FF +7.7 ps), and ``record-709`` was stopped at the end of the working session after 24 checks had
passed. The fast grade's setup then stood under the plan's 13 ps, and the ECO stage was changed to aim 24 ps and to
step down the delay cells on input paths (*Sign-off margin at 666 ps* in the speed-grade record).

Run ``build-4`` rebuilt the layout with that ECO stage (commit b8e37ea): the route stage equals ``grade-7``'s, the ECO
stage read +18.3 ps and +8.8 ps, and the equivalence check, the own checks, the scan shift, the hand-off views and their
checks passed. The two configurations were then run with ``--record`` on that build, the second starting while the
first ran its last checks. Run ``record-709-b``, ``signoff run signoff/greenshank_pau.toml --record``, passed every
check and failed the record only on ``signoff/pending``'s row for the run it replaced, which was then removed::

    signoff 1.6d: greenshank_pau (block, asap7); logs in /var/cache/greenshank_pau/build2/signoff/greenshank_pau
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 85 s
    PASS  crossings    6 of 6 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 449 s
    PASS  lvs          7 of 7 items passed, 756 s
    PASS  electrical   13 of 13 items passed, 800 s
    PASS  parasitics   3 of 3 items passed, 801 s
    PASS  slack        36 of 36 items passed, 806 s
    PASS  corners      11 of 11 items passed, 806 s
    PASS  placement    4 of 4 items passed, 836 s
    PASS  grid         9 of 9 items passed, 867 s
    PASS  bench        17 of 17 items passed, 874 s
    PASS  rtl          6 of 6 items passed, 908 s
    PASS  coverage     3 of 3 items passed, 953 s
    PASS  power        5 of 5 items passed, 1111 s
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 1174 s
    PASS  macros       23 of 23 items passed, 1182 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  ir           3 of 3 items passed, 1505 s
    PASS  routing      6 of 6 items passed, 1838 s
    PASS  exceptions   3 of 3 items passed, 3293 s
    PASS  clocks       22 of 22 items passed, 3294 s
    PASS  sdc          22 of 22 items passed, 3299 s
    PASS  constrained  19 of 19 items passed, 3364 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 781 s
    FAIL  record       0 of 1 items passed, 0 s
    figures: bench_lines_per_cycle=0.999 bench_window_from_ns=4873 bench_window_to_ns=6575 bench_lines_per_cycle_four_lanes=0.995 bench_first_request_cycles=10 synth_cells=73188 die_area_um2=58941 core_area_um2=58941 cell_area_um2=15590 wire_length_um=1.1e+06 power_mw=567.15 period_ns=0.709 setup_slack_ns=0.057948 hold_slack_ns=0.008495 timed_endpoints=1.3916e+05 exceptions=17 excepted_endpoints=52232 max_delays_ns=55.709
    SIGNOFF FAIL greenshank_pau (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Run ``record-666-b``, ``signoff run signoff/greenshank_pau_fast.toml --record``::

    signoff 1.6d: greenshank_pau_fast (block, asap7); logs in /var/cache/greenshank_pau/build2/signoff/greenshank_pau_fast
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 100 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  crossings    6 of 6 items passed, 183 s
    PASS  rtl          6 of 6 items passed, 423 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  grid         9 of 9 items passed, 475 s
    PASS  lvs          7 of 7 items passed, 526 s
    PASS  bench        17 of 17 items passed, 548 s
    PASS  coverage     3 of 3 items passed, 593 s
    PASS  parasitics   3 of 3 items passed, 608 s
    PASS  electrical   13 of 13 items passed, 608 s
    PASS  slack        36 of 36 items passed, 612 s
    PASS  corners      11 of 11 items passed, 612 s
    PASS  gatesim      24 of 24 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  macros       23 of 23 items passed, 1126 s
    PASS  mutants      2 of 2 items passed, 1201 s
    PASS  power        5 of 5 items passed, 1223 s
    PASS  ir           3 of 3 items passed, 1583 s
    PASS  routing      6 of 6 items passed, 1788 s
    PASS  exceptions   3 of 3 items passed, 3070 s
    PASS  clocks       22 of 22 items passed, 3070 s
    PASS  sdc          22 of 22 items passed, 3074 s
    PASS  constrained  19 of 19 items passed, 3153 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 756 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_lines_per_cycle=0.999 bench_window_from_ns=4873 bench_window_to_ns=6575 bench_lines_per_cycle_four_lanes=0.995 bench_first_request_cycles=10 synth_cells=73188 die_area_um2=58941 core_area_um2=58941 cell_area_um2=15590 wire_length_um=1.1e+06 power_mw=591.96 period_ns=0.666 setup_slack_ns=0.014948 hold_slack_ns=0.008495 timed_endpoints=1.3916e+05 exceptions=17 excepted_endpoints=52232 max_delays_ns=55.666
    SIGNOFF PASS greenshank_pau_fast: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks on the same build: the static drop on ``VDDA_TS`` is 2.54 mV (0.36%) at the sensor's pins
(``scripts/check_ir.py``), and the sensor interface's worst hold at FF is +12.7 ps (``code``), with setup over 38 ns
(``make sensor-timing``).

Run ``release-4`` is ``make signoff SIGNOFF_FLAGS=--release`` on commit b76311c in a fresh clone with an empty build
folder. It rebuilt every stage (the final DEF equals ``build-4``'s byte for byte), passed both equivalence checks,
the own checks (floorplan, layout, clocks, reset-X, sensor views, the clock gate, counter and lookup unit tests, the
scan shift through 16 chains), the hand-off views and their checks, and then both sign-off runs with the release
bars, the drop on ``VDDA_TS`` (0.36%) and the sensor interface timing (worst hold +12.7 ps at FF). The whole target
took 132 minutes and exited 0. The clone had no lock folder beside it, so its ``lock`` check had nothing to compare;
``signoff run --only lock`` of both configurations in the working checkout, on the same limits files, passed 3 of 3
items each. The 709 ps grade::

    signoff 1.6d: greenshank_pau (block, asap7); logs in build/signoff/greenshank_pau
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 52 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 106 s
    PASS  design       14 of 14 items passed, 170 s
    PASS  crossings    6 of 6 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 423 s
    PASS  grid         9 of 9 items passed, 506 s
    PASS  rtl          6 of 6 items passed, 541 s
    PASS  lvs          7 of 7 items passed, 555 s
    PASS  bench        17 of 17 items passed, 567 s
    PASS  parasitics   3 of 3 items passed, 672 s
    PASS  electrical   13 of 13 items passed, 672 s
    PASS  slack        36 of 36 items passed, 676 s
    PASS  corners      11 of 11 items passed, 676 s
    PASS  coverage     3 of 3 items passed, 857 s
    PASS  gatesim      24 of 24 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  macros       23 of 23 items passed, 1056 s
    PASS  mutants      2 of 2 items passed, 1111 s
    PASS  power        5 of 5 items passed, 1198 s
    PASS  ir           3 of 3 items passed, 1537 s
    PASS  routing      6 of 6 items passed, 1728 s
    PASS  exceptions   3 of 3 items passed, 2843 s
    PASS  clocks       22 of 22 items passed, 2844 s
    PASS  sdc          22 of 22 items passed, 2849 s
    PASS  constrained  19 of 19 items passed, 2896 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 692 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS greenshank_pau: 30 passed; not applicable: lock, frozen, antenna, levels

and the 1.5 GHz grade::

    signoff 1.6d: greenshank_pau_fast (block, asap7); logs in build/signoff/greenshank_pau_fast
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    PASS  rebuilt      4 of 4 items passed, 8 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 86 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  crossings    6 of 6 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  bench        17 of 17 items passed, 423 s
    PASS  grid         9 of 9 items passed, 428 s
    PASS  rtl          6 of 6 items passed, 454 s
    PASS  lvs          7 of 7 items passed, 502 s
    PASS  parasitics   3 of 3 items passed, 677 s
    PASS  electrical   13 of 13 items passed, 678 s
    PASS  slack        36 of 36 items passed, 682 s
    PASS  corners      11 of 11 items passed, 682 s
    PASS  coverage     3 of 3 items passed, 735 s
    PASS  drc          3 of 3 items passed, 1017 s
    PASS  macros       23 of 23 items passed, 1024 s
    PASS  gatesim      24 of 24 items passed, 1064 s
    PASS  power        5 of 5 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1120 s
    PASS  ir           3 of 3 items passed, 1479 s
    PASS  routing      6 of 6 items passed, 1681 s
    PASS  exceptions   3 of 3 items passed, 2980 s
    PASS  clocks       22 of 22 items passed, 2981 s
    PASS  sdc          22 of 22 items passed, 2988 s
    PASS  constrained  19 of 19 items passed, 3080 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 751 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS greenshank_pau_fast: 30 passed; not applicable: lock, frozen, antenna, levels

Run ``release-5`` repeated the release run on commit b76311c, in a fresh clone placed beside the lock folder, so
that its ``lock`` check compared the limits and the locked testbench. It rebuilt every stage from an empty build (the
final DEF equals ``build-4``'s and ``release-4``'s byte for byte), passed both equivalence checks, the own checks, the
scan shift through 16 chains, the hand-off views and their checks, the drop on ``VDDA_TS`` (2.54 mV, 0.36%) and the
sensor interface timing (worst hold +12.7 ps at FF, ``code``), and both sign-off runs with the release bars and the
lock. The whole target took 159 minutes and exited 0. Its figures equal the record runs'. The two summaries follow
whole, with their notes and the figures line. The 709 ps grade::

    signoff 1.6d: greenshank_pau (block, asap7); logs in /var/cache/greenshank_pau/release5/signoff/greenshank_pau
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 8 s
    PASS  size         2 of 2 items passed, 48 s
            note: cells inside thermal_sensor are not counted
    PASS  structure    6 of 6 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 132 s
    PASS  crossings    6 of 6 items passed, 186 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: static/scan_en
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 342 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  placement    4 of 4 items passed, 346 s
    PASS  lvs          7 of 7 items passed, 445 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64, thermal_sensor
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          6 of 6 items passed, 506 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  bench        17 of 17 items passed, 510 s
    PASS  grid         9 of 9 items passed, 552 s
    PASS  electrical   13 of 13 items passed, 780 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 780 s
    PASS  slack        36 of 36 items passed, 784 s
            note: paths that touch fakeram7_256x34, fakeram_256x64, fakeregfile_128x64 and 2 more are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: thermal_sensor
    PASS  corners      11 of 11 items passed, 784 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 877 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
    PASS  gatesim      24 of 24 items passed, 1220 s
    PASS  drc          3 of 3 items passed, 1278 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64, thermal_sensor
            note: the deck ran on 124 of the die's 616 windows; --seed draws others
            note: 165858 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  macros       23 of 23 items passed, 1306 s
    PASS  mutants      2 of 2 items passed, 1356 s
            note: survivor 6 (all): rtl/pau_core_regs.sv:290: '!table_write' stuck at 0 in 'pending[lane] && table_ack[lane] && !table_write', in the logic of u_core_regs.core_rdata
            note: survivor 9 (all): rtl/pau_response.sv:68: 'mem_rsp_valid && mem_rsp_ready' stuck at 1 as the condition of 'response <= port_response;', in the logic of g_lane[0].u_lane.g_way[0].u_way.response_set
            note: survivor 23 (all): rtl/pau_clock_gate.sv:9: g_lane[0].u_lane.u_line_engine.u_queue.g_entry[0].u_gate.clk inverted at pin CLK of g_lane[4].u_lane.u_lookup.u_status.g_entry[1].u_gate.u_icg
            note: survivor 93 (control): rtl/pau_lane_lookup.sv:193: g_lane[5].u_lane.u_lookup.h1_full_stall stuck at 1
            note: survivor 98 (control): rtl/pau_lane_lookup.sv:191: '!h2_stall' stuck at 1 in '!h2_stall && full', in the logic of g_lane[4].u_lane.u_lookup.h1_full_stall_next
    PASS  power        5 of 5 items passed, 1447 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_128x64, fakeregfile_64x64, fakeram7_256x34, fakeram_256x64, thermal_sensor is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           3 of 3 items passed, 1871 s
            note: static, with ideal supplies: VDD at the 452 points of power.sources; VDDA_TS at the 1 points of power.sources; VSS at the 476 points of power.sources
    PASS  routing      6 of 6 items passed, 2129 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 3589 s
    PASS  clocks       22 of 22 items passed, 3591 s
    PASS  sdc          22 of 22 items passed, 3597 s
    PASS  constrained  19 of 19 items passed, 3675 s
            note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n, rst_ts_n, scan_en
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 882 s
            note: the project is over 3 GB, so its copies lack 91 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_lines_per_cycle=0.999 bench_window_from_ns=4873 bench_window_to_ns=6575 bench_lines_per_cycle_four_lanes=0.995 bench_first_request_cycles=10 synth_cells=73188 die_area_um2=58941 core_area_um2=58941 cell_area_um2=15590 wire_length_um=1.1e+06 power_mw=567.15 period_ns=0.709 setup_slack_ns=0.057948 hold_slack_ns=0.008495 timed_endpoints=1.3916e+05 exceptions=17 excepted_endpoints=52232 max_delays_ns=55.709
    SIGNOFF PASS greenshank_pau: 31 passed; not applicable: frozen, antenna, levels

and the 1.5 GHz grade::

    signoff 1.6d: greenshank_pau_fast (block, asap7); logs in /var/cache/greenshank_pau/release5/signoff/greenshank_pau_fast
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 8 s
    PASS  size         2 of 2 items passed, 50 s
            note: cells inside thermal_sensor are not counted
    PASS  structure    6 of 6 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 105 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  crossings    6 of 6 items passed, 171 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: static/scan_en
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 450 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  rtl          6 of 6 items passed, 497 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 521 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64, thermal_sensor
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  grid         9 of 9 items passed, 613 s
    PASS  bench        17 of 17 items passed, 656 s
    PASS  coverage     3 of 3 items passed, 660 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
    PASS  parasitics   3 of 3 items passed, 990 s
    PASS  electrical   13 of 13 items passed, 991 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 995 s
            note: paths that touch fakeram7_256x34, fakeram_256x64, fakeregfile_128x64 and 2 more are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: thermal_sensor
    PASS  corners      11 of 11 items passed, 995 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 1233 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64, thermal_sensor
            note: the deck ran on 124 of the die's 616 windows; --seed draws others
            note: 165858 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  macros       23 of 23 items passed, 1282 s
    PASS  mutants      2 of 2 items passed, 1320 s
            note: survivor 6 (all): rtl/pau_core_regs.sv:290: '!table_write' stuck at 0 in 'pending[lane] && table_ack[lane] && !table_write', in the logic of u_core_regs.core_rdata
            note: survivor 9 (all): rtl/pau_response.sv:68: 'mem_rsp_valid && mem_rsp_ready' stuck at 1 as the condition of 'response <= port_response;', in the logic of g_lane[0].u_lane.g_way[0].u_way.response_set
            note: survivor 23 (all): rtl/pau_clock_gate.sv:9: g_lane[0].u_lane.u_line_engine.u_queue.g_entry[0].u_gate.clk inverted at pin CLK of g_lane[4].u_lane.u_lookup.u_status.g_entry[1].u_gate.u_icg
            note: survivor 93 (control): rtl/pau_lane_lookup.sv:193: g_lane[5].u_lane.u_lookup.h1_full_stall stuck at 1
            note: survivor 98 (control): rtl/pau_lane_lookup.sv:191: '!h2_stall' stuck at 1 in '!h2_stall && full', in the logic of g_lane[4].u_lane.u_lookup.h1_full_stall_next
    PASS  power        5 of 5 items passed, 1459 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_128x64, fakeregfile_64x64, fakeram7_256x34, fakeram_256x64, thermal_sensor is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           3 of 3 items passed, 1890 s
            note: static, with ideal supplies: VDD at the 452 points of power.sources; VDDA_TS at the 1 points of power.sources; VSS at the 476 points of power.sources
    PASS  routing      6 of 6 items passed, 2002 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 3511 s
    PASS  clocks       22 of 22 items passed, 3511 s
    PASS  sdc          22 of 22 items passed, 3514 s
    PASS  constrained  19 of 19 items passed, 3568 s
            note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n, rst_ts_n, scan_en
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 734 s
            note: the project is over 3 GB, so its copies lack 91 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_lines_per_cycle=0.999 bench_window_from_ns=4873 bench_window_to_ns=6575 bench_lines_per_cycle_four_lanes=0.995 bench_first_request_cycles=10 synth_cells=73188 die_area_um2=58941 core_area_um2=58941 cell_area_um2=15590 wire_length_um=1.1e+06 power_mw=591.96 period_ns=0.666 setup_slack_ns=0.014948 hold_slack_ns=0.008495 timed_endpoints=1.3916e+05 exceptions=17 excepted_endpoints=52232 max_delays_ns=55.666
    SIGNOFF PASS greenshank_pau_fast: 31 passed; not applicable: frozen, antenna, levels
