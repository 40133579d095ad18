Layout at RTL freeze
====================

The first complete sign-off (``signoff-1``) left 75 router markers: 32 beside the sensor's M5 pins and 43 between
supply straps. The utilisation of the routed layout was 63.9% in the 186.03 x 241.92 um outline. Three changes went
into one new run from the floorplan on.

The sensor abstract kept only 24 nm of M5 between each signal pin and the obstruction beside it, where wide M5 needs
72 nm, so every wire that reached a pin broke the spacing. The abstract now keeps 72 nm clear.

The grid's M6/M8 pairs stood 2.1 um apart, which left 0.5 um between the two 1.6 um M8 straps of a pair, against the
1.0 um that wide M8 needs (41 markers, one along each pair). The pairs are now 2.6 um apart. The ``VDDA_TS`` straps on M8
and M9 sat in the gaps between core straps with 0.976 to 0.998 um to spare (2 markers on M9); they are now 1.0 um
wide, which is ample for the sensor's 0.5 mW.

At RTL freeze the outline is worked out from the routed area: the first routed layout's 12,679 um² of cells and taps
after the tree and the hold repair, about 180 um² more for the port buffers, and 16,085 um² of macros and sensor, over
0.62, is 46,690 um². At 1.3 times as tall as wide, in whole
sites and rows, that is 189.54 x 246.51 um (46,723 um²).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-4`` and ``eco-1``
     - ``route-5`` and ``eco-2``
   * - Outline (um)
     - 186.03 x 241.92
     - 189.54 x 246.51
   * - Router markers after the ECO
     - 75
     - 0
   * - Setup / hold WNS after the ECO, own extraction
     - not read
     - +11.3 / +6.4 ps
   * - Utilisation of the routed layout
     - 63.9%
     - 61.5%
   * - Port registers within (35 ps allowed)
     - 26.2 ps
     - 18.0 ps (slow), 15.1 ps (fast)
   * - SLVT share
     - 11.3%
     - 10.9%

The placed layout, before the tree and the hold cells, reads 59.0%, so the floorplan check now judges utilisation on
the routed layout. The scan shift passes on all 16 chains of the ECO netlist, and that netlist is proved equal to the
RTL with ``scan_en`` held at 0.
