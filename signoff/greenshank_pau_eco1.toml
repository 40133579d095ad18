include = "signoff/greenshank_pau_eco1.limits.toml"
design = "eco/eco1/design.json"

# At 90,000 cells and more the slowest tools run past their stock time-outs.
patience = 2

[vars]
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

[files]
synth = "build/eco1/synth/greenshank_pau.v"
def = "$def"
gds = "$gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cmd_write", "u_cfg_port.cmd_addr", "u_cfg_port.cmd_wdata", "u_core_regs.core_rdata", "u_ts_ctrl.read_value"]
reason = "the command is held while its request is high and the read data while its acknowledge is high; each side loads them only after the synchronised handshake"

