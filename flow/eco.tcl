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
# Sign-off's extraction read the input paths up to 16 ps slower than this stage's, so setup is
# repaired to 24 ps here to leave the plan's 13 ps at sign-off. Sign-off read hold at the fast
# corner up to 2 ps worse than the routed stage had, so hold is mended to 3 ps. Hold cells keep
# off paths within 8 ps of setup.
set setup_margin 24
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Useful skew at the tag ways
# A tag way's read data starts the tag cycle, and its address and write data end the cycle
# before it, so one way can be short on one side while the other has slack to spare. Each way's
# own clock buffer takes the size that leaves the most setup slack on its worse side: a
# stronger one clocks the way earlier, a weaker one later. Hold into the way is kept above
# the repair margin.
proc way_slack {macro} {
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set out [get_property [lindex [find_timing_paths -from $macro -path_delay max] 0] slack]
    set in [get_property [lindex [find_timing_paths -to $inputs -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $inputs -path_delay min] 0] slack]
    list [expr {min($out, $in)}] $hold
}
set way_buffers {BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
foreach macro [get_cells -hierarchical *g_way*u_macro] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins \
        [get_full_name $macro]/rclk]] -filter "direction == output"]]
    set original [get_property $driver ref_name]
    set best $original
    lassign [way_slack $macro] best_slack
    foreach size $way_buffers {
        set candidate ${size}_ASAP7_75t_SL
        if {$candidate eq $original} {
            continue
        }
        replace_cell $driver [get_lib_cells */$candidate]
        lassign [way_slack $macro] slack hold
        if {$slack > $best_slack + 0.5 && $hold > 10} {
            set best $candidate
            set best_slack $slack
        }
    }
    replace_cell $driver [get_lib_cells */$best]
    if {$best ne $original} {
        puts [format "%s clock buffer %s to %s, worse side %.1f ps" [get_full_name $macro] $original \
            $best $best_slack]
    }
}

# Delay cells on input paths
# The tree stage's hold repair, on placement wires and the unrouted tree, left the memory and
# fabric inputs 30 to 40 ps of hold slack at FF but under 20 ps of setup at SS, which sign-off
# reads about 10 ps lower still. On each input path with less than the margin of setup, every
# delay cell steps down to the next smaller one, and at the end to a buffer, as long as the
# worst hold path through it keeps the hold margin at FF. A step that gains no setup is undone.
set input_hold_margin 12
set delay_steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
proc hold_through {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    get_property [lindex [find_timing_paths -through $pins -path_delay min -corner fast] 0] slack
}
proc setup_through {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    get_property [lindex [find_timing_paths -through $pins -path_delay max -corner slow] 0] slack
}
set trimmed 0
set input_ports [get_ports -filter "direction == input"]
foreach path [find_timing_paths -from $input_ports -path_delay max -corner slow -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || ![regexp {^(HB[1-4]xp67)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> size vt]} {
            continue
        }
        set step [lsearch $delay_steps $size]
        while {$step < [llength $delay_steps] - 1} {
            set master [get_property $cell ref_name]
            set setup [setup_through $cell]
            replace_cell $cell [get_lib_cells */[lindex $delay_steps [expr {$step + 1}]]_ASAP7_75t_$vt]
            if {[hold_through $cell] < $input_hold_margin || [setup_through $cell] <= $setup} {
                replace_cell $cell [get_lib_cells */$master]
                break
            }
            incr step
            incr trimmed
        }
    }
}
puts "delay cells stepped down on input paths: $trimmed"

# Setup margin in SLVT
# The tag cycle (tag way read, key compare, hit decision) and a few neighbours end within a
# few picoseconds of the clock at SS. Every LVT and RVT cell on a path with less than 18 ps
# goes to its SLVT twin, flops and clock gates included, which stay LVT elsewhere. A twin has
# the same footprint, so nothing moves. Each round is timed again, since faster cells can
# bring other paths under the margin.
set slvt_margin 18
set slvt_cells 0
for {set round 0} {$round < 3} {incr round} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $slvt_margin] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} {
                continue
            }
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
                continue
            }
            set twin [get_lib_cells -quiet */${stem}SL]
            if {$twin ne ""} {
                replace_cell $cell $twin
                incr swapped
            }
        }
    }
    puts "SLVT round $round: $swapped cells"
    incr slvt_cells $swapped
    if {$swapped == 0} {
        break
    }
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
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
file delete -force $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -or_seed 1 -verbose 1

# Database
write_db $::env(PNR_DIR)/8_eco.odb
write_def $::env(PNR_DIR)/8_eco.def

# Checks after the ECO
source flow/violations.tcl
set violations [router_violations $reports/eco_drc.rpt]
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
