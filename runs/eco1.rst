ECO 1: the threshold alarm
==========================

ECO 1 adds the programmable over-temperature threshold of release 1.1 (``TS_THRESHOLD`` at 0x0102, ``TS_CODE`` bit 18
and ``ts_alarm`` as the OR of the sensor's alarm and the threshold alarm) to release 1.0's routed layout. Release 1.0's
RTL, testbench and scripts stay as they are. The RTL and testbench changes are patches in ``eco/eco1/`` that make
applies to a copy in ``build/eco1/src/``, and ``make eco1`` runs the stage ``eco/eco1/stage.tcl`` on release 1.0's
final layout as make rebuilds it (``build/pnr/final.odb``, the layout of runs ``signoff-6`` and ``release-1``).

The change
----------

The RTL patch touches two modules. The sensor controller gets the 12-bit threshold and its enable (13 flops), the
comparison, the OR in front of the alarm register and a 19th bit of read data. The register port sends 0x0102 to the
sensor domain as well as 0x0100 and 0x0101. Synthesis of the changed RTL with the block's own script moves many gates
by small amounts across the whole netlist (71,627 cells against 71,979), so the difference is taken register by
register and not gate by gate. The registers whose next state the patch changes are listed in
``eco/eco1/changed_registers.txt``: the sensor domain's 19 read-data bits and the alarm register, and the register
port's state, acknowledge and 32 read-data bits, 54 in all. The registers that the patch adds (14) are found by name.
The equivalence check of the ECO layout against the changed RTL, below, is what shows that the list is complete.

``eco/eco1/cones.py`` takes each of these 68 registers' fan-in cones from the changed netlist, back to registers,
macros and ports, which keep their names in the layout. That gives the estimate of the change: 330 gates and 14 flops,
344 cells, with 344 nets of their own and 177 nets that they read from the layout, 521 nets. The sign-off
configuration allows twice both figures.

The stage
---------

The stage reads the released final layout and its own extraction, starts an incremental global route, and then:

1. adds the cone gates with new names (``eco1_c*``) and new nets (``eco1_n*``), and the new flops as SDFH scan flops
   of the same drive under their RTL names, and moves each changed register's D pin to its new cone;
2. removes every gate that then drives nothing, back through its inputs (166 gates of the old cones);
3. places each new cell at the mean place of the cells it shares nets with, moved to the nearest fill cell, since a
   place over a macro or in the sensor's keep-out has no row; the fill cells within 1.5 um and one row of each place
   give way, and the new cells are legalised with every other cell locked;
4. gives each new flop the clock leaf and scan enable of the nearest chain-15 flop, and puts the 14 new flops into chain
   15 as one run, ordered by place, after the chain flop nearest them (``u_ts_ctrl.code[10]``), so the chain grows from
   71 to 85 flops;
5. ends the incremental global route for every net at a new cell, a moved D pin or a moved scan input;
6. repairs slew and load (with a 20% margin) and hold (to 3 ps, as the block's own ECO stage does) on the nets of the
   change alone: every other net and every start cell is marked do-not-touch, so repair can only add buffers there, and
   the added buffers (``eco1_repair*``) are legalised the same way;
7. runs the detailed router, which routes the touched nets on M2 to M7 between the released wires, with the M7 track
   grid that leaves every third track to the chip and the sensor's M1 to M5 obstructions, both kept in the database;
8. fills the gaps again (new fill cells are named ``ECO1_FILLER_*``), writes the database, DEF and netlist, and
   extracts and times the result.

``make eco1`` then writes the GDS and the picture below. Two runs of the stage gave the same DEF byte for byte.

Results
-------

Stage figures from ``build/eco1/pnr/reports/eco1_summary.txt`` and sign-off's ``frozen`` check, which compares the
final DEF with release 1.0's (run ``eco1-record`` at commit 60033a0, on release 1.0's build of run
``release-1``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Stage
     - Sign-off ``frozen``
   * - Cells added
     - 344
     - 349 (330 cone gates, 14 flops, 4 slew buffers, 1 hold buffer)
     - 349
   * - Cells removed
     - (not estimated)
     - 166
     - 166
   * - Start cells resized
     - 0
     - 0
     - 0
   * - Start cells moved
     - 0
     - 0
     - 0
   * - Nets routed again
     - 521
     - 533 (wires taken off by the stage)
     - 868 (nets whose wires differ, neighbours that the router moved included)
   * - Fill cells
     - 
     - 6,303 gave way, 5,755 new
     - (not counted)

Run time of each step on 8 threads (``reports/steps.txt``; the step named hold repair holds the slew repair too)::

    read released layout              1.3 s
    global route (start)              0.5 s
    patch and sweep                   0.0 s
    placement                         0.7 s
    clock and scan                    0.1 s
    global route (end)                0.6 s
    hold repair                       4.6 s
    detailed route                    2.1 s
    fill                              0.1 s
    write                             0.7 s
    extraction and timing             2.5 s

Synthesis of the changed RTL takes about a minute, the GDS about 40 s.

Timing before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 layout
     - ECO 1 layout
   * - Setup WNS, func, stage's own extraction (SS)
     - +17.6 ps
     - +17.6 ps
   * - Hold WNS, func, stage's own extraction (FF)
     - +8.9 ps
     - +8.2 ps (``u_sensor`` ``done`` to ``u_ts_ctrl.captured``, whose clock leaf took new flops)
   * - Sign-off setup, func, SS
     - +21.0 ps (``release-1``)
     - +21.0 ps (``eco1-record``)
   * - Sign-off hold, func, FF
     - +7.3 ps (``release-1``)
     - +7.3 ps (``eco1-record``)
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0

The layout's netlist is proved equal to the changed RTL by ``make eco1-equiv`` in 25 s (register matching free,
``scan_en`` held at 0). The floorplan and layout checks, the clock checks, the four-state reset check on the changed
RTL and the scan shift through all 16 chains (chain 15 at 85 flops) pass on the ECO layout (``make eco1-checks``).

Function
--------

The changed testbench (``eco/eco1/tb.patch``) keeps release 1.0's twelve runs and their names, and adds a reference of
the sensor registers at every ``clk_ts`` edge that checks ``ts_alarm`` and every sensor register read in all runs. The
``sensor`` and ``reset_ts`` runs then work the threshold cases of the interface document and of the review: codes at,
just below and above a threshold of 0x400, threshold 0 before any capture, the enable cleared while the alarm is up,
writes at the capture edge, both alarm sources told apart by bits 17 and 18, the enable at 0 giving release 1.0's
outputs, sensor resets in mid-conversion with a ``TS_THRESHOLD`` write or ``TS_CODE`` read in flight, and accesses in
the first clk_cfg cycles after a sensor reset ends. ``reset_cfg`` abandons six ``TS_THRESHOLD`` writes. On the changed
RTL sign-off's bench, coverage and mutant checks pass (``eco1-record``): 17 of 17 items, 99.9% of lines and 99.4% of
branches, 27 of 30 mutants and 20 of 20 in control logic. The survivors are three of release 1.0's four
(``pau_core_regs.sv:249``, ``pau_response.sv:68``, ``pau_clock_gate.sv:9``); the fourth was not drawn. The two mutants
drawn in the threshold logic were caught, and a draw with another seed, run once, caught its two as well; its
survivors lay outside the change, one of them (``pau_cfg_port.sv:93``, the last address of the core counters) in the
answer to an unlisted address, which the interface document now specifies but no test reaches. The ECO's fault, the
comparison at "above" in place of "at or above", fails the ``sensor`` and ``reset_ts`` runs.

Release 1.0's testbench, unchanged, on the changed RTL (``make eco1-bench-released``): eleven runs pass and
``registers`` fails at its one check of 0x0102 as an unmapped address, which release 1.1 maps::

    BENCH FAIL at 7721.370 ns, cycle 10891: register 0x0102 read 0x00000005, expected 0x00000000 (mask 0xffffffff)

That run stays as it is, a listed miss that shows the only change release 1.0 software can see.

.. image:: eco1_sensor_corner.png

The picture shows the sensor corner with only the cells that the ECO added: the sensor controller's and register
port's cones sit west and south-west of the sensor's keep-out, between their registers, and none is in the keep-out.

On the way
----------

The first complete stage run read setup at -268 ps before any change. The block's constraints count the port budgets
from the registers' mean clock arrival, which they measure only once the tree is taken as built, and the stage had read
them before setting that. It now reads them again after, like the block's own ECO stage, and the start figures equal
the released ones (+17.6 / +8.9 ps).

The next run repaired hold with the whole design open to repair. It resized 336 start cells, mostly ``rebuffer`` cells
on the port paths, into delay cells, and setup fell to -25.7 ps. Every start cell and every net outside the change are
now held, so repair can only add buffers on the change's nets: one buffer, and setup stays at +17.6 ps.

With each place taken straight from the neighbours' mean, 37 cells were legalised more than 12 rows away, up to
28.8 um, because their places lay over macros where no fill cell had given way. Moving each place to the nearest fill
cell first brought that to 6 cells, none more than 7.3 um away.

Not done here: the stage does not rebuild the clock tree, so the 14 new flops load existing leaves of the ``clk_ts``
tree; sign-off's clock checks judge the result.
