Six-lane layout and closure
===========================

These runs took the six-lane RTL from its first full flow to the layout at RTL freeze. Each one is a row of
``runs/runs.csv``. Timing figures rest on the typical-only SRAM Liberty with its 10% derate, so every path through an
SRAM is an estimate.

First full flow
---------------

The first six-lane flow (run ``six-1``, commit 64cc100, outline 214.812 x 279.18 um from the four-lane area scaled up)
routed with no router marker but missed setup by 29.4 ps after the ECO. Equivalence of the synthesized netlist with
the RTL ended without an answer. The worst paths fell in four groups::

    g_lane[2].u_lane.u_lookup.u_h1_gate.u_icg/ENA                   -29.02   (clock gate of the H1 data)
    g_lane[1].u_lane.u_header_queue.count[1]/D                      -20.51   (queue fill count after the pop)
    g_lane[2].u_lane.u_lookup.h2_insert/D                           -14.48   (decoder word, limit compare, hit)
    u_ingress.u_steer.out_data[614]/D                               -14.04   (steering table into the skid)

The H1 data sat behind a clock gate whose enable was the late ``head_pop``. The gate is clocked near the root of its
branch, at 201 ps against 360 ps at the flops it feeds, so its enable had some 150 ps less than a flop's D. The queue
count added and subtracted after the same pop. ``h2_insert`` was the AND of the late hit and the decoder checks.

Fixes
-----

- The H1 data load through an enable, so the decision reaches a flop's D and not a gate's enable. The H2 outcome is
  registered as hit and check apart, and ``h2_insert``, ``h2_reject`` and ``h2_parity`` are formed from them in H2.
  The lane queues move by read and write pointers with a wrap bit. With these alone (f085d21 without its last-MiB
  change) the ECO ended at -3.5 ps with a 3 ps margin and at -1.4 ps with 12 ps (run ``six-2``), on the enable of the
  H1 data behind a late SRAM clock. The ECO keeps the 12 ps margin.
- The last MiB of a request was 25 more flops on that enable. It first moved into H1 as a 39-bit sum, which missed by
  3.0 ps itself (run ``six-4``, 7800cd5), then as an incremented upper part picked by a carry (f485462), and finally
  H0 keeps only the carry of the low 14 line bits and H1 increments the MiB above them (4e0e9b5).
- Hold repair had turned fabric input port buffers into delay cells driving 14 fF (116 to 159 ps), which then missed
  setup by 3.0 ps (run ``six-5``, f485462) and 12.9 ps (run ``six-6``, 529ce8e). Hold repair in the global-route and
  ECO stages now keeps 8 ps of setup, and the ECO leaves the input port buffers as they are.
- The egress held a slot field that nothing read, and after the MiB change the header kept six address and six length
  bits that nothing read either. Synthesis drops such registers, and the equivalence check then found no partner for
  them (7, then 360 registers) and ended without an answer. The RTL no longer holds them (7800cd5, 529ce8e), and the
  synthesized netlist proves equal in 19 s.
- The outline was re-derived at 62% from the first routed area at six lanes (run ``six-3``, the netlist of ``six-2``
  at the new width: 16,095 um² of cells and 20,299 um² of macros and sensor): 212.976 x 276.75 um.

Sign-off of run ``six-5`` (run ``signoff-3``, commit f485462, +2.7 ps after the ECO) passed every check it reached
except ``drc``: 39 markers of rule M9.W.5 on the 4.376 um M9 straps that had been widened for the 25 um bumps. The M9
straps are now 1.96 um wide every 3.0 um, alternating ``VDD`` and ``VSS``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``six-1`` (64cc100)
     - ``six-7`` (4e0e9b5)
   * - Outline
     - 214.812 x 279.18 um
     - 212.976 x 276.75 um
   * - Setup WNS / TNS after the ECO, own extraction
     - -29.4 / -192.0 ps
     - +1.6 / 0.0 ps
   * - Hold WNS after the ECO
     - +8.9 ps
     - +8.5 ps
   * - Router markers, unrouted nets
     - 0, 0
     - 0, 0
   * - Utilisation, routed
     - 59.3% (placed)
     - 61.2%
   * - Equivalence of the synthesized netlist
     - no answer
     - proved, 19 s
   * - Port registers from the mean arrival (slow)
     - not measured
     - 29.1 ps against 35 ps
   * - SLVT share
     - not measured
     - 11.7%

Runs ``six-2`` to ``six-7`` show how far one run lands from the next when the netlist changes a little: they gave
-1.4, +11.8, -3.0, +2.7, -6.5 and +1.6 ps after the ECO. Setup is closed, but its margin at the slow corner is a few
picoseconds, and a change to the RTL or the scripts needs a full run to see where it lands.
