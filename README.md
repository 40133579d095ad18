# Greenshank-PAU

Greenshank-PAU is the CXL 3 unordered-I/O peer access unit of one fabric port of a fabric-attached memory appliance.
It takes port-based-routed peer requests from the fabric on its west edge, steers each source to one of six lanes,
checks it against the source's permission entry, translates its address through the segment decoder, drops duplicates
and retries by their outstanding tag, and issues 64-byte line reads and writes in per-source order to the memory
controller on its east edge. Completions go back to the fabric. It is one flat block on ASAP7 with 56 SRAMs, the
thermal sensor macro of another team and 56 groups of spare cells, in two speed grades on one layout: `clk_core` at
709 ps (1.41 GHz, 90 GB/s at one line per cycle) and at 666 ps (1.5 GHz, 96 GB/s). The current release is 2.2,
release 2.1's layout with ECO 2, configured in `signoff/greenshank_pau_eco2.toml` at 709 ps and
`signoff/greenshank_pau_eco2_fast.toml` at 666 ps. Its GDS breaks two of the kit's rules in the supply grid. The
final stage of the current tree trims those shapes. The mended layout has passed the sign-off runs named below, but
its release run was stopped before its last configuration ended, so it is not signed off and is not a release.

![Release 2.2 layout, six lanes](runs/release22.png)

The picture is release 2.2's layout (`make eco2`, layout `mends-13`, rebuilt in run `release-7` with an equal DEF),
drawn by `flow/picture.tcl` from ECO 2's final DEF and scaled to 560 pixels wide with ImageMagick.

The ports and registers are specified in [Greenshank-PAU interface](doc/interface.rst), the inside in
[Greenshank-PAU design plan](doc/plan.rst) and [Greenshank-PAU floorplan](doc/floorplan.rst), the protocol models in
[Replay and ordering models](doc/protocol.rst), the plan reviews in [Design review](doc/design_review.rst) and the
integration notes in [Greenshank-PAU integration notes](doc/integration.rst). The releases, each with its commit and
what it lacks, are in the [Release history](doc/releases.rst), and the run records in [runs/](runs/).

## Release 2.2 targets

Release 2.2 is release 2.1 with ECO 2, whose RTL and testbench patches, faults and stage are in `eco/eco2/`.
`TS_CODE` bit 19 reads the sensor's own alarm; a register access to a lane's `PERMISSION` or `DECODER` table waits
one `clk_core` cycle at most behind the lane's header reads; and a `DECODER` write that a register-port reset
abandons reaches every lane's copy. The layout is release 2.1's with the patch's 95 gates and taps as new cells in
the room of fill cells, its 9 registers on spare flops, 6 spare buffers for hold and one hold buffer of the base
removed. Outline, pins, the other cells' places, the clock tree and the layers V7 to M9 are release 2.1's, as
sign-off's `frozen` check holds them; 21 GDS layers differ from release 2.1's, base layers among them (listed in the
integration notes).

The figures are those of the current tree, release 2.2 with the supply grid mends of commit 8d6bfeb (run record
[Supply grid mends](runs/supply_mends.rst)). The two grade columns come from the sign-off runs `mends-eco2-1`
(`greenshank_pau_eco2`, 709 ps) and `mends-eco2fast-1` (`greenshank_pau_eco2_fast`, 666 ps), each `signoff run` with
`--seed 57` on the working build of the mended layout, whose final DEFs equal those that CI's dry run `ci-dry-2`
built from a fresh clone. "`supply-mends-1`" marks an own check run by hand on that build. The seed draws the DRC
windows, so that one holds a `VDDA_TS` landing, and also the mutants, which are another draw than `release-7`'s. Rows
that name `release-7` come from `make signoff SIGNOFF_FLAGS=--release` at commit 125f55a, whose RTL, netlists and
testbench the mends leave as they were. Run `release-8`, `make signoff SIGNOFF_FLAGS=--release` at commit 06bd446,
rebuilt both mended layouts with final DEFs equal to those above and passed every own check on them (see Status).
Timing rests on the platform's typical-only SRAM Liberty with a 10% derate,
and power and drop on the specification's SRAM and sensor figures, so those figures are estimates.

| Target | Limit | 709 ps grade | 666 ps grade | Run |
|---|---|---|---|---|
| Sustained lines per cycle, sources spread evenly | at least 0.98 | 0.999 | 0.999 | sign-off `bench`, run `workload` |
| Lines per cycle, sources on four of the six lanes | (shows the spare lanes) | 0.995 | 0.995 | sign-off `bench`, run `workload` |
| Header to first memory line, idle | at most 12 cycles | 10 | 10 | sign-off `bench`, run `latency` |
| Table access beside a lane that reads its tables in every cycle | acknowledged as on an idle lane | within the bench's 12 `clk_cfg` cycles | same RTL | `make eco2-bench`, run `registers` (`ci-dry-2`) |
| Locked testbench items, on the patched RTL | all pass | 17 of 17 | 17 of 17 | sign-off `bench` |
| ECO 2's testbench runs; its faults | all pass; each caught | 12 of 12; 3 of 3 caught | same RTL | `make eco2-bench`, `make eco2-faults` (`release-7`; `ci-dry-2` passed both) |
| Mutants caught, seed 57's draw | 85%, 70% control | 86.7%, 70% | 86.7%, 70% | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.9%, 99.4% | 99.9%, 99.4% | sign-off `coverage` |
| Protocol models | no error | no error in three models, 10 of 10 fault variants caught | same | `make model`, `make -C formal model-faults` on f8ebcda; not run on ECO 2's RTL |
| Synthesized cells (LANES = 6), patched RTL | at most 160,000 | 73,065 | 73,065 | sign-off `size` |
| Equivalence: ECO netlist with the patched RTL, layout with the ECO netlist | proved | proved; bad copies rejected | same layout | `make eco2-equiv`, `eco2-cone-equiv` and their bad copies (`ci-dry-2`); sign-off `equiv` |
| ECO 2's changes, sign-off's count | (the ECO configurations' goals) | 104 cells added, 10 removed, 0 resized, 0 moved; 261 nets rerouted | same layout | sign-off `goals` |
| Spare cells: groups, cells, reach; used by ECO 2 | about 1%, within about 30 um | 56 groups, 1,064 cells (1.22%), every cell within 27.9 um; used 9 of 168 flops, 6 of 56 BUFx2, no gate | same layout | `make eco2-check` (`supply-mends-1`) |
| Setup / hold WNS after the ECO stages, flow extraction at 666 ps | +13 ps / 0 ps | (the flow runs at 666 ps only) | +13.6 / +8.5 ps; worst new path +26.6 ps | `make eco2`, `make eco2-paths` (`supply-mends-1`) |
| Sign-off slack, func: setup SS / TT / FF | 0 ps (plan: 13 ps at SS) | +63.9 / +138.1 / +173.5 ps | +20.9 / +95.1 / +130.5 ps | sign-off `slack` |
| Sign-off slack, func: hold SS / TT / FF | 0 ps | +24.8 / +14.5 / +8.3 ps | +24.8 / +14.5 / +8.3 ps | sign-off `slack` |
| Sign-off slack, scan shift: setup SS / hold FF | 0 ps | +473.1 / +8.3 ps | +430.1 / +8.3 ps | sign-off `slack` |
| Mean `clk_core` insertion, sign-off extraction, SS / FF | within 10 ps of release 1.1's 317.6 / 208.6 ps | 318.4 / 211.4 ps | same layout | sign-off `clocks` |
| Port registers from the mean clock arrival | within 5% of the period (35.5 / 33.3 ps) | 15.8 ps (SS) | 15.8 ps (SS) | sign-off `clocks` |
| Router markers, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Gaps at short edges on M1 to M3, which the kit's deck drops | none under the rule | 0 | same layout | `make tip-spacing` on both GDS (`supply-mends-1`, `ci-dry-2`) |
| Die area (frozen outline) | 58,940 to 58,942 um² | 58,941.1 um² | same layout | sign-off `frozen` |
| Pins against release 1.1's abstract | equal | 2,394 of 2,394 equal | same layout | `make pin-check` on the ECO layout's views (`supply-mends-1`) |
| Power, workload activity, TT | (estimate) | 568 mW | 593 mW | sign-off `power` |
| Static IR drop VDD, VSS / VDDA_TS, 25 um bumps | 2.5% / 2% | 1.36%, 1.43% / 0.42% | 1.42%, 1.49% / 0.42% | sign-off `ir`, `scripts/check_ir.py` |
| Utilisation | 62% | 62.0% | same layout | `make eco2-check` (`supply-mends-1`) |
| SLVT share | at most 28% | 14.6% | same layout | `make eco2-check` (`supply-mends-1`) |
| Scan chains shifted | 16 of 16 | 16 of 16 | same layout | `make eco2-scan` (`supply-mends-1`) |
| Four-state reset check, patched RTL | no unknown control output | pass | same RTL | `make eco2-reset-x` (`ci-dry-2`) |
| Sensor keep-out and M1 to M5 blockage | no cell, no wire | none | same layout | `make eco2-check` (`supply-mends-1`) |
| Sensor interface at SS and FF | met | worst hold +17.1 ps (FF, `code`), setup over 38 ns | same layout | `make sensor-timing` on the ECO layout with `mends-eco2fast-1`'s extraction |
| Abstract: reserved M7 tracks open, M7 shapes covered | pass | 1,109 of 1,109 open, 0 uncovered | same layout | `make abstract-check` on the ECO layout (`supply-mends-1`) |
| Timing abstract against flat timing, per port group | within 15 ps | pass: 0.9 ps at most by group, 4.4 ps by port | same layout | `make timing-abstract-check` on the ECO layout's views (`supply-mends-1`) |
| Layers that differ from release 2.1's GDS | (metal and vias only if spare cells alone had served) | 21 of them, base layers among them | same layout | `make eco2-masks` (`supply-mends-1`) |

## Status

The block has six lanes (`LANES` = 6 in `rtl/pau_pkg.sv`, the one place that sets it). The RTL in `rtl/` is release
2.0's, frozen at c500424; ECO 2 applies its patches to a copy. The outline stays frozen at 212.976 x 276.75 um
(58,941 um²), which the locked limits hold as a goal.

Release 2.2 is commit 125f55a, signed off in run `release-7`: `make signoff SIGNOFF_FLAGS=--release` on that commit in
a fresh clone with an empty build folder and the lock folder beside it rebuilt every stage of release 2.1 and of ECO 2,
passed every own check, and ended in SIGNOFF PASS for `greenshank_pau` and `greenshank_pau_fast` (release 2.1's
layout) and for `greenshank_pau_eco2` and `greenshank_pau_eco2_fast` (release 2.2's) ([Release runs](runs/release.rst)).
Release 2.1 (919d519) is superseded; it has two faults of the register port, given in the release history.

Release 2.2's GDS, and release 2.1's, break two of the kit's rules in the supply grid that those runs did not show.
The eight M6 landings of the `VDDA_TS` stacks are 0.920 um tall, where rule M6.W.2 allows 0.640 um, and sign-off's
DRC windows held none of them. On one core M5 strap in three, the M3 landing of the stacks from the M2 rails ends
23 nm from the side of a wire on the next track, where rule M3.S.2 asks 25 nm of a short edge; the kit's deck does not
report such gaps, and `make tip-spacing` counts 5,943 in the base layout and 5,941 in ECO 2's. From commit 8d6bfeb the
final stage trims both on the routed database and leaves every cell and signal wire of the base in place; ECO 2's
stage on the mended base keeps every cell and routes 8 of its touched nets differently ([Supply grid
mends](runs/supply_mends.rst)). On the mended layouts `make tip-spacing` finds no such gap, and sign-off runs with
`--seed 57`, whose DRC windows hold the first landing, ended in SIGNOFF PASS: `mends-eco2fast-1`
(`greenshank_pau_eco2_fast`), `mends-fast-1` (`greenshank_pau_fast`) and `mends-eco2-1` (`greenshank_pau_eco2`).
Run `release-8` is `make signoff SIGNOFF_FLAGS=--release` on the mended tree (commit 06bd446) in a fresh clone with
an empty build folder and the lock folder beside it ([Release runs](runs/release.rst)). It rebuilt both layouts with
the same final DEFs, passed every own check of both, and ended in SIGNOFF PASS for `greenshank_pau` and
`greenshank_pau_fast` (31 passed each). Its run of
`greenshank_pau_eco2` had passed every check up to `goals` and was in its `faults` check when the whole run was
stopped after 5 hours 45 minutes, and `greenshank_pau_eco2_fast` had not started. Each of its sign-off runs took about
90 minutes, against about 60 in `release-7`. So the mended tree is not signed off and is not yet a
release; `greenshank_pau_eco2_fast` on it has passed only `signoff run` with `--seed 57` (`mends-eco2fast-1`).

Closed: the specification at six lanes with the threshold alarm, `TS_CODE` bit 19 and both speed grades, the review
tables, the protocol models, the RTL at full size with ECO 2's patch, the locked testbench with coverage and mutants,
the counter, lookup and register port unit tests, constraints by mode with the period variable, synthesis with
equivalence to the RTL, the floorplan for 56 macros, the grid with 25 um bumps, scan stitching by clock leaf, the spare
cell stage, the clock tree with release 1.1's insertion, routing with no router marker, the ECO stage with the plan's
13 ps of setup at sign-off, ECO 2 on the routed layout with its proofs, GDS, the hand-off views with their checks and
the pin comparison with release 1.1, the project faults, the scan shift through all 16 chains, the four-state reset
check, port-register skew, SLVT share, utilisation, the M7 reservation, the keep-out, the sensor interface, the
sensor-supply drop and the grid's landings against the kit's width and short-edge rules.

Open and known weaknesses:

- ECO 2 changes base layers: its gates are new cells in the room of fill cells. Its form on spare gates alone,
  routed in a scratch session with every other net held (`make eco2 ECO2_CELLS=spare`, outside the build and CI),
  runs at 125f55a and misses setup by 517.3 ps at 666 ps on the stage's extraction (run `eco2-spare-1`). The
  metal-only stage of bit 19 alone runs at commit 73e10fe.
- Every register access to a lane's tables costs that lane one header cycle, as the interface document states.
- The held `DECODER` write has no fault of its own that a run catches: with the wait bounded, no port sequence cuts a
  write short, so its fault removes both mends. A core reset during a held write can still leave the copies
  different, which the interface document states.
- The mended layout's release run `release-8` was stopped before its ECO 2 sign-off runs ended; at its pace
  (about 90 minutes a sign-off run) `make signoff` takes about six and a half hours.
- Sign-off's mutant draw with `--seed 57` catches 26 of 30 mutants and 14 of 20 control mutants, at the limits of 85%
  and 70%. Its survivors have no better test yet: `h1_carry` stuck at 0 (`pau_lane_lookup.sv:263`), `sweep_write`
  stuck at 1 in the order table's write mask (`pau_lane_order.sv:43`), a bit of `sweep_set` stuck at 1
  (`pau_lane_sweep.sv:20`) and bit 14 of the reload of `interval_count` stuck at 0 (`pau_ts_ctrl.sv:102`). Among the
  control ones, the next value of `h1_full_stall` stuck at 0 and its `hit` term stuck at 1
  (`pau_lane_lookup.sv:193`), `header_read` and the table read stuck at 1 (`pau_lane_way.sv:52`, two mutants),
  `h2_limit_ok` stuck at 1 (`pau_lane_lookup.sv:319`) and an overflow entry's enable stuck at 1
  (`pau_lane_overflow.sv:100`) survive.
- Sign-off's setup at 666 ps on ECO 2's layout was +18.7 ps in `release-7` and is +20.9 ps on the mended layout, on a
  base input path (`fab_req_data[504]`) that ECO 2 does not touch by logic; the base layout has +20.7 ps. The cause of
  the difference was not traced (the router rewired neighbours of the new cells).
- The route at the staging SRAMs' pin edges depends on a global route setting (a strip beside each pin edge that keeps
  a tenth of the M5 tracks). Without it, layouts that differed by a few microns in their spare groups left 85 to 251
  router markers there.
- The worst clock slew (39.6 ps of 60 ps at TT) and the least pulse-width margin are at a spare flop hung on a leaf
  net far from its buffer (`spare_g36_flop_2`).
- Two control mutants of the registered read select survive the locked testbench (`pau_lane_lookup.sv:191` and
  `:193`), since the line engine's four cycles a line hide the cycle they cost. The lookup unit testbench
  (`make lookup-test`) rejects exact copies of both, but sign-off's mutant run uses only the top-level testbench and
  still lists them. The cost in throughput of the extra cycle that an H2 stall takes is measured on the unit only.
- A comment above the H2 stall in `pau_lane_lookup.sv` says that H0 re-reads for H1 in the same cycle; the behaviour
  is given at H0 and in the plan. The RTL is frozen, so the comment waits for the next RTL change.
- The ECO stages repair setup to 24 ps, a margin set from one measured gap of up to 16 ps between the flow's and
  sign-off's extraction on input paths. On release 2.1's layout the gap is at most 3.4 ps (`make extraction-gap`).
- The threshold alarm takes the sensor's code to rise with temperature, which the data sheet does not state; the
  sensor team must confirm it. While the threshold alarm is up, `TS_CODE` bit 17 cannot show the sensor's own alarm;
  bit 19 does.
- A mutant drawn only with another seed (`pau_cfg_port.sv:93`, the answer to an unlisted address during a core reset)
  survives the locked testbench, which makes no such access. The register port unit testbench (`make cfg-port-test`)
  rejects a copy with that range's lower bound stuck at true; the draw's exact form was not kept.
- Mutants that survive from release 1.0 (run record *Testbench, coverage and mutants*): the response register loading
  every cycle (`pau_response.sv:68`, proved equivalent with lane 0, undecided with six lanes), a write acknowledge's
  `cfg_rdata` (`pau_core_regs.sv`, left free by the specification), and the inverted clock of a clock gate
  (`pau_clock_gate.sv:9`, caught by the gate's unit testbench, not by zero-delay simulation).
- The pipeline models are cut down: the collision model has one overflow entry, not eight.
- The sensor views rest on the data sheet's few figures; the earliest output change is taken at the clock edge, and
  output drive, loads and pin positions are our assumptions, listed in the integration notes.
- The grid's M5 landings over the sensor's VSS straps are 0.984 um wide, the width of the sensor's pins in our
  abstract, where rule M5.W.2 allows 0.480 um. Sign-off counts M5.W.2 among the rules that the platform's grids break
  and does not judge it.
- The SRAM Liberty is typical-only, so timing through the SRAMs and the power and drop figures are estimates.
- The GDS has fill cells but no metal fill, and the kit's M5 density rule was not measured.
- The testbench and the reset-X bench repeat the DUT hookup, and the four SRAM models share their shape.

## Hand-off views

`make eco2-handoff` builds the views of ECO 2's layout into `build/eco2/handoff/` (after `make final` and `make
eco2`, or as part of `make signoff`); `make handoff` builds those of the base layout into `build/handoff/`. Both
layouts carry the supply grid mends. The GDS has the top cell `greenshank_pau`, 212.976 x 276.75 um, with signals on M2 to M7 (pins on M4
and M6 on the west and east edges and on M5 on the south edge), the supply grid on M1 to M9 with the block's `VDD`,
`VSS` and `VDDA_TS` pins on M9, and fill, tap and spare cells. The 56 SRAMs and the sensor stand in it as empty cells
to be merged at chip level. The LEF abstract (`greenshank_pau.lef`, the same for both layouts and for releases 2.1
and 2.2) and the base layout's Liberty timing views at SS, TT and FF (`greenshank_pau_slow.lib`, `_typical.lib`,
`_fast.lib`) are committed in [handoff/](handoff/), and ECO 2's Liberty views in [handoff/eco2/](handoff/eco2/);
sign-off compares them with the ones just built. The Liberty views of the mended layouts differ from releases 2.1's
and 2.2's in the fourth digit. The abstract's pins equal release 1.1's (`make pin-check`). The netlist with and without supply pins,
SPEF at each corner and the SDC of the functional mode at both grades and of the scan shift mode stay build products.
The integration notes say how to use them, with the bumps, the drop share, the clock insertion delay, the M7
reservation and the spare cells.

## Building

The project needs the installed sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off), the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)),
OpenROAD, KLayout, Verilator and Rumur (Debian package `rumur`, for `make model` only), and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner |
| `make equiv`, `make equiv-placed` | Synthesized and ECO netlists against the RTL |
| `make place` | Floorplan, grid, scan, placement |
| `make spares` | Spare cell groups after placement, found by query |
| `make route`, `make eco` | Clock tree, global and detailed routing; useful skew at the tag ways, SLVT, hold and sizing ECO on the routed layout |
| `make final` | Fill, final database, GDS and picture |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC of both modes in `build/handoff/` |
| `make handoff-commit` | Copies the built LEF and Liberty into `handoff/`, after a layout change |
| `make abstract-check` | Abstract against the M7 reservation and the routed M7 shapes, and its bad inputs |
| `make timing-abstract-check`, `make timing-abstract-check-bad` | Timing abstract against flat timing per port group at SS and FF, and the abstract with an arc removed |
| `make view-test` | Sensor views against the data sheet figures, and the bad copy |
| `make clocks`, `make layout-check` | Port-register skew and mean insertion against release 1.1's, SLVT share, utilisation, M7 reservation, sensor keep-out |
| `make tip-spacing` | Gaps at short edges on M1 to M3 of the final GDS (`TIP_GDS`, ECO 2's with `TIP_GDS=build/eco2/pnr/final.gds`) against the design rule manual, which the kit's deck drops, and a landing 23 nm from a wire |
| `make sensor-timing` | Worst slack through each sensor pin at SS and FF, on the sign-off extraction |
| `make bench` | The twelve testbench runs in the simulator |
| `make clock-gate-test`, `make counter-test`, `make lookup-test`, `make cfg-port-test` | Unit testbenches of the clock gate wrapper, of the counter read at the wrap, of the lane lookup's header cycles and of the register port's address map and reset, each with its bad copies |
| `make pin-check` | Abstract's pins against release 1.1's pin table, and a copy with a moved pin |
| `make violations-test` | Router violation count of the route and ECO stages, and a missing report |
| `make reset-x` | Four-state reset check |
| `make scan-shift` | Scan shift through every chain of the layout's netlist |
| `make check` | Floorplan and scan targets on the final layout |
| `make spare-check`, `make spare-power` | Spare cells against the floorplan document's table, and a copy with one removed; their power at TT |
| `make extraction-gap` | Setup slack endpoint by endpoint on the flow's and sign-off's extraction, after a sign-off run of the 666 ps grade |
| `make eco2-bench`, `make eco2-fault`, `make eco2-faults`, `make eco2-reset-x` | ECO 2's patched testbench on the patched RTL, on one fault (`ECO2_FAULT_PATCH`) or on each fault in turn, and the four-state reset check of the patched RTL |
| `make eco2`, `make eco2-handoff` | ECO 2 on the final layout (`ECO2_CELLS=placed`, the default, or `spare`), and its hand-off views in `build/eco2/handoff/` |
| `make eco2-cone-equiv`, `make eco2-equiv`, `make eco2-scan`, `make eco2-check`, `make eco2-paths` | ECO 2's cones and layout against the ECO netlist and the patched RTL, with their bad copies, scan shift, floorplan and spare checks, and setup and hold of every new path |
| `make eco2-masks` | Layers of ECO 2's GDS that differ from the final layout's, by a geometric XOR (about six minutes) |
| `make eco2-signoff` | ECO 2 from the final layout with all its checks and the sign-off runs of both ECO configurations |
| `make model` | Protocol models (outside CI, about five minutes) |
| `make signoff` | Every stage from a clean build, the own checks, the hand-off views and the sign-off runs of both grades (`SIGNOFF_FLAGS=--record` or `--release`), then `make eco2-signoff` |

The test command, which CI runs, is `bash .ci/run`: the function checks, synthesis and the flow at full size at 666 ps
through the spare cells, detailed routing and the ECO stage, the own checks and their bad inputs, the hand-off views, the early
sign-off run and the equivalence of both netlists with the RTL, then ECO 2 on that layout with its own checks (not its
sign-off runs or `make eco2-masks`): 35 steps in 52 minutes in a fresh clone beside a sign-off run (run `ci-dry-2`, at
commit 8c341f3), of which the short-edge checks of the two layouts took about four minutes each.
`make signoff` took 286 minutes in run `release-7`, nearly half of it ECO 2's; in run `release-8` each sign-off run
took about 90 minutes instead of about 60, which puts the whole target at about six and a half hours.
