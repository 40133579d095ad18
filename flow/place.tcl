# Placement of Greenshank-PAU and its first timing at the slow corner

set design_input $::env(PNR_DIR)/3_scan.odb
source flow/setup.tcl
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
file mkdir $reports

# Routing layers
# M1 holds the cells' own pins, and M8 and M9 carry supply only. Clocks start on M4, clear
# of the crowded lower layers.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Repair
# Every port gets a buffer of its own beside its pin, as the chip's wiring expects one at each
# port that switches. The scan enable reaches every flop and gets its buffer tree here, from the
# load limits.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -skip_pin_swap

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Timing
# Setup is read at the slow corner with ideal clocks; the fast corner stays loaded for hold.
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Utilisation
# Cells, taps and macros over the core, as sign-off counts it.
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary [format "cells %d um2, macros %d um2, core %d um2, utilisation %.1f%%" \
    [expr {round($cell_area)}] [expr {round($macro_area)}] [expr {round($core_area)}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [read [open $reports/place_summary.txt]]

# Supply drop estimate
# Each SRAM draws the specification's 3 mW and the sensor 0.5 mW, the cells what the slow
# corner gives them at default activity. The bumps are the grid stage's feed points.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set power [expr {$master eq "thermal_sensor" ? 0.0005 : 0.003}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
    }
}
foreach {net volts} {VDD 0.63 VSS 0.0 VDDA_TS 0.63} {
    set sources [open $reports/sources_$net.csv w]
    foreach line [split [string trim [read [open $::env(PNR_DIR)/sources_$net.txt]]] \n] {
        puts $sources "[join $line {, }], 1.0, $volts"
    }
    close $sources
    analyze_power_grid -net $net -corner slow -vsrc $reports/sources_$net.csv
}

# Database
write_db $::env(PNR_DIR)/4_place.odb
write_def $::env(PNR_DIR)/4_place.def
file copy -force $::env(PNR_DIR)/4_place.def $::env(PNR_DIR)/placed.def
