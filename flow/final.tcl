# Fill and final database of Greenshank-PAU

set design_input $::env(PNR_DIR)/$::env(FINAL_FROM).odb
source flow/setup.tcl
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports

# Supply mends
# Two kinds of shape that the grid stage draws break the kit's rules. They are trimmed here on the
# routed database, because the same trim in the grid stage moved every cell through placement.
set tech [ord::get_db_tech]

# The VDDA_TS landings stand 0.920 um tall across M6, where the vertical width of M6 may be
# 0.640 um at most. Each keeps its lower 0.544 um (an odd number of 0.032 um widths) with the two
# cuts from M5 inside it, and the M7 landing above carries the stack on to M8 as before.
set landing_height 544
set supply_wire [lindex [[$block findNet VDDA_TS] getSWires] 0]
set landings {}
foreach box [$supply_wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend landings $box
    }
}
set cut_boxes {}
foreach box [$supply_wire getWires] {
    if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] in {VIA56 VIA67}} {
        lappend cut_boxes $box
    }
}
foreach box $cut_boxes {
    lassign [$box getViaXY] x y
    foreach landing $landings {
        if {$x > [$landing xMin] && $x < [$landing xMax] && $y > [$landing yMin] && $y < [$landing yMax]
                && [$box yMax] > [$landing yMin] + $landing_height} {
            odb::dbSBox_destroy $box
            break
        }
    }
}
foreach landing $landings {
    lassign [list [$landing xMin] [$landing yMin] [$landing xMax] [$landing yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $landing
    odb::dbSBox_create $supply_wire [$tech findLayer M6] $x0 $y0 $x1 [expr {$y0 + $landing_height}] STRIPE
}
puts "VDDA_TS M6 landings trimmed: [llength $landings]"

# On one core M5 strap in three, the M3 landing of the six-cut stacks from the M2 rails ends
# 23 nm from the side of a wire on the next M3 track, where a short edge needs 25 nm (rule
# M3.S.2). There the landing and its fill end with the M3 landing of the stack's next via
# instead, 7 nm further in, and the stack keeps five cuts from M2.
set short_edge_space 25
set stack_via [$block findVia VIA23_1_6_36_36]
set upper_via [$block findVia VIA34_1_4_58_52]
if {$stack_via eq "NULL" || $upper_via eq "NULL"} {
    error "the grid's M2 to M4 stacks are not VIA23_1_6_36_36 and VIA34_1_4_58_52"
}
set m3 [$tech findLayer M3]
lassign [[$block findTrackGrid $m3] getGridPatternX 0] track_origin track_count track_pitch
set wire_half [expr {[$m3 getWidth] / 2}]
set router_space [$m3 getSpacing]
foreach box [$upper_via getBoxes] {
    if {[$box getTechLayer] eq $m3} {
        set upper_end [$box xMax]
    }
}
foreach box [$stack_via getBoxes] {
    if {[$box getTechLayer] eq $m3} {
        set stack_ends [list [$box xMin] [$box xMax]]
    }
}

proc trimmed_via {name side} {
    global block stack_via m3 upper_end
    set via [odb::dbVia_create $block $name]
    foreach box [$stack_via getBoxes] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set layer [$box getTechLayer]
        if {$layer eq $m3} {
            if {$side eq "west"} { set x0 [expr {-$upper_end}] } else { set x1 $upper_end }
        } elseif {[$layer getType] eq "CUT" && ($side eq "west" ? $x0 < -$upper_end : $x1 > $upper_end)} {
            continue
        }
        odb::dbBox_create $via $layer $x0 $y0 $x1 $y1
    }
    return $via
}

# Space from a landing's end to the side of the nearest wire that the router could lay beyond it
proc end_space {end side} {
    global track_origin track_pitch wire_half router_space
    if {$side eq "west"} {
        set reach [expr {$end - $router_space - $wire_half - $track_origin}]
        set track [expr {$track_origin + int(floor(double($reach) / $track_pitch)) * $track_pitch}]
        return [expr {$end - $track - $wire_half}]
    }
    set reach [expr {$end + $router_space + $wire_half - $track_origin}]
    set track [expr {$track_origin + int(ceil(double($reach) / $track_pitch)) * $track_pitch}]
    return [expr {$track - $wire_half - $end}]
}

set trimmed [dict create west 0 east 0]
set vias [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set stacks {}
        set fills {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getBlockVia] eq $stack_via} {
                    lappend stacks $box
                }
            } elseif {[$box getTechLayer] eq $m3 && [$box getWireShapeType] eq "DRCFILL"} {
                dict set fills [$box xCenter],[$box yCenter] $box
            }
        }
        foreach box $stacks {
            lassign [$box getViaXY] x y
            set side ""
            if {[end_space [expr {$x + [lindex $stack_ends 0]}] west] < $short_edge_space} {
                set side west
            } elseif {[end_space [expr {$x + [lindex $stack_ends 1]}] east] < $short_edge_space} {
                set side east
            }
            if {$side eq ""} {
                continue
            }
            if {![dict exists $vias $side]} {
                dict set vias $side [trimmed_via VIA23_1_5_36_36_$side $side]
            }
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire [dict get $vias $side] $x $y $shape
            if {[dict exists $fills $x,$y]} {
                set fill [dict get $fills $x,$y]
                lassign [list [$fill xMin] [$fill yMin] [$fill xMax] [$fill yMax]] x0 y0 x1 y1
                if {$side eq "west"} { set x0 [expr {$x - $upper_end}] } else { set x1 [expr {$x + $upper_end}] }
                odb::dbSBox_destroy $fill
                odb::dbSBox_create $swire $m3 $x0 $y0 $x1 $y1 DRCFILL
            }
            set new_end [expr {$side eq "west" ? $x - $upper_end : $x + $upper_end}]
            if {[end_space $new_end $side] < $short_edge_space} {
                error "the trimmed M3 landing at $x $y still ends within $short_edge_space of a track"
            }
            dict incr trimmed $side
        }
    }
}
puts "M2 to M4 stacks trimmed: [dict get $trimmed west] at the west end, [dict get $trimmed east] at the east end"

# Fill
# Plain fillers only, in every threshold voltage so that each gap takes its neighbours' implant.
# Decap cells laid after routing can break spacing to the wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Database
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/final.v
