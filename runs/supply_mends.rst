Supply grid mends: the VDDA_TS landings on M6 and the stack ends on M3
=======================================================================

Release 2.2's layout, rebuilt from a2c7b3f with the same final DEFs as run ``release-7``, breaks two rules of the kit
that the sign-off runs did not show. Both lie in the supply grid, and both are in release 2.1's layout as well, since
ECO 2 leaves the grid alone. Every release so far has the same grid script, so the M6 landings below are in each of
them. The stack ends on M3 were measured on release 2.2's layout only.

The faults
----------

Sign-off's ``drc`` check runs the kit's deck on a draw of 10 um windows, 124 of the die's 616, and favours windows
with many signal wires. The draws of the release runs held none of the sensor's supply stacks. With ``--seed 57`` one
window takes the first of them (run ``drc57-1``, ``signoff run signoff/greenshank_pau_fast.toml --only drc --seed
57`` on the rebuilt release 2.2 base)::

    FAIL  drc          3 of 4 items passed, 564 s
            fail rule/M6.W.2: 1 of 'Max. vertical width of M6 : 640nm' at (117.58, 87.20) in greenshank_pau; stock blocks have none
            note: the deck ran on 124 of the die's 616 windows; --seed draws others

The grid stage lays a single-column stack from each of the sensor's two VDDA straps on M5 up to each of the four
1.0 um ``VDDA_TS`` straps on M8. Its M6 landing is 0.054 um wide and 0.920 um tall, across M6's direction, where the
kit allows 0.640 um. All eight landings break the rule, and no other M6 shape does (a one-off whole-die pass of the
deck's expression for the rule in KLayout, not kept).

The second fault is one that the deck misses. For M1 to M3 the design rule manual sets the spacing by the lengths of
the two facing edges: 18 nm between long edges, 25 nm from an edge of 36 nm or less to a longer one (rule S.2), 27 or
31 nm between two short ones (S.3 to S.5). The deck marks each gap under a value and then keeps only the markers that
touch no edge longer than 36 nm, so a short edge that faces a long one is never reported. The new
``scripts/check_tip_spacing.py`` measures these gaps on the GDS wherever the layout's own shapes take part, and leaves
gaps between the kit's cells alone. It found the M3 landing of the grid's stacks from the M2 rails to M4 ending 23 nm
from the side of a wire on the next M3 track::

    FAIL M3: 5943 short edges closer than the rule to another edge, among 12696 facing pairs within 31 nm with a short edge that touch the layout's own shapes
      M3.S.2 gap 23.0 nm < 25 nm from a 34 nm edge at (33.521, 136.350) um to a 2836 nm edge

The core's M5 straps stand every 2.688 um, which is not a whole number of 36 nm M3 tracks, so the stacks fall at three
places relative to the tracks. At one of them, one strap in three, the 198 nm landing's west end lies 32 nm past the
centre of a track. The router keeps only 18 nm from it, so a wire on that track ends 23 nm from the landing. M1 and M2
have no such gap.

The mends
---------

Both are trimmed in the final stage (``flow/final.tcl``) on the routed database, before the fill. A trial build with
the M6 landing trimmed in the grid stage instead (run ``grid-trim-1``) placed every cell differently, which would have
redone release 2.1's layout and ECO 2's stage on it.

- Each ``VDDA_TS`` landing on M6 keeps its lower 0.544 um, an odd number of 0.032 um widths as rule M6.W.3 asks. The
  two cuts from M5 inside it stay, the third cut on V5 and V6 goes, and the M7 landing with its three cuts to M8 is
  unchanged.
- Where a stack's landing ends less than 25 nm from the nearest wire that the router could lay beyond it, the landing
  and its fill now end with the M3 landing of the stack's next via, 7 nm further in, and the stack keeps five of its
  six cuts from M2. That holds 15,309 of the 47,190 stacks, all at their west end. The stage stops if a trimmed end
  still falls short.

The final DEF differs from the unmended one only in the special wiring of ``VDD``, ``VSS`` and ``VDDA_TS`` and in the
new via. ECO 2's stage, run on the mended base, keeps every cell and place and its figures (setup +13.6 ps and hold
+8.5 ps on the stage's extraction, no router marker), and the router laid 8 of the touched nets differently
(``_019850_``, ``_047708_``, ``_051729_``, ``eco2_tap_3``, ``eco2_tap_6``, ``eco2_tap_7``, ``net20770``, ``net6537``).
The abstract is unchanged. The timing views changed in the fourth digit, and are committed again in ``handoff/`` and
``handoff/eco2/``.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 2.2 as rebuilt
     - Mended
   * - M6 shapes over 0.640 um across M6
     - 8, in both layouts
     - 0
   * - Short edges under the rule on M1 to M3 (``make tip-spacing``)
     - 5,943 in the base, 5,941 in ECO 2's layout
     - 0, 0
   * - ``drc`` with ``--seed 57``, greenshank_pau_fast
     - FAIL, rule M6.W.2 (``drc57-1``)
     - PASS (``drc57-2``)
   * - Cuts in each ``VDDA_TS`` stack on V5, V6, V7
     - 3, 3, 3
     - 2, 2, 3
   * - Cuts on V2 in the trimmed stacks
     - 6
     - 5

Own checks on the mended layouts
--------------------------------

On the working build of 8d6bfeb, by hand, as ``make signoff`` runs them: ``make check``, ``spare-check``,
``layout-check``, ``abstract-check``, ``pin-check``, ``timing-abstract-check`` and ``timing-abstract-check-bad`` on
the base layout pass, and each bad input fails. On ECO 2's layout ``make eco2-check``, ``eco2-paths`` (worst new path
+26.6 ps setup at SS and +11.1 ps hold at FF), ``eco2-scan`` (16 of 16 chains) and ``eco2-masks`` (the same 21 layers
differ from the base GDS) pass, and so do ``abstract-check``, ``pin-check`` (2,394 of 2,394 pins equal to release
1.1's) and ``timing-abstract-check`` on its views (at most 0.9 ps by group and 4.4 ps by port; the base's views 0.9
and 4.5 ps). ``make sensor-timing`` on ECO 2's layout with the extraction of run ``mends-eco2fast-1`` gives the worst
hold +17.1 ps at FF (``code``) and +37.1 ps at SS (``done``), and setup over 38 ns. The netlists are unchanged, so
the equivalence proofs and the scan shift of the base were not run again.

Sign-off
--------

Run ``mends-eco2fast-1`` is ``signoff run signoff/greenshank_pau_eco2_fast.toml --seed 57`` on the mended ECO 2
layout (87 minutes), so that its DRC windows hold the first landing. The seed also draws the mutants, so the mutant
figures are another draw's than ``release-7``'s::

    PASS  frozen       11 of 11 items passed, 379 s
    PASS  slack        36 of 36 items passed, 608 s
    PASS  lvs          7 of 7 items passed, 617 s
    PASS  drc          3 of 3 items passed, 1543 s
    PASS  mutants      2 of 2 items passed, 1639 s
    PASS  ir           3 of 3 items passed, 1822 s
    PASS  routing      6 of 6 items passed, 2224 s
    PASS  clocks       22 of 22 items passed, 3271 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1587 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS greenshank_pau_eco2_fast: 32 passed; not applicable: antenna, levels

The other 21 checks passed as well and their lines are left out. Setup is +20.9 ps at SS and hold +8.3 ps at FF, where
``release-7`` had +18.7 and +8.3 ps. The static drop is 1.49% at worst and 0.42% on ``VDDA_TS`` (``scripts/check_ir.py``),
up from 0.36% with one cut fewer in each ``VDDA_TS`` stack on V5 and V6; power is 593 mW, the mean ``clk_core``
insertion 318.4 ps at SS and 211.4 ps at FF, and the goals count 104 cells added, 10 removed and 261 nets rerouted, as
in ``release-7``. These rest on the specification's SRAM and sensor figures and the typical-only SRAM Liberty, so
they are estimates. The mutant run caught 86.7% of all mutants and 70% of the control ones, at the limits of 85% and
70%, against 93.3% and 90% in ``release-7``'s draw. Its survivors are listed in the README.

Run ``mends-fast-1`` is ``signoff run signoff/greenshank_pau_fast.toml --seed 57`` on the mended base layout (97
minutes, beside CI's dry run ``ci-dry-2``). It ended in SIGNOFF PASS with 31 checks passed (frozen, antenna and levels
not applicable), the record and the DRC windows of ``drc57-2`` included. Setup is +20.7 ps at SS and hold +8.3 ps at
FF, as in ``release-7``; the drop is 1.42% on VDD, 1.49% on VSS and 0.42% on ``VDDA_TS``, and power 593 mW (estimates).

Run ``mends-eco2-1`` is ``signoff run signoff/greenshank_pau_eco2.toml --seed 57`` on the mended ECO 2 layout at
709 ps (124 minutes, part of it beside the DRC runs of ``drc-seeds-1``)::

    SIGNOFF PASS greenshank_pau_eco2: 32 passed; not applicable: antenna, levels

Setup is +63.9 ps at SS and hold +8.3 ps at FF, where ``release-7`` had +61.7 and +8.3 ps; the drop is
1.36% on VDD, 1.43% on VSS and 0.42% on ``VDDA_TS``, and power 568 mW (estimates). Its mutant draw is the same as
``mends-eco2fast-1``'s: 86.7% and 70% of the control mutants caught.

Runs ``drc-seeds-1`` ran sign-off's ``drc`` alone on the mended base with seeds 11 and 23, two more draws of 124
windows, and both passed. Runs with seeds 31 and 47 were stopped unfinished to leave the cores to ``mends-eco2-1``.

Not run
-------

The runs above did not include ``greenshank_pau`` (the base layout at 709 ps). The release run on the mended tree,
``release-8``, passed it and is described in the run record *Release runs*; it was stopped before the
ECO 2 configurations ended, so the mended layout is not signed off and is not a release. The protocol models and the
equivalence proofs of the base were not run again, since the mends change no netlist.

