# Greenshank-PAU

Greenshank-PAU is the CXL 3 unordered-I/O peer access unit of one fabric port of a fabric-attached memory appliance.
It takes port-based-routed peer requests from the fabric on its west edge, steers each source to one of six lanes,
checks it against the source's permission entry, translates its address through the segment decoder, drops duplicates
and retries by their outstanding tag, and issues 64-byte line reads and writes in per-source order to the memory
controller on its east edge. Completions go back to the fabric. It is one flat block on ASAP7 at 1.41 GHz with 56 SRAMs
and the thermal sensor macro of another team.

![Routed layout at RTL freeze, six lanes](runs/routed.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the inside in
[doc/plan.rst](doc/plan.rst) and [doc/floorplan.rst](doc/floorplan.rst), the protocol models in
[doc/protocol.rst](doc/protocol.rst), the plan reviews in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/), the six-lane
closure in [runs/six_lanes.rst](runs/six_lanes.rst).

## Targets and results

Figures come from the runs named, at the commit given. Timing rests on the platform's typical-only SRAM Liberty with a
10% derate, and power and drop on the specification's SRAM figure, so those figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained lines per cycle, sources spread evenly | at least 0.98 | 0.999 | `signoff-4` bench `workload`, 5189967 |
| Lines per cycle, sources on four of the six lanes | (shows the spare lanes) | 0.995 | `signoff-4` bench `workload`, 5189967 |
| Header to first memory line, idle | at most 12 cycles | 10 | `signoff-4` bench `latency`, 5189967 |
| Testbench items | all pass | 17 of 17 | `signoff-4`, 5189967 |
| Mutants caught | 85%, 70% control | 27 of 30 (90%), 19 of 20 (95%) | `signoff-4`, 5189967 |
| Coverage, lines and branches | 90% | 99.4%, 98.7% | `signoff-4`, 5189967 |
| Protocol models | no error | no error, fault variants caught | `make model`, 018641c |
| Synthesized cells (LANES = 6) | at most 160,000 | 71,979 | `synth-6b`, 4e0e9b5 |
| Equivalence, synthesized and ECO netlists with the RTL | proved | proved (19 s and 20 s) | `make equiv`, `make equiv-placed`, 4e0e9b5 |
| Setup / hold WNS after the ECO, own extraction | 0 ps | +1.6 / +8.5 ps | `six-7`, 4e0e9b5 |
| Sign-off slack, func and shift at SS, TT and FF | 0 ps | setup +7.0 ps (func SS), hold +6.1 ps (FF); shift +475.9 / +6.1 ps | `signoff-4`, 5189967 |
| Router markers, sign-off routing, DRC, LVS | 0, pass, pass, pass | 0, pass, pass, pass | `six-7`, `signoff-4`, 5189967 |
| Port registers from the mean clock arrival | within 35 ps | 29.1 ps (SS), 23.1 ps (FF) | `make clocks` on `six-7`, 4e0e9b5 |
| Static IR drop VDD and VSS / VDDA_TS, 25 um bumps | 2.5% / 2% | 1.36%, 1.43% / 0.36% | `signoff-4`, 5189967 |
| Utilisation | 62% | 61.2% (routed) | `make layout-check` on `six-7`, 4e0e9b5 |
| SLVT share | at most 28% | 11.7% | `make layout-check` on `six-7`, 4e0e9b5 |
| Scan chains shifted | 16 of 16 | 16 of 16 | `make scan-shift` on `six-7`, 4e0e9b5 |
| Four-state reset check | no unknown control output | pass | `make reset-x`, 4e0e9b5 |
| Sensor keep-out and M1 to M5 blockage | no cell, no wire | none | `make layout-check` on `six-7`, 4e0e9b5 |

## Status

The block has six lanes (`LANES` = 6 in `rtl/pau_pkg.sv`, the one place that sets it). The RTL is frozen again at
4e0e9b5, and the outline with it at 212.976 x 276.75 um (58,941 um²), re-derived at 62% from the first routed
six-lane area. From freeze on, CI runs coverage and mutants with the bench, and a change to the RTL needs a reason from
a report, a review or a failing test.

The design passes sign-off. The complete sign-off run `signoff-4` on the layout of `six-7` (commit 5189967, whose RTL
and scripts are those of 4e0e9b5) gave SIGNOFF PASS with 28 checks passed; `frozen`, `antenna`, `rebuilt`, `levels`,
`faults` and `record` do not apply to it. It was made with `--record`, and its figures are in
[runs/signoff.csv](runs/signoff.csv) (written by the sign-off command). [signoff/pending](signoff/pending) is empty.
The run was made on the build of the committed scripts, step by step, not
through `make signoff` from a clean build, and CI rebuilt the same layout from a clean checkout with the same slack.
The project's own scripts pass on that layout. The sensor interface timing at SS and FF, the keep-out and the
`VDDA_TS` drop are in [runs/sensor.rst](runs/sensor.rst).

Closed: the specification at six lanes, the review table with the six-lane findings, the protocol models, the RTL at
full size, the testbench with coverage and mutants, the constraints by mode, synthesis with equivalence to the RTL, the
floorplan for 56 macros, the grid with 25 um bumps, scan stitching and its reorder by clock leaf, the clock tree,
routing with no router marker, the ECO stage, GDS, the scan shift through all 16 chains, the four-state reset check,
port-register skew, SLVT share, utilisation, the M7 reservation, the keep-out and the sensor-supply drop.

Open and known weaknesses:

- Setup closes with little margin at the slow corner (+1.6 ps after the ECO by the flow's own extraction), and
  runs on slightly different netlists landed between -6.5 and +11.8 ps ([runs/six_lanes.rst](runs/six_lanes.rst)).
- Four mutants survive at six lanes. One we take to be equivalent by reading the RTL, not by a tool; the others
  change only an output the specification leaves free, a clock edge that a zero-delay simulation cannot see, or a
  branch no bench run reaches ([runs/function.rst](runs/function.rst)).
- The pipeline model is cut down to one set and two ways, so it never reaches the H2 and response write-port
  collision or the overflow table (doc/protocol.rst).
- The SRAM Liberty is typical-only, so timing through the SRAMs and the power and drop figures are estimates.
- The testbench and the reset-X bench repeat the DUT hookup, and the four SRAM models share their shape.

## Building

The project needs the installed sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off), the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)),
OpenROAD, KLayout, Verilator and Rumur (Debian package `rumur`, for `make model` only), and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner |
| `make equiv` | Synthesized netlist against the RTL |
| `make place` | Floorplan, grid, scan, placement |
| `make route`, `make eco` | Clock tree, global and detailed routing; hold and sizing ECO on the routed layout |
| `make final FINAL_FROM=8_eco` | Fill, final database, GDS and picture |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make clocks`, `make layout-check` | Port-register skew, SLVT share, utilisation, M7 reservation, sensor keep-out |
| `make bench` | The twelve testbench runs in the simulator |
| `make reset-x` | Four-state reset check |
| `make scan-shift` | Scan shift through every chain of the placed netlist |
| `make check` | Floorplan and scan targets on the placed layout |
| `make model` | Protocol models (outside CI, about five minutes) |
| `make signoff` | Every stage from a clean build, the own checks, the hand-off views and the full sign-off run |

The test command, which CI runs, is `bash .ci/run`.
