# ECO 1 on the released layout: the threshold alarm's cells, placed, stitched and routed in place

set design_input $::env(ECO_START)
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]

# Port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the tree is taken as built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

proc elapsed {step} {
    global step_start timing_file
    set now [clock milliseconds]
    puts $timing_file [format "%-28s %8.1f s" $step [expr {($now - $step_start) / 1000.0}]]
    flush $timing_file
    set step_start $now
}
set timing_file [open $reports/steps.txt w]
set step_start [clock milliseconds]

# Released layout
# Timing before the change, on the released layout's own extraction.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set before_figures [list \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getPlacementStatus]]
}
elapsed "read released layout"

global_route -start_incremental
elapsed "global route (start)"

# Patch
# Cells of the new cones take new nets among themselves and the nets that the layout's
# registers, macros and ports already drive. A changed register drops the net at its D.
proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc layout_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            set iterm [[inst_of $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_[incr ::unused_outputs]"]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
    }
    touch $net
    return $net
}

set added {}
proc eco_cell {name master connections} {
    global added
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [layout_net $reference]
    }
    lappend added $inst
}

# New registers are scan flops of the same drive, like every flop of the block.
set new_registers {}
proc eco_register {name master d qn} {
    global added new_registers
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> drive]} {
        error "$name is a $master, which has no scan twin"
    }
    # Bus bits in a flat name are escaped, as in the rest of the layout, so that the DEF and the
    # netlist written from it name the flop alike.
    set escaped [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] $escaped]
    [$inst findITerm D] connect [layout_net $d]
    [$inst findITerm QN] connect [layout_net $qn]
    lappend added $inst
    lappend new_registers $inst
}

set dropped {}
set changed_registers {}
proc eco_reconnect {name d} {
    global dropped changed_registers
    set inst [inst_of $name]
    set iterm [$inst findITerm D]
    lappend dropped [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [layout_net $d]
    lappend changed_registers $inst
}

source $eco_dir/cells.tcl
puts "ECO: [llength $added] cells added, [llength $changed_registers] registers reconnected"

# Dead gates
# A gate whose outputs drive nothing any more goes, and so do the gates before it that then
# drive nothing. Registers and macros stay.
set removed {}
proc sweep {name} {
    global removed
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            lappend drivers [[$iterm getInst] getName]
        }
    }
    foreach driver $drivers {
        set inst [[ord::get_db_block] findInst $driver]
        if {$inst eq "NULL"} {
            continue
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [[$term getNet] getName]
            }
        }
        lappend removed [list $driver [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            sweep $input
        }
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach net $dropped {
    sweep $net
}
set live {}
dict for {name net} $touched {
    if {[$block findNet $name] ne "NULL"} {
        dict set live $name $net
    }
}
set touched $live
puts "ECO: [llength $removed] dead gates removed"
elapsed "patch and sweep"

# Placement
# Each new cell starts at the mean place of the placed cells it shares nets with, so the
# cones sit between their registers. Fill cells within a few sites and a row of those places
# make room, and the new cells are then legalised with every other cell locked.
proc neighbours_place {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
                lassign [dict get $placed [$neighbour getName]] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    set sum_x 0
    set sum_y 0
    foreach x $xs y $ys {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {round($sum_x / double([llength $xs]))}] [expr {round($sum_y / double([llength $ys]))}]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![string match FILLER* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set waiting $added
for {set pass 0} {$pass < 6 && [llength $waiting] > 0} {incr pass} {
    set later {}
    set found {}
    foreach inst $waiting {
        set place [neighbours_place $inst $placed]
        if {$place eq ""} {
            lappend later $inst
        } else {
            dict set found [$inst getName] $place
        }
    }
    set placed [dict merge $placed $found]
    set waiting $later
}
if {[llength $waiting] > 0} {
    error "[llength $waiting] new cells have no placed neighbour"
}

set row_height [expr {round(0.27 * $dbu)}]
foreach inst $added {
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
    $inst setPlacementStatus PLACED
}

# Fill cells by bins of 4 um, to find room near a place quickly
set bin [expr {round(4.0 * $dbu)}]
proc fill_bins {} {
    global bin
    set bins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            lassign [centre $inst] x y
            dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] $inst
        }
    }
    return $bins
}
proc fill_near {bins x y reach} {
    global bin
    set found {}
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set key [expr {$bx + $i}],[expr {$by + $j}]
            if {[dict exists $bins $key]} {
                lappend found {*}[dict get $bins $key]
            }
        }
    }
    return $found
}

# A cell's place moves to the nearest fill cell, since a place over a macro or in the sensor's
# keep-out has no row. The fill cells within 1.5 um and one row of it then give way, and the
# cells are legalised with every other cell locked.
proc legalise {cells} {
    global freed row_height dbu
    set bins [fill_bins]
    set room_x [expr {round(1.5 * $dbu)}]
    set gone {}
    foreach inst $cells {
        lassign [centre $inst] x y
        set nearest ""
        for {set reach 1} {$reach < 8 && $nearest eq ""} {incr reach} {
            set best inf
            foreach fill [fill_near $bins $x $y $reach] {
                if {[dict exists $gone $fill]} {
                    continue
                }
                lassign [centre $fill] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest [list $fx $fy]
                }
            }
        }
        if {$nearest eq ""} {
            error "no fill cell near [$inst getName]"
        }
        lassign $nearest x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
        foreach fill [fill_near $bins $x $y 1] {
            if {[dict exists $gone $fill]} {
                continue
            }
            set box [$fill getBBox]
            if {[$box xMax] > $x - $room_x && [$box xMin] < $x + $room_x
                && [$box yMax] > $y - $row_height && [$box yMin] < $y + $row_height} {
                dict set gone $fill 1
                lappend freed [$fill getName]
                odb::dbInst_destroy $fill
            }
        }
    }
    set moving {}
    foreach inst $cells {
        dict set moving $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set freed {}
legalise $added
puts "ECO: [llength $freed] fill cells give way"
elapsed "placement"

# Clock and scan
# A new flop takes the clock leaf and scan enable net of the nearest sensor-domain flop. The
# new flops join chain 15 as one run, ordered by place, ahead of the chain flop nearest them.
proc chains_read {path} {
    set chains {}
    set chain -1
    foreach line [split [read [open $path]] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
            dict set chains $chain clock $clock
            dict set chains $chain flops {}
        } elseif {[string trim $line] ne ""} {
            dict with chains $chain {
                lappend flops [string map {\\ {}} [string trim $line]]
            }
        }
    }
    return $chains
}
set chains [chains_read $::env(ECO_CHAINS)]
set ts_chain 15
set chain_flops [lmap name [dict get $chains $ts_chain flops] {inst_of $name}]

proc nearest {inst candidates} {
    lassign [centre $inst] x y
    set best ""
    set best_distance inf
    foreach candidate $candidates {
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

foreach inst $new_registers {
    set neighbour [nearest $inst $chain_flops]
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# Order of the new run: nearest neighbour from the chain flop nearest their middle.
set sum_x 0
set sum_y 0
foreach inst $new_registers {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $new_registers]}]
set middle_y [expr {$sum_y / [llength $new_registers]}]
set best_distance inf
set position 0
for {set index 0} {$index < [llength $chain_flops] - 1} {incr index} {
    lassign [centre [lindex $chain_flops $index]] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set position $index
    }
}
set run {}
set last [lindex $chain_flops $position]
set left $new_registers
while {[llength $left] > 0} {
    set next [nearest $last $left]
    lappend run $next
    set left [lsearch -all -inline -not -exact $left $next]
    set last $next
}

# The next chain flop's scan input moves to the end of the run.
set after [lindex $chain_flops [expr {$position + 1}]]
set si_net [[$after findITerm SI] getNet]
[$after findITerm SI] disconnect
touch $si_net
set previous $si_net
foreach inst $run {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    touch $previous
}
[$after findITerm SI] connect $previous

set new_order [concat [lrange $chain_flops 0 $position] $run [lrange $chain_flops [expr {$position + 1}] end]]
set chain_file [open $eco_dir/scan_chains.txt w]
dict for {chain entry} $chains {
    set flops [expr {$chain == $ts_chain ? [lmap inst $new_order {$inst getName}] : [dict get $entry flops]}]
    puts $chain_file "chain $chain [dict get $entry clock] [llength $flops]"
    foreach flop $flops {
        puts $chain_file "  [string map {[ \\[ ] \\]} [string map {\\ {}} $flop]]"
    }
}
close $chain_file
puts "ECO: chain $ts_chain takes [llength $run] flops after [[lindex $chain_flops $position] getName]"
elapsed "clock and scan"

# Every net at a new cell, a reconnected pin or a moved scan input is routed again.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
proc reroute {} {
    global touched
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt
}
global_connect
reroute
elapsed "global route (end)"

# Repair at the change
# Repair may add buffers on the nets of the change alone, and may resize none of the start
# cells, so every other net and every start cell is held. Slew and load get a margin of 20%,
# since sign-off's extraction read a few of the new nets' slews up to 3% over the global-route
# estimate. Hold is mended to the block's margin of 3 ps, as in the block's own ECO stage.
global_route -start_incremental
estimate_parasitics -global_routing
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set cells_before [llength [$block getInsts]]
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -setup_margin 8 -hold_margin 3
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set hold_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [lsearch -exact $added $inst] < 0
        && ![string match FILLER* [[$inst getMaster] getName]]} {
        lappend hold_cells $inst
    }
}
set index 0
foreach inst $hold_cells {
    $inst rename eco1_repair[incr index]
}
puts "ECO: [llength $hold_cells] repair cells"
if {[llength $hold_cells] > 0} {
    legalise $hold_cells
    foreach inst $hold_cells {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    lappend added {*}$hold_cells
}
reroute
elapsed "hold repair"

# Route
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -or_seed 1 -verbose 1
elapsed "detailed route"

# Fill
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
elapsed "fill"

# Database
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
elapsed "write"

# Checks after the ECO
set violations 0
if {[file exists $reports/eco1_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [read [open $reports/eco1_drc.rpt]]]
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Timing on extracted wires, with the cut resistances of the block's own stages
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/eco1_hold.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $reports/eco1_setup.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco1_electrical.rpt
elapsed "extraction and timing"

# Record of the change
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set resized_file [open $reports/resized.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        puts $resized_file "$name [lindex [dict get $before $name] 0] [[$inst getMaster] getName]"
    }
}
close $resized_file
set removed_file [open $reports/removed.txt w]
foreach entry $removed {
    puts $removed_file [join $entry " "]
}
close $removed_file
set summary [open $reports/eco1_summary.txt w]
puts $summary "cells added [llength $added]"
puts $summary "registers added [llength $new_registers]"
puts $summary "registers reconnected [llength $changed_registers]"
puts $summary "repair cells [llength $hold_cells]"
puts $summary "gates removed [llength $removed]"
puts $summary "start cells resized $resized"
puts $summary "start cells moved $moved"
puts $summary "fill cells given way [llength $freed]"
puts $summary "nets routed again [dict size $touched]"
puts $summary "router violations $violations"
puts $summary "unrouted nets $unrouted"
puts $summary [format "start setup WNS %.1f ps" [lindex $before_figures 0]]
puts $summary [format "start hold WNS %.1f ps" [lindex $before_figures 1]]
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
close $timing_file
puts [read [open $reports/eco1_summary.txt]]
puts [read [open $reports/steps.txt]]
