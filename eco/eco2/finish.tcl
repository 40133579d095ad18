# ECO 2's routed layout: final database, checks and extraction

set design_input $::env(ECO_DB)
source flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Wiring of the touched nets
# The scratch route's wires go into the patched database path by path, as the DEF reader lays
# them, so every other object keeps the base database's own form and order.
proc eco_wire {name statements} {
    global block tech
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the patched layout"
    }
    if {[$net getWire] ne "NULL"} {
        error "net $name is already wired"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach statement $statements {
        set layer [$tech findLayer [lindex $statement 0]]
        $encoder newPath $layer ROUTED
        foreach item [lrange $statement 1 end] {
            lassign $item kind a b c d
            switch $kind {
                point { $encoder addPoint $a $b }
                rect { $encoder addRect $a $b $c $d }
                via {
                    set via [$tech findVia $a]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        $encoder addVia [$block findVia $a]
                    }
                }
            }
        }
    }
    $encoder end
}
if {[info exists ::env(ECO_WIRES)]} {
    source $::env(ECO_WIRES)
}

# Database
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Checks
source flow/violations.tcl
set violations [router_violations $::env(ECO_DRC)]
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Timing on extracted wires, with the cut resistances of the block's own stages
set platform $::env(FLOW_HOME)/platforms/asap7
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef

set summary [open $reports/eco2_summary.txt w]
puts -nonewline $summary [read [open $reports/stage_summary.txt]]
puts $summary "router violations $violations"
puts $summary "unrouted nets $unrouted"
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [read [open $reports/eco2_summary.txt]]
