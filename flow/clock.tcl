# Clock trees of Greenshank-PAU, timing and hold repair

set design_input $::env(PNR_DIR)/$::env(CLOCK_FROM).odb
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PNR_DIR)/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would put every SRAM on a macro tree of its own, clocked well before the
# flops beside it. The pins come off the clock here and go onto the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins taken off the clock: [llength $sram_clock_pins]"

# Spare flop clock pins
# Spare flops hang on the finished tree as extra loads of a leaf, so that they change neither
# its clustering nor its buffers. As sinks of the tree builder they moved the leaves in the
# staging channel, and its SRAM pins then failed to route (117 markers). Each pin remembers the
# clock that the spare stage gave it.
set spare_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set iterm [$inst findITerm CLK]
        lappend spare_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "spare flop clock pins taken off the clock: [llength $spare_clock_pins]"

# Core clock trunk
# The pin is at the middle of the south edge and the flops spread over the whole die, so a
# trunk of two large buffers runs north from the pin to the centre of the flops, and the leaf
# trees grow from there.
set sink_x 0.0
set sink_y 0.0
set sinks 0
foreach register [all_registers -clock clk_core -cells] {
    lassign [[$block findInst [get_full_name $register]] getLocation] x y
    set sink_x [expr {$sink_x + $x}]
    set sink_y [expr {$sink_y + $y}]
    incr sinks
}
set tap_x [expr {$sink_x / $sinks / $dbu}]
set tap_y [expr {$sink_y / $sinks / $dbu}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
puts [format "core trunk from %.1f 0 to %.1f %.1f, centre of %d flops" $root_x $tap_x $tap_y $sinks]

set trunk_cell BUFx24_ASAP7_75t_SL
set root [insert_buffer -net clk_core -buffer_cell $trunk_cell -location [list $root_x 1.5] \
    -buffer_name clk_core_root -net_name clk_core_trunk]
set trunk [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
insert_buffer -net [$trunk getName] -buffer_cell $trunk_cell -location [list $tap_x $tap_y] \
    -buffer_name clk_core_tap -net_name clk_core_leaves
detailed_placement

# Trees
# Clock wires are estimated on M5, as set up with the libraries. Skew is bounded, because the
# builder otherwise spends it on data paths and the port registers of both edges must stay
# within 5% of the period of the mean arrival. The two largest buffers keep the mean insertion
# at release 1.1's, which the chip's tree is balanced against: with BUFx12 the largest, the
# 666 ps layout came out 26 ps later at SS and 13 ps later at FF.
# The tree builder takes placed cells as obstructions for its buffers, and with the fixed spare
# cells in place it built the core tree three levels deeper and 28 ps later at SS. The spare
# cells are unplaced for the tree builder alone and fixed again at their places afterwards. The
# builder legalises its buffers among unplaced cells too and shifted 127 spares, so each spare
# gets its own place and orientation back, and the legalisation below moves the buffers instead.
set spare_cells {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_cells [list $inst [$inst getOrient] [$inst getLocation]]
        $inst setPlacementStatus UNPLACED
    }
}
clock_tree_synthesis -root_buf $trunk_cell \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
        BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -max_skew 25 -sink_clustering_size 24 -sink_clustering_max_diameter 40
foreach entry $spare_cells {
    lassign $entry inst orient location
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
}

# SRAMs onto the register tree
# An SRAM clock pin loads as much as fifty flops, so every SRAM gets a buffer of its own beside
# its pins, fed from the net that drives the ungated leaf buffer nearest to it. The SRAM is then
# clocked as the flops around it are. Gated leaves are passed by, since a clock gate's enable
# means nothing to an SRAM.
set leaves {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set output [[$buffer findITerm Y] getNet]
        lappend pending $output
        set flops 0
        foreach load [$output getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                incr flops
            }
        }
        if {$flops > 0} {
            lappend leaves [list $net {*}[$buffer getLocation]]
        }
    }
}
puts "ungated core leaf buffers: [llength $leaves]"

set sram_pins {}
foreach iterm $sram_clock_pins {
    dict lappend sram_pins [$iterm getInst] $iterm
}
set index 0
dict for {sram pins} $sram_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    # A tag way starts the tag cycle, whose hit decision then fans out to the H1 registers,
    # and on the register tree it came out some 55 ps after the flops it feeds (trial at
    # 666 ps). It hangs one level higher, beside the driver of the nearest leaf buffer.
    if {[string match *g_way* [$sram getName]]} {
        set driver [$best getFirstOutput]
        if {$driver ne "NULL"} {
            set parent [[[$driver getInst] findITerm A] getNet]
            if {$parent ne "NULL" && [$parent getSigType] eq "CLOCK"} {
                set best $parent
            }
        }
    }
    set box [$sram getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] sram_clock_buf_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation [expr {$x + $side * round(1.5 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s on %s, %.1f um from the leaf buffer" [$sram getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    incr index
}
global_connect

# Small clocks
# A clock that the builder left without a tree gets one buffer at its pin.
foreach clock {clk_cfg clk_ts} {
    set net [[$block findBTerm $clock] getNet]
    if {[llength [$net getITerms]] > 1} {
        set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        insert_buffer -net [$net getName] -buffer_cell BUFx12_ASAP7_75t_SL -location [list $x 1.5] \
            -buffer_name ${clock}_root -net_name ${clock}_tree
        puts "$clock had no tree and took a root buffer"
    }
}
detailed_placement

# Spare flops onto the tree
# Each spare flop joins the leaf net of the nearest flop of its clock that no clock gate enables.
foreach clock {clk_core clk_cfg clk_ts} {
    set candidates {}
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
                lappend candidates [list $net {*}[$inst getLocation]]
            }
        }
    }
    set joined 0
    foreach entry $spare_clock_pins {
        lassign $entry iterm wanted
        if {$wanted ne $clock} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance 1e18
        foreach candidate $candidates {
            lassign $candidate net flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        incr joined
    }
    puts "$clock: $joined spare flops joined leaves of [llength $candidates] ungated flops"
}

# Scan chains by leaf
# The scan stage stitched the chains by place before there was a tree, so neighbours in a chain
# often hang on different leaves, and the derate on the uncommon clock path then costs hold
# buffers on most scan inputs. Here every chain is traced from its scan input, and the flops of
# each clock are put in the order of a walk down its tree, which takes the loads of each net
# nearest first. Flops of one leaf then follow each other, and a gated group is entered and left
# once. The walk is cut into the clock's chains, and each chain keeps its last flop, which the
# scan stage chose clear of synchroniser first stages, and with it the scan output.
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[is_buffer $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $loads
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc walk_tree {net} {
    global cursor walk
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend children [list $inst ""]
        } elseif {[string match BUF* $master]} {
            lappend children [list $inst [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend children [list $inst [[$inst findITerm GCLK] getNet]]
        }
    }
    while {[llength $children]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach child $children {
            set length [distance $cursor [[lindex $child 0] getLocation]]
            if {$length < $best_distance} {
                set best $index
                set best_distance $length
            }
            incr index
        }
        lassign [lindex $children $best] inst output
        set children [lreplace $children $best $best]
        if {$output eq ""} {
            lappend walk $inst
            set cursor [$inst getLocation]
        } elseif {$output ne "NULL"} {
            walk_tree $output
        }
    }
}

proc head_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Chains as stitched
# The head of a chain is the net behind the scan input's port buffer, so link buffers that the
# placement repair put in front of the first flop go with the old order.
set chain_count 16
set old_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_loads [$head getITerms]
    if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
        set head [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }
    set flops {}
    set net $head
    while 1 {
        set loads [scan_loads $net]
        if {$loads eq [list [list port [$block findBTerm "scan_out\[$chain\]"]]]} {
            break
        }
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
            error "scan chain $chain breaks after [llength $flops] flops"
        }
        set inst [lindex $loads 0 1]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend old_chains [dict create head $head flops $flops]
}

# Order by clock tree
set new_chains [lrepeat $chain_count {}]
foreach clock {clk_core clk_cfg clk_ts} {
    set walk {}
    set cursor {0 0}
    walk_tree [[$block findBTerm $clock] getNet]
    set rank {}
    foreach inst $walk {
        dict set rank $inst [dict size $rank]
    }

    set members {}
    set middle {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set flops [dict get [lindex $old_chains $chain] flops]
        if {[dict exists $rank [lindex $flops end]]} {
            lappend members $chain
            foreach inst [lrange $flops 0 end-1] {
                if {![dict exists $rank $inst]} {
                    error "[$inst getName] in chain $chain is not on the tree of $clock"
                }
                lappend middle [list $inst [dict get $rank $inst]]
            }
        }
    }
    set middle [lmap entry [lsort -integer -index 1 $middle] {lindex $entry 0}]

    # The pieces of the walk go to the chains whose scan input and last flop are nearest their
    # ends, a piece being run backwards where that is shorter.
    set size [expr {double([llength $middle]) / [llength $members]}]
    set pieces {}
    for {set piece 0} {$piece < [llength $members]} {incr piece} {
        lappend pieces [lrange $middle [expr {round($piece * $size)}] [expr {round(($piece + 1) * $size) - 1}]]
    }
    set options {}
    set piece 0
    foreach flops $pieces {
        set first [[lindex $flops 0] getLocation]
        set last [[lindex $flops end] getLocation]
        foreach chain $members {
            set head [head_location [dict get [lindex $old_chains $chain] head]]
            set tail [[lindex [dict get [lindex $old_chains $chain] flops] end] getLocation]
            lappend options [list [expr {[distance $head $first] + [distance $last $tail]}] $piece $chain 0]
            lappend options [list [expr {[distance $head $last] + [distance $first $tail]}] $piece $chain 1]
        }
        incr piece
    }
    set placed_pieces {}
    set taken_chains {}
    foreach option [lsort -real -index 0 $options] {
        lassign $option length piece chain reverse
        if {[dict exists $placed_pieces $piece] || [dict exists $taken_chains $chain]} {
            continue
        }
        dict set placed_pieces $piece 1
        dict set taken_chains $chain 1
        set flops [lindex $pieces $piece]
        if {$reverse} {
            set flops [lreverse $flops]
        }
        lappend flops [lindex [dict get [lindex $old_chains $chain] flops] end]
        lset new_chains $chain [dict create clock $clock flops $flops]
    }
}

# Stitching
# Every SI comes off its net first. Buffers left without a load are the old links' own, and go.
set old_nets {}
foreach chain $old_chains {
    foreach inst [dict get $chain flops] {
        set si [$inst findITerm SI]
        dict set old_nets [$si getNet] 1
        $si disconnect
    }
}
set leaf_links 0
set chain 0
foreach chain_data $new_chains {
    set previous [dict get [lindex $old_chains $chain] head]
    set previous_leaf ""
    foreach inst [dict get $chain_data flops] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq $previous_leaf} {
            incr leaf_links
        }
        set previous_leaf $leaf
    }
    incr chain
}

set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![is_buffer $driver]} {
            error "[$driver getName] drives only an old scan link"
        }
        lappend pending [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}

set report [open $::env(PNR_DIR)/scan_chains.txt w]
set chain 0
set links 0
foreach chain_data $new_chains {
    set flops [dict get $chain_data flops]
    puts $report "chain $chain [dict get $chain_data clock] [llength $flops]"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
    incr links [expr {[llength $flops] - 1}]
    incr chain
}
close $report
puts "scan links within one leaf: $leaf_links of $links, old link buffers removed: $removed"

# Constraints after the tree
# The port budgets count from the mean arrival at the registers from here on.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup > $reports/clock_skew.rpt
report_clock_skew -hold >> $reports/clock_skew.rpt

# Repair
# The SRAM inputs need about 50 ps of hold and the sensor's start 0.2 ns, all in the views.
# The margin covers the difference between this estimate and extracted wires at sign-off.
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
# The platform bars the HB delay cells along with its weak cells. Hold repair takes them back,
# since buffers alone cost a third more cell area for the same hold. Hold repair keeps the setup
# margin too, because the read-data inputs from the memory port need delay cells on paths that
# have little setup slack, and legalizing afterwards took the last picoseconds.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -setup_margin 5 -hold_margin 4 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/clock_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_electrical.rpt
report_clock_skew -setup >> $reports/clock_skew.rpt
set summary [open $reports/clock_summary.txt w]
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format slack_only >> $reports/clock_summary.txt
}
puts [read [open $reports/clock_summary.txt]]

# Database
write_db $::env(PNR_DIR)/5_clock.odb
write_def $::env(PNR_DIR)/5_clock.def
