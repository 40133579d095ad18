Sensor interface, keep-out and supply
=====================================

These figures are from the layout at RTL freeze (run ``six-7``, commit 4e0e9b5) and the complete sign-off run
``signoff-4`` on it.

Interface timing
----------------

The sensor's views give ``code``, ``done`` and ``alarm`` valid 1.2 ns after its clock, 0.4 ns of setup and 0.2 ns of
hold at ``start``. The constraints derate the macros' cell delays by 10% on top of OCV, so the sensor's outputs are
timed at 1.32 ns late and 1.08 ns early. We read the paths through each pin in OpenROAD's timer with the sign-off
run's own Liberty lists, extraction (``parasitics/SS.spef`` and ``FF.spef``), database and functional SDC, one corner a
session. Excerpt for ``start`` at SS::

    Startpoint: u_ts_ctrl.sensor_start$_DFF_P_
    Endpoint: u_sensor (rising edge-triggered flip-flop clocked by clk_ts)
       0.239  811.455 v u_sensor/start (thermal_sensor)
             40089.117 ^ u_sensor/clk (thermal_sensor)
    -400.000 39689.117   library setup time
             38877.664   slack (MET)

and its hold at FF::

     200.000  273.935   library hold time
              36.851   slack (MET)

.. list-table:: Worst slack through each sensor pin, in ps (functional mode)
   :header-rows: 1

   * - Pin
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``start`` (into the sensor)
     - 38,877.7
     - 293.5
     - 39,256.6
     - 36.9
   * - ``code[11:0]`` (into ``u_ts_ctrl.code``)
     - 38,581.1
     - 1,103.1
     - 38,612.9
     - 1,087.4
   * - ``done``
     - 38,492.7
     - 1,106.4
     - 38,562.9
     - 1,091.2
   * - ``alarm`` (into ``u_ts_ctrl.ts_alarm``)
     - 38,594.4
     - 1,098.3
     - 38,621.4
     - 1,085.4

Every path meets. The hold at ``start`` is the only close one, and it rests on the delay cells that the clock-tree
stage puts on that path. ``signoff-4`` times the same paths in its ``slack`` check, which passed at SS, TT and FF.

Keep-out
--------

``make layout-check`` on the routed layout of ``six-7``::

    PASS sensor keep-out cells: 0 instances within 6 um of the sensor []
    PASS sensor M1 to M5: 0 signal wires on M1 to M5 over the sensor []

and ``make check`` finds the placement blockage over the sensor and its keep-out, and a routing blockage on each of M1
to M5 over the sensor. The sensor's centre is at (127.78, 96.86) against (127.79, 96.86) for 60% of the width and
35% of the height.

Supply drop
-----------

``signoff-4`` solved the static drop with 25 um bumps, 3 mW in each SRAM and 0.5 mW in the sensor. Its solver's
lines for the sensor supply::

    Worstcase IR drop: 2.54e-03 V
    Percentage drop  : 0.36 %

and ``python3 scripts/check_ir.py build/signoff/greenshank_pau/ir``::

    PASS VDDA_TS: worst drop 2.54 mV (0.36%) at u_sensor (124.7640, 96.8640), 2.54 mV at the sensor's pins, limit 2% of 0.7 V over 1 nodes

The core rails read 1.36% on ``VDD`` and 1.43% on ``VSS`` against 2.5%. The SRAM and sensor powers are the
specification's figures, so these drops are estimates.
