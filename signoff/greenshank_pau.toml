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
sources.VDD = [["M9", 17.552, 14.960], ["M9", 17.552, 18.960], ["M9", 17.552, 22.960], ["M9", 17.552, 26.960], ["M9", 17.552, 64.960], ["M9", 17.552, 68.960], ["M9", 17.552, 72.960], ["M9", 17.552, 76.960], ["M9", 17.552, 114.960], ["M9", 17.552, 118.960], ["M9", 17.552, 122.960], ["M9", 17.552, 126.960], ["M9", 17.552, 164.960], ["M9", 17.552, 168.960], ["M9", 17.552, 172.960], ["M9", 17.552, 176.960], ["M9", 17.552, 214.960], ["M9", 17.552, 218.960], ["M9", 17.552, 222.960], ["M9", 17.552, 226.960], ["M9", 49.808, 39.960], ["M9", 49.808, 43.960], ["M9", 49.808, 47.960], ["M9", 49.808, 51.960], ["M9", 39.056, 39.960], ["M9", 39.056, 43.960], ["M9", 39.056, 47.960], ["M9", 39.056, 51.960], ["M9", 49.808, 89.960], ["M9", 49.808, 93.960], ["M9", 49.808, 97.960], ["M9", 49.808, 101.960], ["M9", 39.056, 89.960], ["M9", 39.056, 93.960], ["M9", 39.056, 97.960], ["M9", 39.056, 101.960], ["M9", 49.808, 139.960], ["M9", 49.808, 143.960], ["M9", 49.808, 147.960], ["M9", 49.808, 151.960], ["M9", 39.056, 139.960], ["M9", 39.056, 143.960], ["M9", 39.056, 147.960], ["M9", 39.056, 151.960], ["M9", 49.808, 189.960], ["M9", 49.808, 193.960], ["M9", 49.808, 197.960], ["M9", 49.808, 201.960], ["M9", 39.056, 189.960], ["M9", 39.056, 193.960], ["M9", 39.056, 197.960], ["M9", 39.056, 201.960], ["M9", 71.312, 14.960], ["M9", 71.312, 18.960], ["M9", 71.312, 22.960], ["M9", 71.312, 26.960], ["M9", 60.560, 14.960], ["M9", 60.560, 18.960], ["M9", 60.560, 22.960], ["M9", 60.560, 26.960], ["M9", 71.312, 64.960], ["M9", 71.312, 68.960], ["M9", 71.312, 72.960], ["M9", 71.312, 76.960], ["M9", 60.560, 64.960], ["M9", 60.560, 68.960], ["M9", 60.560, 72.960], ["M9", 60.560, 76.960], ["M9", 71.312, 114.960], ["M9", 71.312, 118.960], ["M9", 71.312, 122.960], ["M9", 71.312, 126.960], ["M9", 60.560, 114.960], ["M9", 60.560, 118.960], ["M9", 60.560, 122.960], ["M9", 60.560, 126.960], ["M9", 71.312, 164.960], ["M9", 71.312, 168.960], ["M9", 71.312, 172.960], ["M9", 71.312, 176.960], ["M9", 60.560, 164.960], ["M9", 60.560, 168.960], ["M9", 60.560, 172.960], ["M9", 60.560, 176.960], ["M9", 71.312, 214.960], ["M9", 71.312, 218.960], ["M9", 71.312, 222.960], ["M9", 71.312, 226.960], ["M9", 60.560, 214.960], ["M9", 60.560, 218.960], ["M9", 60.560, 222.960], ["M9", 60.560, 226.960], ["M9", 92.816, 39.960], ["M9", 92.816, 43.960], ["M9", 92.816, 47.960], ["M9", 92.816, 51.960], ["M9", 92.816, 139.960], ["M9", 92.816, 143.960], ["M9", 92.816, 147.960], ["M9", 92.816, 151.960], ["M9", 92.816, 189.960], ["M9", 92.816, 193.960], ["M9", 92.816, 197.960], ["M9", 92.816, 201.960], ["M9", 125.072, 14.960], ["M9", 125.072, 18.960], ["M9", 125.072, 22.960], ["M9", 125.072, 26.960], ["M9", 114.320, 14.960], ["M9", 114.320, 18.960], ["M9", 114.320, 22.960], ["M9", 114.320, 26.960], ["M9", 125.072, 114.960], ["M9", 125.072, 118.960], ["M9", 125.072, 122.960], ["M9", 125.072, 126.960], ["M9", 114.320, 114.960], ["M9", 114.320, 118.960], ["M9", 114.320, 122.960], ["M9", 114.320, 126.960], ["M9", 125.072, 164.960], ["M9", 125.072, 168.960], ["M9", 125.072, 172.960], ["M9", 125.072, 176.960], ["M9", 114.320, 164.960], ["M9", 114.320, 168.960], ["M9", 114.320, 172.960], ["M9", 114.320, 176.960], ["M9", 125.072, 214.960], ["M9", 125.072, 218.960], ["M9", 125.072, 222.960], ["M9", 125.072, 226.960], ["M9", 114.320, 214.960], ["M9", 114.320, 218.960], ["M9", 114.320, 222.960], ["M9", 114.320, 226.960], ["M9", 146.576, 39.960], ["M9", 146.576, 43.960], ["M9", 146.576, 47.960], ["M9", 146.576, 51.960], ["M9", 135.824, 39.960], ["M9", 135.824, 43.960], ["M9", 135.824, 47.960], ["M9", 135.824, 51.960], ["M9", 146.576, 89.960], ["M9", 146.576, 93.960], ["M9", 146.576, 97.960], ["M9", 146.576, 101.960], ["M9", 135.824, 89.960], ["M9", 135.824, 93.960], ["M9", 135.824, 97.960], ["M9", 135.824, 101.960], ["M9", 146.576, 139.960], ["M9", 146.576, 143.960], ["M9", 146.576, 147.960], ["M9", 146.576, 151.960], ["M9", 135.824, 139.960], ["M9", 135.824, 143.960], ["M9", 135.824, 147.960], ["M9", 135.824, 151.960], ["M9", 146.576, 189.960], ["M9", 146.576, 193.960], ["M9", 146.576, 197.960], ["M9", 146.576, 201.960], ["M9", 135.824, 189.960], ["M9", 135.824, 193.960], ["M9", 135.824, 197.960], ["M9", 135.824, 201.960], ["M9", 168.080, 14.960], ["M9", 168.080, 18.960], ["M9", 168.080, 22.960], ["M9", 168.080, 26.960], ["M9", 168.080, 64.960], ["M9", 168.080, 68.960], ["M9", 168.080, 72.960], ["M9", 168.080, 76.960], ["M9", 168.080, 114.960], ["M9", 168.080, 118.960], ["M9", 168.080, 122.960], ["M9", 168.080, 126.960], ["M9", 168.080, 164.960], ["M9", 168.080, 168.960], ["M9", 168.080, 172.960], ["M9", 168.080, 176.960], ["M9", 168.080, 214.960], ["M9", 168.080, 218.960], ["M9", 168.080, 222.960], ["M9", 168.080, 226.960]]
sources.VSS = [["M9", 23.504, 39.960], ["M9", 23.504, 43.960], ["M9", 23.504, 47.960], ["M9", 23.504, 51.960], ["M9", 12.752, 39.960], ["M9", 12.752, 43.960], ["M9", 12.752, 47.960], ["M9", 12.752, 51.960], ["M9", 23.504, 89.960], ["M9", 23.504, 93.960], ["M9", 23.504, 97.960], ["M9", 23.504, 101.960], ["M9", 12.752, 89.960], ["M9", 12.752, 93.960], ["M9", 12.752, 97.960], ["M9", 12.752, 101.960], ["M9", 23.504, 139.960], ["M9", 23.504, 143.960], ["M9", 23.504, 147.960], ["M9", 23.504, 151.960], ["M9", 12.752, 139.960], ["M9", 12.752, 143.960], ["M9", 12.752, 147.960], ["M9", 12.752, 151.960], ["M9", 23.504, 189.960], ["M9", 23.504, 193.960], ["M9", 23.504, 197.960], ["M9", 23.504, 201.960], ["M9", 12.752, 189.960], ["M9", 12.752, 193.960], ["M9", 12.752, 197.960], ["M9", 12.752, 201.960], ["M9", 45.008, 14.960], ["M9", 45.008, 18.960], ["M9", 45.008, 22.960], ["M9", 45.008, 26.960], ["M9", 45.008, 64.960], ["M9", 45.008, 68.960], ["M9", 45.008, 72.960], ["M9", 45.008, 76.960], ["M9", 45.008, 114.960], ["M9", 45.008, 118.960], ["M9", 45.008, 122.960], ["M9", 45.008, 126.960], ["M9", 45.008, 164.960], ["M9", 45.008, 168.960], ["M9", 45.008, 172.960], ["M9", 45.008, 176.960], ["M9", 45.008, 214.960], ["M9", 45.008, 218.960], ["M9", 45.008, 222.960], ["M9", 45.008, 226.960], ["M9", 66.512, 39.960], ["M9", 66.512, 43.960], ["M9", 66.512, 47.960], ["M9", 66.512, 51.960], ["M9", 66.512, 89.960], ["M9", 66.512, 93.960], ["M9", 66.512, 97.960], ["M9", 66.512, 101.960], ["M9", 66.512, 139.960], ["M9", 66.512, 143.960], ["M9", 66.512, 147.960], ["M9", 66.512, 151.960], ["M9", 66.512, 189.960], ["M9", 66.512, 193.960], ["M9", 66.512, 197.960], ["M9", 66.512, 201.960], ["M9", 98.768, 14.960], ["M9", 98.768, 18.960], ["M9", 98.768, 22.960], ["M9", 98.768, 26.960], ["M9", 88.016, 14.960], ["M9", 88.016, 18.960], ["M9", 88.016, 22.960], ["M9", 88.016, 26.960], ["M9", 98.768, 114.960], ["M9", 98.768, 118.960], ["M9", 98.768, 122.960], ["M9", 98.768, 126.960], ["M9", 88.016, 114.960], ["M9", 88.016, 118.960], ["M9", 88.016, 122.960], ["M9", 88.016, 126.960], ["M9", 98.768, 164.960], ["M9", 98.768, 168.960], ["M9", 98.768, 172.960], ["M9", 98.768, 176.960], ["M9", 88.016, 164.960], ["M9", 88.016, 168.960], ["M9", 88.016, 172.960], ["M9", 88.016, 176.960], ["M9", 98.768, 214.960], ["M9", 98.768, 218.960], ["M9", 98.768, 222.960], ["M9", 98.768, 226.960], ["M9", 88.016, 214.960], ["M9", 88.016, 218.960], ["M9", 88.016, 222.960], ["M9", 88.016, 226.960], ["M9", 120.272, 39.960], ["M9", 120.272, 43.960], ["M9", 120.272, 47.960], ["M9", 120.272, 51.960], ["M9", 120.272, 139.960], ["M9", 120.272, 143.960], ["M9", 120.272, 147.960], ["M9", 120.272, 151.960], ["M9", 120.272, 189.960], ["M9", 120.272, 193.960], ["M9", 120.272, 197.960], ["M9", 120.272, 201.960], ["M9", 141.776, 14.960], ["M9", 141.776, 18.960], ["M9", 141.776, 22.960], ["M9", 141.776, 26.960], ["M9", 141.776, 64.960], ["M9", 141.776, 68.960], ["M9", 141.776, 72.960], ["M9", 141.776, 76.960], ["M9", 141.776, 114.960], ["M9", 141.776, 118.960], ["M9", 141.776, 122.960], ["M9", 141.776, 126.960], ["M9", 141.776, 164.960], ["M9", 141.776, 168.960], ["M9", 141.776, 172.960], ["M9", 141.776, 176.960], ["M9", 141.776, 214.960], ["M9", 141.776, 218.960], ["M9", 141.776, 222.960], ["M9", 141.776, 226.960], ["M9", 174.032, 39.960], ["M9", 174.032, 43.960], ["M9", 174.032, 47.960], ["M9", 174.032, 51.960], ["M9", 163.280, 39.960], ["M9", 163.280, 43.960], ["M9", 163.280, 47.960], ["M9", 163.280, 51.960], ["M9", 174.032, 89.960], ["M9", 174.032, 93.960], ["M9", 174.032, 97.960], ["M9", 174.032, 101.960], ["M9", 163.280, 89.960], ["M9", 163.280, 93.960], ["M9", 163.280, 97.960], ["M9", 163.280, 101.960], ["M9", 174.032, 139.960], ["M9", 174.032, 143.960], ["M9", 174.032, 147.960], ["M9", 174.032, 151.960], ["M9", 163.280, 139.960], ["M9", 163.280, 143.960], ["M9", 163.280, 147.960], ["M9", 163.280, 151.960], ["M9", 174.032, 189.960], ["M9", 174.032, 193.960], ["M9", 174.032, 197.960], ["M9", 174.032, 201.960], ["M9", 163.280, 189.960], ["M9", 163.280, 193.960], ["M9", 163.280, 197.960], ["M9", 163.280, 201.960]]
sources.VDDA_TS = [["M9", 106.544, 83.306]]
