ECO 2: the sensor's alarm in TS_CODE
=====================================

ECO 2 (release 2.2) makes ``TS_CODE`` bit 19 read the sensor's own ``alarm``, registered on ``clk_ts``, so that
software no longer has to clear the threshold alarm's ``enable`` to see it (interface document, *Sensor alarm in
TS_CODE*). Release 2.0's RTL and testbench stay as they are. The RTL change is ``eco/eco2/rtl.patch`` and the
testbench change ``eco/eco2/tb.patch``, which ``make eco2-sources`` applies to a copy in ``build/eco2/src``. This
record covers the function side first and then the metal-only stage on release 2.1's layout.

The change
----------

The patch touches the sensor controller alone. It adds one ``clk_ts`` register, ``sensor_alarm_registered``, that
takes the sensor's ``alarm`` at every edge and is cleared by the sensor domain's reset. The held read value
``read_value`` gets a bit 19, which takes that register in a ``TS_CODE`` read and 0 in reads of ``TS_INTERVAL`` and
``TS_THRESHOLD``, and the sensor read data carries it as bit 19. The register port needs no edit, since at the end of
a sensor access it already loads all 32 bits of the sensor's read data into ``cfg_rdata``. Only the logic of its bit
19 changes.

.. list-table:: Registers of the change (``eco/eco2/changed_registers.txt``)
   :header-rows: 1

   * - Register, as synthesis names it
     - Clock
     - Change
   * - ``u_ts_ctrl.sensor_alarm_registered$_DFF_P_``
     - ``clk_ts``
     - new: the sensor's ``alarm``, 0 in sensor reset
   * - ``u_ts_ctrl.read_value[19]$_DFFE_PP_``
     - ``clk_ts``
     - new: bit 19 of the held read value
   * - ``u_cfg_port.cfg_rdata[19]$_DFFE_PP_``
     - ``clk_cfg``
     - next state changed: loads ``read_value[19]`` at the end of a sensor access, where release 2.0 loaded 0

Every other register keeps its next state, ``read_value[18:0]``, ``ts_alarm`` and the register port's sequence
included. We synthesized the patched RTL and release 2.0's with the block's own script into a scratch folder. The
patched netlist has 72,957 cells against 73,188 (resynthesis moves gates all over the netlist, as it did for ECO 1),
and its register list is release 2.0's plus the two new registers, under the names in the table. Their cones are
small. The new register's input is one AND gate of the alarm and the domain's reset, and ``read_value[19]`` takes one
AND-OR gate, with inverters for the flops' inverted outputs, on the code-address decode, access and reset signals
that the other read bits already use. Both flops
have a synchronous reset, so spare scan flops with no reset pin can hold them.

The new crossing
~~~~~~~~~~~~~~~~

In release 2.0 bit 19 of the sensor read data is a constant 0, which synthesis removed, so ``cfg_rdata[19]`` had no
input from the sensor domain. ECO 2 adds a ``clk_ts`` to ``clk_cfg`` path, from ``u_ts_ctrl.read_value[19]`` to
``u_cfg_port.cfg_rdata[19]``, and changes the logic of that ``clk_cfg`` register. The path uses the held read scheme
of bits 0 to 18: ``read_value`` loads only at the edge that performs the access and then holds while the acknowledge
crosses, and the register port samples it only after the synchronised acknowledge, so the path needs no synchroniser
of its own. Sign-off's crossing entry for the held read value finds its registers by instance or net name. The ECO
configurations must therefore name the new flop under the name that the ECO gives it (``u_ts_ctrl.read_value[19]``),
since a spare flop left under its spare name would be an unlisted crossing and fail in both grades.

Function
--------

``make eco2-bench`` runs every run of ``eco/eco2/design.json`` on the patched sources in the simulator (4 threads).
It was run twice on the patched RTL: first with ``eco/eco2/tb.patch`` still empty, so with release 2.0's bench, and
then with the testbench patch as it stood uncommitted in the working tree (``make eco2-sources`` applied both
patches cleanly).

.. list-table:: ``make eco2-bench`` on the patched RTL (time to build and run each)
   :header-rows: 1

   * - Run
     - Release 2.0's bench
     - With the testbench patch
   * - ``workload``
     - pass, 1.1 s
     - pass, 1.5 s
   * - ``latency``
     - pass, 0.5 s
     - pass, 0.7 s
   * - ``ordering``
     - pass, 1.2 s
     - pass, 1.5 s
   * - ``duplicates``
     - pass, 1.2 s
     - pass, 1.8 s
   * - ``fullsets``
     - pass, 1.4 s
     - pass, 1.7 s
   * - ``errors``
     - pass, 0.7 s
     - pass, 0.9 s
   * - ``registers``
     - pass, 1.5 s
     - pass, 1.5 s
   * - ``sensor``
     - pass, 2.3 s
     - pass, 3.8 s
   * - ``reset_core``
     - pass, 1.6 s
     - pass, 2.2 s
   * - ``reset_cfg``
     - pass, 3.4 s
     - pass, 4.9 s
   * - ``reset_ts``
     - pass, 10.2 s
     - pass, 15.0 s
   * - ``enable``
     - pass, 0.9 s
     - pass, 0.9 s
   * - Whole target
     - 27.8 s
     - 38.3 s (with a load of about 4 from other jobs on the machine)

Release 2.0's bench masks bit 19 out of every ``TS_CODE`` check, so its runs only show that nothing else has
changed. ``make eco2-reset-x`` (the four-state reset check on the patched RTL, with release 2.0's bench package)
ends with ``RESET X PASS`` in 1.8 s, and 2.5 s on the second run.

``make eco2-fault`` applies ``eco/eco2/fault_bit19_bit17.patch`` (bit 19 loaded from ``ts_alarm``, bit 17's source)
to a further copy and fails unless at least one run reports a failed check. With release 2.0's bench it failed as it
should, with 0 of 12 runs failing (24.1 s). An earlier form of the target gave the simulator wrong paths, and it
failed then as well, because a run that does not compile catches nothing. With the testbench patch it passes in
31.9 s: ``sensor``, ``reset_cfg`` and ``reset_ts`` fail, each first with a read taken while the threshold alarm is up
and the sensor's alarm is not::

    test=sensor: BENCH FAIL at 32386.370 ns, cycle 45679: register 0x0101 read 0x000f0400 at clk_ts edge 810; the sensor alarm (bit 19) does not match the sensor state there
    runs failing on the fault: 3 of 12

Not run here: sign-off's bench, coverage and mutant checks (which run the bench in another simulator and want all
runs under 40 s together), equivalence, and the layout stage with its crossing, scan and timing checks.

The testbench patch
-------------------

The patch keeps release 2.0's twelve runs and their names. The bench's reference of the sensor registers now gives
bit 19 at every ``clk_ts`` edge: 0 while the sensor domain is in reset, and otherwise the sensor's ``alarm`` as the
sensor drove it in the cycle before. Every ``TS_CODE`` read in every run is checked against it. Bit 19 must equal the
value before the edge that performs the read, as the interface document states for every field, while the other
fields keep the bench's looser check against either side of that edge. Before relying on that, we checked the bench's
estimate of the performing edge on release 2.0: bits 17 and 18 of all 748 reads in its ``sensor`` and ``reset_ts``
runs equalled the state before the estimated edge. A read that shows bit 19 at 1 must also show bit 17 at 1, and the
bits that ``TS_CODE`` leaves out must read 0. ``CODE_BITS`` now includes bit 19. The seven expectations that read
``TS_CODE`` with the sensor's alarm up (in ``sensor`` and ``reset_ts``) now expect bit 19 at 1.

The ``sensor`` run adds the cases of the table in *Sensor alarm in TS_CODE*:

- 18 reads aimed at edges *a*, *a* + 1, *f*, *f* + 1 and *n* to *n* + 2, for each alarm rising and falling alone and
  under the other, in both orders. The threshold stays at 0x200 with ``enable`` set, and captures of 0x200 and 0x1ff
  move the threshold alarm at a planned edge while the read is in flight.
- 12 reads back to back while the sensor's alarm follows a pattern under the threshold alarm.
- Four sensor resets with the sensor's alarm up throughout, with and without the threshold alarm, each with a read at
  *r* or *r* + 1.
- Six ``TS_CODE`` reads in flight at a sensor reset in mid-alarm. Three of them were performed before the reset acted,
  and three were held to *r*.

Each aimed case hit its target edge. The first needed one retry, which corrected the bench's lead from launch to performing edge. On the patched RTL the run checked 135 complete reads: 68 with the
sensor's alarm alone, 15 with both alarms, 23 with the threshold alarm alone and 29 with neither. The run fails if any
of these four counts is 0. Its simulated length went from 55.0 to 112.4 us, against a watchdog of 160 us.

On release 2.0's RTL, the patched bench fails ``sensor`` and ``reset_ts`` at the first read with the sensor's alarm
up (``register 0x0101 read 0x000303a7 at clk_ts edge 235; the sensor alarm (bit 19) does not match``), and
``reset_cfg`` and ``registers`` pass. The remaining runs were not made there, since they never raise the sensor's
alarm. A Verilator build of the patched bench and RTL took 12 minutes, and all twelve
runs passed in it, in 13.9 s together (``reset_ts`` 5.8 s, ``sensor`` 2.5 s). This was our own build, not sign-off's
bench check.

Metal-only stage
----------------

``make eco2`` applies the change to release 2.1's final layout with its spare cells alone, and writes
``build/eco2/pnr/final.{odb,def,v,gds}``. The base is read from ``ECO2_BASE`` (``build/pnr`` by default) and never
written. All runs below took a frozen copy of release 2.1's build, the one with the renamed tie nets, as
``ECO2_BASE``, and ran at 4 threads. From an empty ECO folder the whole chain, synthesis to GDS, took about 2.5
minutes.

Cones
~~~~~

Synthesis of the patched RTL with the block's own script gives the ECO netlist (72,957 cells). ``eco/eco2/cones.py``
walks the three changed registers back from their D pins to registers, ports and macro pins: 66 gates over 54
leaves. Gate names differ from the base, so the script simulates every cone net on 4,096 random values of the
leaves, and the base logic that those leaves drive (2,063 base nets), with the same values. Twelve cone nets equal
a base net, and the cone is cut there, so the patch reads the base's own address decode, access and reset nets
instead of rebuilding them. Seven ECO gates are left, and synthesis maps them with every cell but the nine spare
gate kinds barred:

.. list-table:: The mapped patch
   :header-rows: 1

   * - Cell
     - Count
   * - ``INVx1_ASAP7_75t_R``
     - 5
   * - ``NAND2x1_ASAP7_75t_R``
     - 4
   * - ``AOI22x1_ASAP7_75t_R``
     - 2
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
   * - ``OAI22x1_ASAP7_75t_R``
     - 1

A random match is no proof, so ``make eco2-cone-equiv`` proves the mapped gates, with the 62 base gates behind
the cuts, equal to the ECO netlist's cone from the same leaves (``EQUIVALENT``, about 3 s).
``make eco2-cone-equiv-bad`` makes the first mapped NAND a NOR in a copy, and the checker finds the difference.

The stage
~~~~~~~~~

``eco/eco2/stage.tcl`` takes for each mapped gate the nearest free spare of its cell, placed by the base cells on
its nets, and for the two new registers the free spare flops whose clock pins trace back to ``clk_ts`` in the base
netlist. Each input used leaves its group's tie net, and each output gets its net. Each of the two flops then
takes its register's instance name as synthesis gives it, stored escaped as the base stores bracketed names
(``u_ts_ctrl.sensor_alarm_registered$_DFF_P_`` and ``u_ts_ctrl.read_value\[19\]$_DFFE_PP_``), and its QN net is
named ``eco2_qn_0`` or ``eco2_qn_1``. An SDFH flop has only QN, so a net named after the register would carry its
complement. ``reports/new_registers.tsv`` and ``reports/spares_used.tsv`` list each spare under both its spare name
and its name in the layout, and every later step (paths, held wires, equivalence, layout checks) reads them from
there. ``u_cfg_port.cfg_rdata[19]`` keeps its flop and takes the new D net. The old D net
(``_060682_``) then had no load and was removed, and its driver ``_108139_`` (``AO32x1``) stays in place with its
output open. No gate behind it feeds only dead logic (``reports/dead_gates.tsv``).

.. list-table:: Spare cells used (``reports/spares_by_group.tsv``)
   :header-rows: 1

   * - Group
     - Region
     - Cells
   * - ``spare_g08``
     - sensor controller
     - 2 flops, 3 NAND2, 2 INV, 1 NOR2, 1 AOI22, 1 OAI22
   * - ``spare_g43``
     - coverage, about 18 um east
     - 1 NAND2, 2 INV, 1 AOI22
   * - ``spare_g07``
     - register port
     - 1 INV

Each new flop joins the ``clk_ts`` chain (chain 15) after its nearest flop there, which breaks one link:
``sensor_alarm_registered`` (``spare_g08_flop_1``) goes between ``interval_count[1]`` and ``code[6]``, and
``read_value[19]`` (``spare_g08_flop_2``) between ``code[8]`` and ``threshold[10]``. The new flop takes the scan
enable net of its neighbour. The stage writes the chain file with chain 15 at 87 flops.

Only the touched nets are routed: 38 nets (15 outputs of the spare cells, 13 base nets that the patch reads, the
scan input and scan enable nets of the two links, and 6 tie nets), by ``global_route -start_incremental``,
``odb::dbWire_destroy`` on each, and ``global_route -end_incremental``. We first let the router finish them on the
whole database (``ECO2_ROUTE=plain``, run ``trial_plain``). It routed clean, but ``make eco2-wires``, which compares
every untouched net's wires and every cell between the base DEF and the ECO DEF, found five untouched nets changed
next to the used spares (``_014476_``, ``_035586_``, ``net12130``, ``net18709``, ``net5672``), where their pin vias
had moved. The default now routes in a scratch session: ``eco/eco2/scratch.py`` writes the patched DEF with the
97,329 other routed nets as special wiring, the router wires the 38 nets there, and the finishing session lays
their wiring into the patched database path by path. A first form of the last step read the whole spliced DEF
into a new database instead. Its layout was the same, but the pins came out in another order, so the abstract
written from it differed from release 2.1's in pin order alone.

.. list-table:: Plain route against the scratch session
   :header-rows: 1

   * - Run
     - Router markers
     - Untouched nets changed
     - Cells added, removed, resized, moved
   * - ``trial_plain``
     - 0
     - 5 of 97,816
     - 0, 0, 0, 0
   * - default (scratch session)
     - 0
     - 0 of 97,816
     - 0, 0, 0, 0

``make eco2-wires-bad`` moves one M2 wire of an untouched net in a copy, and the comparison fails on that net.

Hold and the new paths
~~~~~~~~~~~~~~~~~~~~~~

The sensor's ``alarm`` can change at the ``clk_ts`` edge, so the stage pads the new register's D with spare
buffers, one at a time from the nearest groups, until hold at FF clears 10 ps on the global route's wires. Here
the patch already puts a NAND2 of ``spare_g43`` and an inverter between the pin and D, and the stage estimated
+19.9 ps, so no buffer was placed. To see the padding work, we ran the chain once with a 40 ps margin
(``ECO_HOLD_MARGIN=40``, run ``trial_hold``). It chained ``spare_g08_buf2_0`` and ``spare_g07_buf2_0`` before
``sensor_alarm_registered`` and ``spare_g51_buf2_0`` before ``read_value[19]``, routed clean, kept every untouched
wire, and read +68.6 ps of hold at FF there. That layout is not the ECO.

``make eco2-paths`` times every new path in its own session for each mode and corner, on the stage's extraction.
All paths meet. The worst of each group, in ps:

.. list-table:: New paths on the stage's extraction (``reports/new_paths.tsv``)
   :header-rows: 1

   * - Mode
     - Path
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - sensor ``alarm`` to ``sensor_alarm_registered``
     - 38,531.2
     - 38,593.6
     - 51.2
     - 24.8
   * - func
     - into ``read_value[19]`` (setup from ``cmd_addr``, hold from ``sensor_alarm_registered``)
     - 4,626.6
     - 4,820.1
     - 66.2
     - 26.4
   * - func
     - ``read_value[19]`` to ``cfg_rdata[19]``
     - 4,660.4
     - 4,840.7
     - (below)
     - (below)
   * - func
     - into ``cfg_rdata[19]`` (setup from ``core_rdata[19]``, hold from itself)
     - 318.9
     - 507.4
     - 142.6
     - 66.5
   * - shift
     - ``interval_count[1]`` to ``sensor_alarm_registered``
     - 9,879.3
     - 9,926.8
     - 48.5
     - 20.4
   * - shift
     - ``sensor_alarm_registered`` to ``code[6]``
     - 9,881.7
     - 9,928.4
     - 47.7
     - 19.4
   * - shift
     - ``code[8]`` to ``read_value[19]``
     - 9,884.3
     - 9,928.1
     - 34.4
     - 11.0
   * - shift
     - ``read_value[19]`` to ``threshold[10]``
     - 9,853.3
     - 9,914.3
     - 56.8
     - 22.9

The hold of the read path from ``read_value[19]`` is not listed apart, since its worst hold path is the scan link
to ``threshold[10]`` in the last row. The figures are those of the layout with the renamed flops. Against the
layout before the rename, four rows moved by 0.1 to 3.8 ps. The scratch route wired the touched nets again, the
QN nets under their new names, and we did not compare the two routes wire by wire. These figures rest on the
stage's extraction; sign-off's extraction of the ECO layout was not run.

Equivalence and scan
~~~~~~~~~~~~~~~~~~~~

The base's form of the check, the layout's netlist straight against the RTL, found no relation between the
registers within 13 minutes, both with the ECO synthesis' hints and with the base synthesis' (``INCONCLUSIVE``,
exit 2). Neither synthesis' stages lead from the patched RTL to the layout's gates. ``make eco2-equiv`` therefore
proves two steps. The ECO netlist is equal to the patched RTL with synthesis' own job (``EQUIVALENT``, 17 s), and
the layout's netlist is equal to the ECO netlist register by register (``EQUIVALENT``, mode strict, 7 s). The
layout's netlist already names the two flops as synthesis names the registers, so the checker's copy only drops
fill and the scan outputs, and the target fails unless both registers of ``new_registers.tsv`` are found under
their own names and neither spare name is left. ``make eco2-equiv-bad`` makes the first used spare NAND a NOR in
that copy, and the second proof fails.

``make eco2-scan`` shifts through all 16 chains of the ECO layout with the stage's chain file and passes (chain 15:
87 flops, 5,370 bits). With release 2.1's chain file the same netlist fails chain 15 (5 of 5,372 bits wrong), so the
new links are in the shift path.

Sign-off runs
~~~~~~~~~~~~~

``make eco2-handoff`` writes the hand-off views from the ECO layout (1 min 40 s). The abstract equals release
2.1's committed one. The timing views agree to 0.01 ps on most arcs, but the register port's longest path grew
with the new ``cfg_rdata[19]`` cone (``clk_cfg`` minimum period 1,124.96 to 1,211.56 ps in the slow view, against a
5 ns period), and some tables took other index points. The ECO configurations therefore compare the timing
views with their own copy in ``handoff/eco2/``, which ``make eco2-handoff-commit`` writes and which is not yet
committed.

Only groups of the ECO configurations were run, one at a time. The runs of this table were made on the layout
before the spare flops were renamed (next section).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only frozen`` (both grades)
     - pass, 11 of 11 items (about 4 min each); cells added, removed, resized and moved 0, ``nets_rerouted`` 39
   * - ``--only lock,design`` (both grades)
     - pass, 3 and 14 items each
   * - ``--only crossings`` (both grades)
     - pass, 7 of 7 (about 3 min each); ``spare_g08_flop_2`` to ``cfg_rdata[19]`` taken by the entry for
       ``u_ts_ctrl.read_value[19]``
   * - ``--only rebuilt`` (709 ps)
     - the abstract passes; the timing views failed to run, since ``handoff/eco2/`` was not yet committed
   * - ``--only rebuilt,structure,equiv,rtl`` (666 ps, after ``make eco2-handoff-commit``)
     - rebuilt, structure and equiv pass; rtl fails on 3 of 25,607 registers:
       ``u_cfg_port.cfg_rdata[19]``, ``u_ts_ctrl.read_value[19]`` and ``u_ts_ctrl.sensor_alarm_registered``
   * - ``--only rtl`` (666 ps) on a copy of the ECO DEF with the two spare flops renamed to their registers' names
       and their output nets renamed apart
     - pass, 6 of 6

The first crossings run failed on the bit 19 entry, which then stood after the entry for the whole held read value.
That entry had taken the new crossing by the bus name, so the bit 19 entry now comes first.

Spare flops under their registers' names
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's RTL comparison takes a register by its instance name or by its output net. The first form of the stage
kept the spare names (``spare_g08_flop_1`` and ``spare_g08_flop_2``) and named the QN nets after the registers. An
SDFH flop has only QN, so each of those nets carried the complement of its register, and the comparison failed on
the two new registers and on ``cfg_rdata[19]``, which reads one of them::

    rtl fails on 3 of 25,607 registers: u_cfg_port.cfg_rdata[19], u_ts_ctrl.read_value[19],
    u_ts_ctrl.sensor_alarm_registered

The stage now renames each flop to its register's instance name and gives its QN net a neutral name
(``eco2_qn_0``, ``eco2_qn_1``). The later steps follow the new names through the stage's reports. The held-wire
comparison takes a renamed spare under its new name against its base entry and counts it apart (``0 added, 0
removed, 0 resized, 0 moved, 2 renamed``). The spare check counts a renamed flop in its group's mix under its spare
name. The floorplan check wants each used spare flop under the name that the list gives and in a chain. The
equivalence target no longer renames anything in its copy, and it fails unless both registers are found under
their own names and neither spare name is left (a copy with one flop under its spare name gave ``1 of 2, under
spare names: 1`` and exit 1).

The ``frozen`` check sees a rename as a cell removed and one added. Both names of each flop are listed in
``except`` of both configurations, with the reason. With that list the check passes, but the figures still count
the two flops (``cells_added`` 2, ``cells_removed`` 2), and the goals at 0 count them regardless. A run of
``--only frozen,goals`` showed it (its other goals had no figures in that run)::

    fail cells_added: 2 (at most 0)
    fail cells_removed: 2 (at most 0)

The goals were left as they are.

``make eco2-check`` fails on three bad inputs: the list with an idle spare added (``FAIL spares used``), the spare
check without the list (``FAIL spare mix: ... ['spare_g08 flop 1 of 3']``), and a list that still gives the flops
their spare names (``FAIL used spare flops: ... 2 not in the layout`` in the floorplan check, and ``FAIL spares
used`` in the spare check). The floorplan check without the list now passes, since the renamed flops are ordinary
scan flops by name, so that case was dropped from the target.

.. list-table:: Before and after the rename (666 ps configuration, one run at a time)
   :header-rows: 1

   * - Check
     - Spare names, QN nets named after the registers
     - Registers' instance names, neutral QN nets
   * - ``make eco2``, router markers
     - 0
     - 0 (no unrouted net, setup WNS +19.8 ps and hold WNS +8.5 ps on the stage's extraction)
   * - ``make eco2-checks``
     - pass
     - pass (scan chain 15: 87 flops, 5,370 bits)
   * - ``make eco2-equiv`` and ``eco2-equiv-bad``
     - ``EQUIVALENT`` twice, bad copy ``NOT-EQUIVALENT``
     - ``EQUIVALENT`` twice, bad copy ``NOT-EQUIVALENT``
   * - ``--only rtl``
     - fail, 3 of 25,607 registers
     - pass, 6 of 6 items (140 s)
   * - ``--only frozen``
     - pass, 11 of 11
     - without ``except``: fail on ``placement`` (2 changes) and ``clock_tree`` (4 changes); with it: pass, 12 of
       12 (230 s), ``cells_added`` 2, ``cells_removed`` 2
   * - ``--only crossings``
     - pass, 7 of 7
     - pass, 7 of 7 (115 s); ``u_ts_ctrl.read_value[19]`` to ``cfg_rdata[19]`` taken by its own entry
   * - ``--only equiv,structure``
     - pass
     - pass, structure 6 of 6 (39 s), equiv 6 of 6 (60 s)
   * - ``--only frozen,goals``
     - not run
     - frozen passes; goals fail on ``cells_added`` and ``cells_removed`` (2 each, at most 0)

Open
~~~~

The register table access mends joined ECO 2 after these runs, and the layout that the ECO configurations now sign off
is that of the run record *ECO 2: the register table access mends*, with the patch's gates placed as new cells. The
goals, the ``except`` lists and the hand-off views there follow that layout. The metal-only stage of this record runs
at commit 73e10fe (``make eco2``), and ``ECO2_CELLS = spare`` still builds a spare-only patch at head.
