# Greenshank-PAU

Greenshank-PAU is the CXL 3 unordered-I/O peer access unit of one fabric port of a fabric-attached memory appliance.
It takes port-based-routed peer requests from the fabric on its west edge, steers each source to one of six lanes,
checks it against the source's permission entry, translates its address through the segment decoder, drops duplicates
and retries by their outstanding tag, and issues 64-byte line reads and writes in per-source order to the memory
controller on its east edge. Completions go back to the fabric. It is one flat block on ASAP7 at 1.41 GHz with 56 SRAMs
and the thermal sensor macro of another team.

![Release layout, six lanes](runs/release.png)

The picture is release 1.0's layout. Release 1.1 adds a programmable over-temperature threshold by a functional ECO on
that layout, whose 349 new cells sit in the sensor corner ([runs/eco1.rst](runs/eco1.rst)); at this scale the two look
the same.

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the inside in
[doc/plan.rst](doc/plan.rst) and [doc/floorplan.rst](doc/floorplan.rst), the protocol models in
[doc/protocol.rst](doc/protocol.rst), the plan reviews in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/): the six-lane
closure in [runs/six_lanes.rst](runs/six_lanes.rst), the setup margin work in [runs/margin.rst](runs/margin.rst), the
sensor interface in [runs/sensor.rst](runs/sensor.rst) and the release runs in [runs/release.rst](runs/release.rst).

## Targets and results

The layout handed over is release 1.1: release 1.0's layout (run `margin-3`, rebuilt by `make signoff` in runs
`signoff-6` and `release-1`) with ECO 1, the programmable threshold alarm, made on it as a scripted stage. Figures come
from the runs named: `eco1-record` is the ECO's sign-off run with `--record` on release 1.0's build, `eco1-ir` its drop
analysis with the block's bumps, and `release-2` is `make signoff SIGNOFF_FLAGS=--release` from an empty build (see
[runs/release.rst](runs/release.rst)). Release 1.0's own figures are in the same record. Timing rests on the platform's
typical-only SRAM Liberty with a 10% derate, and power and drop on the specification's SRAM and sensor figures, so those
figures are estimates.

| Target | Limit | Measured, release 1.1 | Run |
|---|---|---|---|
| Sustained lines per cycle, sources spread evenly | at least 0.98 | 0.999 | `eco1-record`, bench `workload` |
| Lines per cycle, sources on four of the six lanes | (shows the spare lanes) | 0.995 | `eco1-record`, bench `workload` |
| Header to first memory line, idle | at most 12 cycles | 10 | `eco1-record`, bench `latency` |
| Testbench items (changed testbench) | all pass | 17 of 17 | `eco1-record` |
| Mutants caught | 85%, 70% control | 27 of 30 (90%), 20 of 20 (100%) | `eco1-record` |
| Coverage, lines and branches | 90% | 99.9%, 99.4% | `eco1-record` |
| Protocol models | no error | no error in three models (messages, pipeline, collision), 7 of 7 fault variants caught | `make model`, `make -C formal model-faults`, 58d8d14 |
| Synthesized cells of the changed RTL (LANES = 6) | at most 160,000 | 71,627 | `eco1-record` |
| Equivalence of the changed RTL with its synthesized netlist and with the ECO layout | proved | proved | `make eco1-equiv-synth eco1-equiv`, `eco1-record` |
| ECO: start cells moved / cells added / nets rerouted | 0 / at most 688 / at most 1,042 (twice the estimate of 344 and 521) | 0 / 349 / 868 (166 cells removed, none resized) | `eco1-record` |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree, M8, M9 and their vias | unchanged | unchanged (14 new clock sinks, 166 removed gates listed) | `eco1-record` |
| Setup / hold WNS after the ECO stage, own extraction | 0 ps | +17.6 / +8.2 ps (release 1.0: +17.6 / +8.9 ps) | `eco1-record` |
| Sign-off slack, func at SS / TT / FF | 0 ps | setup +21.0 / +113.3 / +153.1 ps, hold +21.2 / +12.8 / +7.3 ps | `eco1-record` |
| Sign-off slack, scan shift | 0 ps | setup +438.1 ps (SS), hold +7.3 ps (FF) | `eco1-record` |
| Router markers, DRC, LVS | 0, pass, pass | 0, pass, pass | `eco1-record` |
| Die area (frozen outline) | 58,940 to 58,942 um² | 58,941.1 um² (212.976 x 276.75 um) | `eco1-record` |
| Port registers from the mean clock arrival | within 35 ps | 26.6 ps (SS), 24.3 ps (FF) | `make eco1-checks`, `eco1-record` |
| Static IR drop VDD and VSS / VDDA_TS, 25 um bumps | 2.5% / 2% | 1.36%, 1.43% / 0.36% | `eco1-ir` |
| Utilisation | 62% | 61.5% | `make eco1-checks`, `eco1-record` |
| SLVT share | at most 28% | 14.8% | `make eco1-checks`, `eco1-record` |
| Scan chains shifted | 16 of 16 | 16 of 16 (chain 15 at 85 flops) | `make eco1-checks`, `eco1-record` |
| Four-state reset check on the changed RTL | no unknown control output | pass | `make eco1-checks`, `eco1-record` |
| Sensor keep-out and M1 to M5 blockage | no cell, no wire | none | `make eco1-checks`, `eco1-record` |
| Sensor interface at SS and FF | met | worst hold +8.4 ps (FF, `done`) | `make eco1-sensor-timing`, `eco1-record` |
| Sensor views against the data sheet | pass | pass | `make view-test` |
| Abstract: reserved M7 tracks open, M7 shapes covered | pass | 1,109 of 1,109 tracks open, 0 shapes uncovered | `make eco1-abstract`, `eco1-record` |
| Timing abstract against flat timing, per port group | within 15 ps | within 0.6 ps (group worst), 9 ps (single port) | `make eco1-abstract`, `eco1-record` |

## Status

The block has six lanes (`LANES` = 6 in `rtl/pau_pkg.sv`, the one place that sets it). The RTL in `rtl/` is release
1.0's, frozen at 4e0e9b5, and the outline with it at 212.976 x 276.75 um (58,941 um²). The locked limits hold that
rectangle's area as a goal. Release 1.1's change lives in `eco/eco1/` as patches that make applies to a copy in
`build/eco1/src/`, and as a stage on release 1.0's final layout; it has its own sign-off configuration,
`signoff/greenshank_pau_eco1.toml`, with the same limits.

Both releases are signed off: `make signoff SIGNOFF_FLAGS=--release` from an empty build rebuilds release 1.0, runs ECO
1 on it and ends in SIGNOFF PASS for both configurations with `signoff/pending` empty (run `release-2`).

Closed: the specification at six lanes, the review table with the freeze review's findings on the sensor views and
the abstract, the protocol models, the RTL at full size, the testbench with coverage and mutants, the constraints by
mode, synthesis with equivalence to the RTL, the floorplan for 56 macros, the grid with 25 um bumps, scan stitching by
clock leaf, the clock tree, routing with no router marker, the ECO stage with the setup margin above 14 ps in the flow
and at sign-off, GDS, the hand-off views with their checks, the project faults, the scan shift through all 16 chains,
the four-state reset check, port-register skew, SLVT share, utilisation, the M7 reservation, the keep-out, the sensor
interface and the sensor-supply drop; for release 1.1 the threshold alarm in the specification, its review, the RTL
and testbench patches, the ECO stage with its equivalence proof, its own checks, sign-off and hand-off views.

Open and known weaknesses:

- Release 1.0's testbench, run unchanged on release 1.1's RTL (`make eco1-bench-released`), passes eleven of its twelve
  runs; `registers` fails at its check that 0x0102 reads 0 as an unmapped address, which release 1.1 maps to
  `TS_THRESHOLD`. The run stays as a listed miss ([runs/eco1.rst](runs/eco1.rst)).
- The threshold alarm takes the sensor's code to rise with temperature, which the data sheet does not state; the
  sensor team must confirm it. While the threshold alarm is up, `TS_CODE` bit 17 cannot show the sensor's own alarm
  (the interface document gives the software procedure).
- A mutant drawn only with another seed (`pau_cfg_port.sv:93`, the answer to an unlisted address during a core reset)
  survives; the interface document now specifies the behaviour, but no test reaches it.
- ECO 1's new flops load existing leaves of the `clk_ts` tree, so hold at the sensor's `done` capture flop fell from
  +13.0 to +8.4 ps at FF.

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
of both runs are in [runs/release.rst](runs/release.rst). Later commits leave release 1.0's RTL, testbench and layout scripts as they were; the make files gained
ECO 1's targets, and the recipe of the layout equivalence became a make function, so `make` still rebuilds release
1.0's database.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: `TS_THRESHOLD` at 0x0102, `TS_CODE` bit 18 and `ts_alarm` as the OR of the
sensor's alarm and the threshold alarm, specified in [doc/interface.rst](doc/interface.rst) and reviewed once (rows in
[doc/design_review.rst](doc/design_review.rst)). `make eco1` synthesizes the patched RTL with the block's script, copies
the 68 changed and new registers' cones into release 1.0's final layout, removes the 166 gates that then drive nothing,
places the 349 new cells with every other cell locked, stitches the 14 new flops into chain 15 and routes only the
touched nets ([runs/eco1.rst](runs/eco1.rst)). The pins, outline, placement, clock tree and supply layers are release
1.0's, and sign-off's `frozen` check holds them so. The ECO's sign-off was recorded in run `eco1-record`; release 1.1
is commit b5fd733, whose run `release-2` gave SIGNOFF PASS for both configurations from an empty build. The
summaries are in [runs/release.rst](runs/release.rst).

## Hand-off views

`make handoff` builds the views from the final layout into `build/handoff/` (after `make final`, or as part of `make
signoff`). The GDS has the top cell `greenshank_pau`, 212.976 x 276.75 um, with signals on M2 to M7 (pins on M4 and M6
on the west and east edges and on M5 on the south edge), the supply grid on M1 to M9 with the block's `VDD`, `VSS` and
`VDDA_TS` pins on M9, and fill and tap cells. The 56 SRAMs and the sensor stand in it as empty cells to be merged at
chip level. The LEF abstract (`greenshank_pau.lef`) and the Liberty timing views at SS, TT and FF
(`greenshank_pau_slow.lib`, `_typical.lib`, `_fast.lib`) are also committed in [handoff/](handoff/), and sign-off
compares them with the ones just built. `make eco1-handoff` builds release 1.1's views from the ECO layout into
`build/eco1/handoff/`, and its LEF and Liberty are committed in [handoff/eco1/](handoff/eco1/). The netlist with and
without supply pins, SPEF at each corner and the SDC of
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
| `make eco1` | Release 1.1: the patched sources, their synthesis, the ECO stage on the final layout, GDS and the picture of the sensor corner |
| `make eco1-equiv-synth`, `make eco1-equiv` | Changed RTL against its synthesized netlist and against the ECO layout's netlist |
| `make eco1-checks`, `make eco1-handoff`, `make eco1-abstract`, `make eco1-sensor-timing` | The own checks, hand-off views, abstract checks and sensor interface timing on the ECO layout |
| `make eco1-bench`, `make eco1-bench-released` | The changed testbench on the changed RTL, and release 1.0's testbench on it unchanged |
| `make eco1-signoff` | ECO 1 from release 1.0's final layout to its sign-off run, with its own checks |
| `make signoff` | Every stage of both releases from a clean build, the own checks, the hand-off views and both sign-off runs (`SIGNOFF_FLAGS=--record` or `--release`) |

The test command, which CI runs, is `bash .ci/run`. Besides release 1.0's steps it runs ECO 1's function checks, its
stage and the equivalence of its layout with the changed RTL; ECO 1's own layout checks, hand-off views and sign-off run
in `make signoff`, which takes about two and a half hours.
