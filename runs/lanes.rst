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

These counts were taken before the overflow tables went in. At first we kept four lanes, since a fifth and sixth
lane raise no throughput at an even spread of sources. That reading was wrong: the specification's sizing rule sets
``LANES`` to the count nearest the planned size, which is six, and six lanes carry 1.5 lines per cycle of lane capacity,
so the block keeps one line per cycle when sources crowd onto fewer lanes. The design went to six lanes after the
four-lane freeze.

Six lanes, first synthesis
--------------------------

Run ``synth-6`` on commit 8f51de2 (``LANES`` = 6, overflow tables, registered steering stage), same script and
constraints as above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 72,425 (25,553 registers); LVT 44.8%, RVT 49.6%, SLVT 5.6%
   * - SRAMs
     - 56 (18 ``fakeram7_256x34``, 6 ``fakeram_256x64``, 12 + 8 ``fakeregfile_128x64``, 12 ``fakeregfile_64x64``)
   * - Area
     - 31,982 um² of cells and macros
   * - Estimated slack at 709 ps
     - +9.9 ps

The four worst register paths of the estimate:

.. code-block:: text

   h1_set[2] -> u_lookup.u_h1_gate.u_icg/ENA (lane 5)        arrives 601.8, needed 611.7, slack +9.9
   h1_set[0] -> u_header_queue.count[1] (lane 2)             arrives 657.6, needed 669.1, slack +11.5
   h1_set[0] -> u_header_queue.count[0] (lane 2)             arrives 657.4, needed 669.2, slack +11.7
   u_response.write_set[1] -> u_header_queue.count[0]       arrives 656.9, needed 669.5, slack +12.6

These are the full-set stall decision of the tag cycle, which holds the header queue and gates H1's registers.

Steering. At six lanes the lane of a source is a five-digit base-6 sum. Written as the digit arithmetic and
registered in the steering skid buffer, it was the worst path of the estimate, 25 SLVT levels from the port skid
buffer's ``src`` bits to the lane field, at -16.8 ps (run ``synth-6a``, same commit with the arithmetic form). Read
from a constant table that the package builds from the same rule, it leaves the four worst paths and the whole
estimate meets the clock. The accept fan-out into staging's write enables, the slot map and the six queues now starts
from flops.

The counts rest on the typical-only SRAM Liberty for the macros' timing, so the timing side of these runs is an
estimate; the cell counts are not affected. The areas are standard cells and macros as the synthesis report gives
them.
