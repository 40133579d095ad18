# Greenshank-PAU

Greenshank-PAU is the CXL 3 unordered-I/O peer access unit of one fabric port of a fabric-attached memory appliance.
It takes port-based-routed peer requests from the fabric on its west edge, steers each source to one of six lanes,
checks it against the source's permission entry, translates its address through the segment decoder, drops duplicates
and retries by their outstanding tag, and issues 64-byte line reads and writes in per-source order to the memory
controller on its east edge. Completions go back to the fabric. It is one flat block on ASAP7 at 1.41 GHz with 56 SRAMs
and the thermal sensor macro of another team.

![Release layout, six lanes](runs/release.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the inside in
[doc/plan.rst](doc/plan.rst) and [doc/floorplan.rst](doc/floorplan.rst), the protocol models in
[doc/protocol.rst](doc/protocol.rst), the plan reviews in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/): the six-lane
closure in [runs/six_lanes.rst](runs/six_lanes.rst), the setup margin work in [runs/margin.rst](runs/margin.rst), the
sensor interface in [runs/sensor.rst](runs/sensor.rst) and the release runs in [runs/release.rst](runs/release.rst).

## Targets and results

Figures come from the runs named. The release layout is that of run `margin-3` (scripts of fc97611), rebuilt from an
empty build by `make signoff` twice, with `--record` (run `signoff-6`) and with `--release` (run `release-1`), which
gave the same figures. Timing rests on the platform's typical-only SRAM
Liberty with a 10% derate, and power and drop on the specification's SRAM and sensor figures, so those figures are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained lines per cycle, sources spread evenly | at least 0.98 | 0.999 | `signoff-6`, bench `workload` |
| Lines per cycle, sources on four of the six lanes | (shows the spare lanes) | 0.995 | `signoff-6`, bench `workload` |
| Header to first memory line, idle | at most 12 cycles | 10 | `signoff-6`, bench `latency` |
| Testbench items | all pass | 17 of 17 | `signoff-6` |
| Mutants caught | 85%, 70% control | 27 of 30 (90%), 19 of 20 (95%) | `signoff-6` |
| Coverage, lines and branches | 90% | 99.9%, 99.4% | `signoff-6` |
| Protocol models | no error | no error in three models (messages, pipeline, collision), 7 of 7 fault variants caught | `make model`, `make -C formal model-faults`, 58d8d14 |
| Synthesized cells (LANES = 6) | at most 160,000 | 71,979 | `signoff-6` |
| Equivalence, synthesized and ECO netlists with the RTL | proved | proved | `make signoff` (`equiv-synth`, `equiv-placed`), `signoff-6` |
| Setup / hold WNS after the ECO, own extraction | 0 ps | +17.6 / +8.9 ps | `margin-3`, `signoff-6` |
| Sign-off slack, func at SS / TT / FF | 0 ps | setup +21.0 / +112.4 / +152.9 ps, hold +25.2 / +15.3 / +7.3 ps | `signoff-6` |
| Sign-off slack, scan shift | 0 ps | setup +477.5 ps (SS), hold +7.3 ps (FF) | `signoff-6` |
| Router markers, DRC, LVS | 0, pass, pass | 0, pass, pass | `signoff-6` |
| Die area (frozen outline) | 58,940 to 58,942 um² | 58,941.1 um² (212.976 x 276.75 um) | `signoff-6` |
| Port registers from the mean clock arrival | within 35 ps | 26.7 ps (SS), 24.3 ps (FF) | `make clocks`, `signoff-6` |
| Static IR drop VDD and VSS / VDDA_TS, 25 um bumps | 2.5% / 2% | 1.36%, 1.43% / 0.36% | `signoff-6` |
| Utilisation | 62% | 61.4% | `make layout-check`, `signoff-6` |
| SLVT share | at most 28% | 14.9% | `make layout-check`, `signoff-6` |
| Scan chains shifted | 16 of 16 | 16 of 16 | `make scan-shift`, `signoff-6` |
| Four-state reset check | no unknown control output | pass | `make reset-x`, `signoff-6` |
| Sensor keep-out and M1 to M5 blockage | no cell, no wire | none | `make layout-check`, `signoff-6` |
| Sensor interface at SS and FF | met | worst hold +13.0 ps (FF, `done`) | `make sensor-timing`, `signoff-6` |
| Sensor views against the data sheet | pass | pass | `make view-test` |
| Abstract: reserved M7 tracks open, M7 shapes covered | pass | 1,109 of 1,109 tracks open, 0 shapes uncovered | `make abstract-check`, `signoff-6` |
| Timing abstract against flat timing, per port group | within 15 ps | within 0.6 ps (group worst), 9.0 ps (single port) | `make timing-abstract-check`, `release-1` |

## Status

The block has six lanes (`LANES` = 6 in `rtl/pau_pkg.sv`, the one place that sets it). The RTL is frozen at 4e0e9b5
and unchanged since, and the outline with it at 212.976 x 276.75 um (58,941 um²). The locked limits hold that
rectangle's area as a goal. A change to the RTL needs a reason from a report, a review or a failing test.

The design is signed off: `make signoff SIGNOFF_FLAGS=--release` from an empty build ends in SIGNOFF PASS with
`signoff/pending` empty (run `release-1`).

Closed: the specification at six lanes, the review table with the freeze review's findings on the sensor views and
the abstract, the protocol models, the RTL at full size, the testbench with coverage and mutants, the constraints by
mode, synthesis with equivalence to the RTL, the floorplan for 56 macros, the grid with 25 um bumps, scan stitching by
clock leaf, the clock tree, routing with no router marker, the ECO stage with the setup margin above 14 ps in the flow
and at sign-off, GDS, the hand-off views with their checks, the project faults, the scan shift through all 16 chains,
the four-state reset check, port-register skew, SLVT share, utilisation, the M7 reservation, the keep-out, the sensor
interface and the sensor-supply drop.

Open and known weaknesses:

- Four mutants survive at six lanes ([runs/function.rst](runs/function.rst)). The response register loading every
  cycle (`pau_response.sv:68`) is proved equivalent by the equivalence checker with lane 0, but with six lanes it
  found no register relation, with a budget of 900 s and again of 2,700 s. A write acknowledge's `cfg_rdata`
  (`pau_core_regs.sv:249`) is left free by the specification. The inverted clock of a clock gate
  (`pau_clock_gate.sv:9`) is caught by the gate's unit testbench, which sign-off's mutant run does not use, and the
  top-level bench cannot see it in zero-delay simulation. The reset-timing branch of the register unit
  (`pau_core_regs.sv:195`) is now reached by the reset tests, and by reading the RTL the mutant changes no output,
  which no tool has proved.
- The pipeline models are cut down: the collision model has one overflow entry, not eight (the state space is given
  in doc/protocol.rst).
- The sensor views rest on the data sheet's few figures. The earliest output change is taken at the clock edge, and
  the output drive, loads and pin positions are our assumptions, listed in the integration notes for the sensor team
  to confirm. Hold at the sensor's capturing flops is 13 to 19 ps at FF.
- The SRAM Liberty is typical-only, so timing through the SRAMs and the power and drop figures are estimates.
- The GDS has fill cells but no metal fill, and the kit's M5 density rule was not measured.
- Small layout changes have moved the setup figure by up to about 9 ps between otherwise equal runs
  ([runs/margin.rst](runs/margin.rst)).
- The testbench and the reset-X bench repeat the DUT hookup, and the four SRAM models share their shape.

## Release 1.0

Release 1.0 is commit 573554f. Its run is `release-1`, `make signoff SIGNOFF_FLAGS=--release` in an empty build
folder, started at cf757b0, since when only documents, run records and the time budget of `make equiv-mutant` have
changed. It rebuilt every stage, ran the project's own checks and the hand-off views, and the sign-off command with the
release bars ended in `SIGNOFF PASS greenshank_pau: 31 passed; not applicable: frozen, antenna, levels`, with all four
project faults caught and the figures within 2% of `runs/signoff.csv`, which run `signoff-6` recorded. The summaries
of both runs are in [runs/release.rst](runs/release.rst). The commits after 573554f change only documents and run
records.

## Hand-off views

`make handoff` builds the views from the final layout into `build/handoff/` (after `make final`, or as part of `make
signoff`). The GDS has the top cell `greenshank_pau`, 212.976 x 276.75 um, with signals on M2 to M7 (pins on M4 and M6
on the west and east edges and on M5 on the south edge), the supply grid on M1 to M9 with the block's `VDD`, `VSS` and
`VDDA_TS` pins on M9, and fill and tap cells. The 56 SRAMs and the sensor stand in it as empty cells to be merged at
chip level. The LEF abstract (`greenshank_pau.lef`) and the Liberty timing views at SS, TT and FF
(`greenshank_pau_slow.lib`, `_typical.lib`, `_fast.lib`) are also committed in [handoff/](handoff/), and sign-off
compares them with the ones just built. The netlist with and without supply pins, SPEF at each corner and the SDC of
the functional and the scan shift mode stay build products. [doc/integration.rst](doc/integration.rst) says how to use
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
| `make clocks`, `make layout-check` | Port-register skew, SLVT share, utilisation, M7 reservation, sensor keep-out |
| `make sensor-timing` | Worst slack through each sensor pin at SS and FF, on the sign-off extraction |
| `make bench` | The twelve testbench runs in the simulator |
| `make clock-gate-test` | Unit testbench of the clock gate wrapper, and its bad copy |
| `make reset-x` | Four-state reset check |
| `make scan-shift` | Scan shift through every chain of the layout's netlist |
| `make check` | Floorplan and scan targets on the final layout |
| `make model` | Protocol models (outside CI, about five minutes) |
| `make signoff` | Every stage from a clean build, the own checks, the hand-off views and the full sign-off run (`SIGNOFF_FLAGS=--record` or `--release`) |

The test command, which CI runs, is `bash .ci/run`.
