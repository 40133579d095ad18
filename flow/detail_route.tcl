# Detailed route of Greenshank-PAU

set design_input $::env(PNR_DIR)/6_groute.odb
source flow/setup.tcl
set reports $::env(PNR_DIR)/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# SRAM pin edges
# The SRAM pins are small M4 squares 24 nm from the ends of the macro's own M4 supply stripes.
# Where the router dropped a via onto a pin, its M4 enclosure reached the stripe, and the first
# route left 2,500 violations along four tag and staging stacks. A V4 obstruction over the pin
# column makes every pin leave on M4 into the channel first.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_column [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - $pin_column}]
        set x1 [$box xMax]
    } else {
        set x0 [$box xMin]
        set x1 [expr {[$box xMin] + $pin_column}]
    }
    odb::dbObstruction_create $block [$tech findLayer V4] $x0 [$box yMin] $x1 [$box yMax]
}

# Route
set_routing_layers -signal M2-M7 -clock M4-M7
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -or_seed 1 -verbose 1

# Checks
check_antennas -report_file $reports/route_antenna.rpt
source flow/violations.tcl
set violations [router_violations $reports/route_drc.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Database
# The database is written before extraction, which drops the router's patches.
write_db $::env(PNR_DIR)/7_route.odb
write_def $::env(PNR_DIR)/7_route.def

# Timing on extracted wires
# The technology LEF gives the cuts no resistance, so they take the platform's, as sign-off's
# extraction does.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(PNR_DIR)/7_route.spef

# The timer sees the extraction only once its SPEF is read back. Timed straight after it, with
# no wires at all, this stage read setup +53 ps and hold -34 ps against +10 ps and +1 ps.
read_spef -corner slow $::env(PNR_DIR)/7_route.spef
read_spef -corner fast $::env(PNR_DIR)/7_route.spef
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/route_hold.rpt
set summary [open $reports/route_summary.txt w]
puts $summary "router violations $violations"
puts $summary "unrouted nets $unrouted"
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format slack_only >> $reports/route_summary.txt
}
puts [read [open $reports/route_summary.txt]]
