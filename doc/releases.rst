Release history
===============

Each release is one commit, built from it with ``git checkout COMMIT`` and ``make signoff`` in an empty build folder.
The run records named here are in ``runs/``, and the whole sign-off summaries of the release runs are in the run record
*Release runs*.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Content
     - Release runs
   * - 2.2 (current)
     - 125f55a
     - release 2.1 with ECO 2: ``TS_CODE`` bit 19 and the mends of the two register-port faults
     - ``release-7``
   * - 2.1 (superseded)
     - 919d519
     - release 2.0 with 56 spare cell groups in its base layers; has the two register-port faults below
     - ``release-6``
   * - 2.0
     - b76311c
     - one layout at 666 ps, signed off at 709 ps and at the 1.5 GHz grade; has the same two register-port faults
     - ``release-4``, ``release-5``
   * - 1.1
     - b5fd733
     - release 1.0 with ECO 1, the threshold alarm (``TS_THRESHOLD``, ``TS_CODE`` bit 18)
     - ``release-2``
   * - 1.0
     - 573554f
     - the specification at six lanes
     - ``release-1``

Release 2.2
-----------

Release 2.2 is commit 125f55a: release 2.1's layout with ECO 2 (``eco/eco2/``, run records *ECO 2: the sensor's
alarm in TS_CODE* and *ECO 2: the register table access mends*). ``TS_CODE`` bit 19 reads the sensor's own alarm, a
register access to a lane's ``PERMISSION`` or ``DECODER`` table waits one ``clk_core`` cycle at most behind the lane's
header reads, and a ``DECODER`` write that a register-port reset abandons reaches every lane's copy. Its layout is
``mends-13`` (``make eco2``), and its configurations are ``signoff/greenshank_pau_eco2.toml`` (709 ps) and
``signoff/greenshank_pau_eco2_fast.toml`` (666 ps), recorded in runs ``eco2-record-2`` and ``eco2fast-4``. Run
``release-7`` is ``make signoff SIGNOFF_FLAGS=--release`` on that commit in a fresh clone beside the lock folder with
an empty build folder: it rebuilt release 2.1 and ECO 2 on it and gave SIGNOFF PASS for all four configurations, with
every own check passing. The summaries are in the run record *Release runs*. Release 2.2 builds from its own commit:
``git checkout 125f55a`` and ``make signoff``; its hand-off views are in ``build/eco2/handoff/``.

Release 2.2's GDS breaks two rules of the kit in its supply grid, which sign-off did not show (run record *Supply grid
mends*). Each of the eight M6 landings of the ``VDDA_TS`` stacks is 0.920 um tall across M6, where rule M6.W.2 allows
0.640 um; sign-off's DRC windows held none of them. On one core M5 strap in three, the M3 landing of the stacks from
the M2 rails ends 23 nm from the side of a wire on the next track, where rule M3.S.2 asks 25 nm for a short edge; the
kit's deck drops such markers, and ``make tip-spacing`` counts 5,941 of them in the release's ECO 2 layout. Every
earlier release has the same grid script, so the same landings, and the same stacks in release 2.1's layout. From
commit 8d6bfeb the final stage trims both. Run ``release-8``, ``make signoff SIGNOFF_FLAGS=--release`` on the mended
tree at 06bd446, gave SIGNOFF PASS for ``greenshank_pau`` and ``greenshank_pau_fast`` with every own check passing,
and was stopped during the sign-off run of ``greenshank_pau_eco2``, before ``greenshank_pau_eco2_fast`` started (run record
*Release runs*). The mended
layout is therefore not a release yet, and release 2.2 stays the current one with the faults above.

Release 2.1
-----------

Release 2.1 is superseded by release 2.2. It is commit 919d519: release 2.0 with 56 groups of spare cells in its base layers (run record *Release
2.1: spare cells*). Its run ``release-6`` is ``make signoff SIGNOFF_FLAGS=--release`` from an empty build, which gave
SIGNOFF PASS for both configurations. Release 2.1 builds from its own commit: ``git checkout 919d519`` and ``make
signoff``.

Release 2.1 has two faults of the register port:

- A register access to a lane's ``PERMISSION`` or ``DECODER`` table waits for a cycle in which the lane's header stage
  does not read that table. A lane that reads it in every cycle (failing requests offered at every edge, or line reads
  held behind ``mem_req_ready`` at 0) keeps the access waiting without bound, and the whole register port with it.
- A register-port reset during a ``DECODER`` high-word write can leave the entry written in some lanes' copies and not
  in others. Software cannot see the difference, and the sources of a lane with the old copy keep a segment that was
  revoked or moved.

Release 2.0 has the same RTL (frozen at c500424) and the same two faults. Releases 1.0 and 1.1 were not examined for
them.

Release 2.0
-----------

Release 2.0 is commit b76311c: the RTL frozen at c500424, built at 666 ps with the ECO stage of b8e37ea, and
recorded for both grades (runs ``record-709-b`` and ``record-666-b``). Its runs ``release-4`` and ``release-5`` are ``make
signoff SIGNOFF_FLAGS=--release`` from an empty build, which gave SIGNOFF PASS for both configurations in 132 and 159
minutes, the second with the lock compared. Run ``release-3`` was ``make signoff`` on the earlier ECO stage (5905ccf).
Later commits change only documents, run records and tests outside the design (the register port
unit testbench). The summaries are in the run record *Release runs*. Release 2.0 builds from its own commit:
``git checkout b76311c`` and ``make signoff``.

Release 2.0 is one layout, built with ``clk_core`` at 666 ps and signed off twice: ``signoff/greenshank_pau.toml`` at the
specification's 709 ps (1.41 GHz, 90 GB/s at one line per cycle) and ``signoff/greenshank_pau_fast.toml`` at 666 ps
(1.5 GHz, 96 GB/s) with the limits of the fast grade. Its figures were the README's targets table at commit 7866402.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1: ``TS_THRESHOLD`` at 0x0102, ``TS_CODE`` bit 18 and ``ts_alarm`` as the OR of the
sensor's alarm and the threshold alarm, specified in *Greenshank-PAU interface* and reviewed once (rows in
*Design review*). At that commit ``make eco1`` synthesizes the patched RTL with the block's script, copies
the 68 changed and new registers' cones into release 1.0's final layout, removes the 166 gates that then drive nothing,
places the 349 new cells with every other cell locked, stitches the 14 new flops into chain 15 and routes only the
touched nets (run record *ECO 1: the threshold alarm*). The pins, outline, placement, clock tree and supply layers are release
1.0's, and sign-off's ``frozen`` check holds them so. The ECO's sign-off was recorded in run ``eco1-record``; release 1.1
is commit b5fd733, whose run ``release-2`` gave SIGNOFF PASS for both configurations from an empty build. The
summaries are in the run record *Release runs*. Release 1.1 builds from its own commit: ``git checkout b5fd733``
and ``make signoff``, which rebuilds release 1.0 and runs the ECO on it. At head the ECO's patches, stage and
configuration are retired, since its change is in the RTL.

Release 1.0
-----------

Release 1.0 is commit 573554f. Its run is ``release-1``, ``make signoff SIGNOFF_FLAGS=--release`` in an empty build
folder, started at cf757b0, since when only documents, run records and the time budget of ``make equiv-mutant`` have
changed. It rebuilt every stage, ran the project's own checks and the hand-off views, and the sign-off command with the
release bars ended in ``SIGNOFF PASS greenshank_pau: 31 passed; not applicable: frozen, antenna, levels``, with all four
project faults caught and the figures within 2% of the recorded figures, which run ``signoff-6`` recorded. The summaries
of both runs are in the run record *Release runs*. Release 1.0 builds from its own commit: ``git checkout 573554f``
and ``make signoff``.
