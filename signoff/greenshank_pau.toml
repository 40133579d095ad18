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
# VDD and VSS bumps alternate on a 25 um grid. Each feeds its net's M9 straps at four points
# under its 16 um pad, and the sensor's own bump feeds the VDDA_TS strap over the sensor. The
# points come from the grid stage (build/pnr/power_sources.toml) and follow the outline.
[power]
sources.VDD = [["M9", 18.128, 8.590], ["M9", 18.128, 12.590], ["M9", 18.128, 16.590], ["M9", 18.128, 20.590], ["M9", 18.128, 58.590], ["M9", 18.128, 62.590], ["M9", 18.128, 66.590], ["M9", 18.128, 70.590], ["M9", 18.128, 108.590], ["M9", 18.128, 112.590], ["M9", 18.128, 116.590], ["M9", 18.128, 120.590], ["M9", 18.128, 158.590], ["M9", 18.128, 162.590], ["M9", 18.128, 166.590], ["M9", 18.128, 170.590], ["M9", 18.128, 208.590], ["M9", 18.128, 212.590], ["M9", 18.128, 216.590], ["M9", 18.128, 220.590], ["M9", 18.128, 258.590], ["M9", 18.128, 262.590], ["M9", 18.128, 266.590], ["M9", 18.128, 270.590], ["M9", 50.384, 33.590], ["M9", 50.384, 37.590], ["M9", 50.384, 41.590], ["M9", 50.384, 45.590], ["M9", 39.632, 33.590], ["M9", 39.632, 37.590], ["M9", 39.632, 41.590], ["M9", 39.632, 45.590], ["M9", 50.384, 83.590], ["M9", 50.384, 87.590], ["M9", 50.384, 91.590], ["M9", 50.384, 95.590], ["M9", 39.632, 83.590], ["M9", 39.632, 87.590], ["M9", 39.632, 91.590], ["M9", 39.632, 95.590], ["M9", 50.384, 133.590], ["M9", 50.384, 137.590], ["M9", 50.384, 141.590], ["M9", 50.384, 145.590], ["M9", 39.632, 133.590], ["M9", 39.632, 137.590], ["M9", 39.632, 141.590], ["M9", 39.632, 145.590], ["M9", 50.384, 183.590], ["M9", 50.384, 187.590], ["M9", 50.384, 191.590], ["M9", 50.384, 195.590], ["M9", 39.632, 183.590], ["M9", 39.632, 187.590], ["M9", 39.632, 191.590], ["M9", 39.632, 195.590], ["M9", 50.384, 233.590], ["M9", 50.384, 237.590], ["M9", 50.384, 241.590], ["M9", 50.384, 245.590], ["M9", 39.632, 233.590], ["M9", 39.632, 237.590], ["M9", 39.632, 241.590], ["M9", 39.632, 245.590], ["M9", 71.888, 8.590], ["M9", 71.888, 12.590], ["M9", 71.888, 16.590], ["M9", 71.888, 20.590], ["M9", 71.888, 58.590], ["M9", 71.888, 62.590], ["M9", 71.888, 66.590], ["M9", 71.888, 70.590], ["M9", 71.888, 108.590], ["M9", 71.888, 112.590], ["M9", 71.888, 116.590], ["M9", 71.888, 120.590], ["M9", 71.888, 158.590], ["M9", 71.888, 162.590], ["M9", 71.888, 166.590], ["M9", 71.888, 170.590], ["M9", 71.888, 208.590], ["M9", 71.888, 212.590], ["M9", 71.888, 216.590], ["M9", 71.888, 220.590], ["M9", 71.888, 258.590], ["M9", 71.888, 262.590], ["M9", 71.888, 266.590], ["M9", 71.888, 270.590], ["M9", 93.392, 33.590], ["M9", 93.392, 37.590], ["M9", 93.392, 41.590], ["M9", 93.392, 45.590], ["M9", 93.392, 83.590], ["M9", 93.392, 87.590], ["M9", 93.392, 91.590], ["M9", 93.392, 95.590], ["M9", 93.392, 133.590], ["M9", 93.392, 137.590], ["M9", 93.392, 141.590], ["M9", 93.392, 145.590], ["M9", 93.392, 183.590], ["M9", 93.392, 187.590], ["M9", 93.392, 191.590], ["M9", 93.392, 195.590], ["M9", 93.392, 233.590], ["M9", 93.392, 237.590], ["M9", 93.392, 241.590], ["M9", 93.392, 245.590], ["M9", 125.648, 8.590], ["M9", 125.648, 12.590], ["M9", 125.648, 16.590], ["M9", 125.648, 20.590], ["M9", 125.648, 8.590], ["M9", 125.648, 12.590], ["M9", 125.648, 16.590], ["M9", 125.648, 20.590], ["M9", 114.896, 8.590], ["M9", 114.896, 12.590], ["M9", 114.896, 16.590], ["M9", 114.896, 20.590], ["M9", 125.648, 58.590], ["M9", 125.648, 62.590], ["M9", 125.648, 66.590], ["M9", 125.648, 70.590], ["M9", 125.648, 58.590], ["M9", 125.648, 62.590], ["M9", 125.648, 66.590], ["M9", 125.648, 70.590], ["M9", 114.896, 58.590], ["M9", 114.896, 62.590], ["M9", 114.896, 66.590], ["M9", 114.896, 70.590], ["M9", 125.648, 108.590], ["M9", 125.648, 112.590], ["M9", 125.648, 116.590], ["M9", 125.648, 120.590], ["M9", 125.648, 108.590], ["M9", 125.648, 112.590], ["M9", 125.648, 116.590], ["M9", 125.648, 120.590], ["M9", 114.896, 108.590], ["M9", 114.896, 112.590], ["M9", 114.896, 116.590], ["M9", 114.896, 120.590], ["M9", 125.648, 158.590], ["M9", 125.648, 162.590], ["M9", 125.648, 166.590], ["M9", 125.648, 170.590], ["M9", 125.648, 158.590], ["M9", 125.648, 162.590], ["M9", 125.648, 166.590], ["M9", 125.648, 170.590], ["M9", 114.896, 158.590], ["M9", 114.896, 162.590], ["M9", 114.896, 166.590], ["M9", 114.896, 170.590], ["M9", 125.648, 208.590], ["M9", 125.648, 212.590], ["M9", 125.648, 216.590], ["M9", 125.648, 220.590], ["M9", 125.648, 208.590], ["M9", 125.648, 212.590], ["M9", 125.648, 216.590], ["M9", 125.648, 220.590], ["M9", 114.896, 208.590], ["M9", 114.896, 212.590], ["M9", 114.896, 216.590], ["M9", 114.896, 220.590], ["M9", 125.648, 258.590], ["M9", 125.648, 262.590], ["M9", 125.648, 266.590], ["M9", 125.648, 270.590], ["M9", 125.648, 258.590], ["M9", 125.648, 262.590], ["M9", 125.648, 266.590], ["M9", 125.648, 270.590], ["M9", 114.896, 258.590], ["M9", 114.896, 262.590], ["M9", 114.896, 266.590], ["M9", 114.896, 270.590], ["M9", 147.152, 33.590], ["M9", 147.152, 37.590], ["M9", 147.152, 41.590], ["M9", 147.152, 45.590], ["M9", 147.152, 83.590], ["M9", 147.152, 87.590], ["M9", 147.152, 91.590], ["M9", 147.152, 95.590], ["M9", 147.152, 133.590], ["M9", 147.152, 137.590], ["M9", 147.152, 141.590], ["M9", 147.152, 145.590], ["M9", 147.152, 183.590], ["M9", 147.152, 187.590], ["M9", 147.152, 191.590], ["M9", 147.152, 195.590], ["M9", 147.152, 233.590], ["M9", 147.152, 237.590], ["M9", 147.152, 241.590], ["M9", 147.152, 245.590], ["M9", 168.656, 8.590], ["M9", 168.656, 12.590], ["M9", 168.656, 16.590], ["M9", 168.656, 20.590], ["M9", 168.656, 58.590], ["M9", 168.656, 62.590], ["M9", 168.656, 66.590], ["M9", 168.656, 70.590], ["M9", 168.656, 108.590], ["M9", 168.656, 112.590], ["M9", 168.656, 116.590], ["M9", 168.656, 120.590], ["M9", 168.656, 158.590], ["M9", 168.656, 162.590], ["M9", 168.656, 166.590], ["M9", 168.656, 170.590], ["M9", 168.656, 208.590], ["M9", 168.656, 212.590], ["M9", 168.656, 216.590], ["M9", 168.656, 220.590], ["M9", 168.656, 258.590], ["M9", 168.656, 262.590], ["M9", 168.656, 266.590], ["M9", 168.656, 270.590], ["M9", 200.912, 33.590], ["M9", 200.912, 37.590], ["M9", 200.912, 41.590], ["M9", 200.912, 45.590], ["M9", 190.160, 33.590], ["M9", 190.160, 37.590], ["M9", 190.160, 41.590], ["M9", 190.160, 45.590], ["M9", 200.912, 83.590], ["M9", 200.912, 87.590], ["M9", 200.912, 91.590], ["M9", 200.912, 95.590], ["M9", 190.160, 83.590], ["M9", 190.160, 87.590], ["M9", 190.160, 91.590], ["M9", 190.160, 95.590], ["M9", 200.912, 133.590], ["M9", 200.912, 137.590], ["M9", 200.912, 141.590], ["M9", 200.912, 145.590], ["M9", 190.160, 133.590], ["M9", 190.160, 137.590], ["M9", 190.160, 141.590], ["M9", 190.160, 145.590], ["M9", 200.912, 183.590], ["M9", 200.912, 187.590], ["M9", 200.912, 191.590], ["M9", 200.912, 195.590], ["M9", 190.160, 183.590], ["M9", 190.160, 187.590], ["M9", 190.160, 191.590], ["M9", 190.160, 195.590], ["M9", 200.912, 233.590], ["M9", 200.912, 237.590], ["M9", 200.912, 241.590], ["M9", 200.912, 245.590], ["M9", 190.160, 233.590], ["M9", 190.160, 237.590], ["M9", 190.160, 241.590], ["M9", 190.160, 245.590]]
sources.VSS = [["M9", 23.504, 33.590], ["M9", 23.504, 37.590], ["M9", 23.504, 41.590], ["M9", 23.504, 45.590], ["M9", 12.752, 33.590], ["M9", 12.752, 37.590], ["M9", 12.752, 41.590], ["M9", 12.752, 45.590], ["M9", 23.504, 83.590], ["M9", 23.504, 87.590], ["M9", 23.504, 91.590], ["M9", 23.504, 95.590], ["M9", 12.752, 83.590], ["M9", 12.752, 87.590], ["M9", 12.752, 91.590], ["M9", 12.752, 95.590], ["M9", 23.504, 133.590], ["M9", 23.504, 137.590], ["M9", 23.504, 141.590], ["M9", 23.504, 145.590], ["M9", 12.752, 133.590], ["M9", 12.752, 137.590], ["M9", 12.752, 141.590], ["M9", 12.752, 145.590], ["M9", 23.504, 183.590], ["M9", 23.504, 187.590], ["M9", 23.504, 191.590], ["M9", 23.504, 195.590], ["M9", 12.752, 183.590], ["M9", 12.752, 187.590], ["M9", 12.752, 191.590], ["M9", 12.752, 195.590], ["M9", 23.504, 233.590], ["M9", 23.504, 237.590], ["M9", 23.504, 241.590], ["M9", 23.504, 245.590], ["M9", 12.752, 233.590], ["M9", 12.752, 237.590], ["M9", 12.752, 241.590], ["M9", 12.752, 245.590], ["M9", 45.008, 8.590], ["M9", 45.008, 12.590], ["M9", 45.008, 16.590], ["M9", 45.008, 20.590], ["M9", 45.008, 58.590], ["M9", 45.008, 62.590], ["M9", 45.008, 66.590], ["M9", 45.008, 70.590], ["M9", 45.008, 108.590], ["M9", 45.008, 112.590], ["M9", 45.008, 116.590], ["M9", 45.008, 120.590], ["M9", 45.008, 158.590], ["M9", 45.008, 162.590], ["M9", 45.008, 166.590], ["M9", 45.008, 170.590], ["M9", 45.008, 208.590], ["M9", 45.008, 212.590], ["M9", 45.008, 216.590], ["M9", 45.008, 220.590], ["M9", 45.008, 258.590], ["M9", 45.008, 262.590], ["M9", 45.008, 266.590], ["M9", 45.008, 270.590], ["M9", 77.264, 33.590], ["M9", 77.264, 37.590], ["M9", 77.264, 41.590], ["M9", 77.264, 45.590], ["M9", 66.512, 33.590], ["M9", 66.512, 37.590], ["M9", 66.512, 41.590], ["M9", 66.512, 45.590], ["M9", 77.264, 83.590], ["M9", 77.264, 87.590], ["M9", 77.264, 91.590], ["M9", 77.264, 95.590], ["M9", 66.512, 83.590], ["M9", 66.512, 87.590], ["M9", 66.512, 91.590], ["M9", 66.512, 95.590], ["M9", 77.264, 133.590], ["M9", 77.264, 137.590], ["M9", 77.264, 141.590], ["M9", 77.264, 145.590], ["M9", 66.512, 133.590], ["M9", 66.512, 137.590], ["M9", 66.512, 141.590], ["M9", 66.512, 145.590], ["M9", 77.264, 183.590], ["M9", 77.264, 187.590], ["M9", 77.264, 191.590], ["M9", 77.264, 195.590], ["M9", 66.512, 183.590], ["M9", 66.512, 187.590], ["M9", 66.512, 191.590], ["M9", 66.512, 195.590], ["M9", 77.264, 233.590], ["M9", 77.264, 237.590], ["M9", 77.264, 241.590], ["M9", 77.264, 245.590], ["M9", 66.512, 233.590], ["M9", 66.512, 237.590], ["M9", 66.512, 241.590], ["M9", 66.512, 245.590], ["M9", 98.768, 8.590], ["M9", 98.768, 12.590], ["M9", 98.768, 16.590], ["M9", 98.768, 20.590], ["M9", 88.016, 8.590], ["M9", 88.016, 12.590], ["M9", 88.016, 16.590], ["M9", 88.016, 20.590], ["M9", 98.768, 58.590], ["M9", 98.768, 62.590], ["M9", 98.768, 66.590], ["M9", 98.768, 70.590], ["M9", 88.016, 58.590], ["M9", 88.016, 62.590], ["M9", 88.016, 66.590], ["M9", 88.016, 70.590], ["M9", 98.768, 108.590], ["M9", 98.768, 112.590], ["M9", 98.768, 116.590], ["M9", 98.768, 120.590], ["M9", 88.016, 108.590], ["M9", 88.016, 112.590], ["M9", 88.016, 116.590], ["M9", 88.016, 120.590], ["M9", 98.768, 158.590], ["M9", 98.768, 162.590], ["M9", 98.768, 166.590], ["M9", 98.768, 170.590], ["M9", 88.016, 158.590], ["M9", 88.016, 162.590], ["M9", 88.016, 166.590], ["M9", 88.016, 170.590], ["M9", 98.768, 208.590], ["M9", 98.768, 212.590], ["M9", 98.768, 216.590], ["M9", 98.768, 220.590], ["M9", 88.016, 208.590], ["M9", 88.016, 212.590], ["M9", 88.016, 216.590], ["M9", 88.016, 220.590], ["M9", 98.768, 258.590], ["M9", 98.768, 262.590], ["M9", 98.768, 266.590], ["M9", 98.768, 270.590], ["M9", 88.016, 258.590], ["M9", 88.016, 262.590], ["M9", 88.016, 266.590], ["M9", 88.016, 270.590], ["M9", 120.272, 33.590], ["M9", 120.272, 37.590], ["M9", 120.272, 41.590], ["M9", 120.272, 45.590], ["M9", 120.272, 133.590], ["M9", 120.272, 137.590], ["M9", 120.272, 141.590], ["M9", 120.272, 145.590], ["M9", 120.272, 183.590], ["M9", 120.272, 187.590], ["M9", 120.272, 191.590], ["M9", 120.272, 195.590], ["M9", 120.272, 233.590], ["M9", 120.272, 237.590], ["M9", 120.272, 241.590], ["M9", 120.272, 245.590], ["M9", 152.528, 8.590], ["M9", 152.528, 12.590], ["M9", 152.528, 16.590], ["M9", 152.528, 20.590], ["M9", 141.776, 8.590], ["M9", 141.776, 12.590], ["M9", 141.776, 16.590], ["M9", 141.776, 20.590], ["M9", 152.528, 58.590], ["M9", 152.528, 62.590], ["M9", 152.528, 66.590], ["M9", 152.528, 70.590], ["M9", 141.776, 58.590], ["M9", 141.776, 62.590], ["M9", 141.776, 66.590], ["M9", 141.776, 70.590], ["M9", 152.528, 108.590], ["M9", 152.528, 112.590], ["M9", 152.528, 116.590], ["M9", 152.528, 120.590], ["M9", 141.776, 108.590], ["M9", 141.776, 112.590], ["M9", 141.776, 116.590], ["M9", 141.776, 120.590], ["M9", 152.528, 158.590], ["M9", 152.528, 162.590], ["M9", 152.528, 166.590], ["M9", 152.528, 170.590], ["M9", 141.776, 158.590], ["M9", 141.776, 162.590], ["M9", 141.776, 166.590], ["M9", 141.776, 170.590], ["M9", 152.528, 208.590], ["M9", 152.528, 212.590], ["M9", 152.528, 216.590], ["M9", 152.528, 220.590], ["M9", 141.776, 208.590], ["M9", 141.776, 212.590], ["M9", 141.776, 216.590], ["M9", 141.776, 220.590], ["M9", 152.528, 258.590], ["M9", 152.528, 262.590], ["M9", 152.528, 266.590], ["M9", 152.528, 270.590], ["M9", 141.776, 258.590], ["M9", 141.776, 262.590], ["M9", 141.776, 266.590], ["M9", 141.776, 270.590], ["M9", 174.032, 33.590], ["M9", 174.032, 37.590], ["M9", 174.032, 41.590], ["M9", 174.032, 45.590], ["M9", 163.280, 33.590], ["M9", 163.280, 37.590], ["M9", 163.280, 41.590], ["M9", 163.280, 45.590], ["M9", 174.032, 83.590], ["M9", 174.032, 87.590], ["M9", 174.032, 91.590], ["M9", 174.032, 95.590], ["M9", 163.280, 83.590], ["M9", 163.280, 87.590], ["M9", 163.280, 91.590], ["M9", 163.280, 95.590], ["M9", 174.032, 133.590], ["M9", 174.032, 137.590], ["M9", 174.032, 141.590], ["M9", 174.032, 145.590], ["M9", 163.280, 133.590], ["M9", 163.280, 137.590], ["M9", 163.280, 141.590], ["M9", 163.280, 145.590], ["M9", 174.032, 183.590], ["M9", 174.032, 187.590], ["M9", 174.032, 191.590], ["M9", 174.032, 195.590], ["M9", 163.280, 183.590], ["M9", 163.280, 187.590], ["M9", 163.280, 191.590], ["M9", 163.280, 195.590], ["M9", 174.032, 233.590], ["M9", 174.032, 237.590], ["M9", 174.032, 241.590], ["M9", 174.032, 245.590], ["M9", 163.280, 233.590], ["M9", 163.280, 237.590], ["M9", 163.280, 241.590], ["M9", 163.280, 245.590], ["M9", 195.536, 8.590], ["M9", 195.536, 12.590], ["M9", 195.536, 16.590], ["M9", 195.536, 20.590], ["M9", 195.536, 58.590], ["M9", 195.536, 62.590], ["M9", 195.536, 66.590], ["M9", 195.536, 70.590], ["M9", 195.536, 108.590], ["M9", 195.536, 112.590], ["M9", 195.536, 116.590], ["M9", 195.536, 120.590], ["M9", 195.536, 158.590], ["M9", 195.536, 162.590], ["M9", 195.536, 166.590], ["M9", 195.536, 170.590], ["M9", 195.536, 208.590], ["M9", 195.536, 212.590], ["M9", 195.536, 216.590], ["M9", 195.536, 220.590], ["M9", 195.536, 258.590], ["M9", 195.536, 262.590], ["M9", 195.536, 266.590], ["M9", 195.536, 270.590]]
sources.VDDA_TS = [["M9", 125.648, 98.148]]
