# Greenshank-PAU

Greenshank-PAU is the CXL 3 unordered-I/O peer access unit of one fabric port of a fabric-attached memory appliance.
It takes port-based-routed peer requests from the fabric on its west edge, steers each source to one of four lanes,
checks it against the source's permission entry, translates its address through the segment decoder, drops duplicates
and retries by their outstanding tag, and issues 64-byte line reads and writes in per-source order to the memory
controller on its east edge. Completions go back to the fabric. It is one flat block on ASAP7 at 1.41 GHz with 44 SRAMs
and the thermal sensor macro of another team.

![Routed layout at RTL freeze](runs/routed.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the inside in
[doc/plan.rst](doc/plan.rst) and [doc/floorplan.rst](doc/floorplan.rst), the protocol models in
[doc/protocol.rst](doc/protocol.rst), the plan reviews in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Targets and results

Figures come from the runs named, at the commit given. Timing rests on the platform's typical-only SRAM Liberty with a
10% derate, so timing figures through the SRAMs are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained lines per cycle, sources spread evenly | at least 0.98 | 0.999 | bench `workload`, 47587e7 |
| Header to first memory line, idle | at most 12 cycles | 9 | bench `latency`, 47587e7 |
| Testbench runs | 12 of 12 pass | 12 of 12 | sign-off bench, 47587e7 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off mutants, ff7210a |
| Coverage, lines and branches | 90% | 99.7%, 99.7% | sign-off coverage, 47587e7 |
| Protocol models | no error | no error, fault variants caught | `make model`, 018641c |
| Synthesized cells (LANES = 4) | at most 1.5 x 160,000 | 53,770 | first synthesis, dae7244 |
| Setup WNS, func SS, sign-off extraction | 0 ps | +1.6 ps | `signoff-2`, 84788e8 |
| Hold WNS, func FF, sign-off extraction | 0 ps | +4.8 ps | `signoff-2`, 84788e8 |
| Setup / hold WNS, shift, sign-off extraction | 0 ps | +473.5 / +4.8 ps | `signoff-2`, 84788e8 |
| Setup / hold WNS after the ECO, own extraction | 0 ps | +11.3 / +6.4 ps | `eco-2`, 84788e8 |
| Router markers, sign-off routing, DRC, LVS | 0, pass, pass, pass | 0, pass, pass, pass | `route-5`, `signoff-2`, 84788e8 |
| Gate-level simulation of both netlists | pass | pass | `signoff-2`, 84788e8 |
| Port registers from the mean clock arrival | within 35 ps | 18.0 ps (SS), 15.1 ps (FF) | `make clocks` on `route-5`, 84788e8 |
| Static IR drop VDD and VSS / VDDA_TS | 2.5% / 2% | 2.08% / 0.31% | `ir-2` (20 um bumps), f51b5fe |
| Utilisation | 62% | 61.5% (routed) | `make layout-check` on `route-5`, 84788e8 |
| SLVT share | at most 28% | 10.9% | `make layout-check` on `route-5`, 84788e8 |
| Scan chains shifted | 16 of 16 | 16 of 16 | `make scan-shift` on `eco-2`, 84788e8 |
| Sensor keep-out and M1 to M5 blockage | no cell, no wire | none | `make layout-check` on `route-5`, 84788e8 |

## Status

The RTL is frozen at 47587e7 (the order-state mask and stray-id fixes are its last changes), and so is the outline, at
189.54 x 246.51 um. From freeze on, CI runs coverage and mutants with the bench, and a change to the RTL needs a reason
from a report, a review or a failing test.

Closed: the specification, the review table, the protocol models, the RTL at full size, the testbench with coverage and
mutants, the constraints by mode, synthesis with equivalence to the RTL, the floorplan, grid, scan stitching, clock
tree, routing with no router marker, the ECO stage, GDS, the scan shift through all 16 chains, the four-state reset
check, port-register skew, SLVT share, utilisation, keep-out and the sensor-supply drop.

Open: the design is not signed off. The sign-off run of the layout at freeze (`signoff-2`, [runs/signoff2.rst](runs/signoff2.rst))
completed in full: 24 checks passed, and its failures were stale pending rows, the drop with 25 um bumps (passed again
at a 20 um pitch, `ir-2`) and `record`, which waits for a run with `--record`. [signoff/pending](signoff/pending) lists
it.

Known test weaknesses: three mutants survive that no test from the ports can catch. The response register of
`pau_response` loading every cycle changes no output; the egress arbiter favouring lanes 1 to 3 changes only fairness,
which the specification leaves free; and `h1_fresh` stuck at 0 adds a re-read cycle between back-to-back headers of a
lane without changing any outcome.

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
