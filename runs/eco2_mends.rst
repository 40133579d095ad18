ECO 2: the register table access mends
=======================================

Two faults of release 2.1's register port join ECO 2, so that release 2.2's layout changes once. A register access
to a lane's permission or decoder table could wait without bound while the lane's H0 read that table in every cycle
(a stream of headers that make no line, or H1 held behind a stalled memory port), and the whole register port with
it. A ``DECODER`` high-word write that a register-port reset abandoned could be written in some lanes' copies and not
in others. The mends are in ``eco/eco2/rtl.patch`` beside TS_CODE bit 19, the testbench cases in
``eco/eco2/tb.patch``, and the interface document, the plan and the review table give the rules.

The change
----------

- Each lane's tables raise ``table_wait`` in the cycle after a register access to them arrives, and the lane's H0
  reads nothing in that cycle, as in a cycle of a response read. An access that H0 kept out in its first cycle is
  made in the second, so no access waits more than one ``clk_core`` cycle. The register's input reads flops only.
- The core registers hold the register port's request while a ``DECODER`` write is in the lanes
  (``decoder_write_held``, set on entering TABLE for that write and cleared on leaving it), so every lane's copy is
  written. Its acknowledge then rises for one cycle and falls, which the register port does not take while it is in
  reset or idle.

An earlier form of both, with the wait raised only when H0 had kept the access out and the hold decoded from the
state and command registers, behaved the same at the ports. Its cones read the late table-conflict and access nets,
and synthesis rebuilt the access sequence's next state around the decode, so the cut kept 17 registers and 78 gates
to rebuild against 10 and 34 in the present form.

Function
--------

``make eco2-bench`` passes 12 of 12 runs on the patched RTL. The cases of the fault report run inside two existing
runs, since the design file allows 12: ``registers`` takes the failing-request stream and the stalled memory port on
every lane (a ``PERMISSION`` write to another source of the same macro and a ``DECODER`` high-word write, each to be
acknowledged within 12 ``clk_cfg`` cycles), and ``reset_cfg`` the abandoned ``DECODER`` write beside a busy lane at
six reset times. On the patch without the mends both runs fail::

    test=registers: BENCH FAIL at 15606.370 ns, cycle 22012: lane 0: PERMISSION write to source 0x000 beside misaligned reads of 0x494: cfg_ack still 0 12 clk_cfg cycles after cfg_req
    test=reset_cfg: BENCH FAIL at 47103.237 ns, cycle 66436: DECODER[7] high-word write abandoned 8.0 ns after cfg_req: lanes 0 to 5 read line 0x0296958040 0x0296958040 0x0296958040 0x0296950040 0x0296958040 0x0296958040, expected all at 0x0296958040 or all at 0x0296950040

With the mends the same accesses are acknowledged 35 ns after ``cfg_req``, as on an idle lane. The fault
``fault_table_wait_never.patch`` fails ``registers`` (1 of 12 runs), and ``fault_table_mends_removed.patch`` fails
``registers`` and ``reset_cfg`` (2 of 12). The held write alone has no fault of its own: with the wait bounded, the
request stays up at least one ``clk_cfg`` cycle (about seven ``clk_core`` cycles) at the core, and every lane has
written within five, so no run could cut the write short when only the hold was removed (60 reset times at both
grades were tried). ``make eco2-reset-x`` passes. Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` groups passed on the 666 ps configuration (design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants 2 of
2, with the surviving mutants listed in the README).

The layout
----------

The cut (``eco/eco2/cones.py``) now finds every endpoint whose function differs between the ECO netlist and the base
(355 of 32,772), rather than a list of registers. Most of them change only because each lane's response read, as its
header stages see it, now rises with ``table_wait``, and the register request with ``decoder_write_held``
(``eco/eco2/substitutions.txt``). The cut moves those nets' loads to a new gate where that makes every endpoint
behind them equal to the ECO netlist's, trying every subset of the loads: two or three load pins in each lane and 12
in the access sequence. What is left to rebuild is 10 registers and 6 tag-way read enables. ``make
eco2-cone-equiv`` proves the cones of all 355 endpoints equal to the ECO netlist's, with the moved pins on the new
nets.

On spare gates alone the layout missed setup by far. Each moved pin sits on a timed path of the header stages to the
table SRAMs with 25 to 140 ps of slack at 666 ps (SS, the base's own extraction), and the nearest spare group is 25 um
or more from most of them, so each inserted x1 gate added its distance twice in wire. The runs below are at 666 ps on
the stage's extraction, with the worst slack of the whole layout:

.. list-table:: Runs of the mends' layout (``make eco2``, 4 threads)
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS
     - Markers
   * - ``mends-1``
     - spare gates, the earlier RTL form, each gate at the mean of its anchors
     - -815.9 ps
     - 0
   * - ``mends-2``
     - present RTL form, the gates on moved pins placed first
     - -926.7 ps
     - 0
   * - ``mends-3``
     - one NAND or NOR for each group of moved pins within 15 um, cones placed as a whole at their median
     - -741.1 ps
     - 0
   * - ``mends-4``
     - gates as new cells in the room of fill cells, routed in the scratch session
     - not extracted
     - 13
   * - ``mends-5``
     - new cells, the router finishing the touched nets on the whole layout
     - -126.8 ps
     - 0
   * - ``mends-6``
     - one OR or AND of the net where it reaches the moved pins, the register's output inverted once
     - -63.4 ps
     - 0
   * - ``mends-7``
     - SLVT x4 gates; worst now on permission addresses, slowed by the cut's wire on an AND3x1 of the base
     - -64.0 ps
     - 0
   * - ``mends-8``
     - base nets read far from their drivers tapped by a BUFx2 there
     - -78.0 ps
     - 0
   * - ``mends-9``
     - macro pins' gates placed by their inputs, BUFx4 taps, x6 gates on macro pins
     - -45.2 ps
     - 0
   * - ``mends-10``
     - the patch mapped for speed with a 300 ps budget
     - -6.9 ps
     - 0
   * - ``mends-11``
     - no tap on nets of strong base drivers, SLVT OR2x6 on the substituted nets
     - -2.4 ps
     - 0
   * - ``mends-12``
     - every far-read base net tapped again, by a BUFx6f
     - -2.4 ps
     - 0
   * - ``mends-13``
     - a hold buffer of the base out of the one new path under the stage's 24 ps aim; the new registers' output
       inverters and buffers beside their flops; the patch's gates mapped to SLVT cells
     - +13.6 ps (a base path); worst new path +26.6 ps
     - 0

Two trials from ``mends-11`` were worse and were not taken: the OR gate of a far cluster placed at its net's
driver (-11.2 ps) and a NAND of a complement that the base makes beside the pins (-46.9 ps, since that complement
comes from an INVx1).

From ``mends-12`` three trials read the complement of a substituted net where the base makes it as the input of the
inverter that drives the net, with one NAND2x2 or NOR2x2 (SLVT) in place of that inverter and the OR or AND. None was
taken. With the register's output buffered a second time for the NAND, lane 3's ``table_wait`` drove 28 fF to two
buffers far apart (-94.4 ps). With the NAND's register input through its own inverter, the complement's OR3x2 drove
the long wire to the NAND beside the pins (-13.3 ps). With the NAND at the inverter's place it drove that wire
itself, 14.5 fF, in 62 ps (-16.0 ps).

``mends-13`` keeps the OR gates of ``mends-12`` and changes three things. The one new path under the aim, lane 5's
response read into its decoder address, passed three hold buffers of the base that were placed for that address
pin's hold at FF; the stage takes out one (``hold25035``, HB1xp67, 37.4 ps at SS), since hold at FF at the pin was
51.1 ps on the stage's global-route wires and 50.7 ps on its extraction afterwards. The rule is general: a moved
pin's path under the aim gives up its hold buffers, the slowest first, while the end's hold at FF less the
buffer's delay at SS stays at the 10 ps margin. The new registers' output inverters and buffers now sit beside
their flops, so that a flop's QN drives a short wire (``decoder_write_held`` into ``state[0]``: +12.4 to +26.3 ps),
and the patch's gates are mapped to SLVT cells (the cone into ``decoder_write_held``: +14.1 to over the aim).

Sign-off runs of the 666 ps configuration found two faults of the stage, each mended in the next layout. On
``mends-10`` the grid check failed on 196 supply pins of the new cells (``fail pins: 196 supply pins are on no net of
their kind``), since new cells take the grid's supply rules only when they are applied again, which the stage now does
after the fill cells are put back. On ``mends-11`` the grid passed, and so did slack (36 of 36 items) on sign-off's
extraction at 666 ps, but electrical failed on slew: the untapped reset net of a strong base inverter reached two new
AND3 gates with 0.398 ns at SS (``fail slew/func/SS: 5 pins over; worst eco2_cell_61/A 0.3976 ns (at most 0.32)``).
``mends-12`` taps every such net again, now with a BUFx6f, and its timing on the stage's extraction is that of
``mends-11``.

``mends-12`` was the layout of record until ``mends-13``: 108 new cells, 2,418 fill cells replaced, hold WNS +8.4 ps,
and on the stage's own extraction its worst path ran through lane 5's substituted net into its decoder address
(``addr_in[7]``, -2.4 ps at 666 ps), whose base slack was 25.1 ps and whose OR gate costs about 27 ps.

``mends-13`` is the layout of record: 95 new cells (39 taps, 16 OR2x6 on the substituted nets and the tag-way read
enables, 2 AND2x4, 7 inverters and 2 buffers of the new registers' outputs, and 29 SLVT gates of the registers'
cones), 9 spare flops renamed to their registers, 6 spare hold buffers, one hold buffer of the base taken out, 31 pins
moved and 2,147 fill cells replaced around the new cells, 0 router markers. On the stage's extraction at 666 ps setup
WNS is +13.6 ps on a path of the base and hold WNS +8.5 ps; the worst new path is lane 3's response read into its
decoder address (+26.6 ps). The abstract equals release 2.1's, so the pins are unchanged.

Because the new cells take the room of fill cells, release 2.2's layout changes base layers too. A geometric XOR of
its GDS with release 2.1's (``make eco2-masks``, 5.5 minutes) finds differences on 21 layers: GCut, Active, LIG, LISD,
SDT, SLVT, LVT, V0, M1 to M7 and V1 to V6 (412 differences on GCut, 5,694 on M2, 1,078 on M7). Well, fin, gate, N and
P select, V7, M8, V8, M9, the boundary and the pin and label layers are unchanged.

The stage's form on spare gates alone stays in the tree, outside ``make signoff`` and CI. Run ``eco2-spare-1`` is
``make eco2 ECO2_CELLS=spare`` at 8487b71 (the scripts of 125f55a) in a build folder of its own on release 2.1's final
layout: 86 spare gates, 9 spare flops and 3 spare hold buffers used, no cell added, one hold buffer of the base taken
out, 221 nets rerouted in the scratch session, 0 router markers, and on the stage's extraction at 666 ps setup WNS
-517.3 ps and hold WNS +8.5 ps, in 2.6 minutes.

Checks
------

.. list-table:: Own checks on ``mends-13``
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco2-cone-equiv``, ``eco2-cone-equiv-bad``
     - EQUIVALENT; the copy with a NOR for a NAND NOT-EQUIVALENT
   * - ``make eco2-equiv``, ``eco2-equiv-bad``
     - ECO netlist against the patched RTL and layout against the ECO netlist: EQUIVALENT; the layout copy with a
       NOR for a new NAND: NOT-EQUIVALENT
   * - ``make eco2-scan``
     - 16 of 16 chains shift
   * - ``make eco2-check``
     - pass, and each bad input fails
   * - ``make eco2-paths``
     - every new path met at SS and FF in both modes on the stage's extraction; worst setup +26.6 ps (func, SS),
       worst hold +11.1 ps (FF, the scan input of ``sensor_alarm_registered``)
   * - ``make eco2-faults``
     - each ECO fault caught: ``fault_bit19_bit17`` by 3, ``fault_table_mends_removed`` by 2,
       ``fault_table_wait_never`` by 1 of 12 runs
   * - ``make eco2-wires``
     - not applicable: the router moves neighbours' wires around the new cells, so untouched nets are not held
   * - ``make sensor-timing`` with ``PNR_DIR`` at the ECO layout and ``eco2-record-2``'s extraction
     - worst hold +17.1 ps at FF (``code``), +37.1 ps at SS (``done``); setup over 38 ns
   * - ``make abstract-check``, ``make pin-check`` on the ECO layout's views
     - 1,109 of 1,109 reserved M7 tracks open, 0 M7 shapes uncovered; 2,394 of 2,394 pins equal to release 1.1's;
       the bad copies fail
   * - ``make timing-abstract-check`` on the ECO layout's views
     - 36 of 36 port groups within 15 ps (at most 0.9 ps by group, 4.4 ps by port); mean ``clk_core`` insertion on
       the flow's extraction 317.5 ps at SS and 210.4 ps at FF

Sign-off
--------

The first two runs below are on ``mends-12``. Run ``eco2fast-3`` is ``signoff run signoff/greenshank_pau_eco2_fast.toml`` on ``mends-12`` (77 minutes). Every check
passed but ``record``, which needs a run with ``--record``; its row stands in ``signoff/pending``::

    PASS  frozen       11 of 11 items passed, 327 s
    PASS  crossings    7 of 7 items passed, 417 s
    PASS  lvs          7 of 7 items passed, 668 s
    PASS  grid         9 of 9 items passed, 668 s
    PASS  equiv        6 of 6 items passed, 799 s
    PASS  electrical   13 of 13 items passed, 930 s
    PASS  rtl          6 of 6 items passed, 931 s
    PASS  slack        36 of 36 items passed, 933 s
    PASS  bench        17 of 17 items passed, 960 s
    PASS  drc          3 of 3 items passed, 1326 s
    PASS  gatesim      24 of 24 items passed, 1343 s
    PASS  ir           3 of 3 items passed, 1751 s
    PASS  routing      6 of 6 items passed, 1964 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1370 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for greenshank_pau_eco2_fast: run once with --record, and commit it
    SIGNOFF FAIL greenshank_pau_eco2_fast (not signed off): 31 passed; failed: record; not applicable: antenna, levels

On sign-off's extraction setup slack is +2.8 ps at SS and hold +8.2 ps at FF, where the stage's own extraction gives
-2.4 and +8.4 ps; the plan's 13 ps of setup at SS is not reached. Power is 593 mW at TT with the workload's activity,
and the worst static drop 1.49%, with 0.36% on ``VDDA_TS`` (``scripts/check_ir.py``); both rest on the specification's
SRAM and sensor figures and are estimates. The goals counted 117 cells added, 9 removed, none resized or moved and 281
nets rerouted.

Run ``eco2-record``, ``signoff run signoff/greenshank_pau_eco2.toml --record`` on ``mends-12`` (84 minutes), ended in ``SIGNOFF PASS greenshank_pau_eco2: 31 passed; not applicable: antenna, levels, record``: setup +45.8 ps at SS, hold +8.2 ps at FF, 568 mW, drop 1.43% and 0.36% on ``VDDA_TS``, with its figures written to ``runs/signoff.csv``.

Run ``eco2fast-4``, ``signoff run signoff/greenshank_pau_eco2_fast.toml --record`` on ``mends-13`` (75 minutes), passed
31 checks and wrote its 18 figures to ``runs/signoff.csv``. It failed only ``record``, on the row that
``signoff/pending`` still held for the missing record (``fail pending/*: nothing fails under the pending row
greenshank_pau_eco2_fast:record: remove the row``); the row is gone and ``signoff/pending`` is empty::

    PASS  frozen       11 of 11 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  grid         9 of 9 items passed, 578 s
    PASS  crossings    7 of 7 items passed, 631 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  bench        17 of 17 items passed, 721 s
    PASS  electrical   13 of 13 items passed, 853 s
    PASS  slack        36 of 36 items passed, 856 s
    PASS  gatesim      24 of 24 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  ir           3 of 3 items passed, 1750 s
    PASS  routing      6 of 6 items passed, 1794 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1263 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row greenshank_pau_eco2_fast:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL greenshank_pau_eco2_fast (not signed off): 31 passed; failed: record; not applicable: antenna, levels

On sign-off's extraction setup slack is +18.7 ps at SS, on an input path of the base (``fab_req_data[504]``), and
the worst of the 50 endpoints of the new paths that ``make eco2-paths`` times is lane 3's decoder address at +22.2 ps
(from its header queue's write pointer); hold is +8.3 ps at FF, and +57.4 ps
at lane 5's decoder address after its hold buffer left. The plan's 13 ps of setup at SS is met. Power is 593 mW at TT
with the workload's activity, and the worst static drop 1.42% on ``VDD``, 1.49% on ``VSS`` and 0.36% on ``VDDA_TS``
(``scripts/check_ir.py``); both rest on the specification's SRAM and sensor figures and are estimates. The goals
counted 104 cells added, 10 removed, none resized or moved and 261 nets rerouted.

Run ``eco2-record-2``, ``signoff run signoff/greenshank_pau_eco2.toml --record`` on ``mends-13`` (88 minutes), ended in
``SIGNOFF PASS greenshank_pau_eco2: 31 passed; not applicable: antenna, levels, record`` and renewed its record rows:
setup +61.7 ps at SS (+138.9 at TT, +173.5 at FF), hold +8.3 ps at FF, scan shift setup +473.1 ps at SS, 568 mW, drop
1.36% on ``VDD``, 1.43% on ``VSS`` and 0.36% on ``VDDA_TS``, and the same goals as ``eco2fast-4``::

    PASS  frozen       11 of 11 items passed, 388 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  crossings    7 of 7 items passed, 763 s
    PASS  bench        17 of 17 items passed, 890 s
    PASS  lvs          7 of 7 items passed, 1126 s
    PASS  slack        36 of 36 items passed, 1297 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  ir           3 of 3 items passed, 2110 s
    PASS  routing      6 of 6 items passed, 2293 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1324 s
    SIGNOFF PASS greenshank_pau_eco2: 31 passed; not applicable: antenna, levels, record

Run ``eco2fast-5``, ``signoff run signoff/greenshank_pau_eco2_fast.toml`` on ``mends-13`` with ``signoff/pending``
empty (93 minutes, beside a CI run for its first quarter hour), ended in ``SIGNOFF PASS greenshank_pau_eco2_fast: 32
passed; not applicable: antenna, levels``, its record included (20 of 20 figures within their bounds of the rows that
``eco2fast-4`` wrote). Its figures equal ``eco2fast-4``'s: setup +18.7 ps at SS (+95.9 at TT, +130.5 at FF), hold
+8.3 ps at FF, 593 mW, drop 1.42% on ``VDD``, 1.49% on ``VSS`` and 0.36% on ``VDDA_TS``::

    PASS  faults       7 of 7 items passed, 1319 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS greenshank_pau_eco2_fast: 32 passed; not applicable: antenna, levels
