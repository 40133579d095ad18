Greenshank-PAU integration notes
================================

Greenshank-PAU is one flat hard block of 212.976 x 276.75 um on ASAP7, one per fabric port. The fabric port's link layer
sits against its west edge and the memory controller against its east edge. The register port, the over-temperature
alarm, the clocks, resets and scan come in on the south edge. It holds 56 SRAMs and the sensor team's thermal sensor
macro, which has its own analog supply. The design is described in *Greenshank-PAU design plan* and its layout in
*Greenshank-PAU floorplan*. What is seen at the ports and registers, including the register map, is specified in
*Greenshank-PAU interface*.

Pins
----

All signal pins are on the west, east and south edges. The north edge has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``fab_req_*`` (604) and ``fab_cpl_*`` (546)
     - 1,150
     - M4 and M6, alternating in bit order, 0.096 um apart
   * - East
     - ``mem_req_*`` (589) and ``mem_rsp_*`` (529)
     - 1,118
     - M4 and M6, alternating in bit order, 0.096 um apart
   * - South
     - ``cfg_*``, ``ts_alarm``, ``clk_*``, ``rst_*``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 123
     - M5
   * - Top
     - ``VDD``, ``VSS``, ``VDDA_TS``
     - 3
     - M9

The data fields sit at the ends of the long edges, so that each bit crosses the block on one track. ``fab_req_data``
occupies 226.7 to 275.8 um on the west edge, bit 0 at the north, and ``mem_req_data`` the same heights on the east
edge. ``fab_cpl_data`` occupies 1.0 to 50.1 um on the west edge and ``mem_rsp_data`` the same heights on the east
edge. The header and handshake fields of each interface sit next to their data field. The link layer and the memory
controller should place their own port registers opposite these spans.

On the south edge the register port, ``clk_cfg``, ``rst_cfg_n`` and scan chain 14 start at 36% of the width.
``clk_core``, ``rst_core_n`` and ``scan_en`` are at the middle. ``clk_ts``, ``rst_ts_n``, ``ts_alarm`` and chain 15 are
under the sensor, near 60% of the width. The ends of core chains 0 to 13 are spread along the edge, one pair in each
fourteenth of the width. The exact coordinates are in the placed DEF.

Port timing
-----------

The block is timed with the following external delays, counted from the mean clock arrival at its port registers.
The chip's side of each interface must fit into them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
   * - ``fab_*``
     - ``clk_core``
     - 320 ps
   * - ``mem_*``
     - ``clk_core``
     - 355 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - 2.0 ns
   * - ``ts_alarm``
     - ``clk_ts``
     - 16 ns, 10 fF load
   * - every port in scan shift
     - each at 10 ns
     - 3.0 ns

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF, except ``ts_alarm``. Every port is registered next
to its pin on its own clock, and no port register is behind a clock gate. The uncertainty is 21 ps for setup and 8 ps
for hold.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Domain
   * - ``clk_core``
     - 709 ps (1.41 GHz)
     - ``rst_core_n``
     - datapath, lanes, SRAMs, core registers
   * - ``clk_cfg``
     - 5 ns (200 MHz)
     - ``rst_cfg_n``
     - register port
   * - ``clk_ts``
     - 40 ns (25 MHz)
     - ``rst_ts_n``
     - sensor controller and sensor

The three clocks are asynchronous to each other, and the block crosses between them itself. ``clk_ts`` is the sensor's
reference clock and also clocks the sensor macro inside the block. The resets are active low and may be asserted and
released at any time. Each one is synchronised inside the block and must be held low for at least four cycles of its
clock. Each domain can be reset alone, and the effect of each reset is given in the interface document, section Resets
of one domain. The fabric link layer and the memory controller must be reset together with the core domain, because
requests in flight are lost.

After power-up and after every core reset, software waits for ``STATUS`` bit 0, writes the permission and decoder
tables, and then sets ``CONTROL.enable``. Until then ``fab_req_ready`` stays 0.

Scan
----

The block has 16 full-scan chains with ``scan_en`` common to all. Chains 0 to 13 are on ``clk_core`` (1,772 or 1,773 flops
each at RTL freeze), chain 14 on ``clk_cfg`` (148) and chain 15 on ``clk_ts`` (71). Shift runs at 10 ns on all
three clocks. Every scan flop shifts in the complement of the flop before it, so the test patterns must account for
the inversion along each chain. ``scan_en`` must be 0 in functional operation.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Feeds
     - Pin
   * - ``VDD``
     - cells and SRAMs
     - M9 straps, 1.96 um wide, alternating with ``VSS`` every 3.0 um
   * - ``VSS``
     - cells, SRAMs and the sensor
     - M9 straps, as ``VDD``
   * - ``VDDA_TS``
     - the sensor's analog supply only
     - one M9 strap over the sensor

``VDDA_TS`` must be fed from a dedicated bump of its own and never tied to ``VDD``, inside the block or outside it.
Inside the block it has its own stack from its M9 strap down to the sensor's straps, and no ``VDDA_TS`` shape touches
``VDD``. The sensor shares ``VSS`` with the core.

The block needs ``VDD`` and ``VSS`` bumps alternating on a square grid of 25 um pitch or finer, centred on the block,
and one ``VDDA_TS`` bump over the sensor, where the grid leaves out the core bumps within a pad of it. Each bump feeds
its net's M9 straps at four points under its 16 um pad. The grid stage writes these feed points to
``build/pnr/power_sources.toml``. A chip bump plan that departs from this must be checked again against the block's
drop.

Metal layers
------------

The block routes signals on M2 to M7 and keeps M8 and M9 for its supply grid. Chip routes must not use M8 or M9 over the
block.

M7 runs north to south. One track in three is reserved for chip routes that cross the block: of the tracks at 0.016,
0.080 and 0.144 um in every 0.192 um, the block uses only the first two, and the third is free over the whole block.
The block's own M7 shapes are the landings of its M6 to M8 supply stacks, and they too lie on the first two tracks only.
A chip route that crosses the block uses the free tracks and nothing else, since M1 to M6 belong to the block and the
sensor forbids signal routing on M1 to M5 above it in any case.

Sensor and alarm
----------------

The sensor macro (master ``thermal_sensor``, instance ``u_sensor``, 30.024 x 30.24 um) is placed with its centre at 60%
of the block's width from the west edge and 35% of its height from the south edge, over the lane tables where the
chip's thermal model puts the hot spot. In the routed layout at RTL freeze it occupies 112.76 to 142.79 um by 81.74 to
111.98 um, and a 6 um keep-out around it is free of cells. No signal is routed on M1 to M5 over it.

The sensor team supplies no layout. The block carries the macro as a black box with views we wrote from the data sheet
figures: ``views/thermal_sensor.lef`` and ``views/thermal_sensor_ss.lib``, ``_tt.lib`` and ``_ff.lib``. The sensor's
own layout must be merged in at chip level under the same master name.

The block starts conversions at the interval set in ``TS_INTERVAL`` and captures each code, which software reads in
``TS_CODE``. The sensor's over-temperature alarm is registered on ``clk_ts`` and leaves on ``ts_alarm`` for the chip's
thermal controller. ``ts_alarm`` changes only after a rising edge of ``clk_ts``, so a controller on another clock must
synchronise it. It is 0 while the sensor domain is in reset.

IR drop
-------

The block's limits are a static drop of 2.5% on ``VDD`` and ``VSS`` and 2% on ``VDDA_TS``, measured from its bump feed
points down to the cells. The chip's drop from its supplies to those bumps adds to the block's, so the chip's own
share must come out of the chip-level limit, and the two must not be judged separately.

With 25 um bumps the six-lane layout at RTL freeze reads 1.36% on ``VDD``, 1.43% on ``VSS`` and 0.36% on ``VDDA_TS``
at sign-off (run ``signoff-4``), at the workload's power with the 3 mW added to each SRAM and 0.5 mW in the sensor.
These rest on the specification's SRAM and sensor powers and are estimates. The four-lane layout with an earlier,
narrower M9 grid had read 2.54% and 2.74% with the same bumps.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into ``build/handoff/``. Each corner's timing view and SPEF come
from a session of their own, from an SDC without the driving cells, so that the fast view keeps fast delays.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``greenshank_pau.gds`` (the sensor and the SRAMs stand as empty cells, to be merged at chip level)
   * - LEF abstract of the block
     - ``greenshank_pau.lef``
   * - Liberty timing abstract, slow and fast
     - ``greenshank_pau_slow.lib``, ``greenshank_pau_fast.lib``
   * - Netlist
     - ``greenshank_pau.v``, the final layout's, with scan
   * - SPEF, slow and fast
     - ``greenshank_pau_slow.spef``, ``greenshank_pau_fast.spef``
   * - SDC
     - ``greenshank_pau.sdc``, written from the functional constraints
   * - Sensor views
     - ``views/`` in the repository, written from the data sheet

Open
----

The block is not signed off. Its open items are listed in the sign-off pending list of the repository, and the README
gives the figures of the last runs. The routed layout at RTL freeze has no router marker, meets setup and hold on its
own extraction after the ECO stage, and passes the own checks of port-register skew, SLVT share, utilisation, M7
reservation, keep-out and scan shift. The timing abstracts rest on the platform's typical-only SRAM Liberty, so their
arcs through the SRAMs are estimates.
