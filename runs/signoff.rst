First complete sign-off
=======================

The first complete sign-off ran on the layout of route-4 (47587e7 netlist, fill added, no ECO)::

    signoff run signoff/greenshank_pau.toml --out build/so_full -j 4

It took over an hour at 88,000 cells and 448,000 fillers, most of it in gate-level simulation,
the timing audit and the router's checker, and peaked under 20 GB. The bumps' feed points went
into ``[power]`` and ``patience = 2`` into the configuration before it.

.. list-table:: Timing on sign-off's extraction
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +11.3
     - +19.3
   * - func FF
     - +154.2
     - -0.4
   * - shift FF
     - not read here
     - -0.4

The one hold miss is an SRAM input at the fast corner::

    fail hold/func/FF: -0.000397 ns (at least 0), u_core_regs.table_wdata[24]$_DFFE_PP_/QN to
        g_lane[1].u_lane.u_tables.g_permission[1].u_table.u_macro/wd_in[24]; 1 of 42857 endpoints miss

The routed stage had read this layout at +1.4 ps. Its extraction left the cuts without
resistance, which the technology LEF does not give and sign-off takes from the platform, so it
now sets them too. The ECO stage mends hold to 3 ps on sign-off's own SPEF.

Electrical failed on ``port_buffers``: 479 ports meet logic with no buffer between. Placement now
runs ``buffer_ports``; on the next layout setup at placement fell from +6.1 to -31.0 ps, and the
tree stage and global route brought it back to +1.6 ps with hold at +7.0 ps.

Crossings failed on the configuration's entries for the register port (the qualified entry names
the port ``u_ts_ctrl.ts_rdata`` where the register is ``u_ts_ctrl.read_value``) and on the
shift-mode reset entry. These are listed in ``signoff/pending`` for the owners of the crossing
entries.

.. list-table:: Own checks on the same layout
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - ``VDDA_TS`` static drop
     - 1.9 mV, 0.28%
     - 2%
   * - ``VDD`` static drop (from ir/VDD.voltage.csv)
     - 16.8 mV, 2.40%
     - 2.5%
   * - ``clk_core`` insertion and skew at SS
     - 308 to 335 ps, 27 ps
     -
   * - Port registers, west and east together
     - within 26.2 ps (SS), 19.0 ps (FF)
     - 35 ps
   * - SLVT share
     - 11.3%
     - 28%
   * - Utilisation
     - 63.9%
     - 62% within 2 points

Routing failed only on the sensor's pins (rules/Metal_Spacing/M5, 32 markers); opens, shorts and wires
outside the die passed. Not run: the ECO and the buffered ports have not been through a sign-off
run yet. The drc check and the timing audits were still running when this was written.
