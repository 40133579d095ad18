# Greenshank-PAU

Greenshank-PAU is the CXL 3 unordered-I/O peer access unit of one fabric port of a fabric-attached memory appliance.
It takes port-based-routed peer requests from the fabric on its west edge, steers each source to one of four lanes,
checks it against the source's permission entry, translates its address through the segment decoder, drops duplicates
and retries by their outstanding tag, and issues 64-byte line reads and writes in per-source order to the memory
controller on its east edge. Completions go back to the fabric. It is one flat block on ASAP7 at 1.41 GHz with 44 SRAMs
and the thermal sensor macro of another team.

![Placed layout](runs/placed.png)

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
| Setup WNS at SS, placed, ideal clocks | 0 ps | +4.2 ps | placement run `place-1`, cd4148b |
| Utilisation | 62% | 61.0% (placed) | placement run `place-1`, cd4148b |
| Core clock | 709 ps | 709 ps | every run |
| Static IR drop VDD / VSS / VDDA_TS | 2.5% / 2.5% / 2% | not yet measured by sign-off | |
| SLVT share | at most 28% | 4.2% (synthesized) | first synthesis, dae7244 |

## Status

Closed: the specification, the review table, the protocol models, the RTL at full size, the testbench with coverage
and mutants, the constraints by mode, synthesis with equivalence to the RTL, the floorplan, grid, scan stitching and
placement, the scan shift simulation through all 16 chains and the four-state reset check.

Open: routing to a clean layout, the clock tree's port-register skew, the complete sign-off run in both modes, the
sensor-supply drop, and RTL freeze with its outline. Items that fail are listed in [signoff/pending](signoff/pending).
The design is not signed off.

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
| `make bench` | The twelve testbench runs in the simulator |
| `make reset-x` | Four-state reset check |
| `make scan-shift` | Scan shift through every chain of the placed netlist |
| `make check` | Floorplan and scan targets on the placed layout |
| `make model` | Protocol models (outside CI, about five minutes) |
| `make signoff` | Every level from a clean build, then the full sign-off run |

The test command, which CI runs, is `bash .ci/run`.
