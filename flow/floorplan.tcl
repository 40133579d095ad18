# Outline, rows, tracks, macros, sensor and pins of Greenshank-PAU

set design_input $::env(PNR_NETLIST)
source flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The width comes from the area budget; the height is 1.3 times it, in whole rows.
set site_width 0.054
set row_height 0.27
set die_width [expr {round($::env(DIE_WIDTH) / $site_width) * $site_width}]
set die_height [expr {round(1.3 * $die_width / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

# Tracks
# Every third M7 track is left out, so the block never routes on the tracks that the chip's
# routes take across it.
source $platform/openRoad/make_tracks.tcl
set m7 [$tech findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_grid [odb::dbTrackGrid_create $block $m7]
set m7_pitch [expr {round(0.064 * $dbu)}]
set m7_count [expr {int(($die_width * $dbu - 16) / (3 * $m7_pitch)) + 1}]
foreach offset {16 80} {
    $m7_grid addGridPatternX $offset $m7_count [expr {3 * $m7_pitch}]
}
$m7_grid addGridPatternY 16 [expr {int(($die_height * $dbu - 16) / $m7_pitch) + 1}] $m7_pitch

# Helpers
# Macros are found by master and by a pattern on their hierarchical name, in name order.
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Sensor
# Its centre is fixed at 60% of the width and 35% of the height. Its pins face south to the
# sensor controller and sit on M5 tracks.
set sensor [lindex [macros_of thermal_sensor .] 0]
set sensor_w [expr {[[$sensor getMaster] getWidth] / double($dbu)}]
set sensor_h [expr {[[$sensor getMaster] getHeight] / double($dbu)}]
set sensor_x [expr {round((0.60 * $die_width - $sensor_w / 2) / 0.048) * 0.048 + 0.012}]
set sensor_y [expr {round((0.35 * $die_height - $sensor_h / 2) / 0.048) * 0.048}]
place_at $sensor $sensor_x $sensor_y R0
set sensor_x1 [expr {$sensor_x + $sensor_w}]
set sensor_y1 [expr {$sensor_y + $sensor_h}]

# Sensor keep-out
set keepout 6.0
odb::dbBlockage_create $block \
    [to_dbu [expr {$sensor_x - $keepout}]] [to_dbu [expr {$sensor_y - $keepout}]] \
    [to_dbu [expr {$sensor_x1 + $keepout}]] [to_dbu [expr {$sensor_y1 + $keepout}]]

# The LEF already obstructs M1 to M5; these blockages make the rule part of the block itself.
# M5 starts above the signal pins on the south edge, and supply wires may still land on the
# sensor's own straps.
foreach layer {M1 M2 M3 M4 M5} {
    set bottom [expr {$layer eq "M5" ? $sensor_y + 0.216 : $sensor_y}]
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [to_dbu $sensor_x] [to_dbu $bottom] [to_dbu $sensor_x1] [to_dbu $sensor_y1]]
    $obstruction setExceptPGNetsObstruction
}

# Lane channels
# Each lane's tables line both sides of its own channel with their pins facing in. The
# sensor's keep-out is the channel of one lane, and the others step out from it by two
# stacks back to back and a channel.
set stack_width 8.93
set lane_channel $::env(LANE_CHANNEL)
set lanes [llength [lsort -unique [lmap inst [macros_of fakeram_256x64 lane] {
    regexp {lane\D{0,3}(\d+)} [$inst getName] -> lane
    set lane
}]]]
set sensor_lane [expr {$lanes / 2}]
dict set channel $sensor_lane [list [expr {$sensor_x - $keepout}] [expr {$sensor_x1 + $keepout}]]
for {set lane [expr {$sensor_lane - 1}]} {$lane >= 0} {incr lane -1} {
    set east [expr {[lindex [dict get $channel [expr {$lane + 1}]] 0] - 2 * $stack_width}]
    dict set channel $lane [list [expr {$east - $lane_channel}] $east]
}
for {set lane [expr {$sensor_lane + 1}]} {$lane < $lanes} {incr lane} {
    set west [expr {[lindex [dict get $channel [expr {$lane - 1}]] 1] + 2 * $stack_width}]
    dict set channel $lane [list $west [expr {$west + $lane_channel}]]
}
set west_column [expr {[lindex [dict get $channel 0] 0] - $stack_width}]
set east_column [expr {$die_width - [lindex [dict get $channel [expr {$lanes - 1}]] 1] - $stack_width}]
puts [format "port columns %.2f um west, %.2f um east" $west_column $east_column]
if {$west_column < 10 || $east_column < 10} {
    error "lane channels of $lane_channel um leave no room for the port columns"
}

# Stack rows
# Stacks hang from the north edge: staging, order state, tag table, decoder, two permission
# slices. Every macro sits on the M4 track grid, so its pins line up with the tracks. Two macros
# of a stack stand at least two M4 tracks apart: abutting, the wire into the lowest pin of the
# upper one broke the spacing to the lower one, and one track apart their M4 obstructions broke
# the 72 nm that wide M4 needs.
set row_top {}
set top $die_height
set gap 0.0
foreach {row height} {staging 33.6 order 28.0 tag 33.6 decoder 42.0 upper 42.0 lower 42.0} {
    set top [snap_down [expr {$top - $height - $gap}] 0.048]
    dict set row_top $row $top
    set gap 0.096
}
puts [format "stacks reach down to y = %.2f um" $top]

# Lane tables
# The west flank of a channel is mirrored (pins east), the east flank is not (pins west).
# A decoder is twice a stack wide, so it hangs over the next stack behind its flank, whose
# slot at that height stays empty: lanes west of the sensor take it on the west flank,
# the others on the east flank, and the outermost ones hang over the port columns.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pattern "lane\\D{0,3}$lane\\D"
    lassign [dict get $channel $lane] west east
    set permission [macros_of fakeram7_256x34 $pattern]
    set tag [macros_of fakeregfile_128x64 $pattern]
    set order [macros_of fakeregfile_64x64 $pattern]
    set decoder [macros_of fakeram_256x64 $pattern]
    foreach flank {0 1} {
        if {$flank == 0} {
            set orient MY
            set edge $west
        } else {
            set orient R0
            set edge $east
        }
        set rows [list lower [lindex $permission [expr {2 * $flank}]] \
            upper [lindex $permission [expr {2 * $flank + 1}]] \
            tag [lindex $tag $flank] order [lindex $order $flank]]
        if {($lane < $sensor_lane) == ($flank == 0)} {
            lappend rows decoder [lindex $decoder 0]
        }
        foreach {row inst} $rows {
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            set x [expr {$orient eq "MY" ? $edge - $width : $edge}]
            place_at $inst $x [dict get $row_top $row] $orient
        }
    }
}

# Staging
# One staging slice tops each stack, flush with the north edge, pins into the same channel.
set staging [macros_of fakeregfile_128x64 staging]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [dict get $channel $lane] west east
    set width [expr {[[[lindex $staging 0] getMaster] getWidth] / double($dbu)}]
    place_at [lindex $staging [expr {2 * $lane}]] [expr {$west - $width}] [dict get $row_top staging] MY
    place_at [lindex $staging [expr {2 * $lane + 1}]] $east [dict get $row_top staging] R0
}

# Rows and taps
# Rows stay 1 um clear of the macros and 6 um clear of the sensor. Every row piece ends in
# taps, so the short pieces in the channels are covered too.
odb::dbBox_create $sensor [to_dbu $keepout] [to_dbu $keepout] [to_dbu $keepout] [to_dbu $keepout]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1 -halo_width_y 1

# Pins
# Data buses alternate M4 and M6 in bit order, so each layer carries every other bit.
proc place_edge {ports edge start step} {
    set x [expr {$edge eq "west" ? 0 : $::die_width}]
    set index 0
    foreach port $ports {
        set layer [lindex {M4 M6} [expr {$index % 2}]]
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$start + $index * $step}]] \
            -force_to_die_boundary
        incr index
    }
}

proc ports_of {args} {
    set ports {}
    foreach pattern $args {
        lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $ports
}

# The write data enters at the north end of both edges and the read data at the south end,
# bit for bit at the same height, so each bit crosses the block on one track.
set pin_step 0.096
set north [expr {$die_height - 1.0}]
set south 1.0
place_edge [ports_of fab_req_data*] west $north -$pin_step
place_edge [ports_of mem_req_data*] east $north -$pin_step
place_edge [ports_of fab_cpl_data*] west $south $pin_step
place_edge [ports_of mem_rsp_data*] east $south $pin_step

# Headers and handshakes sit next to their data fields.
set header_north [expr {$north - 512 * $pin_step - 1.0}]
set header_south [expr {$south + 512 * $pin_step + 1.0}]
place_edge [ports_of fab_req_valid fab_req_ready fab_req_write fab_req_last fab_req_src* \
    fab_req_addr* fab_req_len* fab_req_tag*] west $header_north -$pin_step
place_edge [ports_of fab_cpl_valid fab_cpl_ready fab_cpl_write fab_cpl_status* fab_cpl_src* \
    fab_cpl_tag* fab_cpl_line*] west $header_south $pin_step
place_edge [ports_of mem_req_valid mem_req_ready mem_req_write mem_req_addr* mem_req_id* \
    mem_req_src* mem_req_seq*] east $header_north -$pin_step
place_edge [ports_of mem_rsp_valid mem_rsp_ready mem_rsp_id* mem_rsp_error] east $header_south $pin_step

# South edge
# The core clock enters at the centre. The register port sits under the west lanes, where
# the register unit is placed, and the sensor's clock, reset and alarm under the sensor.
# Core scan chains each serve one fourteenth of the width, so their ends spread along the
# edge; the other two chains start and end beside their own domains. Groups that meet are
# pushed apart to one pin every three M5 tracks.
set south_step 0.144
set wanted {}
foreach {ports x} [list \
    [ports_of clk_core rst_core_n scan_en] [expr {$die_width / 2}] \
    [ports_of clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* \
        {scan_in[14]} {scan_out[14]}] [expr {0.22 * $die_width}] \
    [ports_of clk_ts rst_ts_n ts_alarm {scan_in[15]} {scan_out[15]}] [expr {$sensor_x + $sensor_w / 2}]] {
    foreach port $ports {
        lappend wanted [list $port $x]
        set x [expr {$x + $south_step}]
    }
}
set core_chains 14
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set x [expr {($chain + 0.5) * $die_width / $core_chains}]
    lappend wanted [list "scan_in\[$chain\]" $x] [list "scan_out\[$chain\]" [expr {$x + $south_step}]]
}
set last -1.0
foreach pin [lsort -real -index 1 $wanted] {
    set x [expr {max([lindex $pin 1], $last + $south_step)}]
    place_pin -pin_name [lindex $pin 0] -layer M5 -location [list $x 0] -force_to_die_boundary
    set last $x
}

# Database
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
