# Greenshank-PAU ECO 2 (release 2.2) sign-off at the 1.5 GHz grade, clk_core at 666 ps, on release 2.1's layout with the spare cells rewired
include = "signoff/greenshank_pau_eco2_fast.limits.toml"
design = "eco/eco2/design.json"

# At 90,000 cells and more the slowest tools run past their stock time-outs.
patience = 2

[vars]
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

[files]
synth = "build/eco2/synth/greenshank_pau.v"
def = "$def"
gds = "$gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "666" }

# ECO 2 against release 2.1's final layout
# The start is release 2.1's final layout, which make rebuilds from the release's RTL and scripts.
# Every cell of the base stays where it was, at its size: the patch's gates are new cells placed in
# the room of fill cells, and its registers are spare flops, which were clocked in the base, so the
# clock tree keeps its cells and sinks. The touched nets are routed again on M2 to M7, so only the
# layers above the signal layers are held whole. Each spare flop that holds a new register takes
# the register's instance name, so the comparison sees it as removed under its spare name and added
# under the register's; both names of each are excepted.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "spare_g39_flop_1", "g_lane[0].u_lane.u_tables.table_wait$_DFF_P_",
    "spare_g01_flop_0", "g_lane[1].u_lane.u_tables.table_wait$_DFF_P_",
    "spare_g01_flop_2", "g_lane[2].u_lane.u_tables.table_wait$_DFF_P_",
    "spare_g33_flop_2", "g_lane[3].u_lane.u_tables.table_wait$_DFF_P_",
    "spare_g04_flop_2", "g_lane[4].u_lane.u_tables.table_wait$_DFF_P_",
    "spare_g06_flop_0", "g_lane[5].u_lane.u_tables.table_wait$_DFF_P_",
    "spare_g43_flop_2", "u_core_regs.decoder_write_held$_DFFE_PP_",
    "spare_g08_flop_1", "u_ts_ctrl.read_value[19]$_DFFE_PP_",
    "spare_g08_flop_2", "u_ts_ctrl.sensor_alarm_registered$_DFF_P_",
    "hold25035",
]
reason = "ECO 2 places the patch's gates as new cells and rewires spare flops of release 2.1 for its new registers. Each of those spare flops is renamed to the instance name that synthesis gives its register (same cell, same place, same clock net), so that sign-off's RTL comparison finds the register. The hold buffer hold25035 leaves a path that the patch lengthens, where hold at FF keeps its margin without it"

# The scan ports are idle in functional operation and take the fabric ports' budget there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# Scan shift leaves 3 ns of the 10 ns period at every port to the chip's pads and wiring.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SRAMs: the platform's views with our own behavioural models
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The sensor team supplies no layout, so the macro stands as a black box with the views we wrote.
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["models/thermal_sensor_stimulus.sv", "models/thermal_sensor.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the 16 chains are stitched after the first global placement"

# Registers that synthesis moved
# Synthesis folds each counter's registered carry into its high half and the read add into the
# read data, so these registers hold other values than the RTL's from cycle to cycle. The
# equivalence checker proves the synthesized netlist equal to the RTL with registers free.
[[retimed]]
registers = ["u_core_regs.counter_high*", "u_core_regs.counter_carry*", "u_core_regs.core_rdata*"]
reason = "synthesis folds the counters' registered carry into the high halves and the read add into the read data; proved equal to the RTL by make equiv-synth"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_ts_n"]
modes = ["func"]
reason = "each raw reset enters only the two-flop pau_reset_sync of its domain"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held at 0 in functional operation and changes only with the clocks at shift rate"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_req", "u_cfg_port.ts_req", "u_core_regs.core_ack", "u_ts_ctrl.ts_ack"]
reason = "request and acknowledge of the four-phase register handshakes, each through a pau_sync"

# Bit 19 of the held read value sits in a spare flop, which the ECO gives the register's
# instance name, so this entry finds it as synthesis would have named it. It comes ahead of the
# entry for the other bits, which would otherwise take it by the bus name.
[[crossing]]
scheme = "qualified"
from = ["u_ts_ctrl.read_value[19]"]
reason = "bit 19 of the held read value, new in ECO 2 and held like bits 0 to 18; the register port loads it into cfg_rdata[19] only after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cmd_write", "u_cfg_port.cmd_addr", "u_cfg_port.cmd_wdata", "u_core_regs.core_rdata", "u_ts_ctrl.read_value"]
reason = "the command is held while its request is high and the read data while its acknowledge is high; each side loads them only after the synchronised handshake"

# Hand-off views
# The ECO moves no pin, so the abstract that make eco2-handoff writes from the ECO layout must
# equal release 2.1's committed one. The timing views differ: the new cfg_rdata[19] cone makes the
# register port's longest path longer (clk_cfg minimum period 1,125 to 1,212 ps in the slow view),
# so they are committed apart, in handoff/eco2/, by make eco2-handoff-commit.
[[rebuilt]]
committed = "handoff/greenshank_pau.lef"
built = "build/eco2/handoff/greenshank_pau.lef"

[[rebuilt]]
committed = "handoff/eco2/greenshank_pau_*.lib"
built = "build/eco2/handoff/greenshank_pau_*.lib"

# Targets of the ECO
# No cell of the base may be resized or moved. The stage adds 95 new cells (the patch's gates and
# the buffers that tap base nets at their drivers), and the 9 spare flops that take the new
# registers' names count once as added and once as removed. It removes one hold buffer of the base
# (hold25035) from a path that the patch makes longer, where hold at FF keeps its margin without
# it. The router finishes the touched nets on the whole layout, which reroutes 261 nets, the
# neighbours of the new cells among them; the bound is that figure with a tenth to spare.
[[goal]]
figure = "cells_added"
max = 104

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 287

# Faults of this block
# Each must turn a passing check or test into a failing one. The faults in rtl/ reach the ECO's
# sources through make eco2-sources; the ECO's own fault names those sources directly.
[[fault]]
name = "bit19_from_bit17"
patch = "eco/eco2/fault_bit19_bit17.patch"
fails = "bench"

[[fault]]
name = "table_wait_never"
patch = "eco/eco2/fault_table_wait_never.patch"
fails = "bench"

# The held DECODER write cannot be cut short at the ports while the wait is bounded, so its
# fault removes both mends.
[[fault]]
name = "table_mends_removed"
patch = "eco/eco2/fault_table_mends_removed.patch"
fails = "bench"

[[fault]]
name = "lookup_bypass_removed"
patch = "tests/cases/fault_lookup_bypass.patch"
build = "make eco2-sources"
fails = "bench"
release = true

[[fault]]
name = "threshold_above"
patch = "tests/cases/fault_threshold_above.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
name = "cell_in_sensor_keepout"
build = "python3 tests/cases/fault_keepout.py build/eco2/pnr/final.def"
command = "python3 scripts/check_layout.py build/eco2/pnr/final.def"
says = "FAIL sensor keep-out cells"
needs = ["build/eco2/pnr/final.def"]

[[fault]]
name = "abstract_m7_bloated"
build = "cp build/eco2/handoff/work/greenshank_pau_bloated.lef build/eco2/handoff/greenshank_pau.lef"
command = "python3 scripts/check_abstract.py build/eco2/handoff/greenshank_pau.lef build/eco2/pnr/final.def"
says = "FAIL reserved M7 tracks"
needs = ["build/eco2/handoff/work/greenshank_pau_bloated.lef", "build/eco2/handoff/greenshank_pau.lef", "build/eco2/pnr/final.def"]

[[fault]]
name = "sensor_early_arc_at_latest"
build = "cp tests/cases/thermal_sensor_ss_earliest_late.lib views/thermal_sensor_ss.lib"
command = "python3 tests/check_sensor_views.py views/thermal_sensor.lef views/thermal_sensor_ss.lib views/thermal_sensor_tt.lib views/thermal_sensor_ff.lib"
says = "FAIL ss done earliest change"

# Bumps
# The ECO leaves the grid and its bumps as release 2.1 has them, so the points are the block's.
# VDD and VSS bumps alternate on a 25 um grid. Each feeds its net's M9 straps at four points
# under its 16 um pad, and the sensor's own bump feeds the VDDA_TS strap over the sensor. The
# grid leaves out the VDD and VSS bumps within a pad of the sensor's bump, since their pads
# would overlap it, and the M9 straps there are cut around the VDDA_TS strap. The points are
# generated by the grid stage (build/pnr/power_sources.toml) and copied here unchanged; each
# point is listed once. The workload runs at this grade's period, so power is judged at 1.5 GHz.
[power]
workload = "test=workload +period_ns=0.666"
sources.VDD = [["M9", 11.000, 7.375], ["M9", 11.000, 11.375], ["M9", 11.000, 15.375], ["M9", 11.000, 19.375], ["M9", 17.000, 7.375], ["M9", 17.000, 11.375], ["M9", 17.000, 15.375], ["M9", 17.000, 19.375], ["M9", 23.000, 7.375], ["M9", 23.000, 11.375], ["M9", 23.000, 15.375], ["M9", 23.000, 19.375], ["M9", 11.000, 57.375], ["M9", 11.000, 61.375], ["M9", 11.000, 65.375], ["M9", 11.000, 69.375], ["M9", 17.000, 57.375], ["M9", 17.000, 61.375], ["M9", 17.000, 65.375], ["M9", 17.000, 69.375], ["M9", 23.000, 57.375], ["M9", 23.000, 61.375], ["M9", 23.000, 65.375], ["M9", 23.000, 69.375], ["M9", 11.000, 107.375], ["M9", 11.000, 111.375], ["M9", 11.000, 115.375], ["M9", 11.000, 119.375], ["M9", 17.000, 107.375], ["M9", 17.000, 111.375], ["M9", 17.000, 115.375], ["M9", 17.000, 119.375], ["M9", 23.000, 107.375], ["M9", 23.000, 111.375], ["M9", 23.000, 115.375], ["M9", 23.000, 119.375], ["M9", 11.000, 157.375], ["M9", 11.000, 161.375], ["M9", 11.000, 165.375], ["M9", 11.000, 169.375], ["M9", 17.000, 157.375], ["M9", 17.000, 161.375], ["M9", 17.000, 165.375], ["M9", 17.000, 169.375], ["M9", 23.000, 157.375], ["M9", 23.000, 161.375], ["M9", 23.000, 165.375], ["M9", 23.000, 169.375], ["M9", 11.000, 207.375], ["M9", 11.000, 211.375], ["M9", 11.000, 215.375], ["M9", 11.000, 219.375], ["M9", 17.000, 207.375], ["M9", 17.000, 211.375], ["M9", 17.000, 215.375], ["M9", 17.000, 219.375], ["M9", 23.000, 207.375], ["M9", 23.000, 211.375], ["M9", 23.000, 215.375], ["M9", 23.000, 219.375], ["M9", 11.000, 257.375], ["M9", 11.000, 261.375], ["M9", 11.000, 265.375], ["M9", 11.000, 269.375], ["M9", 17.000, 257.375], ["M9", 17.000, 261.375], ["M9", 17.000, 265.375], ["M9", 17.000, 269.375], ["M9", 23.000, 257.375], ["M9", 23.000, 261.375], ["M9", 23.000, 265.375], ["M9", 23.000, 269.375], ["M9", 41.000, 32.375], ["M9", 41.000, 36.375], ["M9", 41.000, 40.375], ["M9", 41.000, 44.375], ["M9", 47.000, 32.375], ["M9", 47.000, 36.375], ["M9", 47.000, 40.375], ["M9", 47.000, 44.375], ["M9", 41.000, 82.375], ["M9", 41.000, 86.375], ["M9", 41.000, 90.375], ["M9", 41.000, 94.375], ["M9", 47.000, 82.375], ["M9", 47.000, 86.375], ["M9", 47.000, 90.375], ["M9", 47.000, 94.375], ["M9", 41.000, 132.375], ["M9", 41.000, 136.375], ["M9", 41.000, 140.375], ["M9", 41.000, 144.375], ["M9", 47.000, 132.375], ["M9", 47.000, 136.375], ["M9", 47.000, 140.375], ["M9", 47.000, 144.375], ["M9", 41.000, 182.375], ["M9", 41.000, 186.375], ["M9", 41.000, 190.375], ["M9", 41.000, 194.375], ["M9", 47.000, 182.375], ["M9", 47.000, 186.375], ["M9", 47.000, 190.375], ["M9", 47.000, 194.375], ["M9", 41.000, 232.375], ["M9", 41.000, 236.375], ["M9", 41.000, 240.375], ["M9", 41.000, 244.375], ["M9", 47.000, 232.375], ["M9", 47.000, 236.375], ["M9", 47.000, 240.375], ["M9", 47.000, 244.375], ["M9", 65.000, 7.375], ["M9", 65.000, 11.375], ["M9", 65.000, 15.375], ["M9", 65.000, 19.375], ["M9", 71.000, 7.375], ["M9", 71.000, 11.375], ["M9", 71.000, 15.375], ["M9", 71.000, 19.375], ["M9", 65.000, 57.375], ["M9", 65.000, 61.375], ["M9", 65.000, 65.375], ["M9", 65.000, 69.375], ["M9", 71.000, 57.375], ["M9", 71.000, 61.375], ["M9", 71.000, 65.375], ["M9", 71.000, 69.375], ["M9", 65.000, 107.375], ["M9", 65.000, 111.375], ["M9", 65.000, 115.375], ["M9", 65.000, 119.375], ["M9", 71.000, 107.375], ["M9", 71.000, 111.375], ["M9", 71.000, 115.375], ["M9", 71.000, 119.375], ["M9", 65.000, 157.375], ["M9", 65.000, 161.375], ["M9", 65.000, 165.375], ["M9", 65.000, 169.375], ["M9", 71.000, 157.375], ["M9", 71.000, 161.375], ["M9", 71.000, 165.375], ["M9", 71.000, 169.375], ["M9", 65.000, 207.375], ["M9", 65.000, 211.375], ["M9", 65.000, 215.375], ["M9", 65.000, 219.375], ["M9", 71.000, 207.375], ["M9", 71.000, 211.375], ["M9", 71.000, 215.375], ["M9", 71.000, 219.375], ["M9", 65.000, 257.375], ["M9", 65.000, 261.375], ["M9", 65.000, 265.375], ["M9", 65.000, 269.375], ["M9", 71.000, 257.375], ["M9", 71.000, 261.375], ["M9", 71.000, 265.375], ["M9", 71.000, 269.375], ["M9", 89.000, 32.375], ["M9", 89.000, 36.375], ["M9", 89.000, 40.375], ["M9", 89.000, 44.375], ["M9", 95.000, 32.375], ["M9", 95.000, 36.375], ["M9", 95.000, 40.375], ["M9", 95.000, 44.375], ["M9", 101.000, 32.375], ["M9", 101.000, 36.375], ["M9", 101.000, 40.375], ["M9", 101.000, 44.375], ["M9", 89.000, 82.375], ["M9", 89.000, 86.375], ["M9", 89.000, 90.375], ["M9", 89.000, 94.375], ["M9", 95.000, 82.375], ["M9", 95.000, 86.375], ["M9", 95.000, 90.375], ["M9", 95.000, 94.375], ["M9", 101.000, 82.375], ["M9", 101.000, 86.375], ["M9", 101.000, 90.375], ["M9", 101.000, 94.375], ["M9", 89.000, 132.375], ["M9", 89.000, 136.375], ["M9", 89.000, 140.375], ["M9", 89.000, 144.375], ["M9", 95.000, 132.375], ["M9", 95.000, 136.375], ["M9", 95.000, 140.375], ["M9", 95.000, 144.375], ["M9", 101.000, 132.375], ["M9", 101.000, 136.375], ["M9", 101.000, 140.375], ["M9", 101.000, 144.375], ["M9", 89.000, 182.375], ["M9", 89.000, 186.375], ["M9", 89.000, 190.375], ["M9", 89.000, 194.375], ["M9", 95.000, 182.375], ["M9", 95.000, 186.375], ["M9", 95.000, 190.375], ["M9", 95.000, 194.375], ["M9", 101.000, 182.375], ["M9", 101.000, 186.375], ["M9", 101.000, 190.375], ["M9", 101.000, 194.375], ["M9", 89.000, 232.375], ["M9", 89.000, 236.375], ["M9", 89.000, 240.375], ["M9", 89.000, 244.375], ["M9", 95.000, 232.375], ["M9", 95.000, 236.375], ["M9", 95.000, 240.375], ["M9", 95.000, 244.375], ["M9", 101.000, 232.375], ["M9", 101.000, 236.375], ["M9", 101.000, 240.375], ["M9", 101.000, 244.375], ["M9", 113.000, 7.375], ["M9", 113.000, 11.375], ["M9", 113.000, 15.375], ["M9", 113.000, 19.375], ["M9", 119.000, 7.375], ["M9", 119.000, 11.375], ["M9", 119.000, 15.375], ["M9", 119.000, 19.375], ["M9", 125.000, 7.375], ["M9", 125.000, 11.375], ["M9", 125.000, 15.375], ["M9", 125.000, 19.375], ["M9", 113.000, 57.375], ["M9", 113.000, 61.375], ["M9", 113.000, 65.375], ["M9", 113.000, 69.375], ["M9", 119.000, 57.375], ["M9", 119.000, 61.375], ["M9", 119.000, 65.375], ["M9", 119.000, 69.375], ["M9", 125.000, 57.375], ["M9", 125.000, 61.375], ["M9", 125.000, 65.375], ["M9", 125.000, 69.375], ["M9", 113.000, 157.375], ["M9", 113.000, 161.375], ["M9", 113.000, 165.375], ["M9", 113.000, 169.375], ["M9", 119.000, 157.375], ["M9", 119.000, 161.375], ["M9", 119.000, 165.375], ["M9", 119.000, 169.375], ["M9", 125.000, 157.375], ["M9", 125.000, 161.375], ["M9", 125.000, 165.375], ["M9", 125.000, 169.375], ["M9", 113.000, 207.375], ["M9", 113.000, 211.375], ["M9", 113.000, 215.375], ["M9", 113.000, 219.375], ["M9", 119.000, 207.375], ["M9", 119.000, 211.375], ["M9", 119.000, 215.375], ["M9", 119.000, 219.375], ["M9", 125.000, 207.375], ["M9", 125.000, 211.375], ["M9", 125.000, 215.375], ["M9", 125.000, 219.375], ["M9", 113.000, 257.375], ["M9", 113.000, 261.375], ["M9", 113.000, 265.375], ["M9", 113.000, 269.375], ["M9", 119.000, 257.375], ["M9", 119.000, 261.375], ["M9", 119.000, 265.375], ["M9", 119.000, 269.375], ["M9", 125.000, 257.375], ["M9", 125.000, 261.375], ["M9", 125.000, 265.375], ["M9", 125.000, 269.375], ["M9", 137.000, 32.375], ["M9", 137.000, 36.375], ["M9", 137.000, 40.375], ["M9", 137.000, 44.375], ["M9", 143.000, 32.375], ["M9", 143.000, 36.375], ["M9", 143.000, 40.375], ["M9", 143.000, 44.375], ["M9", 149.000, 32.375], ["M9", 149.000, 36.375], ["M9", 149.000, 40.375], ["M9", 149.000, 44.375], ["M9", 137.000, 82.375], ["M9", 137.000, 86.375], ["M9", 137.000, 90.375], ["M9", 137.000, 94.375], ["M9", 143.000, 82.375], ["M9", 143.000, 86.375], ["M9", 143.000, 90.375], ["M9", 143.000, 94.375], ["M9", 149.000, 82.375], ["M9", 149.000, 86.375], ["M9", 149.000, 90.375], ["M9", 149.000, 94.375], ["M9", 137.000, 132.375], ["M9", 137.000, 136.375], ["M9", 137.000, 140.375], ["M9", 137.000, 144.375], ["M9", 143.000, 132.375], ["M9", 143.000, 136.375], ["M9", 143.000, 140.375], ["M9", 143.000, 144.375], ["M9", 149.000, 132.375], ["M9", 149.000, 136.375], ["M9", 149.000, 140.375], ["M9", 149.000, 144.375], ["M9", 137.000, 182.375], ["M9", 137.000, 186.375], ["M9", 137.000, 190.375], ["M9", 137.000, 194.375], ["M9", 143.000, 182.375], ["M9", 143.000, 186.375], ["M9", 143.000, 190.375], ["M9", 143.000, 194.375], ["M9", 149.000, 182.375], ["M9", 149.000, 186.375], ["M9", 149.000, 190.375], ["M9", 149.000, 194.375], ["M9", 137.000, 232.375], ["M9", 137.000, 236.375], ["M9", 137.000, 240.375], ["M9", 137.000, 244.375], ["M9", 143.000, 232.375], ["M9", 143.000, 236.375], ["M9", 143.000, 240.375], ["M9", 143.000, 244.375], ["M9", 149.000, 232.375], ["M9", 149.000, 236.375], ["M9", 149.000, 240.375], ["M9", 149.000, 244.375], ["M9", 161.000, 7.375], ["M9", 161.000, 11.375], ["M9", 161.000, 15.375], ["M9", 161.000, 19.375], ["M9", 167.000, 7.375], ["M9", 167.000, 11.375], ["M9", 167.000, 15.375], ["M9", 167.000, 19.375], ["M9", 173.000, 7.375], ["M9", 173.000, 11.375], ["M9", 173.000, 15.375], ["M9", 173.000, 19.375], ["M9", 161.000, 57.375], ["M9", 161.000, 61.375], ["M9", 161.000, 65.375], ["M9", 161.000, 69.375], ["M9", 167.000, 57.375], ["M9", 167.000, 61.375], ["M9", 167.000, 65.375], ["M9", 167.000, 69.375], ["M9", 173.000, 57.375], ["M9", 173.000, 61.375], ["M9", 173.000, 65.375], ["M9", 173.000, 69.375], ["M9", 161.000, 107.375], ["M9", 161.000, 111.375], ["M9", 161.000, 115.375], ["M9", 161.000, 119.375], ["M9", 167.000, 107.375], ["M9", 167.000, 111.375], ["M9", 167.000, 115.375], ["M9", 167.000, 119.375], ["M9", 173.000, 107.375], ["M9", 173.000, 111.375], ["M9", 173.000, 115.375], ["M9", 173.000, 119.375], ["M9", 161.000, 157.375], ["M9", 161.000, 161.375], ["M9", 161.000, 165.375], ["M9", 161.000, 169.375], ["M9", 167.000, 157.375], ["M9", 167.000, 161.375], ["M9", 167.000, 165.375], ["M9", 167.000, 169.375], ["M9", 173.000, 157.375], ["M9", 173.000, 161.375], ["M9", 173.000, 165.375], ["M9", 173.000, 169.375], ["M9", 161.000, 207.375], ["M9", 161.000, 211.375], ["M9", 161.000, 215.375], ["M9", 161.000, 219.375], ["M9", 167.000, 207.375], ["M9", 167.000, 211.375], ["M9", 167.000, 215.375], ["M9", 167.000, 219.375], ["M9", 173.000, 207.375], ["M9", 173.000, 211.375], ["M9", 173.000, 215.375], ["M9", 173.000, 219.375], ["M9", 161.000, 257.375], ["M9", 161.000, 261.375], ["M9", 161.000, 265.375], ["M9", 161.000, 269.375], ["M9", 167.000, 257.375], ["M9", 167.000, 261.375], ["M9", 167.000, 265.375], ["M9", 167.000, 269.375], ["M9", 173.000, 257.375], ["M9", 173.000, 261.375], ["M9", 173.000, 265.375], ["M9", 173.000, 269.375], ["M9", 191.000, 32.375], ["M9", 191.000, 36.375], ["M9", 191.000, 40.375], ["M9", 191.000, 44.375], ["M9", 197.000, 32.375], ["M9", 197.000, 36.375], ["M9", 197.000, 40.375], ["M9", 197.000, 44.375], ["M9", 191.000, 82.375], ["M9", 191.000, 86.375], ["M9", 191.000, 90.375], ["M9", 191.000, 94.375], ["M9", 197.000, 82.375], ["M9", 197.000, 86.375], ["M9", 197.000, 90.375], ["M9", 197.000, 94.375], ["M9", 191.000, 132.375], ["M9", 191.000, 136.375], ["M9", 191.000, 140.375], ["M9", 191.000, 144.375], ["M9", 197.000, 132.375], ["M9", 197.000, 136.375], ["M9", 197.000, 140.375], ["M9", 197.000, 144.375], ["M9", 191.000, 182.375], ["M9", 191.000, 186.375], ["M9", 191.000, 190.375], ["M9", 191.000, 194.375], ["M9", 197.000, 182.375], ["M9", 197.000, 186.375], ["M9", 197.000, 190.375], ["M9", 197.000, 194.375], ["M9", 191.000, 232.375], ["M9", 191.000, 236.375], ["M9", 191.000, 240.375], ["M9", 191.000, 244.375], ["M9", 197.000, 232.375], ["M9", 197.000, 236.375], ["M9", 197.000, 240.375], ["M9", 197.000, 244.375]]
sources.VSS = [["M9", 14.000, 32.375], ["M9", 14.000, 36.375], ["M9", 14.000, 40.375], ["M9", 14.000, 44.375], ["M9", 20.000, 32.375], ["M9", 20.000, 36.375], ["M9", 20.000, 40.375], ["M9", 20.000, 44.375], ["M9", 26.000, 32.375], ["M9", 26.000, 36.375], ["M9", 26.000, 40.375], ["M9", 26.000, 44.375], ["M9", 14.000, 82.375], ["M9", 14.000, 86.375], ["M9", 14.000, 90.375], ["M9", 14.000, 94.375], ["M9", 20.000, 82.375], ["M9", 20.000, 86.375], ["M9", 20.000, 90.375], ["M9", 20.000, 94.375], ["M9", 26.000, 82.375], ["M9", 26.000, 86.375], ["M9", 26.000, 90.375], ["M9", 26.000, 94.375], ["M9", 14.000, 132.375], ["M9", 14.000, 136.375], ["M9", 14.000, 140.375], ["M9", 14.000, 144.375], ["M9", 20.000, 132.375], ["M9", 20.000, 136.375], ["M9", 20.000, 140.375], ["M9", 20.000, 144.375], ["M9", 26.000, 132.375], ["M9", 26.000, 136.375], ["M9", 26.000, 140.375], ["M9", 26.000, 144.375], ["M9", 14.000, 182.375], ["M9", 14.000, 186.375], ["M9", 14.000, 190.375], ["M9", 14.000, 194.375], ["M9", 20.000, 182.375], ["M9", 20.000, 186.375], ["M9", 20.000, 190.375], ["M9", 20.000, 194.375], ["M9", 26.000, 182.375], ["M9", 26.000, 186.375], ["M9", 26.000, 190.375], ["M9", 26.000, 194.375], ["M9", 14.000, 232.375], ["M9", 14.000, 236.375], ["M9", 14.000, 240.375], ["M9", 14.000, 244.375], ["M9", 20.000, 232.375], ["M9", 20.000, 236.375], ["M9", 20.000, 240.375], ["M9", 20.000, 244.375], ["M9", 26.000, 232.375], ["M9", 26.000, 236.375], ["M9", 26.000, 240.375], ["M9", 26.000, 244.375], ["M9", 38.000, 7.375], ["M9", 38.000, 11.375], ["M9", 38.000, 15.375], ["M9", 38.000, 19.375], ["M9", 44.000, 7.375], ["M9", 44.000, 11.375], ["M9", 44.000, 15.375], ["M9", 44.000, 19.375], ["M9", 50.000, 7.375], ["M9", 50.000, 11.375], ["M9", 50.000, 15.375], ["M9", 50.000, 19.375], ["M9", 38.000, 57.375], ["M9", 38.000, 61.375], ["M9", 38.000, 65.375], ["M9", 38.000, 69.375], ["M9", 44.000, 57.375], ["M9", 44.000, 61.375], ["M9", 44.000, 65.375], ["M9", 44.000, 69.375], ["M9", 50.000, 57.375], ["M9", 50.000, 61.375], ["M9", 50.000, 65.375], ["M9", 50.000, 69.375], ["M9", 38.000, 107.375], ["M9", 38.000, 111.375], ["M9", 38.000, 115.375], ["M9", 38.000, 119.375], ["M9", 44.000, 107.375], ["M9", 44.000, 111.375], ["M9", 44.000, 115.375], ["M9", 44.000, 119.375], ["M9", 50.000, 107.375], ["M9", 50.000, 111.375], ["M9", 50.000, 115.375], ["M9", 50.000, 119.375], ["M9", 38.000, 157.375], ["M9", 38.000, 161.375], ["M9", 38.000, 165.375], ["M9", 38.000, 169.375], ["M9", 44.000, 157.375], ["M9", 44.000, 161.375], ["M9", 44.000, 165.375], ["M9", 44.000, 169.375], ["M9", 50.000, 157.375], ["M9", 50.000, 161.375], ["M9", 50.000, 165.375], ["M9", 50.000, 169.375], ["M9", 38.000, 207.375], ["M9", 38.000, 211.375], ["M9", 38.000, 215.375], ["M9", 38.000, 219.375], ["M9", 44.000, 207.375], ["M9", 44.000, 211.375], ["M9", 44.000, 215.375], ["M9", 44.000, 219.375], ["M9", 50.000, 207.375], ["M9", 50.000, 211.375], ["M9", 50.000, 215.375], ["M9", 50.000, 219.375], ["M9", 38.000, 257.375], ["M9", 38.000, 261.375], ["M9", 38.000, 265.375], ["M9", 38.000, 269.375], ["M9", 44.000, 257.375], ["M9", 44.000, 261.375], ["M9", 44.000, 265.375], ["M9", 44.000, 269.375], ["M9", 50.000, 257.375], ["M9", 50.000, 261.375], ["M9", 50.000, 265.375], ["M9", 50.000, 269.375], ["M9", 62.000, 32.375], ["M9", 62.000, 36.375], ["M9", 62.000, 40.375], ["M9", 62.000, 44.375], ["M9", 68.000, 32.375], ["M9", 68.000, 36.375], ["M9", 68.000, 40.375], ["M9", 68.000, 44.375], ["M9", 74.000, 32.375], ["M9", 74.000, 36.375], ["M9", 74.000, 40.375], ["M9", 74.000, 44.375], ["M9", 62.000, 82.375], ["M9", 62.000, 86.375], ["M9", 62.000, 90.375], ["M9", 62.000, 94.375], ["M9", 68.000, 82.375], ["M9", 68.000, 86.375], ["M9", 68.000, 90.375], ["M9", 68.000, 94.375], ["M9", 74.000, 82.375], ["M9", 74.000, 86.375], ["M9", 74.000, 90.375], ["M9", 74.000, 94.375], ["M9", 62.000, 132.375], ["M9", 62.000, 136.375], ["M9", 62.000, 140.375], ["M9", 62.000, 144.375], ["M9", 68.000, 132.375], ["M9", 68.000, 136.375], ["M9", 68.000, 140.375], ["M9", 68.000, 144.375], ["M9", 74.000, 132.375], ["M9", 74.000, 136.375], ["M9", 74.000, 140.375], ["M9", 74.000, 144.375], ["M9", 62.000, 182.375], ["M9", 62.000, 186.375], ["M9", 62.000, 190.375], ["M9", 62.000, 194.375], ["M9", 68.000, 182.375], ["M9", 68.000, 186.375], ["M9", 68.000, 190.375], ["M9", 68.000, 194.375], ["M9", 74.000, 182.375], ["M9", 74.000, 186.375], ["M9", 74.000, 190.375], ["M9", 74.000, 194.375], ["M9", 62.000, 232.375], ["M9", 62.000, 236.375], ["M9", 62.000, 240.375], ["M9", 62.000, 244.375], ["M9", 68.000, 232.375], ["M9", 68.000, 236.375], ["M9", 68.000, 240.375], ["M9", 68.000, 244.375], ["M9", 74.000, 232.375], ["M9", 74.000, 236.375], ["M9", 74.000, 240.375], ["M9", 74.000, 244.375], ["M9", 86.000, 7.375], ["M9", 86.000, 11.375], ["M9", 86.000, 15.375], ["M9", 86.000, 19.375], ["M9", 92.000, 7.375], ["M9", 92.000, 11.375], ["M9", 92.000, 15.375], ["M9", 92.000, 19.375], ["M9", 98.000, 7.375], ["M9", 98.000, 11.375], ["M9", 98.000, 15.375], ["M9", 98.000, 19.375], ["M9", 86.000, 57.375], ["M9", 86.000, 61.375], ["M9", 86.000, 65.375], ["M9", 86.000, 69.375], ["M9", 92.000, 57.375], ["M9", 92.000, 61.375], ["M9", 92.000, 65.375], ["M9", 92.000, 69.375], ["M9", 98.000, 57.375], ["M9", 98.000, 61.375], ["M9", 98.000, 65.375], ["M9", 98.000, 69.375], ["M9", 86.000, 107.375], ["M9", 86.000, 111.375], ["M9", 86.000, 115.375], ["M9", 86.000, 119.375], ["M9", 92.000, 107.375], ["M9", 92.000, 111.375], ["M9", 92.000, 115.375], ["M9", 92.000, 119.375], ["M9", 98.000, 107.375], ["M9", 98.000, 111.375], ["M9", 98.000, 115.375], ["M9", 98.000, 119.375], ["M9", 86.000, 157.375], ["M9", 86.000, 161.375], ["M9", 86.000, 165.375], ["M9", 86.000, 169.375], ["M9", 92.000, 157.375], ["M9", 92.000, 161.375], ["M9", 92.000, 165.375], ["M9", 92.000, 169.375], ["M9", 98.000, 157.375], ["M9", 98.000, 161.375], ["M9", 98.000, 165.375], ["M9", 98.000, 169.375], ["M9", 86.000, 207.375], ["M9", 86.000, 211.375], ["M9", 86.000, 215.375], ["M9", 86.000, 219.375], ["M9", 92.000, 207.375], ["M9", 92.000, 211.375], ["M9", 92.000, 215.375], ["M9", 92.000, 219.375], ["M9", 98.000, 207.375], ["M9", 98.000, 211.375], ["M9", 98.000, 215.375], ["M9", 98.000, 219.375], ["M9", 86.000, 257.375], ["M9", 86.000, 261.375], ["M9", 86.000, 265.375], ["M9", 86.000, 269.375], ["M9", 92.000, 257.375], ["M9", 92.000, 261.375], ["M9", 92.000, 265.375], ["M9", 92.000, 269.375], ["M9", 98.000, 257.375], ["M9", 98.000, 261.375], ["M9", 98.000, 265.375], ["M9", 98.000, 269.375], ["M9", 116.000, 32.375], ["M9", 116.000, 36.375], ["M9", 116.000, 40.375], ["M9", 116.000, 44.375], ["M9", 122.000, 32.375], ["M9", 122.000, 36.375], ["M9", 122.000, 40.375], ["M9", 122.000, 44.375], ["M9", 116.000, 132.375], ["M9", 116.000, 136.375], ["M9", 116.000, 140.375], ["M9", 116.000, 144.375], ["M9", 122.000, 132.375], ["M9", 122.000, 136.375], ["M9", 122.000, 140.375], ["M9", 122.000, 144.375], ["M9", 116.000, 182.375], ["M9", 116.000, 186.375], ["M9", 116.000, 190.375], ["M9", 116.000, 194.375], ["M9", 122.000, 182.375], ["M9", 122.000, 186.375], ["M9", 122.000, 190.375], ["M9", 122.000, 194.375], ["M9", 116.000, 232.375], ["M9", 116.000, 236.375], ["M9", 116.000, 240.375], ["M9", 116.000, 244.375], ["M9", 122.000, 232.375], ["M9", 122.000, 236.375], ["M9", 122.000, 240.375], ["M9", 122.000, 244.375], ["M9", 140.000, 7.375], ["M9", 140.000, 11.375], ["M9", 140.000, 15.375], ["M9", 140.000, 19.375], ["M9", 146.000, 7.375], ["M9", 146.000, 11.375], ["M9", 146.000, 15.375], ["M9", 146.000, 19.375], ["M9", 140.000, 57.375], ["M9", 140.000, 61.375], ["M9", 140.000, 65.375], ["M9", 140.000, 69.375], ["M9", 146.000, 57.375], ["M9", 146.000, 61.375], ["M9", 146.000, 65.375], ["M9", 146.000, 69.375], ["M9", 140.000, 107.375], ["M9", 140.000, 111.375], ["M9", 140.000, 115.375], ["M9", 140.000, 119.375], ["M9", 146.000, 107.375], ["M9", 146.000, 111.375], ["M9", 146.000, 115.375], ["M9", 146.000, 119.375], ["M9", 140.000, 157.375], ["M9", 140.000, 161.375], ["M9", 140.000, 165.375], ["M9", 140.000, 169.375], ["M9", 146.000, 157.375], ["M9", 146.000, 161.375], ["M9", 146.000, 165.375], ["M9", 146.000, 169.375], ["M9", 140.000, 207.375], ["M9", 140.000, 211.375], ["M9", 140.000, 215.375], ["M9", 140.000, 219.375], ["M9", 146.000, 207.375], ["M9", 146.000, 211.375], ["M9", 146.000, 215.375], ["M9", 146.000, 219.375], ["M9", 140.000, 257.375], ["M9", 140.000, 261.375], ["M9", 140.000, 265.375], ["M9", 140.000, 269.375], ["M9", 146.000, 257.375], ["M9", 146.000, 261.375], ["M9", 146.000, 265.375], ["M9", 146.000, 269.375], ["M9", 164.000, 32.375], ["M9", 164.000, 36.375], ["M9", 164.000, 40.375], ["M9", 164.000, 44.375], ["M9", 170.000, 32.375], ["M9", 170.000, 36.375], ["M9", 170.000, 40.375], ["M9", 170.000, 44.375], ["M9", 176.000, 32.375], ["M9", 176.000, 36.375], ["M9", 176.000, 40.375], ["M9", 176.000, 44.375], ["M9", 164.000, 82.375], ["M9", 164.000, 86.375], ["M9", 164.000, 90.375], ["M9", 164.000, 94.375], ["M9", 170.000, 82.375], ["M9", 170.000, 86.375], ["M9", 170.000, 90.375], ["M9", 170.000, 94.375], ["M9", 176.000, 82.375], ["M9", 176.000, 86.375], ["M9", 176.000, 90.375], ["M9", 176.000, 94.375], ["M9", 164.000, 132.375], ["M9", 164.000, 136.375], ["M9", 164.000, 140.375], ["M9", 164.000, 144.375], ["M9", 170.000, 132.375], ["M9", 170.000, 136.375], ["M9", 170.000, 140.375], ["M9", 170.000, 144.375], ["M9", 176.000, 132.375], ["M9", 176.000, 136.375], ["M9", 176.000, 140.375], ["M9", 176.000, 144.375], ["M9", 164.000, 182.375], ["M9", 164.000, 186.375], ["M9", 164.000, 190.375], ["M9", 164.000, 194.375], ["M9", 170.000, 182.375], ["M9", 170.000, 186.375], ["M9", 170.000, 190.375], ["M9", 170.000, 194.375], ["M9", 176.000, 182.375], ["M9", 176.000, 186.375], ["M9", 176.000, 190.375], ["M9", 176.000, 194.375], ["M9", 164.000, 232.375], ["M9", 164.000, 236.375], ["M9", 164.000, 240.375], ["M9", 164.000, 244.375], ["M9", 170.000, 232.375], ["M9", 170.000, 236.375], ["M9", 170.000, 240.375], ["M9", 170.000, 244.375], ["M9", 176.000, 232.375], ["M9", 176.000, 236.375], ["M9", 176.000, 240.375], ["M9", 176.000, 244.375], ["M9", 188.000, 7.375], ["M9", 188.000, 11.375], ["M9", 188.000, 15.375], ["M9", 188.000, 19.375], ["M9", 194.000, 7.375], ["M9", 194.000, 11.375], ["M9", 194.000, 15.375], ["M9", 194.000, 19.375], ["M9", 200.000, 7.375], ["M9", 200.000, 11.375], ["M9", 200.000, 15.375], ["M9", 200.000, 19.375], ["M9", 188.000, 57.375], ["M9", 188.000, 61.375], ["M9", 188.000, 65.375], ["M9", 188.000, 69.375], ["M9", 194.000, 57.375], ["M9", 194.000, 61.375], ["M9", 194.000, 65.375], ["M9", 194.000, 69.375], ["M9", 200.000, 57.375], ["M9", 200.000, 61.375], ["M9", 200.000, 65.375], ["M9", 200.000, 69.375], ["M9", 188.000, 107.375], ["M9", 188.000, 111.375], ["M9", 188.000, 115.375], ["M9", 188.000, 119.375], ["M9", 194.000, 107.375], ["M9", 194.000, 111.375], ["M9", 194.000, 115.375], ["M9", 194.000, 119.375], ["M9", 200.000, 107.375], ["M9", 200.000, 111.375], ["M9", 200.000, 115.375], ["M9", 200.000, 119.375], ["M9", 188.000, 157.375], ["M9", 188.000, 161.375], ["M9", 188.000, 165.375], ["M9", 188.000, 169.375], ["M9", 194.000, 157.375], ["M9", 194.000, 161.375], ["M9", 194.000, 165.375], ["M9", 194.000, 169.375], ["M9", 200.000, 157.375], ["M9", 200.000, 161.375], ["M9", 200.000, 165.375], ["M9", 200.000, 169.375], ["M9", 188.000, 207.375], ["M9", 188.000, 211.375], ["M9", 188.000, 215.375], ["M9", 188.000, 219.375], ["M9", 194.000, 207.375], ["M9", 194.000, 211.375], ["M9", 194.000, 215.375], ["M9", 194.000, 219.375], ["M9", 200.000, 207.375], ["M9", 200.000, 211.375], ["M9", 200.000, 215.375], ["M9", 200.000, 219.375], ["M9", 188.000, 257.375], ["M9", 188.000, 261.375], ["M9", 188.000, 265.375], ["M9", 188.000, 269.375], ["M9", 194.000, 257.375], ["M9", 194.000, 261.375], ["M9", 194.000, 265.375], ["M9", 194.000, 269.375], ["M9", 200.000, 257.375], ["M9", 200.000, 261.375], ["M9", 200.000, 265.375], ["M9", 200.000, 269.375]]
sources.VDDA_TS = [["M9", 125.000, 98.148]]
