# ECO on the routed database of Greenshank-PAU: hold cells and sizing for the last violations

set design_input $::env(PNR_DIR)/7_route.odb
source flow/setup.tcl
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics
# Sign-off's extraction where a run gave it (ECO_SPEF_SLOW, ECO_SPEF_FAST), else the routed
# stage's own.
set spef_slow [expr {[info exists ::env(ECO_SPEF_SLOW)] ? $::env(ECO_SPEF_SLOW) : "$::env(PNR_DIR)/7_route.spef"}]
set spef_fast [expr {[info exists ::env(ECO_SPEF_FAST)] ? $::env(ECO_SPEF_FAST) : "$::env(PNR_DIR)/7_route.spef"}]
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Sign-off read hold at the fast corner up to 2 ps worse than the routed stage had, so hold is
# mended to 3 ps here. Hold cells keep off paths within 8 ps of setup.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 12 -skip_pin_swap
# Hold repair once resized a fabric input's port buffer into a delay cell that drove 14 fF,
# and that input then missed setup by 13 ps. The buffers at the input ports keep their cells.
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        lappend port_buffers [get_cells -of_objects $pin]
    }
}
set_dont_touch $port_buffers
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -setup_margin 8 -hold_margin 3 -max_buffer_percent 40
unset_dont_touch $port_buffers

# Legalising
# Cells that kept their master are locked, so only new and resized cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Touched nets
# Every net at a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -or_seed 1 -verbose 1

# Database
write_db $::env(PNR_DIR)/8_eco.odb
write_def $::env(PNR_DIR)/8_eco.def

# Checks after the ECO
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [read [open $reports/eco_drc.rpt]]]
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Timing on extracted wires, with the cut resistances of the routed stage
set tech [ord::get_db_tech]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(PNR_DIR)/8_eco.spef
read_spef -corner slow $::env(PNR_DIR)/8_eco.spef
read_spef -corner fast $::env(PNR_DIR)/8_eco.spef
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/eco_hold.rpt
set summary [open $reports/eco_summary.txt w]
puts $summary "router violations $violations"
puts $summary "unrouted nets $unrouted"
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
puts [read [open $reports/eco_summary.txt]]
