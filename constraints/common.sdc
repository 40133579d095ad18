# Constraints shared by the functional and shift modes

# Clock margins
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports ts_alarm]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macro arcs get 10% either way, because the SRAM views are characterised at the typical corner
# only and the sensor's data sheet gives one figure for every corner.
set macro_cells [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64 */thermal_sensor}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Resets
# Bound rst_core_n by one core period to keep its route short. It enters only its two-flop synchroniser.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# No hold check on rst_core_n, because its synchroniser absorbs a change next to the clock edge.
set_false_path -hold -from [get_ports rst_core_n]
# Bound rst_cfg_n by one register-port period to keep its route short. It enters only its two-flop synchroniser.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_cfg_n]
# No hold check on rst_cfg_n, because its synchroniser absorbs a change next to the clock edge.
set_false_path -hold -from [get_ports rst_cfg_n]
# Bound rst_ts_n by one sensor-clock period to keep its route short. It enters only its two-flop synchroniser.
set_max_delay -ignore_clock_latency 40000 -from [get_ports rst_ts_n]
# No hold check on rst_ts_n, because its synchroniser absorbs a change next to the clock edge.
set_false_path -hold -from [get_ports rst_ts_n]

# Scan enable
# Bound scan_en by the shift period. It is static in functional operation, and the tester moves it
# a full shift period ahead of the next clock edge.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
# No hold check on scan_en, because it never changes next to an active clock edge.
set_false_path -hold -from [get_ports scan_en]

# Register port to core
# Bound the held command by one core period. The core samples it two synchroniser stages after the
# request, so this keeps it well ahead of the request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# No hold check into the core, because the command stays held while the request crosses.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Bound the acknowledge and read data by one core period, which keeps the held data ahead of the
# synchronised acknowledge.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# No hold check into the register port, because the read data stays held until the request falls.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Register port to sensor controller
# Bound the held command by one register-port period. The sensor side samples it two synchroniser
# stages after the request.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_cfg] -to [get_clocks clk_ts]
# No hold check into the sensor controller, because the command stays held while the request crosses.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_ts]
# Bound the acknowledge and code by one register-port period, which keeps the held code ahead of
# the synchronised acknowledge.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_ts] -to [get_clocks clk_cfg]
# No hold check into the register port, because the code stays held until the request falls.
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_cfg]
