# Greenshank-PAU scan shift mode, in ps and fF

# Clocks
source [file join [file dirname [info script]] core_period.sdc]
# The tester shifts every chain at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
create_clock -name clk_ts -period 10000 [get_ports clk_ts]

# Shift holds scan_en at 1, so every scan flop takes its chain input and the functional data pins are idle.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# Ports in shift
# Every port, scan or functional, leaves 3 ns of the shift period to the chip's pads and wiring and
# 7 ns to the block. Chains 0 to 13 run on clk_core, 14 on clk_cfg and 15 on clk_ts.
set core_edge [at_mean_arrival clk_core]
set core_in [concat [get_ports -filter "direction == input" fab_*] [get_ports -filter "direction == input" mem_*] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]]
set core_out [concat [get_ports -filter "direction == output" fab_*] [get_ports -filter "direction == output" mem_*] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]]
set_input_delay {*}$core_edge -max 3000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 3000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

set cfg_edge [at_mean_arrival clk_cfg]
set cfg_in [concat [get_ports -filter "direction == input" cfg_*] [get_ports {scan_in[14]}]]
set cfg_out [concat [get_ports -filter "direction == output" cfg_*] [get_ports {scan_out[14]}]]
set_input_delay {*}$cfg_edge -max 3000 $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max 3000 $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out

set ts_edge [at_mean_arrival clk_ts]
set ts_out [get_ports {ts_alarm scan_out[15]}]
set_input_delay {*}$ts_edge -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$ts_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ts_edge -max 3000 $ts_out
set_output_delay {*}$ts_edge -min 0 $ts_out
