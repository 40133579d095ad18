Release 2.1: spare cells
========================

Release 2.1 puts spare cell groups into release 2.0's layout (*Greenshank-PAU floorplan*, section Spare cells). The
spare stage runs after placement with every other cell locked, so the logic keeps its placement, and the layout is
rebuilt from the clock stage on. Each trial below ran the spare, clock, global route and detailed route stages on
release 2.0's placed database, at 666 ps, with four threads. Run ``spares-9`` is the default chain (``make final``)
that release 2.1 is built by.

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

Cause at Sa's pin edge
----------------------

The markers of ``spares-r27`` (251) sat in one column, x = 115.02 to 115.12 um, from y = 144 to 270 um, which is the
pin edge of the four staging SRAMs of stack Sa. Most were V4 cuts inside the route stage's V4 obstruction over the
pin column, shorted to it, and M4 spacing errors to the macros' own supply stripes::

    violation type: Cut Short
        srcs: net:_025824_ obstruction:
        bbox = (115.1040, 144.6720) - (115.1240, 144.6960) on Layer V4

The same net shows the cause. In the clean layouts its pin wire runs east on M4 to x = 115.31 or 115.36 um and goes
up there. In ``spares-r27`` the M5 tracks from 115.2 to 115.7 um were taken over tens of microns by long vertical
wires of other nets (``_043089_`` from y = 198 to 232 um, ``net20477``, ``net10312``), so the router dropped the via
at 115.12 um, on the pin. Their global route guides ran up the gcell columns on both sides of the macro edge on M5.
How many such wires landed there changed with small shifts of the groups, which is why the route passed or failed by
chance.

The global route stage now keeps a tenth of the M5 tracks in a strip from 0.6 um inside to 1.2 um outside every SRAM
pin edge, so long vertical wires take the next columns and the pins keep their short hops. On the same clock stage
databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Spare groups
     - M5 strip at the pin edges
     - Router markers
     - Setup / hold after detailed route
   * - ``spares-5`` again (``spares-5b``)
     - ``spares-r26``'s, spares unplaced for the tree builder
     - none
     - 130
     - (no extraction)
   * - ``spares-6``
     - the same
     - 0.6 in, 1.2 out, 10% of the tracks kept
     - 0
     - -3.3 / +8.0 ps
   * - ``spares-7``
     - the same
     - 0.6 in, 2.4 out, 20% kept
     - 0
     - -14.6 / +7.1 ps
   * - ``spares-8``
     - ``spares-r27``'s (251 markers before)
     - 0.6 in, 1.2 out, 10% kept
     - 0
     - -6.8 / +7.9 ps

``spares-6``'s strip went into the stage. The tightest gcells read as before (122 to 124% of what detailed routing
can fill, 8.8 to 9.0% of the die above 100%).

One more fault showed in the first full chain with the strip: the spare check found 127 spare cells shifted by one to
six sites after the clock stage. The tree builder legalises its buffers among unplaced cells as well, and it had moved
the spares while they were unplaced for it. The clock stage now gives every spare its place and orientation back
before fixing it again, and the legalisation after the tree moves the buffers instead (118.0 um in all, 1.4 um at
most).

Run ``spares-9``: the default chain
-----------------------------------

``make final`` from release 2.0's placed database (the placement is unchanged), with the spare stage as committed,
eight threads for the detailed route and ECO stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``release-5``)
     - ``spares-9``
   * - Spare groups, cells
     - none
     - 56, 1,064 (1.22% of 86,918)
   * - Router markers after detailed route, ECO stage
     - 0, 0
     - 0, 0
   * - Setup / hold at 666 ps in the flow, after the ECO stage
     - +18.3 / +8.8 ps
     - +21.3 / +8.5 ps
   * - Mean ``clk_core`` insertion at SS / FF
     - 319.1 / 211.6 ps
     - 317.4 / 210.3 ps (release 1.1's 317.6 / 208.6)
   * - Port registers about the mean, SS
     - within 24.7 ps
     - within 26.9 ps, -10.9 to +16.0 ps (limit 33.3 ps)
   * - Utilisation
     - 61.6%
     - 62.0%
   * - SLVT share
     - 10.1%
     - 14.6%

.. image:: spares.png
   :alt: The 56 spare cell groups of spares-9 among the macros, every other standard cell left out

The picture shows the 56 groups of ``spares-9`` among the macros (``make build/pnr/spares.png``).

The floorplan, layout, clock and spare checks passed (``make check spare-check layout-check clocks``), and the
spare check still rejects the copy without ``spare_g05_nand2_1``.

Sign-off of release 2.1
-----------------------

Run ``record-666-c`` is ``signoff run signoff/greenshank_pau_fast.toml --record`` on the layout of ``spares-9``
(commit 236f206). It ended in ``SIGNOFF PASS greenshank_pau_fast: 30 passed; not applicable: frozen, antenna,
levels, record``. Run ``record-709-c`` did the same with ``signoff/greenshank_pau.toml`` and ended in ``SIGNOFF PASS
greenshank_pau: 30 passed``, with setup at SS +63.7 ps, hold at FF +8.3 ps, 568 mW, and a drop of 1.36% on ``VDD``
and 1.43% on ``VSS`` (release 2.0: +57.9 ps, +8.5 ps, 567 mW, 1.36% and 1.43%). Against release 2.0's record run at the same grade (``record-666-b``):

.. list-table::
   :header-rows: 1

   * - Figure at 666 ps
     - Release 2.0 (``record-666-b``)
     - Release 2.1 (``record-666-c``)
   * - Cell area (spare cells included)
     - 15,590.5 um²
     - 15,832 um² (+1.55%)
   * - Setup at SS / TT / FF, func
     - +14.9 / +94.1 / +132.3 ps
     - +20.7 / +95.1 / +130.5 ps
   * - Hold at SS / TT / FF, func
     - +23.3 / +15.8 / +8.5 ps
     - +23.9 / +14.5 / +8.3 ps
   * - Setup at SS / hold at FF, scan shift
     - +432.8 / +8.5 ps
     - +436.8 / +8.3 ps
   * - Mean ``clk_core`` insertion at SS / TT / FF, sign-off extraction
     - 317.0 / 247.5 / 210.9 ps (``record-709-b``)
     - 318.2 / 248.3 / 211.4 ps
   * - Port registers from the mean at SS, flow (``make clocks``) / sign-off (limit 33.3 ps)
     - 24.7 ps / not kept
     - 26.9 / 15.8 ps
   * - Power at the workload, TT
     - 592.0 mW
     - 593.0 mW
   * - Static drop on ``VDD`` / ``VSS`` / ``VDDA_TS``
     - 1.42% / 1.49% / 0.36%
     - 1.42% / 1.49% / 0.36%
   * - Wire length
     - 1.100 m
     - 1.103 m
   * - Sensor interface, worst hold at FF (``make sensor-timing``)
     - +12.7 ps (``code``)
     - +16.9 ps (``code``)

The worst clock slew (39.6 ps against 60 ps at TT) and the least pulse-width margin are both at
``spare_g36_flop_2/CLK``, a spare flop hung on a leaf net some way from its buffer. Nothing fails there.

The spare cells' own power at TT (``make spare-power`` on the hand-off extraction) is 0.37 mW, 0.064% of the
block's 572 mW at the tool's default activity: 308 uW of internal power in the 168 flops' clock pins, 61 uW for
their pin load on the leaf nets (0.49 fF each at 1.5 GHz and 0.7 V), and 0.49 uW of leakage for all 1,064 cells.
That is an estimate, since it does not take the workload's activity.

Extraction gap on input paths
-----------------------------

The ECO stage repairs setup to 24 ps because one earlier measurement found sign-off's extraction up to 16 ps slower
than the flow's on input paths. ``make extraction-gap`` times the final layout twice in the same session type,
once on the ECO stage's extraction and once on sign-off's SS extraction of ``record-666-c``, and compares the
200 worst endpoints of each kind::

    input port paths: 200 worst endpoints at sign-off, worst slack +19.7 ps at sign-off and +19.6 ps in the flow;
      flow minus sign-off -5.0 to +3.4 ps, mean -1.5 ps
    register paths: 200 worst endpoints at sign-off, worst slack +21.7 ps at sign-off and +24.1 ps in the flow;
      flow minus sign-off -10.7 to +4.1 ps, mean -3.9 ps

On this layout the two extractions differ by at most 3.4 ps in the flow's favour on input paths, against the 16 ps
measured on the layout of ``grade-7``. The flow's ECO stage read +21.3 ps and sign-off +20.7 ps. The 24 ps aim is
kept: two measurements on two layouts gave 16 and 3.4 ps, which is no ground for a smaller margin.

Release
-------

Release 2.1 is commit 919d519. Its release run ``release-6`` gave SIGNOFF PASS for both grades (see *Release runs*).
