Greenshank-PAU floorplan
========================

The block is a column floorplan. Every SRAM has all its pins on one side edge, on M4, so the
tables stand in vertical stacks and the logic of each lane runs in a vertical channel between
two stacks whose pins face into it. Four lane channels cross the block from the south strip to
the north edge; the sensor sits in the middle of lane 2's channel, which is exactly its keep-out
wide. The fabric port column runs down the west edge and the memory port column down the east
edge. Write data crosses the north part of the block from west to east, past the staging SRAMs
that top every stack, and read data crosses the south part from east to west.

``make place`` draws the placed block in ``build/pnr/placed.png``.

Outline
-------

The outline is a rectangle 1.3 times as tall as wide, sized for 62% utilisation, which is
counted as cells, taps and macros over the core. The core is the whole die.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um²)
   * - 16 ``fakeram7_256x34`` (8.93 x 42)
     - 6,001
   * - 4 ``fakeram_256x64`` (16.72 x 42)
     - 2,809
   * - 16 ``fakeregfile_128x64`` (8.36 x 33.6)
     - 4,494
   * - 8 ``fakeregfile_64x64`` (8.36 x 28)
     - 1,873
   * - ``thermal_sensor`` (30.024 x 30.24)
     - 908
   * - Cells after scan and repair (planned)
     - 12,000
   * - Total
     - 28,085

At 62% the planned core needed 45,300 um², so the first outline was the square root of
45,300 / 1.3, or 186.7 um, wide. Rounded to whole sites (0.054 um) and rows (0.27 um) it was
186.03 x 241.92 um (3,445 sites by 896 rows, 45,004 um²), which gave 62.4% at the planned cell
area. The first synthesized netlist (53,800 cells, 8,770 um² before scan) placed on it at
11,360 um² of cells with taps, or 61.0%.

The outline is fixed at RTL freeze at 189.54 x 246.51 um (3,510 sites by 913 rows, 46,723 um²),
worked out the same way from the routed area. The first routed layout had 12,679 um² of cells
and taps after the clock tree and hold repair, and buffering every port adds about 180 um², so
12,860 um² and 16,085 um² of macros and sensor give 46,690 um² over 0.62. That is 189.5 um of
width and 1.3 times that in height, rounded to whole sites and rows. The width is the setting
``DIE_WIDTH`` of the layout make file. The routed layout at RTL freeze has 61.5% utilisation,
and 59.0% at placement before the tree and hold cells. The previous outline had 63.9% when
routed.

The macros set a floor under this. A stack is 187.6 um of lane tables under 33.6 um of staging,
so the die cannot be less than about 236 um tall (182 um wide) whatever the cell area.

Columns
-------

Each lane owns one channel. Its west flank is mirrored (``MY``, pins east) and its east flank
is not (``R0``, pins west), so the east flank of one lane and the west flank of the next stand
back to back at their pinless edges. A stack is 8.93 um wide, the width of a permission slice;
the narrower register files line up on the channel side. A decoder is twice a stack wide: it
hangs over the stack behind its flank, whose slot at that height stays empty. Lanes 0 and 1 carry
their decoder on the west flank and lanes 2 and 3 on the east flank, so the two outermost
decoders overhang the port columns and the two inner ones overhang the neighbouring lane's
empty slot. Stacks 3 and 4 have no decoder behind them, which leaves a 17.9 x 42 um opening
between the channels of lanes 1 and 2 at decoder height.

The sensor channel is fixed by the sensor: its centre sits at 60% of the width and its keep-out
is 6 um wide on each side, 42.02 um in all. The other channels are ``LANE_CHANNEL`` = 10 um
wide, the least that two facing pin edges allow, and step out from the sensor channel by two
stacks and a channel each. What is left at either edge is the port column. A lane is small (about
1,700 flops and their logic after the first synthesis), while the port units hold the skid
buffers and the completion queue (about 8,300 flops on the fabric side and 4,000 on the memory
side), so the channels are kept narrow and the port columns get the rest. The port units still
spill into the south strip and the sensor channel, which is what those spaces are for.

.. list-table:: Columns from west to east in the routed layout at RTL freeze (x in um)
   :header-rows: 1

   * - Column
     - From
     - To
     - Contents
   * - West port column
     - 0
     - 28.05
     - Fabric skid buffers and port registers, ingress steering, completion queue and merge
   * - Stack 0 (lane 0, ``MY``)
     - 28.05
     - 36.98
     - Decoder of lane 0 reaches west to 20.26
   * - Channel of lane 0
     - 36.98
     - 46.98
     - Lane 0 logic
   * - Stacks 1 and 2 (lane 0 ``R0``, lane 1 ``MY``)
     - 46.98
     - 64.84
     - Decoder of lane 1 spans both, 48.12 to 64.84
   * - Channel of lane 1
     - 64.84
     - 74.84
     - Lane 1 logic
   * - Stacks 3 and 4 (lane 1 ``R0``, lane 2 ``MY``)
     - 74.84
     - 92.70
     - Empty at decoder height
   * - Channel of lane 2
     - 92.70
     - 134.72
     - Sensor keep-out, lane 2 logic above and below it
   * - Stacks 5 and 6 (lane 2 ``R0``, lane 3 ``MY``)
     - 134.72
     - 152.58
     - Decoder of lane 2 spans both, 134.72 to 151.44
   * - Channel of lane 3
     - 152.58
     - 162.58
     - Lane 3 logic
   * - Stack 7 (lane 3, ``R0``)
     - 162.58
     - 171.51
     - Decoder of lane 3 reaches east to 179.30
   * - East port column
     - 171.51
     - 189.54
     - Memory skid buffers and port registers, egress, response decode

Stacks hang from the north edge. Every macro origin sits on a multiple of 0.048 um, the M4 track
pitch, so the pins line up with the tracks. Two macros of a stack stand at least one track
(0.048 um) apart. Where they abutted, the wire into the lowest pin of the upper macro broke the
M4 spacing to the lower one, at every permission and decoder boundary.

.. list-table:: Rows of every stack in the routed layout at RTL freeze (y in um)
   :header-rows: 1

   * - Row
     - From
     - To
     - West flank
     - East flank
   * - Staging
     - 212.88
     - 246.48
     - Staging slice 2L
     - Staging slice 2L+1
   * - Order state
     - 184.75
     - 212.75
     - Order macro 0
     - Order macro 1
   * - Tag table
     - 151.06
     - 184.66
     - Way 0
     - Way 1
   * - Decoder
     - 108.96
     - 150.96
     - Decoder (lanes 0, 1)
     - Decoder (lanes 2, 3)
   * - Upper permission
     - 66.86
     - 108.86
     - Slice 1
     - Slice 3
   * - Lower permission
     - 24.77
     - 66.77
     - Slice 0
     - Slice 2
   * - South strip
     - 0
     - 24.77
     - Register unit, sensor controller, read-data pipeline stage
     -

The two ways of a tag table face each other across the channel, so the tag compare and its
bypass sit between the two read ports. In the routed layout at RTL freeze the sensor occupies
98.70 to 128.72 by 71.14 to 101.38, beside the upper permission slices of lane 2, and its
keep-out 92.70 to 134.72 by 65.14 to 107.38. Its pins are on its south edge, towards the sensor
controller. Its abstract keeps the M5 obstruction 72 nm clear of each signal pin, which leaves
the router room to reach the pins without spacing markers.

Rows stay 1 um clear of every macro and 6 um clear of the sensor. Every row piece begins and ends
with a tap cell, so the 8 um pieces left in each lane channel have taps too.

Pins
----

.. list-table:: Pin edges in the routed layout at RTL freeze
   :header-rows: 1

   * - Edge
     - Ports, from north to south or from west to east
     - Layers
   * - West
     - ``fab_req_data`` (196.4 to 245.5, bit 0 at the north), the rest of ``fab_req_*`` below
       it, ``fab_cpl_*`` headers, ``fab_cpl_data`` (1.0 to 50.1)
     - M4 and M6
   * - East
     - ``mem_req_data`` at the same heights as ``fab_req_data``, the rest of ``mem_req_*``,
       ``mem_rsp_*`` headers, ``mem_rsp_data`` at the same heights as ``fab_cpl_data``
     - M4 and M6
   * - South
     - Register port and ``clk_cfg``, ``rst_cfg_n`` and chain 14 from 22% of the width; core
       clock, reset and ``scan_en`` at the centre; ``clk_ts``, ``rst_ts_n``, ``ts_alarm`` and
       chain 15 under the sensor; the ends of chains 0 to 13 each at the middle of its
       fourteenth of the width
     - M5

Pins of a field are 0.096 um apart and alternate between M4 and M6 in bit order, so each layer
carries every other bit at 0.192 um. Bit *i* of the write data enters and leaves at the same
height on both edges, and the same holds for the read data, so each bit can cross the block on
one M6 track.

Layers and power grid
---------------------

Signals route on M2 to M7; M1 carries only the cells' own pins. M7 runs north to south, and
every third M7 track is left out of the block's track grid (tracks at 0.016 and 0.080 um in
every 0.192 um are kept) for chip routes that cross the block. M8 and M9 carry supply only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - Rails along the rows, 0.018 um
   * - M5
     - VDD and VSS straps, 0.216 um, 0.384 um apart, every 2.688 um; over the SRAMs 0.312 um
       straps every 0.672 um instead
   * - M6
     - VSS and VDD straps, 0.544 um, centres 2.6 um apart, every 7.296 um
   * - M7
     - Only landings of the M6 to M8 stacks, 0.032 um wide on a kept track, every 5.376 um
       along each M6 strap
   * - M8
     - 1.6 um straps centred over the M6 straps, 1.0 um apart within a pair
   * - M9
     - VSS and VDD straps, 2.4 um, 4.8 um apart, every 10.752 um; these are the block's
       supply pins

The grid builder places a single via where two parallel straps overlap, so the M6 to M8 stacks
are laid by the grid script: a column of seven cuts, whose M7 landing is exactly one track wide.
The M8 straps keep M6's centres, so a stack adds no M6 metal outside the M6 strap. The pairs
stand 2.6 um apart so that the two M8 straps of a pair keep the 1.0 um that wide M8 needs. At
2.1 um their 0.5 um gap gave 41 router markers on M8.

The sensor's VSS straps on M5 take vias from the core's M6 straps that cross it. Its VDDA
straps are fed by ``VDDA_TS`` alone. Single-column stacks rise from them to three 1.0 um M8
straps laid in the gaps between core pairs over the sensor, and these meet a 1.0 um M9 strap
in the gap between two core M9 pairs. That strap is the ``VDDA_TS`` pin and carries its bump.
At 1.0 um the ``VDDA_TS`` straps keep 1.0 um from the core straps. In the routed layout at RTL
freeze the M9 strap spans 106.044 to 107.044 by 79.408 to 95.000, and the bump feeds it at
(106.544, 87.204). No ``VDDA_TS`` shape touches ``VDD``.

Bumps
-----

VDD and VSS bumps alternate on a square 20 um grid over the block, centred on the die, and one
bump for ``VDDA_TS`` sits over the sensor, where the grid leaves out the bumps within a pad of
it (104 VDD and VSS bumps remain). The first choice was a 25 um grid, which met the drop in the
first outline but read 2.54% on VDD and 2.74% on VSS at sign-off in the outline at freeze; the
20 um grid reads 2.08% on the same layout. The bump pitch changes no geometry of the grid. Each bump feeds its net's M9
straps at four points under its 16 um pad. The grid stage writes these points to
``build/pnr/power_sources.toml`` in the form that the sign-off configuration takes under
``[power]``.

The flow estimates the static drop after placement, at the slow corner (0.63 V), with 3 mW in
each SRAM, 0.5 mW in the sensor, and the cells' power at default activity (about 75 mW, half of
it the flops' clock pins). These are estimates: the SRAM figure is the specification's, and
sign-off takes the workload's activity at the typical corner instead. We chose the grid on the
first synthesized netlist, placed:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M6 and M8 pitch
     - Bump pitch
     - VDD drop
     - VSS drop
   * - 0.216 um every 2.688 um
     - 10.752 um
     - 30 um
     - 2.59%
     - 2.38%
   * - 0.312 um every 2.688 um
     - 10.752 um
     - 30 um
     - 2.30%
     - 2.06%
   * - 0.216 um every 2.688 um
     - 10.752 um
     - 24 um
     - 1.84%
     - 2.20%
   * - 0.216 um every 2.688 um
     - 7.296 um
     - 30 um
     - 2.05%
     - 1.97%
   * - 0.216 um every 2.688 um
     - 7.296 um
     - 24 um
     - 1.49%
     - 1.80%
   * - 0.216 um every 2.688 um (chosen)
     - 7.296 um
     - 25 um
     - 1.64%
     - 1.84%

The drop arises mostly in the crowded lane channels, on the M5 run from the rails to the nearest
M6 strap. With the platform's thin M5 straps (0.12 um every 5.376 um) it read over 4%, and
closer bumps barely moved it; close M5 straps halved it. Closer M6 straps and bumps then bring it
to about two thirds of the 2.5% limit, which leaves room for the workload's higher activity.
The M6 straps take 15% of the M6 tracks, which the buses can spare. ``VDDA_TS`` drops 0.20%.
Before any cells were placed, the SRAMs alone had shown the same for the straps over the macros:
with the core's thin M5 there the drop was 4.7%, and with the close 0.312 um straps 2.4%.

Scan
----

After the floorplan every DFFHQN flop becomes the SDFH of the same drive. SDFH has only QN, so
each flop shifts in the complement of the one before it. After a first global placement the
flops are stitched by location into 16 chains: 14 on ``clk_core``, one on ``clk_cfg`` and one on
``clk_ts``. The core flops are cut into 28 strips of equal count from west to east, and chain
*k* runs north up strip 2\ *k* and south down strip 2\ *k*\ +1, so it starts and ends at the
south edge near its pins; the two other chains run the same way over their own flops. A flop
whose D comes straight from a flop of another clock or from a reset port is the first stage of a
synchroniser, and is moved off the end of its chain. The order is written to
``build/pnr/scan_chains.txt``. ``scan_en`` gets its buffer tree from the load limits during
placement repair.

Placement
---------

Global placement is timing- and routability-driven at a target density of 0.70
(``PLACE_DENSITY``), with signals on M2 to M7 and clocks on M4 to M7. Design repair then sizes
the nets to the library's limits, which also gives ``scan_en`` its buffer tree, and a setup
repair with ideal clocks follows before detailed placement. Setup is read at the slow corner
with the fast corner loaded. Hold is left to the clock-tree stage. Before the tree the worst hold misses are the sensor's
``start`` (0.2 ns of hold at its pin) and the SRAM inputs (about 50 ps each), and the lane
channels and port columns keep room for their delay cells.

Clock trees
-----------

``clk_core`` enters at the middle of the south edge and reaches about 19,600 flops and 115 clock
gates spread over the whole die. A trunk of two BUFx24 cells runs from the pin north to the
centre of the flops (about 90 x 112 um), and the tree builder grows the leaf trees from there,
with clock wires estimated on M5 and the skew bounded at 25 ps. The builder balances the gated
branches against the free ones. ``clk_cfg`` (148 flops) and ``clk_ts`` (71 flops and the
sensor) get trees of their own; a clock that were left without one would get a buffer at its
pin.

The SRAM clock pins are taken off the clock before the tree is built, because the builder
would put them on a macro tree of their own, clocked well ahead of the flops around them.
Afterwards each SRAM gets a BUFx12 of its own beside its clock pins, fed from the net that
drives the ungated leaf buffer nearest to it. An SRAM clock pin loads as much as fifty flop
clock pins (25 fF), so it cannot simply join a leaf net: on the first tree that gave 240 ps of
slew and clocked the SRAMs 160 ps late.

.. list-table:: Trees as built (slow corner, estimated wires)
   :header-rows: 1

   * - Clock
     - Latency (ps)
     - Skew (ps)
     - Largest slew at a register (ps)
   * - ``clk_core``
     - 329 to 349
     - 19
     - 40
   * - ``clk_cfg``
     - 95 to 97
     - 2
     - 20
   * - ``clk_ts``
     - 137 to 138
     - 1
     - 23

On the routed layout, with extracted wires, ``scripts/check_clocks.py`` reads the flops of
``clk_core`` at 308 to 335 ps (27 ps of skew) at the slow corner, and the 1,754 west and 1,120
east port registers within 26 ps of each other, against the 35 ps window.

The constraints are read again once the tree stands, so that the port budgets count from the
mean arrival at the registers. Setup repair follows, then hold repair at both corners with a
margin of 4 ps over the views' own hold times (50 ps at the SRAM inputs, 0.2 ns at the sensor's
``start``). Most of the hold cells go on scan inputs between flops of different leaves and on
the SRAM inputs: about 12,500 cells (3.0% more cell area) after the tree and 3,000 more (0.6%)
on the global routes. The platform bars its HB delay cells, and hold repair alone takes them
back. Without them the same repair after the tree took 13,900 buffers (3.9%).

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing keeps the platform's quarter of
every layer in reserve, except on M6. Over the stacks M6 is the only horizontal layer, and the
write and read buses cross there on straight tracks, so M6 keeps 95% of what the grid leaves. With
the stock reserve the buses overflowed it by 2,500 tracks over the stacks; with it, a handful of
single gcell edges stay one track over the reserve with free tracks beside them, which the
detailed route takes. The detailed route starts only where no gcell edge is short of real tracks.

The SRAM pins are 24 nm squares on M4, 24 nm from the ends of the macro's own M4 supply stripes.
The detailed route puts a V4 obstruction over the 0.1 um pin column of every SRAM, so that every
pin leaves on M4 into the channel before it climbs. Without it the router dropped vias onto the
pins, their M4 enclosures reached the stripes, and 2,500 violations stood along four stacks.

The routed stage extracts the wires with the platform's rules and via resistances, as sign-off
does, and reads its own SPEF back for both corners before it times the layout: the timer sees no
wires from an extraction until then. Where the routed layout still misses, ``make eco`` mends it on
the routed database. It reads sign-off's SPEF where a run gave one (``ECO_SPEF_SLOW`` and
``ECO_SPEF_FAST``), repairs setup and then hold to 3 ps, legalises only new and resized cells,
takes the wires off every net at a new, resized or moved cell and routes these again. ``make final
FINAL_FROM=8_eco`` then fills and streams the mended database.

``make final`` places plain fillers in every threshold voltage, writes ``build/pnr/final.odb``
and ``final.def``, streams ``final.gds`` with KLayout from the platform's cell layouts (the SRAM
views and the sensor stay empty) and draws ``final.png``. ``make handoff`` writes the views for
the chip into ``build/handoff``: the GDS, the netlist, a LEF abstract, the SDC, and a SPEF and a
Liberty view for each corner, each corner in a session of its own and from a copy of the SDC
without ``set_driving_cell``.

Checks
------

``scripts/check_floorplan.py build/pnr/7_route.def`` (``make check``) holds the routed design
and the layout scripts to these targets: utilisation within 2 points of 62%, the outline's
aspect, the sensor's centre, its keep-out free of cells under a placement blockage, its M1 to
M5 routing blockages, every macro in ``R0`` or ``MY`` and fixed, the pin edges and the data
fields' halves and layers, the 16 chains from ``scan_in`` to ``scan_out`` through every scan
flop, signal layers ending at M7, the M7 reservation and no signal wire on M8 or M9. It fails
on ``tests/cases/floorplan_bad.def``, a small layout that breaks most of these rules::

    python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def

On the routed layout three more scripts hold what sign-off does not measure. Each fails on the
small case beside it.

.. list-table::
   :header-rows: 1

   * - Command
     - Targets
     - Fails on
   * - ``make layout-check`` (``scripts/check_layout.py``)
     - SLVT at most 28% of the cells, utilisation within 2 points of 62%, no M7 wire on or across
       a reserved track, no cell within 6 um of the sensor and no signal wire on M1 to M5 over it
     - ``tests/cases/layout_bad.def``
   * - ``make clocks`` (``scripts/clock_arrivals.tcl``, then ``scripts/check_clocks.py``)
     - Insertion and skew of every clock at both corners on the routed extraction, and the port
       registers of both long edges within 35 ps of each other
     - ``tests/cases/clock_arrivals_bad.tsv``
   * - ``python3 scripts/check_ir.py build/so_full/ir``
     - Static drop on ``VDDA_TS`` at most 2% of the supply, from a sign-off run's results
     - ``tests/cases/ir_bad``
