name,figure,value
greenshank_pau,bench_first_request_cycles,10
greenshank_pau,bench_lines_per_cycle,0.999
greenshank_pau,bench_lines_per_cycle_four_lanes,0.995
greenshank_pau,bench_window_from_ns,4873
greenshank_pau,bench_window_to_ns,6575
greenshank_pau,cell_area_um2,15832.4
greenshank_pau,core_area_um2,58941.1
greenshank_pau,die_area_um2,58941.1
greenshank_pau,excepted_endpoints,52232
greenshank_pau,exceptions,17
greenshank_pau,hold_slack_ns,0.008305
greenshank_pau,max_delays_ns,55.709
greenshank_pau,period_ns,0.709
greenshank_pau,power_mw,568.157
greenshank_pau,setup_slack_ns,0.063713
greenshank_pau,synth_cells,73188
greenshank_pau,timed_endpoints,139164
greenshank_pau,wire_length_um,1.10246e+06
greenshank_pau_eco2,bench_first_request_cycles,10
greenshank_pau_eco2,bench_lines_per_cycle,0.999
greenshank_pau_eco2,bench_lines_per_cycle_four_lanes,0.995
greenshank_pau_eco2,bench_window_from_ns,4873
greenshank_pau_eco2,bench_window_to_ns,6575
greenshank_pau_eco2,cell_area_um2,15844.9
greenshank_pau_eco2,core_area_um2,58941.1
greenshank_pau_eco2,die_area_um2,58941.1
greenshank_pau_eco2,excepted_endpoints,52258
greenshank_pau_eco2,exceptions,17
greenshank_pau_eco2,hold_slack_ns,0.008292
greenshank_pau_eco2,max_delays_ns,55.709
greenshank_pau_eco2,period_ns,0.709
greenshank_pau_eco2,power_mw,568.18
greenshank_pau_eco2,setup_slack_ns,0.061716
greenshank_pau_eco2,synth_cells,73065
greenshank_pau_eco2,timed_endpoints,139209
greenshank_pau_eco2,wire_length_um,1.10657e+06
greenshank_pau_eco2_fast,bench_first_request_cycles,10
greenshank_pau_eco2_fast,bench_lines_per_cycle,0.999
greenshank_pau_eco2_fast,bench_lines_per_cycle_four_lanes,0.995
greenshank_pau_eco2_fast,bench_window_from_ns,4873
greenshank_pau_eco2_fast,bench_window_to_ns,6575
greenshank_pau_eco2_fast,cell_area_um2,15844.9
greenshank_pau_eco2_fast,core_area_um2,58941.1
greenshank_pau_eco2_fast,die_area_um2,58941.1
greenshank_pau_eco2_fast,excepted_endpoints,52258
greenshank_pau_eco2_fast,exceptions,17
greenshank_pau_eco2_fast,hold_slack_ns,0.008292
greenshank_pau_eco2_fast,max_delays_ns,55.666
greenshank_pau_eco2_fast,period_ns,0.666
greenshank_pau_eco2_fast,power_mw,593.049
greenshank_pau_eco2_fast,setup_slack_ns,0.018716
greenshank_pau_eco2_fast,synth_cells,73065
greenshank_pau_eco2_fast,timed_endpoints,139209
greenshank_pau_eco2_fast,wire_length_um,1.10657e+06
greenshank_pau_fast,bench_first_request_cycles,10
greenshank_pau_fast,bench_lines_per_cycle,0.999
greenshank_pau_fast,bench_lines_per_cycle_four_lanes,0.995
greenshank_pau_fast,bench_window_from_ns,4873
greenshank_pau_fast,bench_window_to_ns,6575
greenshank_pau_fast,cell_area_um2,15832.4
greenshank_pau_fast,core_area_um2,58941.1
greenshank_pau_fast,die_area_um2,58941.1
greenshank_pau_fast,excepted_endpoints,52232
greenshank_pau_fast,exceptions,17
greenshank_pau_fast,hold_slack_ns,0.008305
greenshank_pau_fast,max_delays_ns,55.666
greenshank_pau_fast,period_ns,0.666
greenshank_pau_fast,power_mw,593.026
greenshank_pau_fast,setup_slack_ns,0.020713
greenshank_pau_fast,synth_cells,73188
greenshank_pau_fast,timed_endpoints,139164
greenshank_pau_fast,wire_length_um,1.10246e+06
