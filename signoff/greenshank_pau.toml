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
sources.VDD = [["M9", 17.552, 7.255], ["M9", 17.552, 11.255], ["M9", 17.552, 15.255], ["M9", 17.552, 19.255], ["M9", 6.800, 7.255], ["M9", 6.800, 11.255], ["M9", 6.800, 15.255], ["M9", 6.800, 19.255], ["M9", 17.552, 47.255], ["M9", 17.552, 51.255], ["M9", 17.552, 55.255], ["M9", 17.552, 59.255], ["M9", 6.800, 47.255], ["M9", 6.800, 51.255], ["M9", 6.800, 55.255], ["M9", 6.800, 59.255], ["M9", 17.552, 87.255], ["M9", 17.552, 91.255], ["M9", 17.552, 95.255], ["M9", 17.552, 99.255], ["M9", 6.800, 87.255], ["M9", 6.800, 91.255], ["M9", 6.800, 95.255], ["M9", 6.800, 99.255], ["M9", 17.552, 127.255], ["M9", 17.552, 131.255], ["M9", 17.552, 135.255], ["M9", 17.552, 139.255], ["M9", 6.800, 127.255], ["M9", 6.800, 131.255], ["M9", 6.800, 135.255], ["M9", 6.800, 139.255], ["M9", 17.552, 167.255], ["M9", 17.552, 171.255], ["M9", 17.552, 175.255], ["M9", 17.552, 179.255], ["M9", 6.800, 167.255], ["M9", 6.800, 171.255], ["M9", 6.800, 175.255], ["M9", 6.800, 179.255], ["M9", 17.552, 207.255], ["M9", 17.552, 211.255], ["M9", 17.552, 215.255], ["M9", 17.552, 219.255], ["M9", 6.800, 207.255], ["M9", 6.800, 211.255], ["M9", 6.800, 215.255], ["M9", 6.800, 219.255], ["M9", 39.056, 27.255], ["M9", 39.056, 31.255], ["M9", 39.056, 35.255], ["M9", 39.056, 39.255], ["M9", 28.304, 27.255], ["M9", 28.304, 31.255], ["M9", 28.304, 35.255], ["M9", 28.304, 39.255], ["M9", 39.056, 67.255], ["M9", 39.056, 71.255], ["M9", 39.056, 75.255], ["M9", 39.056, 79.255], ["M9", 28.304, 67.255], ["M9", 28.304, 71.255], ["M9", 28.304, 75.255], ["M9", 28.304, 79.255], ["M9", 39.056, 107.255], ["M9", 39.056, 111.255], ["M9", 39.056, 115.255], ["M9", 39.056, 119.255], ["M9", 28.304, 107.255], ["M9", 28.304, 111.255], ["M9", 28.304, 115.255], ["M9", 28.304, 119.255], ["M9", 39.056, 147.255], ["M9", 39.056, 151.255], ["M9", 39.056, 155.255], ["M9", 39.056, 159.255], ["M9", 28.304, 147.255], ["M9", 28.304, 151.255], ["M9", 28.304, 155.255], ["M9", 28.304, 159.255], ["M9", 39.056, 187.255], ["M9", 39.056, 191.255], ["M9", 39.056, 195.255], ["M9", 39.056, 199.255], ["M9", 28.304, 187.255], ["M9", 28.304, 191.255], ["M9", 28.304, 195.255], ["M9", 28.304, 199.255], ["M9", 39.056, 227.255], ["M9", 39.056, 231.255], ["M9", 39.056, 235.255], ["M9", 39.056, 239.255], ["M9", 28.304, 227.255], ["M9", 28.304, 231.255], ["M9", 28.304, 235.255], ["M9", 28.304, 239.255], ["M9", 60.560, 7.255], ["M9", 60.560, 11.255], ["M9", 60.560, 15.255], ["M9", 60.560, 19.255], ["M9", 49.808, 7.255], ["M9", 49.808, 11.255], ["M9", 49.808, 15.255], ["M9", 49.808, 19.255], ["M9", 60.560, 47.255], ["M9", 60.560, 51.255], ["M9", 60.560, 55.255], ["M9", 60.560, 59.255], ["M9", 49.808, 47.255], ["M9", 49.808, 51.255], ["M9", 49.808, 55.255], ["M9", 49.808, 59.255], ["M9", 60.560, 87.255], ["M9", 60.560, 91.255], ["M9", 60.560, 95.255], ["M9", 60.560, 99.255], ["M9", 49.808, 87.255], ["M9", 49.808, 91.255], ["M9", 49.808, 95.255], ["M9", 49.808, 99.255], ["M9", 60.560, 127.255], ["M9", 60.560, 131.255], ["M9", 60.560, 135.255], ["M9", 60.560, 139.255], ["M9", 49.808, 127.255], ["M9", 49.808, 131.255], ["M9", 49.808, 135.255], ["M9", 49.808, 139.255], ["M9", 60.560, 167.255], ["M9", 60.560, 171.255], ["M9", 60.560, 175.255], ["M9", 60.560, 179.255], ["M9", 49.808, 167.255], ["M9", 49.808, 171.255], ["M9", 49.808, 175.255], ["M9", 49.808, 179.255], ["M9", 60.560, 207.255], ["M9", 60.560, 211.255], ["M9", 60.560, 215.255], ["M9", 60.560, 219.255], ["M9", 49.808, 207.255], ["M9", 49.808, 211.255], ["M9", 49.808, 215.255], ["M9", 49.808, 219.255], ["M9", 82.064, 27.255], ["M9", 82.064, 31.255], ["M9", 82.064, 35.255], ["M9", 82.064, 39.255], ["M9", 71.312, 27.255], ["M9", 71.312, 31.255], ["M9", 71.312, 35.255], ["M9", 71.312, 39.255], ["M9", 82.064, 67.255], ["M9", 82.064, 71.255], ["M9", 82.064, 75.255], ["M9", 82.064, 79.255], ["M9", 71.312, 67.255], ["M9", 71.312, 71.255], ["M9", 71.312, 75.255], ["M9", 71.312, 79.255], ["M9", 82.064, 107.255], ["M9", 82.064, 111.255], ["M9", 82.064, 115.255], ["M9", 82.064, 119.255], ["M9", 71.312, 107.255], ["M9", 71.312, 111.255], ["M9", 71.312, 115.255], ["M9", 71.312, 119.255], ["M9", 82.064, 147.255], ["M9", 82.064, 151.255], ["M9", 82.064, 155.255], ["M9", 82.064, 159.255], ["M9", 71.312, 147.255], ["M9", 71.312, 151.255], ["M9", 71.312, 155.255], ["M9", 71.312, 159.255], ["M9", 82.064, 187.255], ["M9", 82.064, 191.255], ["M9", 82.064, 195.255], ["M9", 82.064, 199.255], ["M9", 71.312, 187.255], ["M9", 71.312, 191.255], ["M9", 71.312, 195.255], ["M9", 71.312, 199.255], ["M9", 82.064, 227.255], ["M9", 82.064, 231.255], ["M9", 82.064, 235.255], ["M9", 82.064, 239.255], ["M9", 71.312, 227.255], ["M9", 71.312, 231.255], ["M9", 71.312, 235.255], ["M9", 71.312, 239.255], ["M9", 92.816, 7.255], ["M9", 92.816, 11.255], ["M9", 92.816, 15.255], ["M9", 92.816, 19.255], ["M9", 92.816, 47.255], ["M9", 92.816, 51.255], ["M9", 92.816, 55.255], ["M9", 92.816, 59.255], ["M9", 92.816, 127.255], ["M9", 92.816, 131.255], ["M9", 92.816, 135.255], ["M9", 92.816, 139.255], ["M9", 92.816, 167.255], ["M9", 92.816, 171.255], ["M9", 92.816, 175.255], ["M9", 92.816, 179.255], ["M9", 92.816, 207.255], ["M9", 92.816, 211.255], ["M9", 92.816, 215.255], ["M9", 92.816, 219.255], ["M9", 114.320, 27.255], ["M9", 114.320, 31.255], ["M9", 114.320, 35.255], ["M9", 114.320, 39.255], ["M9", 114.320, 107.255], ["M9", 114.320, 111.255], ["M9", 114.320, 115.255], ["M9", 114.320, 119.255], ["M9", 114.320, 147.255], ["M9", 114.320, 151.255], ["M9", 114.320, 155.255], ["M9", 114.320, 159.255], ["M9", 114.320, 187.255], ["M9", 114.320, 191.255], ["M9", 114.320, 195.255], ["M9", 114.320, 199.255], ["M9", 114.320, 227.255], ["M9", 114.320, 231.255], ["M9", 114.320, 235.255], ["M9", 114.320, 239.255], ["M9", 135.824, 7.255], ["M9", 135.824, 11.255], ["M9", 135.824, 15.255], ["M9", 135.824, 19.255], ["M9", 135.824, 47.255], ["M9", 135.824, 51.255], ["M9", 135.824, 55.255], ["M9", 135.824, 59.255], ["M9", 135.824, 87.255], ["M9", 135.824, 91.255], ["M9", 135.824, 95.255], ["M9", 135.824, 99.255], ["M9", 135.824, 127.255], ["M9", 135.824, 131.255], ["M9", 135.824, 135.255], ["M9", 135.824, 139.255], ["M9", 135.824, 167.255], ["M9", 135.824, 171.255], ["M9", 135.824, 175.255], ["M9", 135.824, 179.255], ["M9", 135.824, 207.255], ["M9", 135.824, 211.255], ["M9", 135.824, 215.255], ["M9", 135.824, 219.255], ["M9", 157.328, 27.255], ["M9", 157.328, 31.255], ["M9", 157.328, 35.255], ["M9", 157.328, 39.255], ["M9", 157.328, 67.255], ["M9", 157.328, 71.255], ["M9", 157.328, 75.255], ["M9", 157.328, 79.255], ["M9", 157.328, 107.255], ["M9", 157.328, 111.255], ["M9", 157.328, 115.255], ["M9", 157.328, 119.255], ["M9", 157.328, 147.255], ["M9", 157.328, 151.255], ["M9", 157.328, 155.255], ["M9", 157.328, 159.255], ["M9", 157.328, 187.255], ["M9", 157.328, 191.255], ["M9", 157.328, 195.255], ["M9", 157.328, 199.255], ["M9", 157.328, 227.255], ["M9", 157.328, 231.255], ["M9", 157.328, 235.255], ["M9", 157.328, 239.255], ["M9", 178.832, 7.255], ["M9", 178.832, 11.255], ["M9", 178.832, 15.255], ["M9", 178.832, 19.255], ["M9", 168.080, 7.255], ["M9", 168.080, 11.255], ["M9", 168.080, 15.255], ["M9", 168.080, 19.255], ["M9", 178.832, 47.255], ["M9", 178.832, 51.255], ["M9", 178.832, 55.255], ["M9", 178.832, 59.255], ["M9", 168.080, 47.255], ["M9", 168.080, 51.255], ["M9", 168.080, 55.255], ["M9", 168.080, 59.255], ["M9", 178.832, 87.255], ["M9", 178.832, 91.255], ["M9", 178.832, 95.255], ["M9", 178.832, 99.255], ["M9", 168.080, 87.255], ["M9", 168.080, 91.255], ["M9", 168.080, 95.255], ["M9", 168.080, 99.255], ["M9", 178.832, 127.255], ["M9", 178.832, 131.255], ["M9", 178.832, 135.255], ["M9", 178.832, 139.255], ["M9", 168.080, 127.255], ["M9", 168.080, 131.255], ["M9", 168.080, 135.255], ["M9", 168.080, 139.255], ["M9", 178.832, 167.255], ["M9", 178.832, 171.255], ["M9", 178.832, 175.255], ["M9", 178.832, 179.255], ["M9", 168.080, 167.255], ["M9", 168.080, 171.255], ["M9", 168.080, 175.255], ["M9", 168.080, 179.255], ["M9", 178.832, 207.255], ["M9", 178.832, 211.255], ["M9", 178.832, 215.255], ["M9", 178.832, 219.255], ["M9", 168.080, 207.255], ["M9", 168.080, 211.255], ["M9", 168.080, 215.255], ["M9", 168.080, 219.255]]
sources.VSS = [["M9", 12.752, 27.255], ["M9", 12.752, 31.255], ["M9", 12.752, 35.255], ["M9", 12.752, 39.255], ["M9", 12.752, 67.255], ["M9", 12.752, 71.255], ["M9", 12.752, 75.255], ["M9", 12.752, 79.255], ["M9", 12.752, 107.255], ["M9", 12.752, 111.255], ["M9", 12.752, 115.255], ["M9", 12.752, 119.255], ["M9", 12.752, 147.255], ["M9", 12.752, 151.255], ["M9", 12.752, 155.255], ["M9", 12.752, 159.255], ["M9", 12.752, 187.255], ["M9", 12.752, 191.255], ["M9", 12.752, 195.255], ["M9", 12.752, 199.255], ["M9", 12.752, 227.255], ["M9", 12.752, 231.255], ["M9", 12.752, 235.255], ["M9", 12.752, 239.255], ["M9", 34.256, 7.255], ["M9", 34.256, 11.255], ["M9", 34.256, 15.255], ["M9", 34.256, 19.255], ["M9", 34.256, 47.255], ["M9", 34.256, 51.255], ["M9", 34.256, 55.255], ["M9", 34.256, 59.255], ["M9", 34.256, 87.255], ["M9", 34.256, 91.255], ["M9", 34.256, 95.255], ["M9", 34.256, 99.255], ["M9", 34.256, 127.255], ["M9", 34.256, 131.255], ["M9", 34.256, 135.255], ["M9", 34.256, 139.255], ["M9", 34.256, 167.255], ["M9", 34.256, 171.255], ["M9", 34.256, 175.255], ["M9", 34.256, 179.255], ["M9", 34.256, 207.255], ["M9", 34.256, 211.255], ["M9", 34.256, 215.255], ["M9", 34.256, 219.255], ["M9", 55.760, 27.255], ["M9", 55.760, 31.255], ["M9", 55.760, 35.255], ["M9", 55.760, 39.255], ["M9", 55.760, 67.255], ["M9", 55.760, 71.255], ["M9", 55.760, 75.255], ["M9", 55.760, 79.255], ["M9", 55.760, 107.255], ["M9", 55.760, 111.255], ["M9", 55.760, 115.255], ["M9", 55.760, 119.255], ["M9", 55.760, 147.255], ["M9", 55.760, 151.255], ["M9", 55.760, 155.255], ["M9", 55.760, 159.255], ["M9", 55.760, 187.255], ["M9", 55.760, 191.255], ["M9", 55.760, 195.255], ["M9", 55.760, 199.255], ["M9", 55.760, 227.255], ["M9", 55.760, 231.255], ["M9", 55.760, 235.255], ["M9", 55.760, 239.255], ["M9", 77.264, 7.255], ["M9", 77.264, 11.255], ["M9", 77.264, 15.255], ["M9", 77.264, 19.255], ["M9", 77.264, 47.255], ["M9", 77.264, 51.255], ["M9", 77.264, 55.255], ["M9", 77.264, 59.255], ["M9", 77.264, 87.255], ["M9", 77.264, 91.255], ["M9", 77.264, 95.255], ["M9", 77.264, 99.255], ["M9", 77.264, 127.255], ["M9", 77.264, 131.255], ["M9", 77.264, 135.255], ["M9", 77.264, 139.255], ["M9", 77.264, 167.255], ["M9", 77.264, 171.255], ["M9", 77.264, 175.255], ["M9", 77.264, 179.255], ["M9", 77.264, 207.255], ["M9", 77.264, 211.255], ["M9", 77.264, 215.255], ["M9", 77.264, 219.255], ["M9", 98.768, 27.255], ["M9", 98.768, 31.255], ["M9", 98.768, 35.255], ["M9", 98.768, 39.255], ["M9", 88.016, 27.255], ["M9", 88.016, 31.255], ["M9", 88.016, 35.255], ["M9", 88.016, 39.255], ["M9", 98.768, 107.255], ["M9", 98.768, 111.255], ["M9", 98.768, 115.255], ["M9", 98.768, 119.255], ["M9", 88.016, 107.255], ["M9", 88.016, 111.255], ["M9", 88.016, 115.255], ["M9", 88.016, 119.255], ["M9", 98.768, 147.255], ["M9", 98.768, 151.255], ["M9", 98.768, 155.255], ["M9", 98.768, 159.255], ["M9", 88.016, 147.255], ["M9", 88.016, 151.255], ["M9", 88.016, 155.255], ["M9", 88.016, 159.255], ["M9", 98.768, 187.255], ["M9", 98.768, 191.255], ["M9", 98.768, 195.255], ["M9", 98.768, 199.255], ["M9", 88.016, 187.255], ["M9", 88.016, 191.255], ["M9", 88.016, 195.255], ["M9", 88.016, 199.255], ["M9", 98.768, 227.255], ["M9", 98.768, 231.255], ["M9", 98.768, 235.255], ["M9", 98.768, 239.255], ["M9", 88.016, 227.255], ["M9", 88.016, 231.255], ["M9", 88.016, 235.255], ["M9", 88.016, 239.255], ["M9", 120.272, 7.255], ["M9", 120.272, 11.255], ["M9", 120.272, 15.255], ["M9", 120.272, 19.255], ["M9", 109.520, 7.255], ["M9", 109.520, 11.255], ["M9", 109.520, 15.255], ["M9", 109.520, 19.255], ["M9", 120.272, 47.255], ["M9", 120.272, 51.255], ["M9", 120.272, 55.255], ["M9", 120.272, 59.255], ["M9", 109.520, 47.255], ["M9", 109.520, 51.255], ["M9", 109.520, 55.255], ["M9", 109.520, 59.255], ["M9", 120.272, 127.255], ["M9", 120.272, 131.255], ["M9", 120.272, 135.255], ["M9", 120.272, 139.255], ["M9", 109.520, 127.255], ["M9", 109.520, 131.255], ["M9", 109.520, 135.255], ["M9", 109.520, 139.255], ["M9", 120.272, 167.255], ["M9", 120.272, 171.255], ["M9", 120.272, 175.255], ["M9", 120.272, 179.255], ["M9", 109.520, 167.255], ["M9", 109.520, 171.255], ["M9", 109.520, 175.255], ["M9", 109.520, 179.255], ["M9", 120.272, 207.255], ["M9", 120.272, 211.255], ["M9", 120.272, 215.255], ["M9", 120.272, 219.255], ["M9", 109.520, 207.255], ["M9", 109.520, 211.255], ["M9", 109.520, 215.255], ["M9", 109.520, 219.255], ["M9", 141.776, 27.255], ["M9", 141.776, 31.255], ["M9", 141.776, 35.255], ["M9", 141.776, 39.255], ["M9", 131.024, 27.255], ["M9", 131.024, 31.255], ["M9", 131.024, 35.255], ["M9", 131.024, 39.255], ["M9", 141.776, 67.255], ["M9", 141.776, 71.255], ["M9", 141.776, 75.255], ["M9", 141.776, 79.255], ["M9", 131.024, 67.255], ["M9", 131.024, 71.255], ["M9", 131.024, 75.255], ["M9", 131.024, 79.255], ["M9", 141.776, 107.255], ["M9", 141.776, 111.255], ["M9", 141.776, 115.255], ["M9", 141.776, 119.255], ["M9", 131.024, 107.255], ["M9", 131.024, 111.255], ["M9", 131.024, 115.255], ["M9", 131.024, 119.255], ["M9", 141.776, 147.255], ["M9", 141.776, 151.255], ["M9", 141.776, 155.255], ["M9", 141.776, 159.255], ["M9", 131.024, 147.255], ["M9", 131.024, 151.255], ["M9", 131.024, 155.255], ["M9", 131.024, 159.255], ["M9", 141.776, 187.255], ["M9", 141.776, 191.255], ["M9", 141.776, 195.255], ["M9", 141.776, 199.255], ["M9", 131.024, 187.255], ["M9", 131.024, 191.255], ["M9", 131.024, 195.255], ["M9", 131.024, 199.255], ["M9", 141.776, 227.255], ["M9", 141.776, 231.255], ["M9", 141.776, 235.255], ["M9", 141.776, 239.255], ["M9", 131.024, 227.255], ["M9", 131.024, 231.255], ["M9", 131.024, 235.255], ["M9", 131.024, 239.255], ["M9", 152.528, 7.255], ["M9", 152.528, 11.255], ["M9", 152.528, 15.255], ["M9", 152.528, 19.255], ["M9", 152.528, 47.255], ["M9", 152.528, 51.255], ["M9", 152.528, 55.255], ["M9", 152.528, 59.255], ["M9", 152.528, 87.255], ["M9", 152.528, 91.255], ["M9", 152.528, 95.255], ["M9", 152.528, 99.255], ["M9", 152.528, 127.255], ["M9", 152.528, 131.255], ["M9", 152.528, 135.255], ["M9", 152.528, 139.255], ["M9", 152.528, 167.255], ["M9", 152.528, 171.255], ["M9", 152.528, 175.255], ["M9", 152.528, 179.255], ["M9", 152.528, 207.255], ["M9", 152.528, 211.255], ["M9", 152.528, 215.255], ["M9", 152.528, 219.255], ["M9", 174.032, 27.255], ["M9", 174.032, 31.255], ["M9", 174.032, 35.255], ["M9", 174.032, 39.255], ["M9", 174.032, 67.255], ["M9", 174.032, 71.255], ["M9", 174.032, 75.255], ["M9", 174.032, 79.255], ["M9", 174.032, 107.255], ["M9", 174.032, 111.255], ["M9", 174.032, 115.255], ["M9", 174.032, 119.255], ["M9", 174.032, 147.255], ["M9", 174.032, 151.255], ["M9", 174.032, 155.255], ["M9", 174.032, 159.255], ["M9", 174.032, 187.255], ["M9", 174.032, 191.255], ["M9", 174.032, 195.255], ["M9", 174.032, 199.255], ["M9", 174.032, 227.255], ["M9", 174.032, 231.255], ["M9", 174.032, 235.255], ["M9", 174.032, 239.255]]
sources.VDDA_TS = [["M9", 106.544, 87.204]]
