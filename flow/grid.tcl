# Power grid of Greenshank-PAU and the sensor's own supply

set design_input $::env(PNR_DIR)/1_floorplan.odb
source flow/setup.tcl
set block [ord::get_db_block]

# Supply nets
# VDDA_TS feeds only the sensor's VDDA pin.
set sensor_supply [odb::dbNet_create $block VDDA_TS]
$sensor_supply setSpecial
$sensor_supply setSigType POWER
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA_TS -inst_pattern {u_sensor} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 straps are wide and close because most of the drop in the crowded lane channels
# arises on M5 between the rails and M6. M8 straps lie centred over M6 straps of the same
# net, and M7 holds only the landings of the stacks between them, laid after the grid.
# M9 carries no signal, so VDD and VSS straps alternate there, each at the rules' largest
# width of 2.0 um and 1.0 um apart. The bumps feed only M9.
set pair_offset 2.000
set pair_pitch 7.296
set pair_step 2.600
set m6_width 0.544
set m8_width 1.600
set top_pitch 6.000
set top_width 1.960
set top_spacing [expr {$top_pitch / 2 - $top_width}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.168 -pitch 2.688 -offset 0.980
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$pair_step - $m6_width}] -pitch $pair_pitch \
    -offset $pair_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$pair_step - $m8_width}] -pitch $pair_pitch \
    -offset $pair_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset $pair_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 stripes across the whole macro. Each draws 7 to 11 mW through
# them, so closer and wider M5 straps cover the macros in place of the core's.
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.360 -pitch 1.344 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Sensor ground
# The core's M6 straps run over the sensor and join its M5 VSS straps. The grid's margin is
# set here, since the sensor's own 6 um halo would keep the core's M5 straps off the rails
# at the edge of the keep-out.
define_pdn_grid -name sensor -macro -instances {u_sensor} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sensor -layers {M5 M6}

# Sensor supply slot
# VDDA_TS takes the place of the core M9 strap nearest the middle of the sensor's VDDA pins.
# A blockage keeps the grid builder off that slot over the pins, and goes again once the
# grid is built.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set sensor [$block findInst u_sensor]
lassign [$sensor getOrigin] sensor_x sensor_y
set pin_boxes {}
foreach mpin [[[$sensor getMaster] findMTerm VDDA] getMPins] {
    foreach box [$mpin getGeometry] {
        lappend pin_boxes [list [expr {$sensor_x + [$box xMin]}] [expr {$sensor_y + [$box yMin]}] \
            [expr {$sensor_x + [$box xMax]}] [expr {$sensor_y + [$box yMax]}]]
    }
}
set pins_x0 [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
set pins_x1 [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
set pins_y0 [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 1}]]
set pins_y1 [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 3}]]

set core_x0 [[$block getCoreArea] xMin]
set half_pitch9 [expr {round($top_pitch / 2 * $dbu)}]
set first9 [expr {$core_x0 + round($pair_offset * $dbu)}]
set slot [expr {$first9 + round(double(($pins_x0 + $pins_x1) / 2 - $first9) / $half_pitch9) * $half_pitch9}]
set slot_half [expr {round(($top_width / 2 - 0.5) * $dbu)}]
set slot_blockage [odb::dbObstruction_create $block [$tech findLayer M9] [expr {$slot - $slot_half}] \
    [expr {$pins_y0 - $dbu}] [expr {$slot + $slot_half}] [expr {$pins_y1 + $dbu}]]

pdngen

odb::dbObstruction_destroy $slot_blockage

# M6 to M8 stacks
# Where two parallel straps overlap the grid builder makes a single via, so the stacks between
# the M6 straps and the M8 straps over them are laid here. A column of cuts 0.078 um apart
# lands on the kept M7 track at 0.080 um in each 0.192 um, and its landing is no wider than
# that track. Stacks stand every 2.688 um, and every 1.344 um over the SRAMs, whose current
# otherwise loaded a stack with 2 mA. Coordinates are in database units.
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set stack_step 2688
set sram_stack_step 1344
set track_step 192
set kept_track 80
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc over_sram {x y} {
    foreach box $::sram_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m6 {}
    set m8 {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M6" || $layer eq "M8"} {
                lappend [string tolower $layer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach strap $m8 {
        set centre [expr {[lindex $strap 1] + [lindex $strap 3]}]
        foreach lower $m6 {
            lassign $lower x0 y0 x1 y1
            if {$y0 + $y1 != $centre} {
                continue
            }
            set start [expr {(($x0 + $dbu - $kept_track) / $track_step + 1) * $track_step + $kept_track}]
            for {set x $start} {$x < $x1 - $dbu} \
                    {incr x [expr {[over_sram $x $y0] ? $sram_stack_step : $stack_step}]} {
                odb::dbSBox_create $wire [$tech findLayer M7] [expr {$x - 16}] [expr {$y0 + 11}] \
                    [expr {$x + 16}] [expr {$y1 - 11}] STRIPE
                for {set y [expr {$y0 + 43}]} {$y <= $y1 - 43} {incr y 78} {
                    odb::dbSBox_create $wire $via67 $x $y STRIPE
                    odb::dbSBox_create $wire $via78 $x $y STRIPE
                }
                incr stacks
            }
        }
    }
}
puts "M6 to M8 stacks: $stacks"

# Sensor supply
# VDDA climbs from the sensor's M5 straps in single-column stacks to M8 straps laid in the
# gaps between core M6 and M8 pairs, and on to a 2.0 um M9 strap in the slot kept for it,
# which carries its own bump.
set supply_wire [odb::dbSWire_create $sensor_supply ROUTED]
proc supply_box {layer x0 y0 x1 y1} {
    odb::dbSBox_create $::supply_wire [$::tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}
proc supply_via {name x y} {
    odb::dbSBox_create $::supply_wire [$::tech findVia $name] $x $y STRIPE
}

set pitch [expr {round($pair_pitch * $dbu)}]
set gap_start [expr {round(($pair_offset + $pair_step + $m8_width / 2) * $dbu)}]
set gap [expr {$pitch - round(($pair_step + $m8_width) * $dbu)}]
set supply_width 1000
set m8_straps {}
for {set start [expr {$gap_start + ($pins_y0 - $gap_start) / $pitch * $pitch}]} {$start < $pins_y1} {incr start $pitch} {
    set centre [expr {$start + $gap / 2}]
    set y0 [expr {$centre - $supply_width / 2}]
    set y1 [expr {$centre + $supply_width / 2}]
    if {$y0 < $pins_y0 || $y1 > $pins_y1} {
        continue
    }
    lappend m8_straps [list $y0 $y1]
    supply_box M8 [expr {$pins_x0 - 200}] $y0 [expr {$pins_x1 + 200}] $y1
    foreach box $pin_boxes {
        set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        set x [expr {($centre_x / $track_step) * $track_step + $kept_track}]
        supply_box M6 [expr {$x - 27}] [expr {$y0 + 40}] [expr {$x + 27}] [expr {$y1 - 40}]
        supply_box M7 [expr {$x - 16}] [expr {$y0 + 40}] [expr {$x + 16}] [expr {$y1 - 40}]
        for {set y [expr {$y0 + 100}]} {$y <= $y1 - 100} {incr y 320} {
            foreach via {VIA56 VIA67 VIA78} {
                supply_via $via $x $y
            }
        }
    }
}
if {[llength $m8_straps] == 0} {
    error "no core grid gap over the sensor's VDDA pins"
}

set m9_x0 [expr {$slot - $supply_width}]
set m9_x1 [expr {$slot + $supply_width}]
set m9_y0 [lindex $m8_straps 0 0]
set m9_y1 [lindex $m8_straps end 1]
supply_box M9 $m9_x0 $m9_y0 $m9_x1 $m9_y1
foreach strap $m8_straps {
    lassign $strap y0 y1
    for {set x [expr {$m9_x0 + 60}]} {$x <= $m9_x1 - 60} {incr x 120} {
        for {set y [expr {$y0 + 60}]} {$y <= $y1 - 60} {incr y 120} {
            supply_via VIA89 $x $y
        }
    }
}

set supply_port [odb::dbBTerm_create $sensor_supply VDDA_TS]
$supply_port setIoType INOUT
$supply_port setSigType POWER
set supply_pin [odb::dbBPin_create $supply_port]
odb::dbBox_create $supply_pin [$tech findLayer M9] $m9_x0 $m9_y0 $m9_x1 $m9_y1
$supply_pin setPlacementStatus FIRM
puts [format "VDDA_TS M9 strap %.3f %.3f %.3f %.3f" [expr {$m9_x0 / double($dbu)}] \
    [expr {$m9_y0 / double($dbu)}] [expr {$m9_x1 / double($dbu)}] [expr {$m9_y1 / double($dbu)}]]

# Bumps
# VDD and VSS bumps alternate on a square grid over the block, and VDDA_TS has one bump of
# its own over the sensor, where the grid leaves out the bumps within a pad of it. A bump
# feeds its net's M9 straps at four points under its 16 um pad. A strap cut in two by the
# sensor's own strap counts once, so no point is listed twice. The points go to the sign-off
# configuration as power sources, and to the flow's own drop estimate.
set bump_pitch $::env(BUMP_PITCH)
set pad 16.0
set vdda_x [expr {($m9_x0 + $m9_x1) / 2.0 / $dbu}]
set vdda_y [expr {($m9_y0 + $m9_y1) / 2.0 / $dbu}]
set m9_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend m9_straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
}
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set margin_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set margin_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources [dict create VDD {} VSS {} VDDA_TS [list [list $vdda_x $vdda_y]]]
set bumps 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$margin_x + $column * $bump_pitch}]
        set y [expr {$margin_y + $row * $bump_pitch}]
        if {abs($x - $vdda_x) < $pad && abs($y - $vdda_y) < $pad} {
            continue
        }
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set points {}
        foreach strap [lsort -real -unique [dict get $m9_straps $net_name]] {
            if {abs($strap - $x) <= $pad / 2} {
                foreach dy {-6 -2 2 6} {
                    lappend points [list $strap [expr {$y + $dy}]]
                }
            }
        }
        dict lappend sources $net_name {*}$points
        incr bumps
    }
}
puts "bumps: $bumps at a $bump_pitch um pitch, and one for VDDA_TS at [format {%.2f %.2f} $vdda_x $vdda_y]"

set fragment [open $pnr_dir/power_sources.toml w]
puts $fragment "\[power\]"
foreach net_name {VDD VSS VDDA_TS} {
    set entries [lmap point [dict get $sources $net_name] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $fragment "sources.$net_name = \[[join $entries {, }]\]"
    set points [open $pnr_dir/sources_$net_name.txt w]
    foreach point [dict get $sources $net_name] {
        puts $points [format "%.3f %.3f" {*}$point]
    }
    close $points
}
close $fragment

write_db $pnr_dir/2_grid.odb
write_def $pnr_dir/2_grid.def
