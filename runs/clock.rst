Clock tree and hold repair
==========================

Runs clock-1 to clock-3 built the core tree on the first placement (cd4148b netlist): a trunk of
two BUFx24 cells from the south pin to the centre of the flops, leaf trees from the tree builder
with skew bounded at 25 ps, and the 68 SRAM clock pins taken off the clock before the tree and
put back afterwards. The runs differ only in where the SRAM pins go back.

In clock-1 each SRAM pin joined the nearest ungated leaf net. An SRAM clock pin is 25 fF, as much
as fifty flops, and a leaf BUFx4 then drove up to four of them over long wires::

    167.21  237.19   75.04  269.03 ^ clkbuf_leaf_298_clk_core_trunk10678/Y (BUFx4_ASAP7_75t_SL)
           266.21   95.38  364.41 ^ u_staging.g_macro[2].u_sram.u_macro/wclk (fakeregfile_128x64)
                                    -159.88   slack (VIOLATED)

The staging SRAMs were clocked 160 ps after the flops that feed them, and hold repair stopped at
its buffer limit (RSZ-0508, 14,205 cells). In clock-2 the pins joined the net one level above the
leaf buffers instead, without a driver of their own, and ``rclk`` slew reached 399 ps: setup fell
to -108 ps on the SRAM read into the lookup clock gate. In clock-3 every SRAM got a BUFx12 of its
own beside its pins, fed from the net above the nearest ungated leaf buffer. The SRAMs are then
clocked as the flops around them, and setup and hold closed.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold cells
   * - clock-1
     - on the nearest leaf net
     - -62.9
     - -10.7
     - 14,205 (limit)
   * - clock-2
     - on the net above the leaf
     - -107.9
     - not read
     - 18,682
   * - clock-3
     - own BUFx12 above the leaf
     - 0.0
     - +5.2
     - 13,898 (+3.9% of cell area)

Before repair about 4,700 ends missed hold at the fast corner, 2,600 of them scan inputs: the
chains were stitched by place, before the tree, so neighbours in a chain often hang on different
leaves, and the 5% derate on 300 ps of latency leaves less than the clock-to-QN of an SDFH. On the
new netlist (route-3 on) hold repair may use the HB delay cells, which the platform bars with its
weak cells, and took 12,539 cells (+3.0%) after the tree and 2,958 (+0.6%) on global routes.

Not done: the chains were not reordered by leaf after the tree, which would save most of the scan
hold cells. The hold margin of 4 ps was not tuned against sign-off.

Scan chains reordered by leaf
-----------------------------

Run clock-4 reorders the chains after the tree is built and before any repair. Each chain is
traced from its scan input, and the flops of each clock are put in the order of a walk down
that clock's tree, taking the loads of every net nearest first. Flops of one leaf then follow
each other, and the flops behind a clock gate form one run of the chain. The walk is cut into
the clock's chains (1,398 or 1,399 flops each on ``clk_core`` at four lanes), every chain keeps
its last flop and scan output from the scan stage, and the chain report is written again. The
116 buffers that placement repair had put on the old links are taken out.

Before the reorder 6,730 scan inputs missed the 4 ps hold margin at the fast corner, against
1,629 data inputs. Afterwards 18 scan inputs miss it and the data inputs are unchanged. Of the
19,788 links between flops, 18,407 now join two flops on one leaf buffer::

    scan links within one leaf: 18407 of 19788, old link buffers removed: 116
    [INFO RSZ-0032] Inserted 1999 hold buffers.

With the reorder alone the setup WNS after the stage was -1.0 ps, on ``mem_rsp_valid`` into
``u_response.response[427]`` through an HB3 delay cell that hold repair had added for the
read-data input's own hold. That path family was already the worst at +2.5 ps. Hold repair now
keeps the 5 ps setup margin too, which gives +4.9 ps.

Both runs start from the same four-lane placement and the same six-lane placement, with the
router at the same version. The tree is built before the reorder, so insertion delay and skew
do not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes, chains by place
     - 4 lanes, clock-4
     - 6 lanes, chains by place
     - 6 lanes, clock-4
   * - Hold cells
     - 11,135
     - 2,146
     - 13,797
     - 2,821
   * - Hold-cell area (um2)
     - 709
     - 155
     - 875
     - 210
   * - Cells after the stage
     - 75,038
     - 65,780
     - 100,832
     - 89,453
   * - Utilisation after the stage
     - 61.5%
     - 60.4%
     - 61.8%
     - 60.7%
   * - Setup WNS (ps)
     - +2.5
     - +4.9
     - -47.0
     - -46.6
   * - Hold WNS (ps)
     - +5.7
     - +6.5
     - +4.8
     - +4.3
   * - ``clk_core`` insertion (ps)
     - 309 to 324
     - 309 to 324
     - 346 to 366
     - 346 to 366
   * - ``clk_core`` skew (ps)
     - 14.4
     - 14.4
     - 19.2
     - 19.2
   * - Scan wire, flop to flop (um)
     - 44,389
     - 59,390
     - 66,589
     - 81,455

The six-lane setup miss is the decoder SRAM read into ``u_lookup.h2_insert`` in both runs, so it
does not come from the chains. The scan shift simulation passed on every chain of both clock-4
databases, and fails on the one chain whose scan input is cut (``--cut 9:700``). The layout
check finds 16 chains from ``scan_in`` to ``scan_out`` over every scan flop. All figures rest on
the placement estimate and the typical-only SRAM views, so they are estimates.

The scan wire grows by about a third. Most of it is in the jumps between leaves, and 53 links
at four lanes (104 at six) are longer than 50 um. These are the jumps inside the widely spread
gated groups, such as the completion entries, and the last link of each chain from the end of
its piece of the walk back to the kept last flop near the south edge (up to 335 um).

Insertion delay
~~~~~~~~~~~~~~~

The 309 ps on ``clk_core`` is ten buffers: the builder's root buffer at the pin, our two trunk
BUFx24 cells (about 105 ps to the centre together with the root buffer), six levels of the
builder's tree and a BUFx4 leaf (36 to 43 ps). A trial that left out our trunk root buffer and
the BUFx4 leaves gave 284 to 298 ps with 1,879 instead of 1,641 clock buffers, so the tree is
close to what this builder gives at the slow corner. Since the scan inputs no longer depend on
it, the tree was left as it is.

Not done: the six-lane equivalence check ended without a proof (exit 2) on the reordered
database and on the one stitched by place alike, at the same points in ``u_cfg_port``, so the
reorder is not its cause, but equivalence of clock-4 is not shown. The crossings check was not
run. The later stages (global and detailed route, ECO) were not run on the reordered database,
so the hold cells of the ECO stage and the routing effect of the longer scan wire are not known
yet. The utilisation after the route will be about a point lower than before.
