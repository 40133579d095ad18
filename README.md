# Greenshank-PAU

Greenshank-PAU is the CXL 3 unordered-I/O peer access unit of one fabric port of a fabric-attached memory appliance.
It takes port-based-routed peer requests from the fabric on its west edge, steers each source to one of six lanes,
checks it against the source's permission entry, translates its address through the segment decoder, drops duplicates
and retries by their outstanding tag, and issues 64-byte line reads and writes in per-source order to the memory
controller on its east edge. Completions go back to the fabric. It is one flat block on ASAP7 with 56 SRAMs, the
thermal sensor macro of another team and 56 groups of spare cells, in two speed grades on one layout: `clk_core` at
709 ps (1.41 GHz, 90 GB/s at one line per cycle, `signoff/greenshank_pau.toml`) and at 666 ps (1.5 GHz, 96 GB/s,
`signoff/greenshank_pau_fast.toml`).

![Release 2.1 layout, six lanes](runs/release21.png)

The picture is release 2.1's layout (run `spares-9`, commit 236f206), built at 666 ps.

The ports and registers are specified in [Greenshank-PAU interface](doc/interface.rst), the inside in
[Greenshank-PAU design plan](doc/plan.rst) and [Greenshank-PAU floorplan](doc/floorplan.rst), the protocol models in
[Replay and ordering models](doc/protocol.rst), the plan reviews in [Design review](doc/design_review.rst) and the
integration notes in [Greenshank-PAU integration notes](doc/integration.rst). Earlier releases, each with its commit,
are in the [Release history](doc/releases.rst), and the run records in [runs/](runs/).

## Release 2.1 targets

Release 2.1 is release 2.0 with spare cells in its base layers, so that a fix after the masks needs only metal and via
masks ([Release 2.1: spare cells](runs/spares.rst)). Its figures come from these runs: `spares-9` is the layout, built
by `make final` at commit 236f206; `record-709-c` and `record-666-c` are the sign-off runs of both grades on it, with
`--record`. Timing rests on the platform's typical-only SRAM Liberty with a 10% derate, and power and drop on the
specification's SRAM and sensor figures, so those figures are estimates.

| Target | Limit | 709 ps grade | 666 ps grade | Run |
|---|---|---|---|---|
| Sustained lines per cycle, sources spread evenly | at least 0.98 | 0.999 | 0.999 | `record-709-c`, `record-666-c`, bench `workload` |
| Lines per cycle, sources on four of the six lanes | (shows the spare lanes) | 0.995 | 0.995 | same, bench `workload` |
| Header to first memory line, idle | at most 12 cycles | 10 | 10 | same, bench `latency` |
| Locked testbench items | all pass | 17 of 17 | 17 of 17 | `record-709-c`, `record-666-c` |
| Mutants caught | 85%, 70% control | 90%, 90% | 90%, 90% | `record-709-c`, `record-666-c` |
| Coverage, lines and branches | 90% | 99.9%, 99.4% | 99.9%, 99.4% | `record-709-c`, `record-666-c` |
| Protocol models | no error | no error in three models, 10 of 10 fault variants caught | same | `make model`, `make -C formal model-faults` on f8ebcda |
| Synthesized cells (LANES = 6) | at most 160,000 | 73,188 | 73,188 | `record-709-c` |
| Equivalence of the synthesized and the ECO netlist with the RTL | proved | proved | proved | `make equiv-placed` on `spares-9`, `record-709-c`, `record-666-c` |
| Spare cells: groups, cells, reach | about 1%, within about 30 um | 56 groups, 1,064 cells (1.22%), every cell within 27.9 um | same layout | `make spare-check` on `spares-9` |
| Setup / hold WNS after the ECO stage, flow extraction at 666 ps | +13 ps / 0 ps | (the flow runs at 666 ps only) | +21.3 / +8.5 ps | `spares-9` |
| Sign-off slack, func: setup SS / TT / FF | 0 ps (plan: 13 ps at SS) | +63.7 / +138.1 / +173.5 ps | +20.7 / +95.1 / +130.5 ps | `record-709-c`, `record-666-c` |
| Sign-off slack, func: hold SS / TT / FF | 0 ps | +23.9 / +14.5 / +8.3 ps | +23.9 / +14.5 / +8.3 ps | `record-709-c`, `record-666-c` |
| Sign-off slack, scan shift: setup SS / hold FF | 0 ps | +479.8 / +8.3 ps | +436.8 / +8.3 ps | `record-709-c`, `record-666-c` |
| Extraction gap on input paths, flow minus sign-off | (ECO aim 24 ps rests on it) | | -5.0 to +3.4 ps | `make extraction-gap` on `record-666-c` |
| Mean `clk_core` insertion, sign-off extraction, SS / FF | within 10 ps of 317.6 / 208.6 ps | 318.2 / 211.4 ps | same layout | `record-666-c`; flow: 317.4 / 210.3 ps, `make clocks` |
| Port registers from the mean clock arrival | within 5% of the period (35.5 / 33.3 ps) | 15.8 ps (SS, sign-off), 26.9 ps (SS, flow) | same layout | `record-666-c`, `make clocks` on `spares-9` |
| Router markers, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | `record-709-c`, `record-666-c` |
| Die area (frozen outline) | 58,940 to 58,942 um² | 58,941.1 um² | same layout | `record-709-c` |
| Pins against release 1.1's abstract | equal | 2,394 of 2,394 equal | same layout | `make pin-check` on `spares-9` |
| Power, workload activity, TT | (estimate) | 568 mW | 593 mW | `record-709-c`, `record-666-c` |
| Spare cells' power, TT | (estimate) | | 0.37 mW | `make spare-power` on `spares-9` |
| Static IR drop VDD, VSS / VDDA_TS, 25 um bumps | 2.5% / 2% | 1.36%, 1.43% / 0.36% | 1.42%, 1.49% / 0.36% | `record-709-c`, `record-666-c`, `scripts/check_ir.py` |
| Utilisation | 62% | 62.0% | same layout | `make layout-check` on `spares-9` |
| SLVT share | at most 28% | 14.6% | same layout | `make layout-check` on `spares-9` |
| Scan chains shifted | 16 of 16 | 16 of 16 | same layout | `make scan-shift` on `spares-9` |
| Four-state reset check | no unknown control output | pass | same RTL | `make reset-x` |
| Sensor keep-out and M1 to M5 blockage | no cell, no wire | none | same layout | `make layout-check`, `record-666-c` |
| Sensor interface at SS and FF | met | worst hold +16.9 ps (FF, `code`), setup over 38 ns | same layout | `make sensor-timing` on `record-666-c`'s extraction |
| Abstract: reserved M7 tracks open, M7 shapes covered | pass | 1,109 of 1,109 open, 0 uncovered | same layout | `make abstract-check` on `spares-9` |
| Timing abstract against flat timing, per port group | within 15 ps | pass | same layout | `make timing-abstract-check` on `spares-9` |

## Status

The block has six lanes (`LANES` = 6 in `rtl/pau_pkg.sv`, the one place that sets it). The RTL in `rtl/` is release
2.0's, frozen at c500424. The outline stays frozen at 212.976 x 276.75 um (58,941 um²), which the locked limits hold as
a goal.

Release 2.1 is commit 919d519, signed off under both grades. It has two faults of the register port, which release
2.2 mends: a register access to a lane's `PERMISSION` or `DECODER` table can wait without bound, and the whole register
port with it, while the lane's header stage reads that table in every cycle; and a register-port reset during a
`DECODER` high-word write can leave one lane's copy of the entry behind the other lanes', which software cannot see, so
that lane's sources keep a segment that was revoked or moved (*Release history*). Run `release-6`, `make signoff SIGNOFF_FLAGS=--release`
on that commit in a fresh clone with an empty build folder and the lock folder beside it, rebuilt every stage (final
DEF equal to `spares-9`'s), passed every own check and ended in `SIGNOFF PASS greenshank_pau: 31 passed` and `SIGNOFF
PASS greenshank_pau_fast: 31 passed`, lock included, after the record runs `record-709-c` and `record-666-c`. Later
commits change only ECO 2's files and targets, CI, the checks' option for spares that an ECO used, and documents.

Closed: the specification at six lanes with the threshold alarm and both speed grades, the review tables (with the
spare-cell findings and the reviews of ECO 2's changes), the protocol models, the RTL at full size, the locked testbench
with coverage and mutants, the counter, lookup and register port unit tests, constraints by mode with the period
variable, synthesis with equivalence to the RTL, the floorplan for 56 macros, the grid with 25 um bumps, scan
stitching by clock leaf, the spare cell stage with its check against the floorplan document's table, the clock tree
with release 1.1's insertion, routing with no router marker, the ECO stage with the plan's 13 ps of setup at
sign-off, GDS, the hand-off views with their checks and the pin comparison with release 1.1, the project faults, the
scan shift through all 16 chains, the four-state reset check, port-register skew, SLVT share, utilisation, the M7
reservation, the keep-out, the sensor interface and the sensor-supply drop.

Open and known weaknesses:

- Release 2.2 (ECO 2) is not signed off: the sign-off runs of both ECO configurations passed on its layout `mends-13`,
  and the one `make signoff` run from a clean checkout that would sign it off has not ended yet. It makes `TS_CODE` bit 19 read the sensor's own alarm and mends two faults of the register port: a table
  access now waits one `clk_core` cycle at most behind a lane's header reads, and a `DECODER` write that a
  register-port reset abandons reaches every lane's copy. The RTL and testbench patches, faults and stage are in
  `eco/eco2/`. `make eco2-bench` passes 12 of 12 runs, and the mends' cases in the `registers` and `reset_cfg` runs
  fail on the patch without them. `make eco2` builds the layout `mends-13` on release 2.1's: the patch's 95 gates and
  taps are new cells placed in the room of fill cells, its 9 registers take spare flops, one hold buffer of the base
  leaves a path that the patch lengthens, and the router finishes the touched nets on the whole layout, so 21 layers
  differ from release 2.1's GDS, base layers among them (`make eco2-masks`, listed in the integration notes). On spare
  gates alone setup missed by 741 ps at 666 ps. On the stage's extraction at 666 ps setup WNS is +13.6 ps (a base
  path; the worst new path +26.6 ps) and hold +8.5 ps; the layout is proved equal to the patched RTL in two steps,
  shifts all 16 chains, and its abstract equals release 2.1's ([ECO 2: the register table access
  mends](runs/eco2_mends.rst)). Run `eco2fast-4`, `signoff run signoff/greenshank_pau_eco2_fast.toml --record` on
  `mends-13`, passed 31 checks and wrote its record rows; it failed only `record`, on the `signoff/pending` row for
  the record that it was making, now removed: setup +18.7 ps at SS (a base input path; the plan's 13 ps is met),
  hold +8.3 ps at FF, 593 mW, drop 1.42% on `VDD`, 1.49% on `VSS`, 0.36% on `VDDA_TS`. The next run of it, `eco2fast-5` (commit 4de2877), ended in
  `SIGNOFF PASS greenshank_pau_eco2_fast: 32 passed`, record included, with the same figures. Run `eco2-record-2`,
  `signoff run signoff/greenshank_pau_eco2.toml --record` on `mends-13`, ended in `SIGNOFF PASS greenshank_pau_eco2:
  31 passed`: setup +61.7 ps at SS, hold +8.3 ps at FF, 568 mW, drop 1.36% on `VDD`, 1.43% on `VSS`, 0.36% on
  `VDDA_TS`.
  The metal-only stage of ECO 2 alone runs at commit 73e10fe ([ECO 2: the sensor's alarm in
  TS_CODE](runs/eco2.rst)).
- The held `DECODER` write has no fault of its own that a run catches: with the wait bounded, no port sequence cuts a
  write short, so its fault removes both mends. A core reset during a held write can still leave the copies
  different, which the interface document states.
- The route at the staging SRAMs' pin edges depends on a global route setting (a strip beside each pin edge that keeps
  a tenth of the M5 tracks). Without it, layouts that differed by a few microns in their spare groups left 85 to 251
  router markers there.
- The worst clock slew (39.6 ps of 60 ps at TT) and the least pulse-width margin are at a spare flop hung on a leaf
  net far from its buffer (`spare_g36_flop_2`).
- Two control mutants of the registered read select survive the locked testbench (`pau_lane_lookup.sv:191` and
  `:193`), since the line engine's four cycles a line hide the cycle they cost. The lookup unit testbench
  (`make lookup-test`) rejects exact copies of both, but sign-off's mutant run uses only the top-level testbench and
  still lists them. The cost in throughput of the extra cycle that an H2 stall now takes is measured on the unit only.
- A comment above the H2 stall in `pau_lane_lookup.sv` still says that H0 re-reads for H1 in the same cycle; the
  behaviour is given at H0 and in the plan. The RTL is frozen, so the comment waits for the next RTL change.
- The ECO stage repairs setup to 24 ps, a margin set from one measured gap of up to 16 ps between the flow's and
  sign-off's extraction on input paths. On release 2.1's layout the gap is at most 3.4 ps (`make extraction-gap`),
  and the margin is kept.
- The threshold alarm takes the sensor's code to rise with temperature, which the data sheet does not state; the
  sensor team must confirm it. While the threshold alarm is up, `TS_CODE` bit 17 cannot show the sensor's own alarm
  (the interface document gives the software procedure), until ECO 2.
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
- The SRAM Liberty is typical-only, so timing through the SRAMs and the power and drop figures are estimates.
- The GDS has fill cells but no metal fill, and the kit's M5 density rule was not measured.
- The testbench and the reset-X bench repeat the DUT hookup, and the four SRAM models share their shape.

## Hand-off views

`make handoff` builds the views from the final layout into `build/handoff/` (after `make final`, or as part of `make
signoff`). The GDS has the top cell `greenshank_pau`, 212.976 x 276.75 um, with signals on M2 to M7 (pins on M4 and M6
on the west and east edges and on M5 on the south edge), the supply grid on M1 to M9 with the block's `VDD`, `VSS` and
`VDDA_TS` pins on M9, and fill, tap and spare cells. The 56 SRAMs and the sensor stand in it as empty cells to be
merged at chip level. The LEF abstract (`greenshank_pau.lef`) and the Liberty timing views at SS, TT and FF
(`greenshank_pau_slow.lib`, `_typical.lib`, `_fast.lib`) are also committed in [handoff/](handoff/), and sign-off
compares them with the ones just built. The abstract's pins equal release 1.1's (`make pin-check`). The netlist with
and without supply pins, SPEF at each corner and the SDC of the functional mode at both grades and of the scan shift
mode stay build products. The integration notes say how to use them, with the bumps, the drop share, the clock
insertion delay, the M7 reservation and the spare cells.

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
sign-off runs or `make eco2-masks`): 33 steps in 31 minutes in a fresh clone (run `ci-dry-1`, beside a sign-off run).
`make signoff` takes about five and three quarter hours, half of it ECO 2's.
