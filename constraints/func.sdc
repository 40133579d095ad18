# Greenshank-PAU functional mode, in ps and fF

# Clocks
source [file join [file dirname [info script]] core_period.sdc]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
create_clock -name clk_ts -period 40000 [get_ports clk_ts]

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# Fabric ports on clk_core
set core_edge [at_mean_arrival clk_core]
set fabric_in [get_ports -filter "direction == input" fab_*]
set fabric_out [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core_edge -max 320 $fabric_in
set_input_delay {*}$core_edge -min 0 $fabric_in
set_output_delay {*}$core_edge -max 320 $fabric_out
set_output_delay {*}$core_edge -min 0 $fabric_out

# Memory ports on clk_core
set memory_in [get_ports -filter "direction == input" mem_*]
set memory_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core_edge -max 355 $memory_in
set_input_delay {*}$core_edge -min 0 $memory_in
set_output_delay {*}$core_edge -max 355 $memory_out
set_output_delay {*}$core_edge -min 0 $memory_out

# Register port on clk_cfg
set cfg_edge [at_mean_arrival clk_cfg]
set register_in [get_ports -filter "direction == input" cfg_*]
set register_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_edge -max 2000 $register_in
set_input_delay {*}$cfg_edge -min 0 $register_in
set_output_delay {*}$cfg_edge -max 2000 $register_out
set_output_delay {*}$cfg_edge -min 0 $register_out

# Alarm on clk_ts
set ts_edge [at_mean_arrival clk_ts]
set_output_delay {*}$ts_edge -max 16000 [get_ports ts_alarm]
set_output_delay {*}$ts_edge -min 0 [get_ports ts_alarm]

# Scan ports
# Chains 0 to 13 run on clk_core, 14 on clk_cfg and 15 on clk_ts. The ports are idle in
# functional operation and take the fabric ports' 320 ps, which keeps the chain ends near the pins.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_edge -max 320 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 320 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$cfg_edge -max 320 [get_ports {scan_in[14]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$cfg_edge -max 320 [get_ports {scan_out[14]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$ts_edge -max 320 [get_ports {scan_in[15]}]
set_input_delay {*}$ts_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ts_edge -max 320 [get_ports {scan_out[15]}]
set_output_delay {*}$ts_edge -min 0 [get_ports {scan_out[15]}]
