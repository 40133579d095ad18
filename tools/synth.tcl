# Synthesis of greenshank_pau at the slow corner, run from the project root:
#   gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out $out/eqcheck/in

# Standard cells
# LVT is read first, so it sets the time unit, and only its flip-flops are allowed.
# Scan flops come in at the scan swap after the floorplan, and DFFHQx4 has no scan twin.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
    }
}

# Macros
# The SRAM views are the platform's typical-only ones and the sensor's slow view is our own.
foreach sram {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libraries $platform/lib/NLDM/$sram.lib
}
lappend libraries views/thermal_sensor_ss.lib
read_liberty -dont_use $barred $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef [lmap sram {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {string cat $platform/lef/$sram.lef}]
read_lef views/thermal_sensor.lef
flow_source $platform/setRC.tcl

set_thread_count 4
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Design
read_rtl -top greenshank_pau {*}$sources

# Register naming
# Registers keep their RTL names and polarity, and constant or equal ones stay, so that the
# sign-off RTL comparison and the scan swap find every flop the RTL declares.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the registers' mean clock arrival, but without a latency synthesis
# moves every port by its own estimate of the tree depth. A zero latency puts them back.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/eqcheck/in/stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types -max_slew -max_capacitance > $out/electrical.txt

# Threshold mix
# Warn when SLVT passes 28% of the cells, the specification's cap for the finished block.
set count [dict create LVT 0 RVT 0 SLVT 0 macro 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_L { dict incr count LVT }
        *_ASAP7_75t_R { dict incr count RVT }
        *_ASAP7_75t_SL { dict incr count SLVT }
        default { dict incr count macro }
    }
}
set standard [expr {[dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT]}]
set report [open $out/cell_count.txt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach flavour {LVT RVT SLVT} {
    set cells [dict get $count $flavour]
    puts $report [format "%-8s %8d %6.1f%%" $flavour $cells [expr {100.0 * $cells / $standard}]]
}
puts $report [format "%-8s %8d" cells $standard]
puts $report [format "%-8s %8d" macros [dict get $count macro]]
close $report
if {[dict get $count SLVT] >= 0.28 * $standard} {
    flow_warning "SLVT takes [dict get $count SLVT] of $standard cells, over the 28% cap"
}

# Netlist and equivalence inputs
write_netlist $out/greenshank_pau.v
write_reference $out/eqcheck/in/reference.v

# Equivalence job
# The checker's glitch rule is off because the design has three clocks. Crossings are left to the
# sign-off crossing check.
set job [open $out/eqcheck/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/greenshank_pau.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: greenshank_pau"
puts $job "verilog_design2_top: greenshank_pau"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' [file normalize $library] '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, clk_cfg, clk_ts\]"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
