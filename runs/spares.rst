Release 2.1: spare cells
========================

Release 2.1 puts spare cell groups into release 2.0's layout (*Greenshank-PAU floorplan*, section Spare cells). The
spare stage runs after placement with every other cell locked, so the logic keeps its placement, and the layout is
rebuilt from the clock stage on. Each trial below ran the spare, clock, global route and detailed route stages on
release 2.0's placed database, at 666 ps. Release 2.1 is not closed: no trial has yet routed clean with release 2.0's
clock insertion, and no sign-off run was made.

Trials
------

The first trials connected the spare flops to their clock before the tree was built, so the tree builder took them
as sinks. The detailed route then failed along the pin edge of the staging stack Sa (x = 115.1 um), on the staging
SRAMs' address nets (``raddr_in`` of six macros) and the macros' M4 supply stripes, and extraction refused the
shorts (RCX-0577). Two diagnostic runs showed that the clock connection, not the cells, moved the route: with the
spare flops left unclocked, and with no spare cells at all, the route closed with no marker.

The spare flops were then taken off the clock before the tree and hung on the leaf net of the nearest ungated flop of
their clock afterwards. The route still depended on small changes of the group places:

.. list-table::
   :header-rows: 1

   * - Run
     - Spare flops
     - Centre clearance / legalisation halo from macros
     - Coverage reach
     - Groups, cells
     - Router markers
   * - ``spares-1``
     - tree sinks
     - none
     - 28 um
     - 50, 950
     - 117
   * - ``spares-2``
     - tree sinks
     - 6 / 3 um
     - 28 um
     - 50, 950
     - 107
   * - ``spares-noclk``
     - unclocked (diagnostic)
     - 6 / 3 um
     - 28 um
     - 50, 950
     - 0
   * - ``spares-none``
     - no spare cells (diagnostic)
     - 
     - 
     - 0
     - 0
   * - ``spares-3``
     - hung on leaves
     - 6 / 3 um
     - 28 um
     - 50, 950
     - 85
   * - ``spares-x1``
     - hung on leaves
     - 2 / 1.5 um
     - 28 um
     - 46, 874
     - 0, but a cell 30.3 um from every group
   * - ``spares-x2``
     - hung on leaves
     - 2 / 1.5 um
     - 25 um
     - 58, 1,102
     - 137
   * - ``spares-r27``
     - hung on leaves
     - 2 / 1.5 um
     - 27 um
     - 48, 912
     - 251
   * - ``spares-r26``
     - hung on leaves
     - 2 / 1.5 um
     - 26 um
     - 56, 1,064
     - 0
   * - ``spares-5``
     - hung on leaves, spares unplaced for the tree builder
     - 2 / 1.5 um
     - 26 um
     - 56, 1,064
     - 130

``spares-r26`` is the stage as committed. Its layout went through the ECO stage and the final stage: setup +22.7 ps
and hold +8.5 ps in the flow after the ECO stage, no router marker, 62.0% utilisation, 14.0% SLVT (release 2.0:
10.1%), and the floorplan, layout and spare checks passed (168 spare flops outside the 16 chains, every cell within
27.9 um of a group). The clock check failed::

    FAIL clk_core mean insertion at slow: 350.9 ps against release 1.1's 317.6 ps, +33.3 ps (limit 10 ps)
    FAIL clk_core mean insertion at fast: 234.5 ps against release 1.1's 208.6 ps, +25.9 ps (limit 10 ps)

The tree builder's own report gave the cause. With the spare cells placed, and even unclocked (``spares-noclk``),
it built the core tree to a path depth of 9 to 13 levels where release 2.0's has 8 to 10, and the latency rose from
322.3 to 341.1 ps to up to 349.9 to 372.7 ps, so it takes placed cells as obstructions for its buffers. With the
spare cells unplaced for the tree builder alone and fixed again at their places afterwards (``spares-5``), the tree
came out as release 2.0's (322.1 to 341.1 ps, 8 to 10 levels), but the detailed route left 130 markers on Sa's pin
edge.

Open
----

- The detailed route at Sa's pin edge passes or fails with changes of a few microns in the group places. The cause
  at that edge, where the staging address nets leave six macros' pins into the staging channel, is not yet known,
  and release 2.0 routed it clean with one pass of repair to spare.
- Release 2.1 has no run that both routes clean and keeps the insertion within 10 ps, so the default chain builds
  release 2.0's layout, and the spare stage runs only with ``CLOCK_FROM=4_spares``.
- Cells, power, drop and insertion against release 2.0's, the flow-to-sign-off extraction gap on input paths, the
  record runs and the release run are not yet made.
