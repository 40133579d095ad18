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
# mended to 3 ps here.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3 -skip_pin_swap
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 3 -max_buffer_percent 40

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
