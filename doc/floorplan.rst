Greenshank-PAU floorplan
========================

The block is a column floorplan for six lanes, 56 SRAMs and the thermal sensor. Every SRAM has all
its pins on one side edge, on M4, so the macros stand in vertical stacks that hang from the north
edge, and the logic runs in vertical channels between two stacks whose pin edges face into it. Every
pin edge of a macro faces a channel of logic. Where two stacks stand back to back their slots abut at
the pinless edges, one mirrored (``MY``, pins east) and one not (``R0``, pins west).

The arrangement follows the data flow. Requests and write data enter on the west edge and leave for
the memory controller on the east edge, and read data and completions travel the other way. The
fabric port column therefore runs down the west edge and the memory port column down the east edge,
each at least 10 um wide, because every port has a register next to its pin. The sensor's centre
is fixed at 60% of the width and 35% of the height. Its 6 um keep-out, 42.02 um wide in all, takes a
column of its own in which no cell is placed, and no signal is routed on M1 to M5 over the sensor.
West of that column there is room for three lane channels with a stack on each side (S1 to S6), and
east of it for one more channel (S7 and S8) and the memory port column.

Write data goes from the ingress through the staging SRAMs to the egress, so the eight staging slices
stand near the middle of the width, in two stacks (Sa and Sb) at the north end of the sensor's column.
Their pins face each other across a channel of their own. The write data crosses the north part of
the block and the read data the south part, and the pins of each 512-bit field lie within the band
that its bus crosses, so no data bit detours through a port column.

Six lanes of eight macros do not divide evenly into four channels, so some stacks serve two lanes.
Lanes 0, 2, 3 and 5 have all eight of their macros on one channel. Lane 1 has its tag ways, order
state and third permission slice on channel 1, and its other two permission slices and its decoder on
channel 2. Lane 4 has its tag ways and order state on channel 3, and its permission slices and decoder
on the east channel. The two tag ways of a lane face each other across its channel, because the tag
cycle compares the words of both and the compare sits between their read ports. A decoder is nearly
twice a stack wide, so it stands below the foot of a stack and reaches behind it into the next slot,
whose own stack ends higher up. Two decoders reach into the sensor's column south of the keep-out and
one into the memory port column.

``make place`` draws the placed block in ``build/pnr/placed.png``.

Outline
-------

The outline is a rectangle 1.3 times as tall as wide, sized for 62% utilisation, which is counted as
cells, taps and macros over the core. The core is the whole die. The outline is fixed at RTL freeze,
and for six lanes we derived it again from the first routed six-lane layout.

.. list-table:: Area of the first routed six-lane layout
   :header-rows: 1

   * - Item
     - Master, size (um)
     - Instances
     - Count
     - Area (um²)
   * - Permission slice
     - ``fakeram7_256x34``, 8.93 x 42
     - ``g_lane[L].u_lane.u_tables.g_permission[P].u_table.u_macro``
     - 18
     - 6,751
   * - Decoder
     - ``fakeram_256x64``, 16.72 x 42
     - ``g_lane[L].u_lane.u_tables.u_decoder.u_macro``
     - 6
     - 4,213
   * - Tag way
     - ``fakeregfile_128x64``, 8.36 x 33.6
     - ``g_lane[L].u_lane.g_way[W].u_way.u_table.u_macro``
     - 12
     - 3,371
   * - Staging slice
     - ``fakeregfile_128x64``, 8.36 x 33.6
     - ``u_staging.g_macro[M].u_sram.u_macro``
     - 8
     - 2,247
   * - Order state
     - ``fakeregfile_64x64``, 8.36 x 28
     - ``g_lane[L].u_lane.u_order.g_macro[M].u_table.u_macro``
     - 12
     - 2,809
   * - Sensor
     - ``thermal_sensor``, 30.024 x 30.24
     - ``u_sensor``
     - 1
     - 908
   * - Cells, taps and buffers as routed
     -
     -
     -
     - 16,095
   * - Total
     -
     -
     -
     - 36,394

The 16,095 um² of cells, taps and buffers and the 20,299 um² of macros and sensor need 58,700 um² at
62%. At 1.3 times
as tall as wide, in whole sites (0.054 um) and rows (0.27 um), that is 212.976 x 276.75 um, or
3,944 sites by 1,025 rows and 58,941 um². The width is the setting ``DIE_WIDTH`` of the layout make
file, and the floorplan stage makes the height from it. The first six-lane outline, 214.812 x
279.18 um, came from the cell area scaled from the four-lane runs. The four-lane block had been frozen
at 189.54 x 246.51 um.

In run ``six-7`` at the frozen outline the placement stage reads 60.0% (15,061 um² of cells before the
clock tree and hold cells), and ``scripts/check_floorplan.py`` reads 61.2% on its routed layout.

Row sketch
----------

The coordinates in this section were read from the floorplan stage's DEF
(``build/pnr/1_floorplan.def``) at ``DIE_WIDTH`` = 212.976, the same in runs ``six-3`` to ``six-7``.
They are in um from the south-west corner of the die. The floorplan stage prints the widths of the channels and port
columns::

    lane channels 13.73 um west and 18.00 um east; port columns 12.00 um west, 28.33 um east

The west port column is the setting ``WEST_COLUMN`` and the east channel ``EAST_CHANNEL``. The three
west channels share what the port column and six stacks leave west of the keep-out, and the memory
port column takes what is left at the east edge. The floorplan stage stops with an error if a west
channel or the memory port column would be narrower than 10 um. Every stack slot is 8.93 um wide,
the width of a permission slice, and the narrower register files line up with the slot's pin edge.

.. list-table:: Columns from west to east (um)
   :header-rows: 1

   * - Column
     - x from
     - x to
     - Width
     - Facing pin edges
   * - West port column
     - 0
     - 12.000
     - 12.00
     -
   * - S1
     - 12.000
     - 20.930
     - 8.93
     -
   * - Channel 1
     - 20.930
     - 34.658
     - 13.73
     - S1, S2 and decoder 0 (lane 0, and lane 1's ways, order state and third permission slice)
   * - S2 and S3, back to back
     - 34.658
     - 52.518
     - 17.86
     -
   * - Channel 2
     - 52.518
     - 66.246
     - 13.73
     - S3, S4 and decoders 1 and 2 (lane 2, and lane 1's first two permission slices and decoder)
   * - S4 and S5, back to back
     - 66.246
     - 84.106
     - 17.86
     -
   * - Channel 3
     - 84.106
     - 97.834
     - 13.73
     - S5, S6 and decoder 3 (lane 3, and lane 4's ways and order state)
   * - S6
     - 97.834
     - 106.764
     - 8.93
     -
   * - Sensor column
     - 106.764
     - 148.788
     - 42.02
     - Sa and Sb across the staging channel (115.124 to 140.428, 25.30 um wide), north of the
       keep-out
   * - S7
     - 148.788
     - 157.718
     - 8.93
     -
   * - East channel
     - 157.718
     - 175.718
     - 18.00
     - S7, S8 and decoders 4 and 5 (lane 5, and lane 4's permission slices and decoder)
   * - S8
     - 175.718
     - 184.648
     - 8.93
     -
   * - East port column
     - 184.648
     - 212.976
     - 28.33
     -

Every stack hangs from the north edge, its top macro ending at 276.72 um, and the floorplan stage
prints how far down each one reaches. The members are listed from north to south, with ``L`` the lane
and the number the index in the instance names of the Outline table (way 1 of lane 0 is
``g_lane[0].u_lane.g_way[1].u_way.u_table.u_macro``).

.. list-table:: Macros and sensor by stack (um)
   :header-rows: 1

   * - Stack
     - Orientation
     - x
     - y
     - Macros
     - Members from north to south
   * - S1
     - ``MY``
     - 12.000 to 20.930
     - 12.912 to 276.720
     - 4 ``fakeram7_256x34``, 2 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``
     - L0 way 0, L0 order 0, L0 permission 0, L1 way 0, L0 permission 1 and 2, L1 permission 2
   * - S2
     - ``R0``
     - 34.658 to 43.018
     - 125.040 to 276.720
     - 2 ``fakeregfile_128x64``, 3 ``fakeregfile_64x64``
     - L0 way 1, L0 order 1, L1 order 0, L1 way 1, L1 order 1
   * - S3
     - ``MY``
     - 43.588 to 52.518
     - 130.800 to 276.720
     - 2 ``fakeram7_256x34``, 1 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``
     - L2 way 0, L2 order 0, L1 permission 0 and 1
   * - S4
     - ``R0``
     - 66.246 to 75.176
     - 88.704 to 276.720
     - 3 ``fakeram7_256x34``, 1 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``
     - L2 way 1, L2 order 1, L2 permission 0 to 2
   * - S5
     - ``MY``
     - 75.176 to 84.106
     - 97.104 to 276.720
     - 2 ``fakeram7_256x34``, 2 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``
     - L3 way 0, L3 order 0, L3 permission 0 and 1, L4 way 0
   * - S6
     - ``R0``
     - 97.834 to 106.764
     - 82.944 to 276.720
     - 1 ``fakeram7_256x34``, 2 ``fakeregfile_128x64``, 3 ``fakeregfile_64x64``
     - L3 way 1, L3 order 1, L3 permission 2, L4 way 1, L4 order 0 and 1
   * - Sa
     - ``MY``
     - 106.764 to 115.124
     - 142.032 to 276.720
     - 4 ``fakeregfile_128x64``
     - Staging slices 0 to 3
   * - Sb
     - ``R0``
     - 140.428 to 148.788
     - 142.032 to 276.720
     - 4 ``fakeregfile_128x64``
     - Staging slices 4 to 7
   * - S7
     - ``MY``
     - 148.788 to 157.718
     - 88.704 to 276.720
     - 3 ``fakeram7_256x34``, 1 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``
     - L5 way 0, L5 order 0, L4 permission 0 to 2
   * - S8
     - ``R0``
     - 175.718 to 184.648
     - 88.704 to 276.720
     - 3 ``fakeram7_256x34``, 1 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``
     - L5 way 1, L5 order 1, L5 permission 0 to 2
   * - Decoders 0 and 1, at the feet of S2 and S3
     - ``R0``, ``MY``
     - 34.658 to 51.378, 35.798 to 52.518
     - 12.000 to 54.000, 54.096 to 96.096
     - 2 ``fakeram_256x64``
     - L0 decoder facing channel 1 below the L1 decoder facing channel 2
   * - Decoders 2 and 3, at the feet of S4 and S6
     - ``R0``
     - 66.246 to 82.966, 97.834 to 114.554
     - 12.000 to 54.000
     - 2 ``fakeram_256x64``
     - L2 decoder reaching behind S5, L3 decoder reaching into the sensor column
   * - Decoders 4 and 5, at the feet of S7 and S8
     - ``MY``, ``R0``
     - 140.998 to 157.718, 175.718 to 192.438
     - 12.000 to 54.000
     - 2 ``fakeram_256x64``
     - L4 decoder reaching into the sensor column, L5 decoder into the memory port column
   * - Sensor
     - ``R0``
     - 112.764 to 142.788
     - 81.744 to 111.984
     - ``thermal_sensor``
     - ``u_sensor``, keep-out 106.764 to 148.788 by 75.744 to 117.984

The decoder row starts at ``DECODER_LOW`` = 12 um. Between its top and the foot of each stack the
slot is left to cells, for example S4's from 54.0 to 88.7 um. S1 has no decoder under it and is the
longest stack, seven macros down to 12.91 um.

The ways of lanes 0, 2, 3 and 5 stand at the same height, at the top of their stacks. Lane 1's two
ways are 14 um apart in height, and lane 4's are 42 um apart (way 0 in S5 from 97.10 to 130.70 um, way
1 in S6 from 139.20 to 172.80 um), so lane 4's tag cycle carries the longest wires between its read
ports.

Every macro's y origin is a multiple of 0.048 um, the M4 pitch, so its pins lie on M4 tracks. Two
macros of a stack stand at least two tracks (0.096 um) apart. Where they abutted, the wire into the
lowest pin of the upper macro broke the M4 spacing to the lower one, and at one track apart their M4
obstructions broke the 72 nm that wide M4 needs (*Global and detailed route*, section Detailed route).

Rows stay 1 um clear of every macro and 6 um clear of the sensor. Every row piece begins and ends with
a tap cell, so the short pieces between macros have taps too.

Sensor
~~~~~~

The sensor's centre is at (127.78, 96.86) against (127.79, 96.86) for 60% and 35% of the die, because
its origin sits on the M5 track grid. A placement blockage covers the keep-out, and routing blockages
on M1 to M5 cover the sensor, on M5 from 0.216 um above its south edge so that the router can reach
the signal pins there. Supply wires may still land on the sensor's own straps. The pins face the
sensor controller to the south, and the sensor's abstract keeps its M5 obstruction 72 nm clear of
each signal pin, which gives the router room to reach the pins without spacing markers.

Pins
----

Pins of a data field are 0.096 um apart and alternate between M4 and M6 in bit order, so each layer
carries every other bit at 0.192 um. Bit *i* of the write data enters and leaves at the same height
on both edges, and the same holds for the read data, so each bit can cross the block on one M6 track.
South pins stand at least 0.144 um apart (three M5 tracks), and groups that meet are pushed apart.

.. list-table:: Pin edges in run ``six-5`` (212.976 um) (y or x in um)
   :header-rows: 1

   * - Edge
     - Ports, from north to south or from west to east
     - Pins
     - Layers
   * - West
     - ``fab_req_data`` (275.77 to 226.70, bit 0 at the north), the rest of ``fab_req_*`` (225.61 to
       216.85), ``fab_cpl_*`` headers (54.35 to 51.13), ``fab_cpl_data`` (50.06 to 1.02, bit 0 at the
       south)
     - 1,150
     - M4 and M6
   * - East
     - ``mem_req_data`` at the heights of ``fab_req_data``, the rest of ``mem_req_*`` (225.61 to
       218.32), ``mem_rsp_*`` headers (52.67 to 51.13), ``mem_rsp_data`` at the heights of
       ``fab_cpl_data``
     - 1,118
     - M4 and M6
   * - South
     - Ends of chains 0 to 13, each pair at the middle of its fourteenth of the width (7.60 to 205.50).
       Register port with ``clk_cfg`` and ``rst_cfg_n`` from 76.67 (36% of the width) to 89.05, then
       chain 14. ``clk_core``, ``rst_core_n`` and ``scan_en`` at the centre (106.48 to 106.76).
       ``clk_ts``, ``rst_ts_n``, ``ts_alarm`` and chain 15 under the sensor's centre (127.79 to 128.36)
     - 123
     - M5

Layers and power grid
---------------------

Signals route on M2 to M7, and M1 carries only the cells' own pins. M7 runs north to south, and every
third M7 track is left out of the block's track grid (tracks at 0.016 and 0.080 um in every 0.192 um
are kept) for chip routes that cross the block. M8 and M9 carry supply only.

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - Rails along the rows, 0.018 um
   * - M5
     - VDD and VSS straps, 0.216 um, centres 0.384 um apart, a pair every 2.688 um. Over the SRAMs
       0.312 um straps with centres 0.672 um apart, a pair every 1.344 um, instead
   * - M6
     - VSS and VDD straps, 0.544 um, centres 2.6 um apart, a pair every 7.296 um
   * - M7
     - Only landings of the M6 to M8 stacks, 0.032 um wide on the kept track at 0.080 um, every
       2.688 um along each M6 strap and every 1.344 um over the SRAMs
   * - M8
     - 1.6 um straps centred over the M6 straps, 1.0 um apart within a pair
   * - M9
     - VDD and VSS straps, 1.96 um, alternating every 3.0 um with 1.04 um between them. These are
       the block's supply pins

The grid builder places a single via where two parallel straps overlap, so the M6 to M8 stacks are
laid by the grid script as a column of cuts 0.078 um apart, whose M7 landing is exactly one track
wide. The M8 straps keep M6's centres, so a stack adds no M6 metal outside the M6 strap. The pairs
stand 2.6 um apart so that the two M8 straps of a pair keep the 1.0 um that wide M8 needs. At 2.1 um
their 0.5 um gap gave 41 router markers on M8 in the four-lane layout. Over the SRAMs, whose supply
pins are M4 stripes across the whole macro, the closer M5 straps and stacks carry the macros' current.

The sensor's VSS straps on M5 take vias from the core's M6 straps that cross it. Its VDDA straps are
fed by ``VDDA_TS`` alone. Single-column stacks rise from them to 1.0 um M8 straps laid in the gaps
between core pairs over the sensor, and these meet a 2.0 um M9 strap in the slot of the core M9 strap
nearest the middle of the sensor's VDDA pins. That core strap is cut over the pins. The M9 strap is
the ``VDDA_TS`` pin and carries its bump. In run ``six-7`` it spans 124.000 to
126.000 by 86.704 to 109.592. No
``VDDA_TS`` shape touches ``VDD``.

The final stage trims two kinds of grid shape on the routed database, because the grid stage draws them against
the kit's rules and the same trim there moved every cell through placement. Each ``VDDA_TS`` stack's M6 landing keeps
0.544 um of its 0.920 um, since M6 may be at most 0.640 um wide across its direction, with two cuts from M5 in it. The
M5 straps stand every 2.688 um, which is not a whole number of M3 tracks, and on one strap in three the 198 nm M3
landing of the stacks from the M2 rails ends 23 nm from the side of a wire on the next track, where a short edge needs
25 nm. There the landing ends 7 nm further in, with five cuts from M2 instead of six.

Bumps
-----

VDD and VSS bumps alternate on a square 25 um grid (``BUMP_PITCH``) over the block, centred on the
die, and one bump for ``VDDA_TS`` sits over the sensor, where the grid leaves out the bumps within a
pad of it. Each bump feeds its net's M9 straps at four points under its 16 um pad. The grid stage
writes these points to ``build/pnr/power_sources.toml`` in the form that the sign-off configuration
takes under ``[power]``. In run ``six-7`` it places 86 VDD and VSS bumps, and the
``VDDA_TS`` bump at (125.00, 98.15).

The flow estimates the static drop after placement, at the slow corner (0.63 V), with 3 mW in each
SRAM, 0.5 mW in the sensor and the cells' power at default activity. These are estimates, since the
SRAM figure is the specification's and sign-off takes the workload's activity instead.

.. list-table:: Static drop
   :header-rows: 1

   * - Layout
     - Grid
     - Bumps
     - VDD
     - VSS
     - ``VDDA_TS``
     - Source
   * - Four lanes at freeze
     - 2.4 um M9 straps
     - 25 um
     - 2.54%
     - 2.74%
     -
     - sign-off (run signoff-2)
   * - Four lanes at freeze
     - 2.4 um M9 straps
     - 20 um
     - 2.08% (worst rail)
     -
     - 0.31%
     - sign-off (run ir-2)
   * - Four lanes at freeze
     - present
     - 25 um
     - 1.65%
     - 1.70%
     - 0.28%
     - sign-off (*Greenshank-PAU integration notes*, section IR drop)
   * - Six lanes at 212.976 um, placed
     - 4.376 um M9 straps
     - 25 um
     - 1.09%
     - 1.60%
     - 0.26%
     - the flow's estimate at placement (run ``six-5``)
   * - Six lanes at 212.976 um, routed
     - 4.376 um M9 straps
     - 25 um
     - 1.38%
     - 1.24%
     - 0.36%
     - sign-off (run ``signoff-3``)
   * - Six lanes at freeze, routed
     - present (1.96 um M9 straps)
     - 25 um
     - 1.36%
     - 1.43%
     - 0.36%
     - sign-off (run ``signoff-4``)

The 25 um grid met the drop on the first four-lane outline, but the layout at freeze read 2.54% and
2.74% at sign-off. A 20 um grid brought that to 2.08%. We then widened the M9 straps from 2.4 um to
4.376 um and laid the M6 to M8 stacks twice as close, which held the drop with 25 um bumps again. The
deck's rule M9.W.5 then flagged the 4.376 um straps (39 markers in ``signoff-3``), so the M9 straps
are now 1.96 um wide every 3.0 um. Each bump then lands on more straps, and the six-lane layout at
freeze reads 1.43% at worst with 25 um bumps, so the block asks the chip for no finer bump pitch. The
SRAM and sensor powers are the specification's, so every figure here is an estimate.

The rest of the grid was chosen on the first synthesized four-lane netlist, placed, with the M9 straps
then 2.4 um wide and the M6 to M8 stacks every 5.376 um:

.. list-table:: Grid trials on the first four-lane placement (flow estimate)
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

The drop arises mostly in the crowded lane channels, on the M5 run from the rails to the nearest M6
strap. With the platform's thin M5 straps (0.12 um every 5.376 um) it read over 4%, and closer bumps
barely moved it, while close M5 straps halved it. The M6 straps take 15% of M6, which the buses can
spare. Before any cells were placed, the SRAMs alone showed the same for the straps over the macros,
4.7% with the core's thin M5 there and 2.4% with the close 0.312 um straps.

Scan
----

After the floorplan every DFFHQN flop becomes the SDFH of the same drive. SDFH has only QN, so each
flop shifts in the complement of the one before it. After a first global placement the scan stage
stitches the flops by location into 16 chains, 14 on ``clk_core``, one on ``clk_cfg`` and one on
``clk_ts``. The core flops are cut into 28 strips of equal count from west to east, and chain *k* runs
north up strip 2\ *k* and south down strip 2\ *k*\ +1, so it starts and ends at the south edge near
its pins. The two other chains run the same way over their own flops. A flop whose D comes straight
from a flop of another clock or from a reset port is the first stage of a synchroniser, and is moved
off the end of its chain.

The clock stage orders the chains again once the tree stands. The flops of each clock are put in the
order of a walk down its tree, nearest load first, and the walk is cut into that clock's chains,
each of which keeps its last flop and scan output from the scan stage. Flops of one leaf then follow
each other, which saves most of the hold cells on scan inputs. On the first six-lane placement the
reorder cut the hold cells of the clock stage from 13,797 to 2,821 (*Clock tree and hold repair*,
section Scan chains reordered by leaf). The final order is written to ``build/pnr/scan_chains.txt``.
``scan_en`` gets its buffer tree from the load limits during placement repair.

In run ``six-7`` the chains hold 25,031 flops: 1,772 or 1,773 on each core chain,
148 on chain 14 and 71 on chain 15. In run ``six-5``, 23,186 of the 25,009 links joined two flops on one
leaf buffer.

Placement
---------

Global placement is timing- and routability-driven at a target density of 0.70
(``PLACE_DENSITY``), with signals on M2 to M7 and clocks on M4 to M7. Every port then gets a buffer of
its own beside its pin. Design repair sizes the nets to the library's limits, which also gives
``scan_en`` its buffer tree, and a setup repair with ideal clocks follows before detailed placement.
Setup is read at the slow corner with the fast corner loaded. Hold is left to the clock-tree stage,
where the SRAM inputs (about 50 ps of hold in their views) and the sensor's ``start`` (0.2 ns) get
their delay cells. No unit is fenced, and in run ``six-5`` the placer spreads the ingress and the
completion unit over most of the width.

Spare cells
-----------

From release 2.1 the block carries spare cells in its base layers, so that a fix found after the masks
are made needs only new metal and via masks. The spares stand in groups of one fixed mix. The mix
follows the fixes this block has needed so far. Release 1.1 added 14 sensor-domain registers, a 12-bit
comparator and a 19th bit of read multiplexing (330 gates in its cones), so a group holds flops for
new registers, XOR and XNOR gates with NAND and NOR gates for comparisons and their reduction,
AND-OR-invert and OR-AND-invert gates for multiplexing, inverters, and buffers of two sizes for
wires and load.

.. list-table:: Spare cells of one group
   :header-rows: 1

   * - Name
     - Kind
     - Cell
     - Per group
     - Inputs tied to
   * - ``flop``
     - scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 3
     - ``tielo_flops`` (D, SI, SE)
   * - ``nand2``
     - 2-input NAND
     - ``NAND2x1_ASAP7_75t_R``
     - 3
     - ``tiehi``
   * - ``nor2``
     - 2-input NOR
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - ``tielo``
   * - ``inv``
     - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - ``tielo``
   * - ``aoi22``
     - AND-OR-invert
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - ``tiehi``
   * - ``oai22``
     - OR-AND-invert
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - ``tielo``
   * - ``xor2``
     - XOR
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - ``tielo``
   * - ``xnor2``
     - XNOR
     - ``XNOR2x2_ASAP7_75t_R``
     - 1
     - ``tielo``
   * - ``buf2``
     - buffer, small
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - ``tielo``
   * - ``buf4``
     - buffer, large
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - ``tielo``
   * - ``tielo_flops``
     - tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - (drives the flops' inputs)
   * - ``tielo``
     - tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - (drives the gates' low inputs)
   * - ``tiehi``
     - tie high
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - (drives the gates' high inputs)

A group is 19 cells, 3.2 um² in all. Its cells are named ``spare_g``\ *NN*\ ``_``\ *name*\ ``_``\ *copy*,
its tie cells ``spare_g``\ *NN*\ ``_``\ *name*, and the tie nets ``spare_g``\ *NN*\ ``_low_flops``,
``_low`` and ``_high``, so a fix finds them by prefix. Every
input of a spare gate is on one of its own group's tie nets, and an ECO lifts one input at a time from
there. Outputs are left open. The gates' inputs are tied so that NAND and AND-OR-invert gates see 1
and the rest 0, which keeps every output at a defined level.

Every spare flop is clocked in the base by the clock of its region, because a flop with its clock
pin tied is an unclocked register to the timer, and a fix could not give it a clock without
rebuilding a tree. The group by the register port takes ``clk_cfg``, the group by the sensor
controller ``clk_ts``, and all others ``clk_core``. The spare stage connects each flop to its clock,
and the clock stage takes the pins off before the tree is built and hangs each one on the leaf net
of the nearest flop of the same clock that no clock gate enables. As ordinary sinks of the tree
builder the spare flops moved the leaves in the staging channel, and the staging SRAMs' address nets
then left 107 to 117 router markers along the pin edge of stack Sa. The flops' data, scan input and
scan enable stay tied low. They are in no scan chain and not in the full-scan count, since they are
placed after the scan stage. The clock stage's reorder takes only flops that are already in a chain,
and the floorplan check counts the scan flops without the ``spare_`` prefix and fails if a spare
flop is stitched.

The spare stage (``flow/spares.tcl``, ``make spares``) runs after placement, on the placed logic, and
finds the groups by query. The clock stage starts from its database (``CLOCK_FROM`` = ``4_spares``, the
default; ``4_place`` builds the layout without spare cells).

1. one group by each of the six lanes, the egress, the register port and the sensor controller, at
   the cell nearest the mean place of the unit's cells;
2. groups by the fabric and memory port registers, found by walking the netlist from the ports to
   the first flop each way, wherever 24 of them lie beyond the reach of every group;
3. groups for coverage, until every 6 um bin that holds logic lies within 26 um of a group centre,
   so that every cell is within 30 um of a group. Each new group goes to the bin that covers the
   most bins still uncovered.

A group centre stays 2 um clear of every macro, and for the legalisation of the spare cells alone
blockages 1.5 um round the macros keep them off the SRAM pins. The placement blockage of the sensor
keep-out holds them out of the keep-out. Every other cell is locked during that legalisation, so the
logic keeps release 2.0's placement. The spare cells are then fixed, and the gates, tie cells and tie
nets are marked do not touch, so no later stage moves, resizes, buffers or removes them. The flops
carry no such mark, because the tree builder stops at a do-not-touch sink, and they have no data
path that repair could touch.

The tree builder takes placed cells as obstructions for its buffers. With the fixed spare cells in
place it built the core tree three levels deeper, and the mean ``clk_core`` insertion read 350.9 ps
at SS against release 1.1's 317.6 ps. The clock stage therefore unplaces the spare cells for the tree
builder alone and puts each back at its place and orientation before the tree's buffers are
legalised around them.

The staging SRAMs' pin edges need room on M5. The first layouts with spare cells left up to 251
router markers along the pin edge of stack Sa, where long vertical wires of other nets had taken
the M5 tracks next to the pins and the router dropped the pins' vias onto them. The global route
keeps only a tenth of the M5 tracks in a strip from 0.6 um inside to 1.2 um outside every SRAM pin
edge, and every trial since has routed clean (*Release 2.1: spare cells*, section Cause at Sa's pin
edge).

The stage places 56 groups of 19, 1,064 cells, which is 1.22% of the block's 86,918 cells before the
clock tree: 9 unit groups, 10 by the fabric and 5 by the memory port registers, and 32 for coverage.
Every cell of the final layout lies within 27.9 um of a group centre (run ``spares-9``).

A metal-only fix takes, for each gate of its patch, the nearest free spare of that cell, and for each
new register a free spare flop of the register's clock. The inputs it uses leave their tie net one by
one, the outputs get their new nets, and only the touched nets are routed again. A spare flop taken
for a register joins the scan chain of its own clock next to its nearest flop there, by breaking one
link. The floorplan and spare checks then take the stage's list of used spares (``--used``): those
flops must be in a chain and those outputs must drive a load, while every other spare keeps its ties.
ECO 2 took spares alone for ``TS_CODE`` bit 19 (*ECO 2: the sensor's alarm in TS_CODE*). With the
register table access mends its gates sit on timed paths of the lanes' header stages, 25 um and more
from the nearest group, so they are new cells placed in the room of fill cells beside the pins they
serve, while its registers still take spare flops. Where a changed path stays under the stage's setup
aim of 24 ps at SS, a hold buffer of the base on it is taken out if hold at FF keeps its margin
without it; one is (*ECO 2: the register table access mends*).

``make spare-check`` (``scripts/check_spares.py``) counts the spare cells of the final layout by kind
and group against the table above, and checks their ties, open outputs, clocks, fixed places and
reach. It fails on a copy of the final layout with one spare gate taken out.

Clock trees
-----------

``clk_core`` enters at the middle of the south edge and reaches 24,806 flops and 161 clock gates
spread over the whole die (run ``six-5``). A trunk of two BUFx24 cells runs from the pin
towards the centre of the flops (109.8, 133.2), and the tree builder grows the leaf trees from there,
with clock wires estimated on M5 and the skew bounded at 25 ps. ``clk_cfg`` (148 flops) and
``clk_ts`` (71 flops and the sensor) get trees of their own. A clock that was left without one would
get a buffer at its pin.

The 88 SRAM clock pins (one on each single-port macro, two on each two-port one) are taken off the
clock before the tree is built, because the builder would put them on a macro tree of their own,
clocked well ahead of the flops around them. Afterwards each SRAM gets a BUFx12 of its own beside its
clock pins, fed from the net that drives the ungated leaf buffer nearest to it. An SRAM clock pin
loads as much as fifty flop clock pins (25 fF), so it cannot simply join a leaf net. On the first
four-lane tree that gave 240 ps of slew and clocked the staging SRAMs 160 ps late (run clock-1).

.. list-table:: Trees as built in run ``six-5`` (212.976 um) (estimated wires)
   :header-rows: 1

   * - Clock
     - Latency (ps)
     - Skew (ps)
     - Largest slew at a register (ps)
   * - ``clk_core``
     - 306.1 to 323.8
     - 17.8
     - 39.7
   * - ``clk_cfg``
     - 92.2 to 94.4
     - 2.3
     - 20.5
   * - ``clk_ts``
     - 100.7 to 101.3
     - 0.6
     - 17.1

On the routed layout of the same run, with extracted wires, ``scripts/check_clocks.py`` reads the
flops of ``clk_core`` at 291.8 to 317.7 ps (25.9 ps of skew) at the slow corner, and the 1,754 west and
1,120 east port registers within 23.7 ps of each other, against the 35 ps window.

The constraints are read again once the tree stands, so that the port budgets count from the mean
arrival at the registers. Setup repair follows, then hold repair at both corners with a margin of 4 ps
over the views' own hold times. Hold repair keeps the 5 ps setup margin too, because the read-data
inputs from the memory port need delay cells on paths with little setup slack. The platform bars its
HB delay cells, and hold repair alone takes them back, because buffers cost about a third more cell
area for the same hold.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing keeps the platform's quarter of every
layer in reserve, except on M6. Over the stacks M6 is the only horizontal layer, and the write and read
buses cross there on straight tracks, so M6 keeps 95% of what the grid leaves. With the stock reserve
2,515 gcell edges of the four-lane layout overflowed, nearly all on M6 over the stacks (run groute-1).
With the 5% reserve, a handful of single gcell edges stay one track over it with free tracks beside
them, which the detailed route takes. In run ``six-5`` (212.976 um) these are ten edges. The
detailed route starts only where no gcell edge is short of real tracks. Hold repair on the global
routes keeps 8 ps of setup margin.

The SRAM pins are 24 nm squares on M4, 24 nm from the ends of the macro's own M4 supply stripes. The
detailed route puts a V4 obstruction over the 0.1 um pin column of every SRAM, so that every pin leaves
on M4 into the channel before it climbs. Without it the router dropped vias onto the pins, their M4
enclosures reached the stripes, and 2,470 markers stood along four stacks of the four-lane layout (run
route-1). The detailed route of run ``six-5`` (212.976 um) ends with no router marker and no
unrouted net.

The routed stage extracts the wires with the platform's rules and via resistances, as sign-off does,
and reads its own SPEF back for both corners before it times the layout, since the timer sees no wires
from an extraction until then. Where the routed layout still misses, ``make eco`` mends it on the
routed database. It reads sign-off's SPEF where a run gave one (``ECO_SPEF_SLOW`` and
``ECO_SPEF_FAST``), repairs setup to a 12 ps margin and then hold to 3 ps with hold cells kept off
paths within 8 ps of setup, legalises only new and resized cells, takes the wires off every net at a
new, resized or moved cell and routes these again. ``make final FINAL_FROM=8_eco`` then fills and
streams the mended database.

``make final`` places plain fillers in every threshold voltage, writes ``build/pnr/final.odb``,
``final.def`` and ``final.v``, streams ``final.gds`` with KLayout from the platform's cell layouts (the
SRAM views and the sensor stay empty) and draws ``final.png``. ``make handoff`` writes the views for
the chip into ``build/handoff``: the GDS, the netlist, a LEF abstract, the SDC, and a SPEF and a
Liberty view for each corner, each corner in a session of its own and from a copy of the SDC without
``set_driving_cell``.

Checks
------

``scripts/check_floorplan.py build/pnr/7_route.def`` (``make check``) holds the routed design and the
layout scripts to these targets: utilisation within 2 points of 62%, the outline's aspect, the
sensor's centre, its keep-out free of cells under a placement blockage, its M1 to M5 routing
blockages, every macro in ``R0`` or ``MY`` and fixed, the pin edges and the data fields' halves and
layers, the 16 chains from ``scan_in`` to ``scan_out`` through every scan flop, signal layers ending
at M7, the M7 reservation and no signal wire on M8 or M9. It fails on
``tests/cases/floorplan_bad.def``, a small layout that breaks most of these rules::

    python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def

On the routed layout four more scripts hold what sign-off does not measure. Each fails on the small
case beside it.

.. list-table::
   :header-rows: 1

   * - Command
     - Targets
     - Fails on
   * - ``make layout-check`` (``scripts/check_layout.py``)
     - SLVT at most 28% of the cells, utilisation within 2 points of 62%, no M7 wire on or across a
       reserved track, no cell within 6 um of the sensor and no signal wire on M1 to M5 over it
     - ``tests/cases/layout_bad.def``
   * - ``make clocks`` (``scripts/clock_arrivals.tcl``, then ``scripts/check_clocks.py``)
     - Insertion and skew of every clock at both corners on the routed extraction, and the port
       registers of both long edges within 35 ps of each other
     - ``tests/cases/clock_arrivals_bad.tsv``
   * - ``python3 scripts/check_ir.py build/signoff/greenshank_pau/ir``
     - Static drop on ``VDDA_TS`` at most 2% of the supply, from a sign-off run's results
     - ``tests/cases/ir_bad``
   * - ``make tip-spacing`` (``scripts/check_tip_spacing.py``)
     - On M1 to M3 of the GDS, every gap from an edge of 36 nm or less to another edge at least the
       design rule manual's spacing for the two lengths (rules S.2 to S.5: 25, 27 or 31 nm), wherever
       the layout's own shapes take part. The kit's deck drops these markers
     - ``tests/cases/tip_gap.py``, a grid landing 23 nm from a wire

On the routed layout of run ``six-7`` the floorplan check passes with 57 macros, 2,391 pins and 16
chains over all 25,031 scan flops, the layout check passes at 11.7% SLVT and 61.2% utilisation, and
the clock check passes with the port registers within 29.1 ps at the slow corner.
