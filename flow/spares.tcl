# Spare cell groups of Greenshank-PAU

set design_input $::env(PNR_DIR)/4_place.odb
source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PNR_DIR)/reports
file mkdir $reports

# Mix of one group
# Kind, cell and count, as the floorplan document's table gives them. Every input of a spare
# gate is tied to the group's low or high tie cell, and a flop's data, scan input and scan
# enable to a low tie cell of their own, so a fix lifts one input at a time.
set mix {
    flop  SDFHx1_ASAP7_75t_L  3 flops
    nand2 NAND2x1_ASAP7_75t_R 3 high
    nor2  NOR2x1_ASAP7_75t_R  2 low
    inv   INVx1_ASAP7_75t_R   2 low
    aoi22 AOI22x1_ASAP7_75t_R 1 high
    oai22 OAI22x1_ASAP7_75t_R 1 low
    xor2  XOR2x2_ASAP7_75t_R  1 low
    xnor2 XNOR2x2_ASAP7_75t_R 1 low
    buf2  BUFx2_ASAP7_75t_R   1 low
    buf4  BUFx4_ASAP7_75t_R   1 low
}
set ties {
    tielo_flops TIELOx1_ASAP7_75t_R flops
    tielo       TIELOx1_ASAP7_75t_R low
    tiehi       TIEHIx1_ASAP7_75t_R high
}

# Every cell must lie within 30 um of a group. A cell lies up to 4.2 um from the centre of its
# 6 um bin, so bins are covered to 26 um.
set reach 26.0

proc location_um {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match TAPCELL* [$master getName]]}
}

# Macro boxes in um
# Groups stay clear of the SRAM pin columns, whose channels the router needs for the pins.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set clearance 2.0

proc near_macro {x y} {
    global macro_boxes clearance
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
            return 1
        }
    }
    return 0
}

# The cell nearest the mean place of a set, so that a group starts on a row of the region
proc centre_of {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [location_um $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $insts]}]
    set mean_y [expr {$sum_y / [llength $insts]}]
    set best ""
    set best_distance 1e18
    foreach inst $insts {
        lassign [location_um $inst] x y
        set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
        if {$distance < $best_distance && ![near_macro $x $y]} {
            set best [list $x $y]
            set best_distance $distance
        }
    }
    return $best
}

proc prefix_cells {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [is_logic $inst]} {
            lappend found $inst
        }
    }
    return $found
}

set groups {}
proc add_group {reason clock centre} {
    global groups
    lappend groups [dict create reason $reason clock $clock centre $centre]
}

# Greedy cover
# Places are binned at 6 um with a weight each. While some weight lies beyond the reach of
# every group, a group goes to the bin whose reach takes the most of it, until that is less
# than the minimum.
proc cover {places minimum reason} {
    global groups reach
    set bin 6.0
    set weights {}
    foreach place $places {
        lassign $place x y
        dict incr weights [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    }
    set bins {}
    set weight {}
    dict for {key count} $weights {
        lappend bins [list [expr {([lindex $key 0] + 0.5) * $bin}] [expr {([lindex $key 1] + 0.5) * $bin}]]
        lappend weight $count
    }
    set count [llength $bins]
    set uncovered {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $bins $index] x y
        dict set uncovered $index 1
        foreach group $groups {
            lassign [dict get $group centre] group_x group_y
            if {hypot($x - $group_x, $y - $group_y) <= $reach} {
                dict unset uncovered $index
                break
            }
        }
    }
    set neighbours {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $bins $index] x y
        set near {}
        for {set other 0} {$other < $count} {incr other} {
            lassign [lindex $bins $other] other_x other_y
            if {hypot($x - $other_x, $y - $other_y) <= $reach} {
                lappend near $other
            }
        }
        lappend neighbours $near
    }
    while {[dict size $uncovered]} {
        set best -1
        set best_gain 0
        for {set index 0} {$index < $count} {incr index} {
            if {[near_macro {*}[lindex $bins $index]]} {
                continue
            }
            set gain 0
            foreach other [lindex $neighbours $index] {
                if {[dict exists $uncovered $other]} {
                    incr gain [lindex $weight $other]
                }
            }
            if {$gain > $best_gain} {
                set best $index
                set best_gain $gain
            }
        }
        if {$best_gain < $minimum} {
            break
        }
        add_group $reason clk_core [lindex $bins $best]
        foreach other [lindex $neighbours $best] {
            dict unset uncovered $other
        }
    }
}

# Units
for {set lane 0} {$lane < 6} {incr lane} {
    set pattern [string map [list LANE $lane] {g_lane\\\[LANE\\\].*}]
    add_group "lane $lane" clk_core [centre_of [prefix_cells $pattern]]
}
add_group egress clk_core [centre_of [prefix_cells u_egress.*]]
add_group "register port" clk_cfg [centre_of [prefix_cells u_cfg_port.*]]
add_group "sensor controller" clk_ts [centre_of [prefix_cells u_ts_ctrl.*]]

# Port registers
# The registers that take or drive a port group through logic alone, found by walking the
# netlist from the ports to the first flop each way. Each place where 24 of them lie beyond the
# reach of every group takes a group.
proc port_registers {pattern} {
    global block
    set registers {}
    set pending {}
    set seen {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend pending [list [$bterm getNet] [$bterm getIoType]]
        }
    }
    while {[llength $pending]} {
        lassign [lindex $pending 0] net way
        set pending [lrange $pending 1 end]
        if {[dict exists $seen "$way [$net getName]"]} {
            continue
        }
        dict set seen "$way [$net getName]" 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {$way eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            if {[$master isSequential]} {
                dict set registers $inst 1
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next isSpecial]} {
                    continue
                }
                if {$way eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend pending [list $next $way]
                }
            }
        }
    }
    return [dict keys $registers]
}

foreach {port_group pattern} {fabric fab_* memory mem_*} {
    set registers [port_registers $pattern]
    puts "$port_group port registers: [llength $registers]"
    cover [lmap inst $registers {location_um $inst}] 24 "$port_group port registers"
}

# Coverage of all logic
set places {}
foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
        lappend places [location_um $inst]
    }
}
cover $places 1 coverage

# Cells
# Spare cells and their tie nets carry the prefix spare_. Gates and tie cells are marked do
# not touch so no later stage resizes, buffers or removes them. Flops stay free of that mark,
# since the tree builder stops at a do-not-touch sink, and have no data path to repair.
# A tie net cannot take its cell's name, since the netlist would then hold a wire and an
# instance of one name, which a netlist reader refuses.
set tie_net_names {flops low_flops low low high high}
set spares {}
set index 0
foreach group $groups {
    set name [format spare_g%02d $index]
    lassign [dict get $group centre] x y
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set tie_nets {}
    foreach {kind master_name role} $ties {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
        set net [odb::dbNet_create $block ${name}_[dict get $tie_net_names $role]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                $iterm connect $net
            }
        }
        $inst setLocation $x_dbu $y_dbu
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        dict set tie_nets $role $net
        lappend spares $inst
    }
    foreach {kind master_name number role} $mix {
        for {set copy 0} {$copy < $number} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect [[$block findBTerm [dict get $group clock]] getNet]
                } else {
                    $iterm connect [dict get $tie_nets $role]
                }
            }
            $inst setLocation $x_dbu $y_dbu
            $inst setPlacementStatus PLACED
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend spares $inst
        }
    }
    foreach net [dict values $tie_nets] {
        $net setDoNotTouch 1
    }
    dict set group name $name
    lset groups $index $group
    incr index
}
global_connect

# Legalisation
# Every other cell is locked, so the groups take free sites around their centres and the
# placement of the logic stays as placed. Blockages 1.5 um round the macros, for this step alone,
# keep spare cells out of the SRAM pin channels. The spare cells are then fixed for the later
# stages.
set halo 1.5
set blockages {}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block [expr {round(($x0 - $halo) * $dbu)}] \
        [expr {round(($y0 - $halo) * $dbu)}] [expr {round(($x1 + $halo) * $dbu)}] [expr {round(($y1 + $halo) * $dbu)}]]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

# Report
# One line a group: name, reason, clock, centre, cells, and the farthest cell from the centre.
set table [open $reports/spare_groups.tsv w]
puts $table "group\treason\tclock\tx_um\ty_um\tcells\tspread_um"
set total 0
foreach group $groups {
    set name [dict get $group name]
    lassign [dict get $group centre] x y
    set cells 0
    set spread 0.0
    foreach inst $spares {
        if {[string match ${name}_* [$inst getName]]} {
            incr cells
            lassign [location_um $inst] cell_x cell_y
            set spread [expr {max($spread, hypot($cell_x - $x, $cell_y - $y))}]
        }
    }
    incr total $cells
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%d\t%.1f" $name [dict get $group reason] [dict get $group clock] \
        $x $y $cells $spread]
}
close $table
set logic 0
foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
        incr logic
    }
}
set summary [open $reports/spares_summary.txt w]
puts $summary [format "spare groups %d, spare cells %d of %d cells (%.2f%%)" [llength $groups] $total $logic \
    [expr {100.0 * $total / $logic}]]
close $summary
puts [read [open $reports/spares_summary.txt]]

# Database
write_db $::env(PNR_DIR)/4_spares.odb
write_def $::env(PNR_DIR)/4_spares.def
