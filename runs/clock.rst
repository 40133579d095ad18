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
