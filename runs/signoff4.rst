Sign-off of the six-lane layout at freeze
=========================================

Run ``signoff-4`` is the complete sign-off run on the routed and ECO-repaired layout of run ``six-7``, made at commit
5189967 (the RTL and scripts of 4e0e9b5 with the pending list emptied)::

    signoff run signoff/greenshank_pau.toml --record --out build/signoff/greenshank_pau -j 12

It took about 50 minutes beside other runs. The last lines of its summary::

    PASS  slack        36 of 36 items passed
    PASS  drc          4 of 4 items passed
    PASS  ir           3 of 3 items passed
    PASS  routing      6 of 6 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greenshank_pau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from its report:

.. code-block:: text

    slack | setup/func/SS  | 0.007022 ns, g_lane[4]...g_way[1]...u_macro/rdata_out[63] to g_lane[4]...u_header_queue.read_pointer[0]/D
    slack | hold/func/FF   | 0.006101 ns, cfg_wdata[26] to u_cfg_port.port_wdata[26]/D
    slack | setup/shift/SS | 0.47587 ns, u_core_regs.core_rdata[12]/QN to u_cfg_port.cfg_rdata[12]/D
    ir    | drop/VDD       | 1.3571 % (at most 2.5), 9.5 mV at g_lane[3].u_lane.u_order.g_macro[0].u_table.u_macro
    ir    | drop/VSS       | 1.427 % (at most 2.5), 9.99 mV at g_lane[4].u_lane.u_order.g_macro[1].u_table.u_macro
    ir    | drop/VDDA_TS   | 0.36329 % (at most 2.5), 2.54 mV at u_sensor
    lvs   | opens          | 0 of 96099 nets open
    mutants | all          | 90 % (at least 85), 27 of 30 caught
    mutants | control      | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The worst setup path is still the tag cycle, from a tag way's read data to the header queue's read pointer through the
hit decision and the pop. It rests on the typical-only SRAM Liberty and is an estimate. The sign-off figure (+7.0 ps)
is 5 ps better than the flow's own (+1.6 ps), where at four lanes sign-off read 10 ps worse than the flow, so the
margin should be read as a few picoseconds either way.

The run before it, ``signoff-3`` on run ``six-5`` (commit f485462), failed only ``drc`` with 39 markers of rule M9.W.5
on the 4.376 um M9 straps, and ``record`` on a pending row with nothing left under it. The straps are now 1.96 um wide,
and the row is gone. An earlier start of ``signoff-4`` with that row still listed was stopped once its ``slack`` check had
passed, and started again.

The drop check of the sensor supply reads the same run (``python3 scripts/check_ir.py build/signoff/greenshank_pau/ir``,
0.36% against 2%), and *Sensor interface, keep-out and supply* has the sensor's interface timing.
