include = "signoff/greenshank_pau.limits.toml"
design = "design.json"

# At 90,000 cells and more the slowest tools run past their stock time-outs.
patience = 2

# A placed or routed layout can stand in for the final one: -D def=build/pnr/placed.def
[vars]
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[files]
synth = "build/synth/greenshank_pau.v"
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

# Bumps
# Each VDD and VSS bump feeds its net's M9 straps at four points under its 16 um pad, and the
# sensor's own bump feeds the VDDA_TS strap over the sensor. The points come from the grid
# stage (build/pnr/power_sources.toml) and stay fixed with the outline.
[power]
sources.VDD = [["M9", 17.552, 17.255], ["M9", 17.552, 21.255], ["M9", 17.552, 25.255], ["M9", 17.552, 29.255], ["M9", 17.552, 67.255], ["M9", 17.552, 71.255], ["M9", 17.552, 75.255], ["M9", 17.552, 79.255], ["M9", 17.552, 117.255], ["M9", 17.552, 121.255], ["M9", 17.552, 125.255], ["M9", 17.552, 129.255], ["M9", 17.552, 167.255], ["M9", 17.552, 171.255], ["M9", 17.552, 175.255], ["M9", 17.552, 179.255], ["M9", 17.552, 217.255], ["M9", 17.552, 221.255], ["M9", 17.552, 225.255], ["M9", 17.552, 229.255], ["M9", 49.808, 42.255], ["M9", 49.808, 46.255], ["M9", 49.808, 50.255], ["M9", 49.808, 54.255], ["M9", 39.056, 42.255], ["M9", 39.056, 46.255], ["M9", 39.056, 50.255], ["M9", 39.056, 54.255], ["M9", 49.808, 92.255], ["M9", 49.808, 96.255], ["M9", 49.808, 100.255], ["M9", 49.808, 104.255], ["M9", 39.056, 92.255], ["M9", 39.056, 96.255], ["M9", 39.056, 100.255], ["M9", 39.056, 104.255], ["M9", 49.808, 142.255], ["M9", 49.808, 146.255], ["M9", 49.808, 150.255], ["M9", 49.808, 154.255], ["M9", 39.056, 142.255], ["M9", 39.056, 146.255], ["M9", 39.056, 150.255], ["M9", 39.056, 154.255], ["M9", 49.808, 192.255], ["M9", 49.808, 196.255], ["M9", 49.808, 200.255], ["M9", 49.808, 204.255], ["M9", 39.056, 192.255], ["M9", 39.056, 196.255], ["M9", 39.056, 200.255], ["M9", 39.056, 204.255], ["M9", 71.312, 17.255], ["M9", 71.312, 21.255], ["M9", 71.312, 25.255], ["M9", 71.312, 29.255], ["M9", 71.312, 67.255], ["M9", 71.312, 71.255], ["M9", 71.312, 75.255], ["M9", 71.312, 79.255], ["M9", 71.312, 117.255], ["M9", 71.312, 121.255], ["M9", 71.312, 125.255], ["M9", 71.312, 129.255], ["M9", 71.312, 167.255], ["M9", 71.312, 171.255], ["M9", 71.312, 175.255], ["M9", 71.312, 179.255], ["M9", 71.312, 217.255], ["M9", 71.312, 221.255], ["M9", 71.312, 225.255], ["M9", 71.312, 229.255], ["M9", 92.816, 42.255], ["M9", 92.816, 46.255], ["M9", 92.816, 50.255], ["M9", 92.816, 54.255], ["M9", 92.816, 142.255], ["M9", 92.816, 146.255], ["M9", 92.816, 150.255], ["M9", 92.816, 154.255], ["M9", 92.816, 192.255], ["M9", 92.816, 196.255], ["M9", 92.816, 200.255], ["M9", 92.816, 204.255], ["M9", 125.072, 17.255], ["M9", 125.072, 21.255], ["M9", 125.072, 25.255], ["M9", 125.072, 29.255], ["M9", 114.320, 17.255], ["M9", 114.320, 21.255], ["M9", 114.320, 25.255], ["M9", 114.320, 29.255], ["M9", 125.072, 117.255], ["M9", 125.072, 121.255], ["M9", 125.072, 125.255], ["M9", 125.072, 129.255], ["M9", 114.320, 117.255], ["M9", 114.320, 121.255], ["M9", 114.320, 125.255], ["M9", 114.320, 129.255], ["M9", 125.072, 167.255], ["M9", 125.072, 171.255], ["M9", 125.072, 175.255], ["M9", 125.072, 179.255], ["M9", 114.320, 167.255], ["M9", 114.320, 171.255], ["M9", 114.320, 175.255], ["M9", 114.320, 179.255], ["M9", 125.072, 217.255], ["M9", 125.072, 221.255], ["M9", 125.072, 225.255], ["M9", 125.072, 229.255], ["M9", 114.320, 217.255], ["M9", 114.320, 221.255], ["M9", 114.320, 225.255], ["M9", 114.320, 229.255], ["M9", 146.576, 42.255], ["M9", 146.576, 46.255], ["M9", 146.576, 50.255], ["M9", 146.576, 54.255], ["M9", 146.576, 92.255], ["M9", 146.576, 96.255], ["M9", 146.576, 100.255], ["M9", 146.576, 104.255], ["M9", 146.576, 142.255], ["M9", 146.576, 146.255], ["M9", 146.576, 150.255], ["M9", 146.576, 154.255], ["M9", 146.576, 192.255], ["M9", 146.576, 196.255], ["M9", 146.576, 200.255], ["M9", 146.576, 204.255], ["M9", 168.080, 17.255], ["M9", 168.080, 21.255], ["M9", 168.080, 25.255], ["M9", 168.080, 29.255], ["M9", 168.080, 67.255], ["M9", 168.080, 71.255], ["M9", 168.080, 75.255], ["M9", 168.080, 79.255], ["M9", 168.080, 117.255], ["M9", 168.080, 121.255], ["M9", 168.080, 125.255], ["M9", 168.080, 129.255], ["M9", 168.080, 167.255], ["M9", 168.080, 171.255], ["M9", 168.080, 175.255], ["M9", 168.080, 179.255], ["M9", 168.080, 217.255], ["M9", 168.080, 221.255], ["M9", 168.080, 225.255], ["M9", 168.080, 229.255]]
sources.VSS = [["M9", 23.504, 42.255], ["M9", 23.504, 46.255], ["M9", 23.504, 50.255], ["M9", 23.504, 54.255], ["M9", 12.752, 42.255], ["M9", 12.752, 46.255], ["M9", 12.752, 50.255], ["M9", 12.752, 54.255], ["M9", 23.504, 92.255], ["M9", 23.504, 96.255], ["M9", 23.504, 100.255], ["M9", 23.504, 104.255], ["M9", 12.752, 92.255], ["M9", 12.752, 96.255], ["M9", 12.752, 100.255], ["M9", 12.752, 104.255], ["M9", 23.504, 142.255], ["M9", 23.504, 146.255], ["M9", 23.504, 150.255], ["M9", 23.504, 154.255], ["M9", 12.752, 142.255], ["M9", 12.752, 146.255], ["M9", 12.752, 150.255], ["M9", 12.752, 154.255], ["M9", 23.504, 192.255], ["M9", 23.504, 196.255], ["M9", 23.504, 200.255], ["M9", 23.504, 204.255], ["M9", 12.752, 192.255], ["M9", 12.752, 196.255], ["M9", 12.752, 200.255], ["M9", 12.752, 204.255], ["M9", 45.008, 17.255], ["M9", 45.008, 21.255], ["M9", 45.008, 25.255], ["M9", 45.008, 29.255], ["M9", 45.008, 67.255], ["M9", 45.008, 71.255], ["M9", 45.008, 75.255], ["M9", 45.008, 79.255], ["M9", 45.008, 117.255], ["M9", 45.008, 121.255], ["M9", 45.008, 125.255], ["M9", 45.008, 129.255], ["M9", 45.008, 167.255], ["M9", 45.008, 171.255], ["M9", 45.008, 175.255], ["M9", 45.008, 179.255], ["M9", 45.008, 217.255], ["M9", 45.008, 221.255], ["M9", 45.008, 225.255], ["M9", 45.008, 229.255], ["M9", 77.264, 42.255], ["M9", 77.264, 46.255], ["M9", 77.264, 50.255], ["M9", 77.264, 54.255], ["M9", 66.512, 42.255], ["M9", 66.512, 46.255], ["M9", 66.512, 50.255], ["M9", 66.512, 54.255], ["M9", 77.264, 92.255], ["M9", 77.264, 96.255], ["M9", 77.264, 100.255], ["M9", 77.264, 104.255], ["M9", 66.512, 92.255], ["M9", 66.512, 96.255], ["M9", 66.512, 100.255], ["M9", 66.512, 104.255], ["M9", 77.264, 142.255], ["M9", 77.264, 146.255], ["M9", 77.264, 150.255], ["M9", 77.264, 154.255], ["M9", 66.512, 142.255], ["M9", 66.512, 146.255], ["M9", 66.512, 150.255], ["M9", 66.512, 154.255], ["M9", 77.264, 192.255], ["M9", 77.264, 196.255], ["M9", 77.264, 200.255], ["M9", 77.264, 204.255], ["M9", 66.512, 192.255], ["M9", 66.512, 196.255], ["M9", 66.512, 200.255], ["M9", 66.512, 204.255], ["M9", 98.768, 17.255], ["M9", 98.768, 21.255], ["M9", 98.768, 25.255], ["M9", 98.768, 29.255], ["M9", 88.016, 17.255], ["M9", 88.016, 21.255], ["M9", 88.016, 25.255], ["M9", 88.016, 29.255], ["M9", 98.768, 117.255], ["M9", 98.768, 121.255], ["M9", 98.768, 125.255], ["M9", 98.768, 129.255], ["M9", 88.016, 117.255], ["M9", 88.016, 121.255], ["M9", 88.016, 125.255], ["M9", 88.016, 129.255], ["M9", 98.768, 167.255], ["M9", 98.768, 171.255], ["M9", 98.768, 175.255], ["M9", 98.768, 179.255], ["M9", 88.016, 167.255], ["M9", 88.016, 171.255], ["M9", 88.016, 175.255], ["M9", 88.016, 179.255], ["M9", 98.768, 217.255], ["M9", 98.768, 221.255], ["M9", 98.768, 225.255], ["M9", 98.768, 229.255], ["M9", 88.016, 217.255], ["M9", 88.016, 221.255], ["M9", 88.016, 225.255], ["M9", 88.016, 229.255], ["M9", 120.272, 42.255], ["M9", 120.272, 46.255], ["M9", 120.272, 50.255], ["M9", 120.272, 54.255], ["M9", 120.272, 142.255], ["M9", 120.272, 146.255], ["M9", 120.272, 150.255], ["M9", 120.272, 154.255], ["M9", 120.272, 192.255], ["M9", 120.272, 196.255], ["M9", 120.272, 200.255], ["M9", 120.272, 204.255], ["M9", 152.528, 17.255], ["M9", 152.528, 21.255], ["M9", 152.528, 25.255], ["M9", 152.528, 29.255], ["M9", 141.776, 17.255], ["M9", 141.776, 21.255], ["M9", 141.776, 25.255], ["M9", 141.776, 29.255], ["M9", 152.528, 67.255], ["M9", 152.528, 71.255], ["M9", 152.528, 75.255], ["M9", 152.528, 79.255], ["M9", 141.776, 67.255], ["M9", 141.776, 71.255], ["M9", 141.776, 75.255], ["M9", 141.776, 79.255], ["M9", 152.528, 117.255], ["M9", 152.528, 121.255], ["M9", 152.528, 125.255], ["M9", 152.528, 129.255], ["M9", 141.776, 117.255], ["M9", 141.776, 121.255], ["M9", 141.776, 125.255], ["M9", 141.776, 129.255], ["M9", 152.528, 167.255], ["M9", 152.528, 171.255], ["M9", 152.528, 175.255], ["M9", 152.528, 179.255], ["M9", 141.776, 167.255], ["M9", 141.776, 171.255], ["M9", 141.776, 175.255], ["M9", 141.776, 179.255], ["M9", 152.528, 217.255], ["M9", 152.528, 221.255], ["M9", 152.528, 225.255], ["M9", 152.528, 229.255], ["M9", 141.776, 217.255], ["M9", 141.776, 221.255], ["M9", 141.776, 225.255], ["M9", 141.776, 229.255], ["M9", 174.032, 42.255], ["M9", 174.032, 46.255], ["M9", 174.032, 50.255], ["M9", 174.032, 54.255], ["M9", 163.280, 42.255], ["M9", 163.280, 46.255], ["M9", 163.280, 50.255], ["M9", 163.280, 54.255], ["M9", 174.032, 92.255], ["M9", 174.032, 96.255], ["M9", 174.032, 100.255], ["M9", 174.032, 104.255], ["M9", 163.280, 92.255], ["M9", 163.280, 96.255], ["M9", 163.280, 100.255], ["M9", 163.280, 104.255], ["M9", 174.032, 142.255], ["M9", 174.032, 146.255], ["M9", 174.032, 150.255], ["M9", 174.032, 154.255], ["M9", 163.280, 142.255], ["M9", 163.280, 146.255], ["M9", 163.280, 150.255], ["M9", 163.280, 154.255], ["M9", 174.032, 192.255], ["M9", 174.032, 196.255], ["M9", 174.032, 200.255], ["M9", 174.032, 204.255], ["M9", 163.280, 192.255], ["M9", 163.280, 196.255], ["M9", 163.280, 200.255], ["M9", 163.280, 204.255]]
sources.VDDA_TS = [["M9", 106.544, 87.204]]
