Sensor interface, keep-out and supply
=====================================

These figures are from the layout of run ``margin-3`` (commit fc97611), which has the sensor views with the earliest
output change at the clock edge, and the complete sign-off run ``signoff-5`` on it. ``make signoff`` repeats them on
every release layout (``make sensor-timing``).

Interface timing
----------------

The sensor's views give ``code``, ``done`` and ``alarm`` valid 1.2 ns after its clock, 0.4 ns of setup and 0.2 ns of
hold at ``start``. The data sheet gives no output hold, so each output also has an arc at the clock edge (0 ns), which
bounds hold. The constraints derate the macros' cell delays by 10% on top of OCV, so the outputs are timed at 1.32 ns
late and 0 ns early. ``scripts/sensor_timing.tcl`` reads the worst path through each pin in OpenROAD's timer with one
corner's libraries, the sign-off run's extraction (``parasitics/SS.spef`` and ``FF.spef``), the final database and the
functional SDC, one corner a session. The closest one, ``done`` into the flop that marks a captured code, at FF::

    Endpoint: u_ts_ctrl.captured$_DFFE_PP_
      63.45   63.45   clock network delay (propagated)
       0.00   63.45 v u_sensor/done (thermal_sensor)
      29.93   93.39 v _078420_/Y (OA21x2_ASAP7_75t_R)
             93.43   data arrival time
      73.98   73.98   clock network delay (propagated)
       5.19   80.41   library hold time
             13.02   slack (MET)

.. list-table:: Worst slack through each sensor pin, in ps (functional mode)
   :header-rows: 1

   * - Pin
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``start`` (into the sensor)
     - 38,910.6
     - 266.6
     - 39,271.4
     - 24.1
   * - ``code[11:0]`` (into ``u_ts_ctrl.code``)
     - 38,551.0
     - 48.3
     - 38,599.3
     - 18.9
   * - ``done``
     - 38,466.0
     - 28.2
     - 38,549.1
     - 13.0
   * - ``alarm`` (into ``u_ts_ctrl.ts_alarm``)
     - 38,565.2
     - 45.4
     - 38,607.2
     - 18.3

Every path meets. With the old views, which gave 1.2 ns as the earliest change too, hold on the outputs read about
1,090 ps at FF (``signoff-4``); that margin was never promised by the data sheet. Now the outputs are the close ones,
with 13.0 to 18.9 ps at FF. The flow needed no hold cell on them: the gate in front of each capturing flop (about
30 ps at FF) covers the 10 ps by which the flop's clock trails the sensor's, the 8 ps of uncertainty and the hold time. ``signoff-5`` times the same paths in its ``slack``
check, which passed at SS, TT and FF.

Keep-out
--------

``make layout-check`` on the final layout of ``margin-3``::

    PASS sensor keep-out cells: 0 instances within 6 um of the sensor []
    PASS sensor M1 to M5: 0 signal wires on M1 to M5 over the sensor []

and ``make check`` finds the placement blockage over the sensor and its keep-out, and a routing blockage on each of M1
to M5 over the sensor. The sensor's centre is at (127.78, 96.86) against (127.79, 96.86) for 60% of the width and
35% of the height.

Supply drop
-----------

``signoff-5`` solved the static drop with 25 um bumps, 3 mW in each SRAM and 0.5 mW in the sensor. Its solver's
lines for the sensor supply::

    Worstcase IR drop: 2.54e-03 V
    Percentage drop  : 0.36 %

and ``python3 scripts/check_ir.py build/signoff/greenshank_pau/ir``::

    PASS VDDA_TS: worst drop 2.54 mV (0.36%) at u_sensor (124.7640, 96.8640), 2.54 mV at the sensor's pins, limit 2% of 0.7 V over 1 nodes

The core rails read 1.36% on ``VDD`` and 1.43% on ``VSS`` against 2.5%. The SRAM and sensor powers are the
specification's figures, so these drops are estimates.
