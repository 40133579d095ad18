Global and detailed route
=========================

Global route
------------

With the platform's reserve of a quarter on every layer (groute-1), 2,515 gcell edges overflowed,
2,493 of them on M6 and nearly all over the macro stacks in the north half::

    M6              673481        356374           52.92%             2 /  0 / 2493
    [INFO GRT-9010] 2511 gcell edges exceed the adjusted capacity by 2515 tracks; all have free tracks.

Over a stack M6 is the only horizontal layer, and the write and read buses cross there bit by bit.
The grid's straps are already out of M6's capacity, so the reserve on top of them was cut to 5% on
M6 alone (groute-2). Five single edges at stack corners then stay one track over the reserve, each
with free tracks beside it. A fifth in reserve on every layer (groute-3) left six, so the stock
quarter stayed. The detailed route is started where no gcell edge is short of real tracks.

Detailed route
--------------

The first detailed route (route-1) ended after six rounds at 2,498 violations, 2,470 of them on M4
at the pin edges of four tag and staging stacks. The router dropped vias onto the SRAM pins, and
their M4 enclosures and patches reached the macros' own M4 supply stripes 24 nm inside the edge::

    Short srcs: net:VDD net:net8291 bbox = (72.8240, 160.1760) - (72.8410, 160.2000) on Layer M4
    Metal Spacing srcs: net:net8291 inst:g_lane\[1\]...g_way\[1\].u_way.u_table.u_macro

A V4 obstruction over the 0.1 um pin column of every SRAM makes every pin leave on M4 into the
channel first (route-2). What was left were 12 markers at the lowest pin of each upper permission
and decoder macro, whose wire came within 12 nm of the abutting macro below, 32 at the sensor's
pins and 43 between supply straps. One track between stacked macros (route-3) moved the first
kind to 28 markers between the two macros' M4 obstructions, which need the 72 nm of wide M4; two
tracks (route-4) left no signal marker outside the sensor.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Router violations
     - Signal markers
   * - route-1
     - first route
     - 5
     - 2,498
     - 2,470
   * - route-2
     - V4 over the SRAM pin columns
     - 5
     - 87
     - 44
   * - route-3
     - new netlist, macros one track apart
     - 7
     - 103
     - 60
   * - route-4
     - macros two tracks apart
     - 10
     - 75
     - 32 (sensor)

The 32 that stay are on both sides of the sensor's 16 M5 pins. The sensor's view leaves 24 nm of
M5 between each pin and its obstruction, and the obstruction is wide metal, which needs 72 nm::

    Metal Spacing M5 104.3760 69.5520 net:clknet_leaf_7_clk_ts inst:u_sensor

The other 43 are between supply straps: 41 M8 pairs at 0.5 um, where straps of 1.6 um need 1 um,
and the ``VDDA_TS`` M9 strap beside the core straps. Sign-off's deck counts these M8 and M9
spacing rules as stock.

Timing on extracted wires
-------------------------

Timed in the routing session straight after extraction, route-4 read setup +53 ps and hold -34 ps.
The timer sees an extraction only once its SPEF is read back (LPN-0014), so these were times with
no wires at all. The SPEF read back for both corners, as sign-off reads it, gives +9.7 ps and
+1.4 ps, which is what the route stage now reports. An ECO to a 4 ps hold margin on that SPEF (eco-1) added 2,959
hold cells and routed 5,958 nets again with no new marker; since the routed layout had no timing
violation, the final layout is taken from route-4 without it.

Not checked: the congestion map as a picture (the overflow report was read by place instead), and
the antenna check, which finds nothing because the platform states no antenna rules.
