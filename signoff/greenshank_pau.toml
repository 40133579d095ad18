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
sources.VDD = [["M9", 18.128, 7.375], ["M9", 18.128, 11.375], ["M9", 18.128, 15.375], ["M9", 18.128, 19.375], ["M9", 18.128, 57.375], ["M9", 18.128, 61.375], ["M9", 18.128, 65.375], ["M9", 18.128, 69.375], ["M9", 18.128, 107.375], ["M9", 18.128, 111.375], ["M9", 18.128, 115.375], ["M9", 18.128, 119.375], ["M9", 18.128, 157.375], ["M9", 18.128, 161.375], ["M9", 18.128, 165.375], ["M9", 18.128, 169.375], ["M9", 18.128, 207.375], ["M9", 18.128, 211.375], ["M9", 18.128, 215.375], ["M9", 18.128, 219.375], ["M9", 18.128, 257.375], ["M9", 18.128, 261.375], ["M9", 18.128, 265.375], ["M9", 18.128, 269.375], ["M9", 50.384, 32.375], ["M9", 50.384, 36.375], ["M9", 50.384, 40.375], ["M9", 50.384, 44.375], ["M9", 39.632, 32.375], ["M9", 39.632, 36.375], ["M9", 39.632, 40.375], ["M9", 39.632, 44.375], ["M9", 50.384, 82.375], ["M9", 50.384, 86.375], ["M9", 50.384, 90.375], ["M9", 50.384, 94.375], ["M9", 39.632, 82.375], ["M9", 39.632, 86.375], ["M9", 39.632, 90.375], ["M9", 39.632, 94.375], ["M9", 50.384, 132.375], ["M9", 50.384, 136.375], ["M9", 50.384, 140.375], ["M9", 50.384, 144.375], ["M9", 39.632, 132.375], ["M9", 39.632, 136.375], ["M9", 39.632, 140.375], ["M9", 39.632, 144.375], ["M9", 50.384, 182.375], ["M9", 50.384, 186.375], ["M9", 50.384, 190.375], ["M9", 50.384, 194.375], ["M9", 39.632, 182.375], ["M9", 39.632, 186.375], ["M9", 39.632, 190.375], ["M9", 39.632, 194.375], ["M9", 50.384, 232.375], ["M9", 50.384, 236.375], ["M9", 50.384, 240.375], ["M9", 50.384, 244.375], ["M9", 39.632, 232.375], ["M9", 39.632, 236.375], ["M9", 39.632, 240.375], ["M9", 39.632, 244.375], ["M9", 71.888, 7.375], ["M9", 71.888, 11.375], ["M9", 71.888, 15.375], ["M9", 71.888, 19.375], ["M9", 61.136, 7.375], ["M9", 61.136, 11.375], ["M9", 61.136, 15.375], ["M9", 61.136, 19.375], ["M9", 71.888, 57.375], ["M9", 71.888, 61.375], ["M9", 71.888, 65.375], ["M9", 71.888, 69.375], ["M9", 61.136, 57.375], ["M9", 61.136, 61.375], ["M9", 61.136, 65.375], ["M9", 61.136, 69.375], ["M9", 71.888, 107.375], ["M9", 71.888, 111.375], ["M9", 71.888, 115.375], ["M9", 71.888, 119.375], ["M9", 61.136, 107.375], ["M9", 61.136, 111.375], ["M9", 61.136, 115.375], ["M9", 61.136, 119.375], ["M9", 71.888, 157.375], ["M9", 71.888, 161.375], ["M9", 71.888, 165.375], ["M9", 71.888, 169.375], ["M9", 61.136, 157.375], ["M9", 61.136, 161.375], ["M9", 61.136, 165.375], ["M9", 61.136, 169.375], ["M9", 71.888, 207.375], ["M9", 71.888, 211.375], ["M9", 71.888, 215.375], ["M9", 71.888, 219.375], ["M9", 61.136, 207.375], ["M9", 61.136, 211.375], ["M9", 61.136, 215.375], ["M9", 61.136, 219.375], ["M9", 71.888, 257.375], ["M9", 71.888, 261.375], ["M9", 71.888, 265.375], ["M9", 71.888, 269.375], ["M9", 61.136, 257.375], ["M9", 61.136, 261.375], ["M9", 61.136, 265.375], ["M9", 61.136, 269.375], ["M9", 93.392, 32.375], ["M9", 93.392, 36.375], ["M9", 93.392, 40.375], ["M9", 93.392, 44.375], ["M9", 93.392, 82.375], ["M9", 93.392, 86.375], ["M9", 93.392, 90.375], ["M9", 93.392, 94.375], ["M9", 93.392, 132.375], ["M9", 93.392, 136.375], ["M9", 93.392, 140.375], ["M9", 93.392, 144.375], ["M9", 93.392, 182.375], ["M9", 93.392, 186.375], ["M9", 93.392, 190.375], ["M9", 93.392, 194.375], ["M9", 93.392, 232.375], ["M9", 93.392, 236.375], ["M9", 93.392, 240.375], ["M9", 93.392, 244.375], ["M9", 125.648, 7.375], ["M9", 125.648, 11.375], ["M9", 125.648, 15.375], ["M9", 125.648, 19.375], ["M9", 125.648, 7.375], ["M9", 125.648, 11.375], ["M9", 125.648, 15.375], ["M9", 125.648, 19.375], ["M9", 114.896, 7.375], ["M9", 114.896, 11.375], ["M9", 114.896, 15.375], ["M9", 114.896, 19.375], ["M9", 125.648, 57.375], ["M9", 125.648, 61.375], ["M9", 125.648, 65.375], ["M9", 125.648, 69.375], ["M9", 125.648, 57.375], ["M9", 125.648, 61.375], ["M9", 125.648, 65.375], ["M9", 125.648, 69.375], ["M9", 114.896, 57.375], ["M9", 114.896, 61.375], ["M9", 114.896, 65.375], ["M9", 114.896, 69.375], ["M9", 125.648, 157.375], ["M9", 125.648, 161.375], ["M9", 125.648, 165.375], ["M9", 125.648, 169.375], ["M9", 125.648, 157.375], ["M9", 125.648, 161.375], ["M9", 125.648, 165.375], ["M9", 125.648, 169.375], ["M9", 114.896, 157.375], ["M9", 114.896, 161.375], ["M9", 114.896, 165.375], ["M9", 114.896, 169.375], ["M9", 125.648, 207.375], ["M9", 125.648, 211.375], ["M9", 125.648, 215.375], ["M9", 125.648, 219.375], ["M9", 125.648, 207.375], ["M9", 125.648, 211.375], ["M9", 125.648, 215.375], ["M9", 125.648, 219.375], ["M9", 114.896, 207.375], ["M9", 114.896, 211.375], ["M9", 114.896, 215.375], ["M9", 114.896, 219.375], ["M9", 125.648, 257.375], ["M9", 125.648, 261.375], ["M9", 125.648, 265.375], ["M9", 125.648, 269.375], ["M9", 125.648, 257.375], ["M9", 125.648, 261.375], ["M9", 125.648, 265.375], ["M9", 125.648, 269.375], ["M9", 114.896, 257.375], ["M9", 114.896, 261.375], ["M9", 114.896, 265.375], ["M9", 114.896, 269.375], ["M9", 147.152, 32.375], ["M9", 147.152, 36.375], ["M9", 147.152, 40.375], ["M9", 147.152, 44.375], ["M9", 136.400, 32.375], ["M9", 136.400, 36.375], ["M9", 136.400, 40.375], ["M9", 136.400, 44.375], ["M9", 147.152, 82.375], ["M9", 147.152, 86.375], ["M9", 147.152, 90.375], ["M9", 147.152, 94.375], ["M9", 136.400, 82.375], ["M9", 136.400, 86.375], ["M9", 136.400, 90.375], ["M9", 136.400, 94.375], ["M9", 147.152, 132.375], ["M9", 147.152, 136.375], ["M9", 147.152, 140.375], ["M9", 147.152, 144.375], ["M9", 136.400, 132.375], ["M9", 136.400, 136.375], ["M9", 136.400, 140.375], ["M9", 136.400, 144.375], ["M9", 147.152, 182.375], ["M9", 147.152, 186.375], ["M9", 147.152, 190.375], ["M9", 147.152, 194.375], ["M9", 136.400, 182.375], ["M9", 136.400, 186.375], ["M9", 136.400, 190.375], ["M9", 136.400, 194.375], ["M9", 147.152, 232.375], ["M9", 147.152, 236.375], ["M9", 147.152, 240.375], ["M9", 147.152, 244.375], ["M9", 136.400, 232.375], ["M9", 136.400, 236.375], ["M9", 136.400, 240.375], ["M9", 136.400, 244.375], ["M9", 168.656, 7.375], ["M9", 168.656, 11.375], ["M9", 168.656, 15.375], ["M9", 168.656, 19.375], ["M9", 168.656, 57.375], ["M9", 168.656, 61.375], ["M9", 168.656, 65.375], ["M9", 168.656, 69.375], ["M9", 168.656, 107.375], ["M9", 168.656, 111.375], ["M9", 168.656, 115.375], ["M9", 168.656, 119.375], ["M9", 168.656, 157.375], ["M9", 168.656, 161.375], ["M9", 168.656, 165.375], ["M9", 168.656, 169.375], ["M9", 168.656, 207.375], ["M9", 168.656, 211.375], ["M9", 168.656, 215.375], ["M9", 168.656, 219.375], ["M9", 168.656, 257.375], ["M9", 168.656, 261.375], ["M9", 168.656, 265.375], ["M9", 168.656, 269.375], ["M9", 200.912, 32.375], ["M9", 200.912, 36.375], ["M9", 200.912, 40.375], ["M9", 200.912, 44.375], ["M9", 190.160, 32.375], ["M9", 190.160, 36.375], ["M9", 190.160, 40.375], ["M9", 190.160, 44.375], ["M9", 200.912, 82.375], ["M9", 200.912, 86.375], ["M9", 200.912, 90.375], ["M9", 200.912, 94.375], ["M9", 190.160, 82.375], ["M9", 190.160, 86.375], ["M9", 190.160, 90.375], ["M9", 190.160, 94.375], ["M9", 200.912, 132.375], ["M9", 200.912, 136.375], ["M9", 200.912, 140.375], ["M9", 200.912, 144.375], ["M9", 190.160, 132.375], ["M9", 190.160, 136.375], ["M9", 190.160, 140.375], ["M9", 190.160, 144.375], ["M9", 200.912, 182.375], ["M9", 200.912, 186.375], ["M9", 200.912, 190.375], ["M9", 200.912, 194.375], ["M9", 190.160, 182.375], ["M9", 190.160, 186.375], ["M9", 190.160, 190.375], ["M9", 190.160, 194.375], ["M9", 200.912, 232.375], ["M9", 200.912, 236.375], ["M9", 200.912, 240.375], ["M9", 200.912, 244.375], ["M9", 190.160, 232.375], ["M9", 190.160, 236.375], ["M9", 190.160, 240.375], ["M9", 190.160, 244.375]]
sources.VSS = [["M9", 23.504, 32.375], ["M9", 23.504, 36.375], ["M9", 23.504, 40.375], ["M9", 23.504, 44.375], ["M9", 12.752, 32.375], ["M9", 12.752, 36.375], ["M9", 12.752, 40.375], ["M9", 12.752, 44.375], ["M9", 23.504, 82.375], ["M9", 23.504, 86.375], ["M9", 23.504, 90.375], ["M9", 23.504, 94.375], ["M9", 12.752, 82.375], ["M9", 12.752, 86.375], ["M9", 12.752, 90.375], ["M9", 12.752, 94.375], ["M9", 23.504, 132.375], ["M9", 23.504, 136.375], ["M9", 23.504, 140.375], ["M9", 23.504, 144.375], ["M9", 12.752, 132.375], ["M9", 12.752, 136.375], ["M9", 12.752, 140.375], ["M9", 12.752, 144.375], ["M9", 23.504, 182.375], ["M9", 23.504, 186.375], ["M9", 23.504, 190.375], ["M9", 23.504, 194.375], ["M9", 12.752, 182.375], ["M9", 12.752, 186.375], ["M9", 12.752, 190.375], ["M9", 12.752, 194.375], ["M9", 23.504, 232.375], ["M9", 23.504, 236.375], ["M9", 23.504, 240.375], ["M9", 23.504, 244.375], ["M9", 12.752, 232.375], ["M9", 12.752, 236.375], ["M9", 12.752, 240.375], ["M9", 12.752, 244.375], ["M9", 45.008, 7.375], ["M9", 45.008, 11.375], ["M9", 45.008, 15.375], ["M9", 45.008, 19.375], ["M9", 45.008, 57.375], ["M9", 45.008, 61.375], ["M9", 45.008, 65.375], ["M9", 45.008, 69.375], ["M9", 45.008, 107.375], ["M9", 45.008, 111.375], ["M9", 45.008, 115.375], ["M9", 45.008, 119.375], ["M9", 45.008, 157.375], ["M9", 45.008, 161.375], ["M9", 45.008, 165.375], ["M9", 45.008, 169.375], ["M9", 45.008, 207.375], ["M9", 45.008, 211.375], ["M9", 45.008, 215.375], ["M9", 45.008, 219.375], ["M9", 45.008, 257.375], ["M9", 45.008, 261.375], ["M9", 45.008, 265.375], ["M9", 45.008, 269.375], ["M9", 66.512, 32.375], ["M9", 66.512, 36.375], ["M9", 66.512, 40.375], ["M9", 66.512, 44.375], ["M9", 66.512, 82.375], ["M9", 66.512, 86.375], ["M9", 66.512, 90.375], ["M9", 66.512, 94.375], ["M9", 66.512, 132.375], ["M9", 66.512, 136.375], ["M9", 66.512, 140.375], ["M9", 66.512, 144.375], ["M9", 66.512, 182.375], ["M9", 66.512, 186.375], ["M9", 66.512, 190.375], ["M9", 66.512, 194.375], ["M9", 66.512, 232.375], ["M9", 66.512, 236.375], ["M9", 66.512, 240.375], ["M9", 66.512, 244.375], ["M9", 98.768, 7.375], ["M9", 98.768, 11.375], ["M9", 98.768, 15.375], ["M9", 98.768, 19.375], ["M9", 88.016, 7.375], ["M9", 88.016, 11.375], ["M9", 88.016, 15.375], ["M9", 88.016, 19.375], ["M9", 98.768, 57.375], ["M9", 98.768, 61.375], ["M9", 98.768, 65.375], ["M9", 98.768, 69.375], ["M9", 88.016, 57.375], ["M9", 88.016, 61.375], ["M9", 88.016, 65.375], ["M9", 88.016, 69.375], ["M9", 98.768, 107.375], ["M9", 98.768, 111.375], ["M9", 98.768, 115.375], ["M9", 98.768, 119.375], ["M9", 88.016, 107.375], ["M9", 88.016, 111.375], ["M9", 88.016, 115.375], ["M9", 88.016, 119.375], ["M9", 98.768, 157.375], ["M9", 98.768, 161.375], ["M9", 98.768, 165.375], ["M9", 98.768, 169.375], ["M9", 88.016, 157.375], ["M9", 88.016, 161.375], ["M9", 88.016, 165.375], ["M9", 88.016, 169.375], ["M9", 98.768, 207.375], ["M9", 98.768, 211.375], ["M9", 98.768, 215.375], ["M9", 98.768, 219.375], ["M9", 88.016, 207.375], ["M9", 88.016, 211.375], ["M9", 88.016, 215.375], ["M9", 88.016, 219.375], ["M9", 98.768, 257.375], ["M9", 98.768, 261.375], ["M9", 98.768, 265.375], ["M9", 98.768, 269.375], ["M9", 88.016, 257.375], ["M9", 88.016, 261.375], ["M9", 88.016, 265.375], ["M9", 88.016, 269.375], ["M9", 120.272, 32.375], ["M9", 120.272, 36.375], ["M9", 120.272, 40.375], ["M9", 120.272, 44.375], ["M9", 120.272, 132.375], ["M9", 120.272, 136.375], ["M9", 120.272, 140.375], ["M9", 120.272, 144.375], ["M9", 120.272, 182.375], ["M9", 120.272, 186.375], ["M9", 120.272, 190.375], ["M9", 120.272, 194.375], ["M9", 120.272, 232.375], ["M9", 120.272, 236.375], ["M9", 120.272, 240.375], ["M9", 120.272, 244.375], ["M9", 141.776, 7.375], ["M9", 141.776, 11.375], ["M9", 141.776, 15.375], ["M9", 141.776, 19.375], ["M9", 141.776, 57.375], ["M9", 141.776, 61.375], ["M9", 141.776, 65.375], ["M9", 141.776, 69.375], ["M9", 141.776, 107.375], ["M9", 141.776, 111.375], ["M9", 141.776, 115.375], ["M9", 141.776, 119.375], ["M9", 141.776, 157.375], ["M9", 141.776, 161.375], ["M9", 141.776, 165.375], ["M9", 141.776, 169.375], ["M9", 141.776, 207.375], ["M9", 141.776, 211.375], ["M9", 141.776, 215.375], ["M9", 141.776, 219.375], ["M9", 141.776, 257.375], ["M9", 141.776, 261.375], ["M9", 141.776, 265.375], ["M9", 141.776, 269.375], ["M9", 174.032, 32.375], ["M9", 174.032, 36.375], ["M9", 174.032, 40.375], ["M9", 174.032, 44.375], ["M9", 163.280, 32.375], ["M9", 163.280, 36.375], ["M9", 163.280, 40.375], ["M9", 163.280, 44.375], ["M9", 174.032, 82.375], ["M9", 174.032, 86.375], ["M9", 174.032, 90.375], ["M9", 174.032, 94.375], ["M9", 163.280, 82.375], ["M9", 163.280, 86.375], ["M9", 163.280, 90.375], ["M9", 163.280, 94.375], ["M9", 174.032, 132.375], ["M9", 174.032, 136.375], ["M9", 174.032, 140.375], ["M9", 174.032, 144.375], ["M9", 163.280, 132.375], ["M9", 163.280, 136.375], ["M9", 163.280, 140.375], ["M9", 163.280, 144.375], ["M9", 174.032, 182.375], ["M9", 174.032, 186.375], ["M9", 174.032, 190.375], ["M9", 174.032, 194.375], ["M9", 163.280, 182.375], ["M9", 163.280, 186.375], ["M9", 163.280, 190.375], ["M9", 163.280, 194.375], ["M9", 174.032, 232.375], ["M9", 174.032, 236.375], ["M9", 174.032, 240.375], ["M9", 174.032, 244.375], ["M9", 163.280, 232.375], ["M9", 163.280, 236.375], ["M9", 163.280, 240.375], ["M9", 163.280, 244.375], ["M9", 195.536, 7.375], ["M9", 195.536, 11.375], ["M9", 195.536, 15.375], ["M9", 195.536, 19.375], ["M9", 195.536, 57.375], ["M9", 195.536, 61.375], ["M9", 195.536, 65.375], ["M9", 195.536, 69.375], ["M9", 195.536, 107.375], ["M9", 195.536, 111.375], ["M9", 195.536, 115.375], ["M9", 195.536, 119.375], ["M9", 195.536, 157.375], ["M9", 195.536, 161.375], ["M9", 195.536, 165.375], ["M9", 195.536, 169.375], ["M9", 195.536, 207.375], ["M9", 195.536, 211.375], ["M9", 195.536, 215.375], ["M9", 195.536, 219.375], ["M9", 195.536, 257.375], ["M9", 195.536, 261.375], ["M9", 195.536, 265.375], ["M9", 195.536, 269.375]]
sources.VDDA_TS = [["M9", 125.648, 98.148]]
