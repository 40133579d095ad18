Setup margin at SS
==================

At the six-lane freeze the block closed setup at SS by only +1.6 ps on the flow's own extraction and +7.0 ps at
sign-off (runs ``six-7`` and ``signoff-4``), and runs on slightly different netlists had landed anywhere between -6.5
and +11.8 ps. We wanted at least 14 ps, 2% of the period, in both, with the RTL frozen. The sensor views changed at
the same time (the earliest output change went to the clock edge), so every run here starts from a new layout.
Timing through the SRAMs rests on the typical-only SRAM Liberty with its 10% derate, so these figures are estimates.

Worst paths
-----------

We read the 40 worst endpoints of ``six-7`` after its ECO. They form a wide band: 40 endpoints lie within 10 ps of
the clock. Most start at a tag way's read data and end in the lookup's H1 registers (``h1_offset``, ``h1_segment``,
``h1_key``, ``h1_carry``) or the header queue's read pointer, through the key compare and the hit decision. The rest
are response and completion port registers, a core register counter, a queue clock gate's enable and a decoder's
chip enable::

    g_lane[0].u_lane.u_lookup.h1_carry/D                        1.63
    g_lane[4].u_lane.u_header_queue.read_pointer[2]/D           3.35
    g_lane[4].u_lane.u_lookup.h1_offset[25]/D                   5.76
    u_core_regs.counter[2][31]/D                                7.56
    u_completion.u_port.out_data[542]/D                         8.07
    g_lane[0].u_lane.g_way[1].u_way.u_table.u_macro/raddr_in[5] 8.20

The tag cycle was already mostly in SLVT, but every capture flop and some gates on it were LVT or RVT. The second
finding was the clock. Every SRAM hangs on its own buffer from the net that feeds the nearest leaf buffer, and its
pins load that buffer with about 50 fF, so the ways were clocked about 70 ps after the H1 flops they feed (364.8 ps
against 294.7 ps on the worst path of ``margin-2``). That helps the way's own inputs (the H0 address, the H2 and
response writes) and costs its read data the same amount. Per way, the two sides were unequal: lane 2 way 0 had
13.6 ps on its read side and 27.7 ps on its input side, lane 0 way 1 had 19.2 and 39.4 ps.

Changes
-------

Both changes are in the ECO stage on the routed database, so the placement, the tree and the routing of the rest are
those of the frozen scripts.

- Useful skew at the tag ways. Each way's own clock buffer is tried at six sizes (``BUFx6f`` to ``BUFx24``) and keeps
  the one that gives the most setup slack on its worse side, as long as hold into the way stays above 10 ps. A
  stronger buffer clocks the way earlier, a weaker one later. Seven of the twelve ways changed, three to ``BUFx16f``,
  two to ``BUFx24`` and two to ``BUFx6f``.
- SLVT on the tag cycle. Every LVT and RVT cell on a path with less than 18 ps of setup slack goes to its SLVT twin,
  flops and clock gates included, and timing repair then runs again with the same margin. The twins have the same
  footprint, so nothing moves. 103 cells were swapped in the first round and 2 in the second.

Results
-------

Same RTL (frozen at 4e0e9b5) in every run. ``margin-1`` is the frozen scripts on the new sensor views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, flow
     - Hold, flow
     - Setup, sign-off SS
     - Hold, sign-off FF
   * - ``six-7`` / ``signoff-4``
     - frozen layout, old sensor views
     - +1.6 ps
     - +8.5 ps
     - +7.0 ps
     - +6.1 ps
   * - ``margin-1``
     - new sensor views
     - +10.2 ps
     - +9.1 ps
     - not run
     - not run
   * - ``margin-2``
     - SLVT within 18 ps
     - +13.6 ps
     - +9.1 ps
     - not run
     - not run
   * - ``margin-3``
     - SLVT and useful skew at the tag ways
     - +17.6 ps
     - +8.9 ps
     - +21.0 ps
     - +7.3 ps

The tag ways' worse side on ``margin-3`` is 17.6 ps (lane 2 way 0) to 45.7 ps. Lane 4 way 1 has 19.6 ps on its read
side and 20.1 ps on its inputs, so skew can do no more there. The SLVT share is 14.9% of the cells on the final
layout, against 28% allowed. The sign-off figures are from ``signoff run --only slack,electrical,clocks`` on the final
layout of ``margin-3`` (commit fc97611).

``margin-1`` shows how far the same scripts move with a small change elsewhere: the sensor views only changed hold at
the sensor's capture flops, and the ECO figure moved by 8.6 ps. The margin now covers that spread, but no run has
measured the spread itself.
