# Global route of Greenshank-PAU and timing repair on its wires

set design_input $::env(PNR_DIR)/5_clock.odb
source flow/setup.tcl
set reports $::env(PNR_DIR)/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Layers
# Signals stay on M2 to M7, and M7 has only the two kept tracks in every three, as the
# floorplan laid them. The sensor's M1 to M5 obstructions are part of the block.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Over the stacks M6 is the only horizontal layer, and the write and read buses cross there
# bit by bit on straight tracks. The grid's straps are already out of its count, so M6 keeps
# nearly all of what is left, or the buses overflow a reserve that they never need.
set_global_routing_layer_adjustment M6 0.05

# SRAM pin edges
# The global router ran long M5 wires up the gcell column beside a stack's pin edge, and the
# detailed router then had no M5 track next to the pins and dropped their vias onto them (up to
# 251 markers along stack Sa). M5 keeps a tenth of its tracks in a strip 0.6 um into each macro
# and 1.2 um out from its pin edge, which leaves room for the pins' own short hops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set edge [expr {[$box xMax] / double($dbu)}]
        set x0 [expr {$edge - 0.6}]
        set x1 [expr {$edge + 1.2}]
    } else {
        set edge [expr {[$box xMin] / double($dbu)}]
        set x0 [expr {$edge - 1.2}]
        set x1 [expr {$edge + 0.6}]
    }
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer M5 -adjustment 0.9
}

# Route
global_route -guide_file $::env(PNR_DIR)/route.guide -congestion_iterations 100 \
    -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin 3 -skip_pin_swap
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -setup_margin 8 -hold_margin 4 -max_buffer_percent 40

# The repaired nets are routed again, after the new cells are legalised.
global_route -start_incremental
detailed_placement
global_route -end_incremental -guide_file $::env(PNR_DIR)/route.guide \
    -congestion_report_file $reports/congestion.rpt -allow_congestion
global_connect

# Antennas
# The platform states no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/antenna.rpt

# Timing
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
set summary [open $reports/groute_summary.txt w]
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format slack_only >> $reports/groute_summary.txt
}
puts [read [open $reports/groute_summary.txt]]

# Database
write_db $::env(PNR_DIR)/6_groute.odb
write_def $::env(PNR_DIR)/6_groute.def
