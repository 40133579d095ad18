# Clock trees of Greenshank-PAU, timing and hold repair

set design_input $::env(PNR_DIR)/4_place.odb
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
# within 35 ps of the mean arrival.
clock_tree_synthesis -root_buf $trunk_cell \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -max_skew 25 -sink_clustering_size 24 -sink_clustering_max_diameter 40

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
# since buffers alone cost a third more cell area for the same hold.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 4 -max_buffer_percent 40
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
