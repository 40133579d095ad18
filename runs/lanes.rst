Lane count from the first synthesis
===================================

The first synthesis of the whole unit counted cells at every value of ``LANES`` the specification allows, with the
same script and constraints (slow corner, register names kept, 709 ps clock). The RTL was built once for each value
from a copy of the shared package; nothing else changed.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - SRAMs
     - Cell area (um²)
     - Lines per cycle, ``min(LANES/4, 1)``
   * - 2
     - 39,994
     - 38
     - 20,100
     - 0.5
   * - 3
     - 47,365
     - 44
     - 23,511
     - 0.75
   * - 4
     - 53,770
     - 44
     - 24,854
     - 1.0
   * - 5
     - 61,019
     - 53
     - 29,249
     - 1.0
   * - 6
     - 68,609
     - 56
     - 31,402
     - 1.0

Six lanes come nearest the planned 80,000 cells. We keep four. The egress takes one line per cycle, so a fifth or
sixth lane raises no throughput at the specified even spread of sources; those lanes, their twelve extra SRAMs and
about 15,000 cells would be logic added to reach a size. Two or three lanes miss the workload goal of 0.98 lines per
cycle. Four lanes meet it (0.999 in the bench's workload run) and give the plan's 44 SRAMs, so the floorplan and the
power budget stand as planned.

The counts rest on the typical-only SRAM Liberty for the macros' timing, so the timing side of these runs is an
estimate; the cell counts are not affected. The areas are standard cells and macros as the synthesis report gives
them.
