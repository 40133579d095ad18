First placement
===============

The first synthesized netlist (53,770 cells, four lanes) went through the floorplan, the grid, the scan swap and
stitch, and global and detailed placement on the column floorplan at 186.03 x 241.92 um. Timing is read at the slow
corner with the fast corner loaded, 5% OCV, the 10% derate on the SRAMs and the sensor, 21 ps of uncertainty and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS
     - +4.2 ps / 0
   * - Hold WNS (not yet repaired)
     - -126.9 ps, at the sensor's ``start`` pin
   * - Cells with taps / macros and sensor
     - 11,355 / 16,085 um²
   * - Utilisation
     - 61.0%

The worst setup path starts at lane 2's decoder SRAM (240 ps of access with the derate) and runs through the segment
limit compare into ``h2_reject``::

    g_lane[2].u_lane.u_tables.u_decoder.u_macro/rd_out[12]   239.80
    ...
    g_lane[2].u_lane.u_lookup.h2_reject$_DFF_P_/D            660.94   required 665.16   slack 4.22

The next ones are the permission SRAM into ``h2_insert`` (+8.5 ps) and the counter increments in the core registers
(+11.8 ps). An earlier placement of the same netlist on a previous grid gave -50.9 ps, so placement noise is about
50 ps; the SRAM paths are the ones to watch after the clock tree. Hold is repaired in the clock-tree stage: the sensor's
``start`` needs 0.2 ns past its clock pin and the SRAM inputs about 50 ps.

Not checked at this stage: routing congestion, parasitics, clock skew, IR drop (the flow's own estimate read 1.6% on
VDD, 1.8% on VSS and 0.2% on VDDA_TS, at default activity).
