Greenshank-PAU integration notes
================================

Greenshank-PAU is one flat hard block of 212.976 x 276.75 um on ASAP7, one per fabric port. The fabric port's link layer
sits against its west edge and the memory controller against its east edge. The register port, the over-temperature
alarm, the clocks, resets and scan come in on the south edge. It holds 56 SRAMs and the sensor team's thermal sensor
macro, which has its own analog supply. The block comes in two speed grades, with ``clk_core`` at 1.41 GHz or
1.5 GHz, on one outline and one set of pins. The design is described in *Greenshank-PAU design plan* and its layout in
*Greenshank-PAU floorplan*. What is seen at the ports and registers, including the register map, is specified in
*Greenshank-PAU interface*.

Speed grades
------------

The two grades differ only in the period of ``clk_core``. Ports, pins, registers and cycle behaviour are the same, and
so is the throughput of one 64-byte line per cycle.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - Bandwidth
     - Layout
   * - 1.41 GHz
     - 709 ps
     - 90 GB/s
     - release 2.2 (earlier: 1.1, 2.0, 2.1)
   * - 1.5 GHz
     - 666 ps
     - 96 GB/s
     - release 2.2 (earlier: 2.0, 2.1)

Release 2.0 is one layout, built at 666 ps and signed off at both periods. Release 2.1 is release 2.0 with spare
cells (see *Spare cells*), and release 2.2 is release 2.1 with ECO 2: ``TS_CODE`` bit 19 and the mends of two faults of
the register port, which releases 2.0 and 2.1 have (*Release history*). All three are drop-ins for release 1.1, so the
chip can take any of these GDS files with nothing changed on its side; release 2.2 is the one to take. These are the
same in all four:

.. list-table::
   :header-rows: 1

   * - Item
     - Held at
   * - Outline
     - 212.976 x 276.75 um
   * - Signal pins
     - the same names, edges, positions, layers and order (see *Pins*)
   * - Supplies and bumps
     - ``VDD``, ``VSS`` and ``VDDA_TS`` with their M9 pins, the core bump grid and the sensor's own bump (see
       *Supplies, bumps and drop*)
   * - Sensor
     - place and 6 um keep-out, no signal routing on M1 to M5 above it (see *Sensor and alarm*)
   * - M7
     - one track in three reserved for chip routes over the whole block (see *Metal layers*)
   * - Scan ports
     - 16 chains on the same ports, ``scan_en`` common to all
   * - ``clk_core`` mean insertion
     - within 10 ps of release 1.1's, which is 317.6 ps at SS and 208.6 ps at FF, so the chip's clock tree needs no
       change
   * - External delays and uncertainties
     - as in *Port timing*, at both grades

At 666 ps the block keeps 325 ps of each fabric port's period and 290 ps of each memory port's, where it keeps 368 and
333 ps at 709 ps. The chip's side of each interface has the same external delay at both grades. The SDC written out
with the release 2.0 views carries ``clk_core`` at 666 ps, the period the layout is built for, and
``greenshank_pau_func_709ps.sdc`` carries it at 709 ps for a chip of the 1.41 GHz grade. Note that the view
``greenshank_pau_fast.lib`` is the FF corner, not the 1.5 GHz grade.

Release 2.0's layout, from the flow's own extraction (``make clocks`` on run ``build-4``), puts the mean ``clk_core``
insertion at 319.1 ps at SS and 211.6 ps at FF, 1.5 and 3.0 ps after release 1.1's, and the port registers of both
long edges within 24.7 ps (SS) and 16.6 ps (FF) of it, against 33.3 ps. Sign-off's own extraction (run
``record-709-b``) gives 317.0 ps at SS, 247.5 ps at TT and 210.9 ps at FF. At the workload the block takes 567 mW at
709 ps and 592 mW at 666 ps, at TT, estimates on the specification's SRAM power, and the static drop on VDD and
VSS is 1.36% and 1.43% at 709 ps and 1.42% and 1.49% at 666 ps (``record-709-b``, ``record-666-b``).

Release 2.1's layout, from sign-off's extraction (run ``record-666-c``), puts the mean ``clk_core`` insertion at
318.2 ps at SS, 248.3 ps at TT and 211.4 ps at FF, and the port registers within 15.8 ps (SS) of it. At the workload it
takes 593 mW at 666 ps, and the static drop on VDD and VSS is 1.42% and 1.49%, as for release 2.0.

Release 2.2's layout, from sign-off's extraction (run ``release-7``), puts the mean ``clk_core`` insertion at
318.4 ps at SS, 248.4 ps at TT and 211.4 ps at FF, and the port registers within 15.8 ps (SS) of it. At the workload it
takes 568 mW at 709 ps and 593 mW at 666 ps, and the static drop on VDD and VSS is 1.36% and 1.43% at 709 ps and 1.42%
and 1.49% at 666 ps. Its Liberty views differ from release 2.1's and are in ``handoff/eco2/``; its abstract is release
2.1's.

Release 2.2's GDS breaks two of the kit's rules in the supply grid: M6.W.2 at the eight M6 landings of the
``VDDA_TS`` stacks, 0.920 um tall, and M3.S.2 where the M3 landings of 5,941 stacks from the M2 rails end 23 nm from a
wire (*Release history*). The final stage of the current tree trims both, and that layout is the one to take once
it has a release run (its run ``release-8`` was stopped before the ECO 2 configurations ended). Its pins, abstract, outline and cells are release 2.2's, and so are its signal wires but for eight of the nets that ECO 2 routes. Its Liberty views differ
in the fourth digit and are the ones committed in ``handoff/eco2/``, its ``VDDA_TS`` drop is 0.42% at the sensor's
pins (sign-off run ``mends-eco2fast-1``), and its other figures in this section are release 2.2's.

Spare cells
-----------

From release 2.1 the block carries 56 groups of 19 spare cells (1,064 cells, 1.22% of the block's) in its base layers,
so that a fix after the masks are made changes only metal and via masks. Each group holds three scan flops, NAND,
NOR, AND-OR-invert, OR-AND-invert, XOR and XNOR gates, inverters, two buffers and its own tie cells
(*Greenshank-PAU floorplan*, section *Spare cells*). For the chip this means the following.

* The spare cells are named ``spare_g``\ *NN*\ ``_``\ *kind*\ ``_``\ *copy* in the netlists and the GDS. Their inputs
  are tied and their outputs are open, so they have no function. An equivalence check at chip level sees them as
  registers and gates that drive nothing.
* The 168 spare flops are clocked by their region's clock (162 on ``clk_core``, three on ``clk_cfg`` and three on
  ``clk_ts``), so they count as clock sinks and in clock power (about 0.37 mW at TT for all spare cells, an estimate).
  They are in no scan chain, so scan patterns and the chain lengths are unchanged.
* Every standard-cell area lies within 27.9 um of a group, and none sits in the sensor's keep-out.
* Release 2.2 takes nine spare flops for its new registers (they then carry the registers' names and sit in the
  scan chains) and six spare BUFx2 as hold buffers, places its 95 gates and taps as new cells in the room of fill
  cells beside the paths they change, and takes out one hold buffer of the base. A geometric XOR of its GDS with
  release 2.1's (``make eco2-masks``, run ``release-7``) finds differences on 21 layers: GCut, Active, LIG, LISD, SDT,
  SLVT, LVT, V0, M1 to M7 and V1 to V6. Well, fin, gate, N and P select, V7, M8, V8, M9, the boundary and the pin
  and label layers are unchanged.

Threshold alarm
---------------

Software can set a threshold on the sensor's code that raises ``ts_alarm``. The register ``TS_THRESHOLD`` at 0x0102
holds the threshold and its enable, ``TS_CODE`` bit 18 reads the threshold alarm, and ``ts_alarm`` is the registered
OR of the sensor's own alarm and the threshold alarm (*Greenshank-PAU interface*, section *Threshold alarm*). The
threshold alarm first appeared in release 1.1, where it was made on release 1.0's routed layout with the pins,
outline, clock tree and supply layers left as they were. In release 2.0 it is part of the RTL. For the chip this
means the following.

* ``ts_alarm`` has two sources. It is one register on ``clk_ts`` next to the pin, with the 16 ns budget. Until
  software enables the threshold it carries the sensor's own alarm alone.
* Scan chain 15 (``clk_ts``) holds the threshold alarm's 14 flops.
* Software written for release 1.0, where 0x0102 was an unmapped address, must not write it. A word such as
  0xFFFF_FFFF would set a threshold of 0xFFF and enable it.
* At power-up ``rst_cfg_n`` must have acted before ``rst_ts_n`` ends, or ``ts_alarm`` can stay unknown (the interface's
  *Clocks and resets*). Holding all three resets low together serves.
* The threshold is compared on the assumption that the sensor's code rises with temperature, which the data sheet
  does not say. The sensor team must confirm it (see *Sensor and alarm*).

The hand-off views of release 1.1 are built from its release commit (b5fd733).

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
fourteenth of the width. The exact coordinates of every pin are in the LEF abstract, ``handoff/greenshank_pau.lef``.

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
     - 709 ps (1.41 GHz) or 666 ps (1.5 GHz)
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

The chip's clock tree balances against the block's insertion delay, the arrival at the block's registers measured
from its clock pin. ``make clocks`` reads it on the final layout with its own extraction. The figures below are those
of release 1.0's layout (run ``margin-3``), whose clock tree release 1.1 keeps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion at SS, min / mean / max
     - Insertion at FF, min / mean / max
   * - ``clk_core``
     - 24,812
     - 303.9 / 319.9 / 342.7 ps
     - 198.1 / 209.5 / 232.0 ps
   * - ``clk_cfg``
     - 148
     - 110.8 / 111.5 / 112.0 ps
     - 73.3 / 73.9 / 74.5 ps
   * - ``clk_ts``
     - 71
     - 107.4 / 108.4 / 109.0 ps
     - 69.0 / 69.5 / 70.2 ps

Sign-off's own extraction gives nearly the same means, with TT as well (run ``signoff-5``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion at SS
     - at TT
     - at FF
   * - ``clk_core``
     - 317.6 ps
     - 246.9 ps
     - 208.6 ps
   * - ``clk_cfg``
     - 111.1 ps
     - 86.9 ps
     - 73.8 ps
   * - ``clk_ts``
     - 107.7 ps
     - 82.5 ps
     - 69.4 ps

Release 2.0 holds the mean of ``clk_core`` within 10 ps of these sign-off figures at SS and FF.

The port budgets count from the mean, and the port registers of ``clk_core`` lie within 26.7 ps of it at SS and 24.3 ps
at FF. The SRAMs hang on the same tree. The tag ways' own clock buffers are sized for useful skew, so a way is clocked
up to about 20 ps from its neighbours. That is inside the block and needs nothing from the chip.

Scan
----

The block has 16 full-scan chains with ``scan_en`` common to all. Shift runs at 10 ns on all three clocks, and every
scan port has 3.0 ns outside the block.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Ports
   * - 0 to 13
     - ``clk_core``
     - 1,772 or 1,773
     - ``scan_in[0]`` to ``scan_in[13]``, ``scan_out[0]`` to ``scan_out[13]``, spread along the south edge
   * - 14
     - ``clk_cfg``
     - 148
     - ``scan_in[14]``, ``scan_out[14]``, beside the register port
   * - 15
     - ``clk_ts``
     - 85
     - ``scan_in[15]``, ``scan_out[15]``, under the sensor

The chain lengths are those of release 1.1's layout, where the chains are ordered along the clock tree. The final
layout writes them to ``build/pnr/scan_chains.txt``, and the lengths of release 2.0 may differ, with the same ports.
Every scan flop shifts in the complement of the flop before it, so the test patterns must account for the inversion
along each chain. ``scan_en`` must be 0 in functional operation. No chain ends on a synchroniser's
first stage.

Supplies, bumps and drop
------------------------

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
     - one M9 strap over the sensor, 124.0 to 126.0 um by 86.704 to 109.592 um

``VDDA_TS`` must be fed from a dedicated bump of its own and never tied to ``VDD``, inside the block or outside it.
Inside the block it has its own stack from its M9 strap down to the sensor's straps, and no ``VDDA_TS`` shape touches
``VDD``. The sensor shares ``VSS`` with the core.

The block needs ``VDD`` and ``VSS`` bumps alternating on a square grid of 25 um pitch or finer, centred on the block,
and one ``VDDA_TS`` bump over the sensor at (125.0, 98.15) um. The grid leaves out the core bumps within a pad of the
sensor's bump, since their pads would overlap it. With 16 um pads that gives 86 core bumps on the 25 um grid. Each
bump feeds its net's M9 straps at four points under its pad. The grid stage writes these feed points to
``build/pnr/power_sources.toml``, and the sign-off configuration holds the same list.

The specification's static drop limits are 2.5% on ``VDD`` and ``VSS`` and 2% on ``VDDA_TS``, from the supply to the
cells. The block's own part is measured from its bump feed points down to the cells, at the workload's power with 3 mW
in each SRAM and 0.5 mW in the sensor. The figures below are those of the layout to take, the mended layout of the
current tree with ECO 2 (see *Speed grades*), from sign-off runs ``mends-eco2-1`` at 709 ps and ``mends-eco2fast-1`` at
666 ps. The chip's grid and package must keep their drop, from the supply to the block's bumps, within the rest:

.. list-table::
   :header-rows: 1

   * - Net
     - Limit
     - Block at 709 ps (``mends-eco2-1``)
     - Left for the chip at 709 ps
     - Block at 666 ps (``mends-eco2fast-1``)
     - Left for the chip at 666 ps
   * - ``VDD``
     - 2.5%
     - 1.36%
     - 1.14%
     - 1.42%
     - 1.08%
   * - ``VSS``
     - 2.5%
     - 1.43%
     - 1.07%
     - 1.49%
     - 1.01%
   * - ``VDDA_TS``
     - 2%
     - 0.42%
     - 1.58%
     - 0.42%
     - 1.58%

These rest on the specification's SRAM and sensor powers and are estimates. A chip bump plan with a coarser pitch or
other pad positions must be checked again against the block's drop.

Metal layers
------------

The block routes signals on M2 to M7 and keeps M8 and M9 for its supply grid. Chip routes must not use M8 or M9 over
the block, and M1 to M6 belong to the block.

M7 runs north to south on a 0.064 um grid of tracks. One track in three is reserved for chip routes that cross the
block: of the tracks at 0.016, 0.080 and 0.144 um in every 0.192 um, the block uses only the first two, and the third
(x = 0.144 + 0.192 k um, 1,109 tracks) is free over the whole block. The LEF abstract gives it so. Its M7 obstruction is
the whole layer less a 0.096 um strip centred on each reserved track, which is a 0.032 um wire with 0.032 um of
spacing on each side. The obstruction's pieces carry ``DESIGNRULEWIDTH 0.032``, so a router keeps the spacing of a thin
wire from them and can use the free track. Every M7 shape of the block lies under the obstruction: ``make
abstract-check`` shows both on the routed layout. The sensor forbids signal routing on M1 to M5 above it in any case.

Sensor and alarm
----------------

The sensor macro (master ``thermal_sensor``, instance ``u_sensor``, 30.024 x 30.24 um) is placed with its centre at 60%
of the block's width from the west edge and 35% of its height from the south edge, over the lane tables where the
chip's thermal model puts the hot spot. It occupies 112.76 to 142.79 um by 81.74 to 111.98 um, and a 6 um keep-out
around it is free of cells. No signal is routed on M1 to M5 over it.

The block starts conversions at the interval set in ``TS_INTERVAL`` and captures each code, which software reads in
``TS_CODE``. The sensor's over-temperature alarm is registered on ``clk_ts`` and leaves on ``ts_alarm`` for the chip's
thermal controller. ``ts_alarm`` changes only after a rising edge of ``clk_ts``, so a controller on another clock must
synchronise it. It is 0 while the sensor domain is in reset.

The sensor team supplies no layout. The block carries the macro as a black box, and its layout must be merged in at
chip level under the same master name.

Sensor views
~~~~~~~~~~~~

We wrote the sensor's views (``views/thermal_sensor.lef`` and the SS, TT and FF Liberty files) from the few figures
of its data sheet: a 30 x 30 um macro, outputs valid 1.2 ns after the rising edge of ``clk``, and 0.4 ns of setup and
0.2 ns of hold at ``start``. Everything else in them is our own assumption and must be confirmed by the sensor team
before the chip is signed off. ``make view-test`` holds the views to the data sheet figures.

Timing
^^^^^^

Each output (``code[11:0]``, ``done``, ``alarm``) has two arcs from the rising edge of ``clk``, told apart by the
Liberty mode ``output_change``. The ``latest`` arc gives 1.2 ns and bounds setup. The ``earliest`` arc gives 0 ns and
bounds hold. The data sheet gives no output hold time, so we take the earliest change at the clock edge. The flow
sets no mode, so the timer keeps both arcs and uses the later one for setup and the earlier one for hold. The data
sheet gives one figure for each delay and constraint, so the three corners carry the same numbers.

The sensor team must confirm the following:

* That the code rises with temperature. The threshold alarm is raised by a code at or above the threshold, so a code
  that falls with temperature would raise it when the sensor is cool and never when it is hot.
* The minimum clock-to-output delay. Any figure above 0 ns only adds hold margin at the capturing flops.
* That the outputs change only after a rising edge of ``clk`` and ``start`` is sampled only on it.
* That 1.2 ns, 0.4 ns and 0.2 ns hold at every corner, from SS (0.63 V, 100 C) to FF (0.77 V, 0 C).

Electrical assumptions
^^^^^^^^^^^^^^^^^^^^^^

None of these figures is in the data sheet.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed in the views
   * - Output transition
     - 40 ps rising and falling on every output, whatever the load
   * - Output load
     - at most 30 fF on each output (``max_capacitance``)
   * - Input capacitance
     - 1.0 fF on ``clk``, 0.5 fF on ``start``
   * - Input transition
     - up to 320 ps (the library's ``default_max_transition``). The arcs are scalar, so delays and constraints do
       not change with the input transition in that range.
   * - Interface supply
     - every signal pin relates to ``VDDA`` and ``VSS``, with ``VDDA`` at the corner's core voltage (0.63, 0.70 and
       0.77 V)

The sensor team must confirm the output drive and transition, the input capacitance, the input transition range over
which the setup and hold figures hold, and the level of ``VDDA``. Note that the interface pins are driven from and
into core logic on ``VDD`` with no level shifter, which is correct only while ``VDDA`` stays at the core voltage.

Pins
^^^^

The macro is 30.024 x 30.24 um, the data sheet's 30 x 30 um rounded up to 556 placement sites and 112 rows. Every
signal pin is a 0.024 x 0.192 um rectangle on M5 at the south edge (y from 0 to 0.192 um), centred on an M5 track of
0.048 um pitch from the macro's origin, so the router reaches it straight up from below. Coordinates are from the macro's origin at its lower left corner.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Layer
     - Centre x (um)
   * - ``clk``
     - input
     - M5
     - 7.776
   * - ``start``
     - input
     - M5
     - 8.736
   * - ``done``
     - output
     - M5
     - 9.696
   * - ``alarm``
     - output
     - M5
     - 10.656
   * - ``code[0]`` to ``code[11]``
     - output
     - M5
     - 11.616 to 22.176, 0.96 um apart in bit order

The supply pins are two M5 stripes each, 0.984 um wide, from y = 1.2 to 29.04 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Stripes, x (um)
     - Block net
   * - ``VDDA``
     - power (the analog supply)
     - 4.308 to 5.292 and 18.708 to 19.692
     - ``VDDA_TS``
   * - ``VSS``
     - ground
     - 10.308 to 11.292 and 24.708 to 25.692
     - ``VSS``

The views give the analog supply its own pin, ``VDDA``, and no ``VDD`` pin, so it can never be joined to the core
supply by name. The sensor team must confirm the pin names, the positions and layers of every pin and stripe, and that
its layout has no other supply or signal pin. Its layout is merged at chip level under the master name
``thermal_sensor`` and must match the abstract exactly.

Keep-out and blockage
^^^^^^^^^^^^^^^^^^^^^

The abstract blocks all of M1 to M4 over the macro, and all of M5 except its pins and stripes. M5 stays 72 nm clear of
each signal pin. The block adds a placement blockage over the macro and 6 um around it, and a routing blockage on each
of M1 to M5 over the macro. The block may route signals on M6 and M7 over the sensor, and its M8 and M9 supply straps
cross it. The sensor team must confirm that 6 um free of cells is enough on every side, and that signal routing on
M6 and above over the sensor is acceptable.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into ``build/handoff/``. Each corner's timing view and SPEF come
from a session of their own, and the timing views from an SDC without the driving cells. The LEF abstract and the
three timing views are also kept in the repository in ``handoff/``, each opened by a line that names the command, and
sign-off compares them with the ones just built. ``make handoff-commit`` renews those copies after a layout change.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
   * - GDS, with fill cells and taps
     - ``greenshank_pau.gds``, top cell ``greenshank_pau``. The SRAMs and the sensor stand as empty cells, to be merged
       at chip level. It has no metal fill.
   * - LEF abstract
     - ``greenshank_pau.lef``, class BLOCK, 212.976 x 276.75 um
   * - Liberty timing abstract at SS, TT and FF
     - ``greenshank_pau_slow.lib``, ``greenshank_pau_typical.lib``, ``greenshank_pau_fast.lib``
   * - Netlist without and with supply pins
     - ``greenshank_pau.v``, ``greenshank_pau_pg.v``
   * - SPEF at SS, TT and FF
     - ``greenshank_pau_slow.spef``, ``greenshank_pau_typical.spef``, ``greenshank_pau_fast.spef``. The kit has one
       extraction model, so the three carry the same extraction.
   * - SDC of the functional and the scan shift mode
     - ``greenshank_pau_func.sdc``, ``greenshank_pau_shift.sdc``, written out from the constraints
   * - Sensor views
     - ``views/`` in the repository, written from the data sheet

Using the timing abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty file holds one corner. Load only that corner's file with the chip's libraries of the same corner, and
time each corner in a session of its own. With several corners loaded the fast view can take the slow delays.

- The views were written without a driving cell on the block's inputs, so the chip's own driver counts once, in the
  chip's timing.
- The views hold no on-chip variation of their own. Apply the chip's 5% derate to the block's instance too. Without
  it the outputs read 15 to 30 ps optimistic at SS.
- The clock-to-output arcs and the input constraints include the block's clock insertion delay, so the chip must
  propagate its clocks to the block's clock pins and not add the insertion again.
- The reset inputs and ``scan_en`` are bounded inside the block by a maximum delay that ignores clock latency. The
  abstract's setup arcs on these pins include the capture clock's insertion, so at the chip they read about 290 ps
  (``rst_core_n``, ``scan_en``) and 90 ps (``rst_cfg_n``, ``rst_ts_n``) optimistic at SS. Time them at the chip with the
  same maximum delays from the pin, as the block's SDC does.
- The SRAMs' Liberty is typical only, with a 10% derate in the constraints, so arcs through the SRAMs are estimates.
- The writer leaves out the block's clock-to-clock maximum delays and its hold false paths between the asynchronous
  clocks, which are inside the block and need nothing from the chip.

``make timing-abstract-check`` compares the abstract with the flat timing of the routed block, port group by port group,
at SS and FF. On the final layout of run ``release-1`` every group's worst slack agrees within 0.6 ps, and single ports
within 9.0 ps (the long fabric input nets, whose wire the abstract folds into a load on the pin). The views of release
1.1 agree as closely (groups within 0.6 ps, single ports within 9 ps, run ``eco1-record``).

Known limits
------------

- Timing through the SRAMs, the power and the drop rest on the platform's typical-only SRAM Liberty and on the
  specification's SRAM and sensor powers, so those figures are estimates.
- The sensor views rest on the data sheet's few figures and the assumptions listed above, which the sensor team must
  confirm. Hold at the sensor's capturing flops at FF is 13 to 19 ps with the earliest output change at the clock edge.
- The threshold alarm takes the sensor's code to rise with temperature, which the data sheet does not state.
- The GDS has fill cells but no metal fill. The kit's density rules on M5 were not measured.
- At 709 ps, setup at SS on release 1.1's layout closes with 17.6 ps on the flow's extraction and 21.0 ps at
  sign-off, with most of the tightest paths in the tag cycle. Small changes to the layout have moved the figure by up
  to about 9 ps.
