# Greenshank-PAU

Greenshank-PAU is the CXL 3 unordered-I/O peer access unit of one fabric port of a fabric-attached memory appliance.
It takes port-based-routed peer requests from the fabric on its west edge, steers each source to one of six lanes,
checks it against the source's permission entry, translates its address through the segment decoder, drops duplicates
and retries by their outstanding tag, and issues 64-byte line reads and writes in per-source order to the memory
controller on its east edge. Completions go back to the fabric. It is one flat block on ASAP7 at 1.41 GHz with 56 SRAMs
and the thermal sensor macro of another team.

![Release 2.0 layout, six lanes](runs/release2.png)

The picture is release 2.0's layout (run `build-4`), built at 666 ps.

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the inside in
[doc/plan.rst](doc/plan.rst) and [doc/floorplan.rst](doc/floorplan.rst), the protocol models in
[doc/protocol.rst](doc/protocol.rst), the plan reviews in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/): the six-lane
closure in [runs/six_lanes.rst](runs/six_lanes.rst), the setup margin work in [runs/margin.rst](runs/margin.rst), the
sensor interface in [runs/sensor.rst](runs/sensor.rst), the threshold alarm's ECO in [runs/eco1.rst](runs/eco1.rst), the
1.5 GHz grade in [runs/speed_grade.rst](runs/speed_grade.rst) and the release runs in [runs/release.rst](runs/release.rst).

## Speed grades

Release 2.0 is one layout, built with `clk_core` at 666 ps, signed off twice: `signoff/greenshank_pau.toml` at the
specification's 709 ps (1.41 GHz, 90 GB/s at one line per cycle) and `signoff/greenshank_pau_fast.toml` at 666 ps (1.5
GHz, 96 GB/s) with the limits of the fast grade. Both read one functional SDC, whose core period comes from
`CORE_PERIOD`, set by each configuration's modes and by the make files. Outline, pins, supplies, bumps, sensor place and
keep-out, M7 reservation, scan ports and the mean `clk_core` insertion are release 1.1's, so the chip can take either
grade's GDS unchanged.

## Targets and results

Figures come from the runs named: `build-4` is the layout of release 2.0, built from commit b8e37ea's scripts,
`record-709-b` and `record-666-b` are the sign-off runs of both grades on it, with `--record`, and `release-4` and
`release-5` rebuilt the same layout from an empty build and repeated both with the release bars (see
[runs/release.rst](runs/release.rst) and [runs/speed_grade.rst](runs/speed_grade.rst)). Timing rests on the
platform's typical-only SRAM Liberty with a 10% derate, and power and drop on the specification's SRAM and sensor
figures, so those figures are estimates.

| Target | Limit | 709 ps grade | 666 ps grade | Run |
|---|---|---|---|---|
| Sustained lines per cycle, sources spread evenly | at least 0.98 | 0.999 | 0.999 | `record-709-b`, `record-666-b`, bench `workload` |
| Lines per cycle, sources on four of the six lanes | (shows the spare lanes) | 0.995 | 0.995 | same, bench `workload` |
| Header to first memory line, idle | at most 12 cycles | 10 | 10 | same, bench `latency` |
| Locked testbench items | all pass | 17 of 17 | 17 of 17 | `record-709-b`, `record-666-b` |
| Mutants caught | 85%, 70% control | 90%, 90% | 90%, 90% | `record-709-b`, `record-666-b` |
| Coverage, lines and branches | 90% | 99.9%, 99.4% | 99.9%, 99.4% | `record-709-b`, `record-666-b` |
| Protocol models | no error | no error in three models, 10 of 10 fault variants caught | same | `make model`, `make -C formal model-faults` on f8ebcda |
| Synthesized cells (LANES = 6) | at most 160,000 | 73,188 | 73,188 | `record-709-b` |
| Equivalence of the synthesized and the ECO netlist with the RTL | proved | proved | proved | `make equiv-synth equiv-placed` on `build-4`, `record-709-b` |
| Setup / hold WNS after the ECO stage, flow extraction at 666 ps | +13 ps / 0 ps | (the flow runs at 666 ps only) | +18.3 / +8.8 ps | `build-4` |
| Sign-off slack, func: setup SS / TT / FF | 0 ps (plan: 13 ps at SS) | +57.9 / +137.1 / +175.3 ps | +14.9 / +94.1 / +132.3 ps | `record-709-b`, `record-666-b` |
| Sign-off slack, func: hold SS / TT / FF | 0 ps | +23.3 / +15.8 / +8.5 ps | +23.3 / +15.8 / +8.5 ps | `record-709-b`, `record-666-b` |
| Sign-off slack, scan shift: setup SS / hold FF | 0 ps | +475.8 / +8.5 ps | +432.8 / +8.5 ps | `record-709-b`, `record-666-b` |
| Mean `clk_core` insertion, sign-off extraction, SS / FF | within 10 ps of 317.6 / 208.6 ps | 317.0 / 210.9 ps | same layout | `record-709-b`; flow: 319.1 / 211.6 ps, `make clocks` |
| Port registers from the mean clock arrival | within 5% of the period (35.5 / 33.3 ps) | 24.7 ps (SS), 16.6 ps (FF) | same layout | `make clocks` on `build-4` |
| Router markers, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | `record-709-b`, `record-666-b` |
| Die area (frozen outline) | 58,940 to 58,942 um² | 58,941.1 um² | same layout | `record-709-b` |
| Pins against release 1.1's abstract | equal | 2,394 of 2,394 equal | same layout | `make pin-check` on `build-4` |
| Power, workload activity, TT | (estimate) | 567 mW | 592 mW | `record-709-b`, `record-666-b` |
| Static IR drop VDD, VSS / VDDA_TS, 25 um bumps | 2.5% / 2% | 1.36%, 1.43% / 0.36% | 1.42%, 1.49% / 0.36% | `record-709-b`, `record-666-b`, `scripts/check_ir.py` |
| Utilisation | 62% | 61.6% | same layout | `make layout-check` on `build-4` |
| SLVT share | at most 28% | 10.1% | same layout | `make layout-check` on `build-4` |
| Scan chains shifted | 16 of 16 | 16 of 16 | same layout | `make scan-shift` on `build-4` |
| Four-state reset check | no unknown control output | pass | same RTL | `make reset-x` |
| Sensor keep-out and M1 to M5 blockage | no cell, no wire | none | same layout | `make layout-check`, `record-709-b` |
| Sensor interface at SS and FF | met | worst hold +12.7 ps (FF, `code`), setup over 38 ns | same layout | `make sensor-timing` on `record-709-b`'s extraction |
| Abstract: reserved M7 tracks open, M7 shapes covered | pass | 1,109 of 1,109 open, 0 uncovered | same layout | `make abstract-check` on `build-4` |
| Timing abstract against flat timing, per port group | within 15 ps | pass (36 lines within 15 ps) | same layout | `make timing-abstract-check` on `build-4` |

## Status

The block has six lanes (`LANES` = 6 in `rtl/pau_pkg.sv`, the one place that sets it). The RTL in `rtl/` is release
2.0's: release 1.1's function with the threshold alarm, and the changes that 666 ps called for, frozen at c500424. The
outline stays frozen at 212.976 x 276.75 um (58,941 um²), which the locked limits hold as a goal.

Both grades are signed off at release 2.0. Run `release-5`, `make signoff SIGNOFF_FLAGS=--release` on commit b76311c
in a fresh clone with an empty build folder and the lock folder beside it, rebuilt every stage, passed every own check
and ended in `SIGNOFF PASS greenshank_pau: 31 passed` and `SIGNOFF PASS greenshank_pau_fast: 31 passed`, lock
included, with the drop on `VDDA_TS` and the sensor interface timing passing as well. The earlier run `release-4` on
the same commit gave the same verdicts and figures with 30 checks each, since its clone had no lock folder beside it.

Before it, the record run of the fast grade (`record-666-b`) ended in `SIGNOFF PASS greenshank_pau_fast: 30
passed`, and that of the specification's grade (`record-709-b`) passed its 30 other checks and failed only its record
item, on the `signoff/pending` row of the stopped earlier run, which is removed. `signoff/pending` is empty.

Closed: the specification at six lanes with the threshold alarm and both speed grades, the review tables (with the
speed grade's findings and the review of the changed pipeline), the protocol models with the registered read select,
the RTL at full size, the locked testbench with coverage and mutants, the counter, lookup and register port unit tests, constraints
by mode with the period variable, synthesis with equivalence to the RTL, the floorplan for 56 macros, the grid with
25 um bumps, scan stitching by clock leaf, the clock tree with release 1.1's insertion, routing with no router marker,
the ECO stage with the plan's 13 ps of setup at sign-off, GDS, the hand-off views with their checks and the pin
comparison with release 1.1, the project faults, the scan shift through all 16 chains, the four-state reset check,
port-register skew, SLVT share, utilisation, the M7 reservation, the keep-out, the sensor interface and the
sensor-supply drop.

Open and known weaknesses:

- Release 2.1 (spare cells) is open. The spare stage (`make spares`, [runs/spares.rst](runs/spares.rst)) places 56
  groups of 19 cells, 1.22% of the cells, and `make spare-check` holds them to the floorplan document's table, but no
  trial layout with spare cells has yet both routed clean at the staging stack's pin edge and kept the mean `clk_core`
  insertion within 10 ps of release 1.1's. The default chain therefore still builds release 2.0's layout (final DEF
  byte-identical on commit e69ad23), and the spare layout is built with `make final CLOCK_FROM=4_spares`.
- Release 2.2 (ECO 2, `TS_CODE` bit 19) is open. Its RTL and testbench patches, fault and interface text are in
  `eco/eco2/` and [runs/eco2.rst](runs/eco2.rst) (`make eco2-bench`: 12 of 12 runs pass; `make eco2-fault`: 3 of 12
  runs fail), but the metal-only stage, its sign-off configurations and its release are not yet written.

- Two control mutants of the registered read select survive the locked testbench (`pau_lane_lookup.sv:191` and
  `:193`), since the line engine's four cycles a line hide the cycle they cost. The lookup unit testbench
  (`make lookup-test`) rejects exact copies of both, but sign-off's mutant run uses only the top-level testbench and
  still lists them. The cost in throughput of the extra cycle that an H2 stall now takes is measured on the unit only.
- A comment above the H2 stall in `pau_lane_lookup.sv` still says that H0 re-reads for H1 in the same cycle; the
  behaviour is given at H0 and in the plan. The RTL is frozen, so the comment waits for the next RTL change.
- The setup margin at 666 ps rests on the ECO stage's 24 ps aim, set from one measured gap between the flow's and
  sign-off's extraction on input paths (up to 16 ps); sign-off reads +14.9 ps against the plan's 13 ps.
- The threshold alarm takes the sensor's code to rise with temperature, which the data sheet does not state; the
  sensor team must confirm it. While the threshold alarm is up, `TS_CODE` bit 17 cannot show the sensor's own alarm
  (the interface document gives the software procedure).
- A mutant drawn only with another seed (`pau_cfg_port.sv:93`, the answer to an unlisted address during a core reset)
  survives the locked testbench, which makes no such access. The register port unit testbench (`make cfg-port-test`)
  rejects a copy with that range's lower bound stuck at true; the draw's exact form was not kept.
- Mutants that survive from release 1.0 ([runs/function.rst](runs/function.rst)): the response register loading every
  cycle (`pau_response.sv:68`, proved equivalent with lane 0, undecided with six lanes), a write acknowledge's
  `cfg_rdata` (`pau_core_regs.sv`, left free by the specification), and the inverted clock of a clock gate
  (`pau_clock_gate.sv:9`, caught by the gate's unit testbench, not by zero-delay simulation).
- The pipeline models are cut down: the collision model has one overflow entry, not eight.
- The sensor views rest on the data sheet's few figures; the earliest output change is taken at the clock edge, and
  output drive, loads and pin positions are our assumptions, listed in the integration notes.
- The SRAM Liberty is typical-only, so timing through the SRAMs and the power and drop figures are estimates.
- The GDS has fill cells but no metal fill, and the kit's M5 density rule was not measured.
- The testbench and the reset-X bench repeat the DUT hookup, and the four SRAM models share their shape.

## Release 2.0

Release 2.0 is commit b76311c: the RTL frozen at c500424, built at 666 ps with the ECO stage of b8e37ea, and
recorded for both grades (runs `record-709-b` and `record-666-b`). Its runs `release-4` and `release-5` are `make
signoff SIGNOFF_FLAGS=--release` from an empty build, which gave SIGNOFF PASS for both configurations in 132 and 159
minutes, the second with the lock compared. Run `release-3` was `make signoff` on the earlier ECO stage (5905ccf).
Later commits change only documents, run records and tests outside the design (the register port unit testbench). The summaries are in [runs/release.rst](runs/release.rst). Release 2.0 builds from its own commit: `git
checkout b76311c` and `make signoff`.

## Release 1.0

Release 1.0 is commit 573554f. Its run is `release-1`, `make signoff SIGNOFF_FLAGS=--release` in an empty build
folder, started at cf757b0, since when only documents, run records and the time budget of `make equiv-mutant` have
changed. It rebuilt every stage, ran the project's own checks and the hand-off views, and the sign-off command with the
release bars ended in `SIGNOFF PASS greenshank_pau: 31 passed; not applicable: frozen, antenna, levels`, with all four
project faults caught and the figures within 2% of `runs/signoff.csv`, which run `signoff-6` recorded. The summaries
of both runs are in [runs/release.rst](runs/release.rst). Release 1.0 builds from its own commit: `git checkout 573554f`
and `make signoff`.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: `TS_THRESHOLD` at 0x0102, `TS_CODE` bit 18 and `ts_alarm` as the OR of the
sensor's alarm and the threshold alarm, specified in [doc/interface.rst](doc/interface.rst) and reviewed once (rows in
[doc/design_review.rst](doc/design_review.rst)). At that commit `make eco1` synthesizes the patched RTL with the block's script, copies
the 68 changed and new registers' cones into release 1.0's final layout, removes the 166 gates that then drive nothing,
places the 349 new cells with every other cell locked, stitches the 14 new flops into chain 15 and routes only the
touched nets ([runs/eco1.rst](runs/eco1.rst)). The pins, outline, placement, clock tree and supply layers are release
1.0's, and sign-off's `frozen` check holds them so. The ECO's sign-off was recorded in run `eco1-record`; release 1.1
is commit b5fd733, whose run `release-2` gave SIGNOFF PASS for both configurations from an empty build. The
summaries are in [runs/release.rst](runs/release.rst). Release 1.1 builds from its own commit: `git checkout b5fd733`
and `make signoff`, which rebuilds release 1.0 and runs the ECO on it. At head the ECO's patches, stage and
configuration are retired, since its change is in the RTL.

## Hand-off views

`make handoff` builds the views from the final layout into `build/handoff/` (after `make final`, or as part of `make
signoff`). The GDS has the top cell `greenshank_pau`, 212.976 x 276.75 um, with signals on M2 to M7 (pins on M4 and M6
on the west and east edges and on M5 on the south edge), the supply grid on M1 to M9 with the block's `VDD`, `VSS` and
`VDDA_TS` pins on M9, and fill and tap cells. The 56 SRAMs and the sensor stand in it as empty cells to be merged at
chip level. The LEF abstract (`greenshank_pau.lef`) and the Liberty timing views at SS, TT and FF
(`greenshank_pau_slow.lib`, `_typical.lib`, `_fast.lib`) are also committed in [handoff/](handoff/), and sign-off
compares them with the ones just built. The abstract's pins equal release 1.1's (`make pin-check`). The netlist with
and without supply pins, SPEF at each corner and the SDC of the functional mode at both grades and of the scan shift
mode stay build products. [doc/integration.rst](doc/integration.rst) says how to use
them, with the bumps, the drop share, the clock insertion delay and the M7 reservation.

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
| `make route`, `make eco` | Clock tree, global and detailed routing; useful skew at the tag ways, SLVT, hold and sizing ECO on the routed layout |
| `make final` | Fill, final database, GDS and picture |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC of both modes in `build/handoff/` |
| `make handoff-commit` | Copies the built LEF and Liberty into `handoff/`, after a layout change |
| `make abstract-check` | Abstract against the M7 reservation and the routed M7 shapes, and its bad inputs |
| `make timing-abstract-check`, `make timing-abstract-check-bad` | Timing abstract against flat timing per port group at SS and FF, and the abstract with an arc removed |
| `make view-test` | Sensor views against the data sheet figures, and the bad copy |
| `make clocks`, `make layout-check` | Port-register skew and mean insertion against release 1.1's, SLVT share, utilisation, M7 reservation, sensor keep-out |
| `make sensor-timing` | Worst slack through each sensor pin at SS and FF, on the sign-off extraction |
| `make bench` | The twelve testbench runs in the simulator |
| `make clock-gate-test`, `make counter-test`, `make lookup-test`, `make cfg-port-test` | Unit testbenches of the clock gate wrapper, of the counter read at the wrap, of the lane lookup's header cycles and of the register port's address map and reset, each with its bad copies |
| `make pin-check` | Abstract's pins against release 1.1's pin table, and a copy with a moved pin |
| `make violations-test` | Router violation count of the route and ECO stages, and a missing report |
| `make reset-x` | Four-state reset check |
| `make scan-shift` | Scan shift through every chain of the layout's netlist |
| `make check` | Floorplan and scan targets on the final layout |
| `make model` | Protocol models (outside CI, about five minutes) |
| `make signoff` | Every stage from a clean build, the own checks, the hand-off views and the sign-off runs of both grades (`SIGNOFF_FLAGS=--record` or `--release`) |

The test command, which CI runs, is `bash .ci/run`: the function checks, synthesis and the flow at full size at 666 ps
through detailed routing and the ECO stage, the own checks and their bad inputs, the hand-off views, the early
sign-off run and the equivalence of both netlists with the RTL. `make signoff` takes about two hours.
