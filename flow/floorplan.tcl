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

# Columns
# From the west: the fabric port column, three lane channels with a stack on each side, the
# sensor's column, one more lane channel and the memory port column. Stacks of neighbouring
# channels stand back to back at their pinless edges. The three west channels share what the
# port column and six stacks leave west of the keep-out.
set stack_width [expr {[[[lindex [macros_of fakeram7_256x34 .] 0] getMaster] getWidth] / double($dbu)}]
set west_column $::env(WEST_COLUMN)
set keepout_west [expr {$sensor_x - $keepout}]
set keepout_east [expr {$sensor_x1 + $keepout}]
set channel_width [expr {($keepout_west - $west_column - 6 * $stack_width) / 3}]
if {$channel_width < 10} {
    error [format "west lane channels of %.2f um are under 10 um" $channel_width]
}

# Pin edge of each stack: MY stacks face east, R0 stacks face west.
set edge {}
for {set channel 0} {$channel < 3} {incr channel} {
    set west [expr {$west_column + $stack_width + $channel * ($channel_width + 2 * $stack_width)}]
    dict set edge S[expr {2 * $channel + 1}] $west
    dict set edge S[expr {2 * $channel + 2}] [expr {$west + $channel_width}]
}
set staging_width [expr {[[[lindex [macros_of fakeregfile_128x64 staging] 0] getMaster] getWidth] / double($dbu)}]
dict set edge Sa [expr {$keepout_west + $staging_width}]
dict set edge Sb [expr {$keepout_east - $staging_width}]
dict set edge S7 [expr {$keepout_east + $stack_width}]
dict set edge S8 [expr {[dict get $edge S7] + $::env(EAST_CHANNEL)}]
set east_column [expr {$die_width - [dict get $edge S8] - $stack_width}]
puts [format "lane channels %.2f um west and %.2f um east; port columns %.2f um west, %.2f um east" \
    $channel_width $::env(EAST_CHANNEL) $west_column $east_column]
if {$east_column < 10} {
    error [format "the memory port column of %.2f um is under 10 um" $east_column]
}

# Stacks
# Each stack hangs from the north edge, top first. Entries are {lane kind number}: T tag way,
# O order state, P permission slice, G staging. A lane's two tag ways face each other across
# one channel at about the same height, because the tag cycle compares both. Lanes 1 and 4
# spread over two channels: tag ways and order state in one, permission and decoder in the next.
set stacks {
    S1 MY {{0 T 0} {0 O 0} {0 P 0} {1 T 0} {0 P 1} {0 P 2} {1 P 2}}
    S2 R0 {{0 T 1} {0 O 1} {1 O 0} {1 T 1} {1 O 1}}
    S3 MY {{2 T 0} {2 O 0} {1 P 0} {1 P 1}}
    S4 R0 {{2 T 1} {2 O 1} {2 P 0} {2 P 1} {2 P 2}}
    S5 MY {{3 T 0} {3 O 0} {3 P 0} {3 P 1} {4 T 0}}
    S6 R0 {{3 T 1} {3 O 1} {3 P 2} {4 T 1} {4 O 0} {4 O 1}}
    Sa MY {{- G 0} {- G 1} {- G 2} {- G 3}}
    Sb R0 {{- G 4} {- G 5} {- G 6} {- G 7}}
    S7 MY {{5 T 0} {5 O 0} {4 P 0} {4 P 1} {4 P 2}}
    S8 R0 {{5 T 1} {5 O 1} {5 P 0} {5 P 1} {5 P 2}}
}

proc table_macro {lane kind number} {
    set lane_pattern "lane\\D{0,3}$lane\\D"
    switch $kind {
        T { set found [macros_of fakeregfile_128x64 "$lane_pattern.*way"] }
        O { set found [macros_of fakeregfile_64x64 $lane_pattern] }
        P { set found [macros_of fakeram7_256x34 $lane_pattern] }
        D { set found [macros_of fakeram_256x64 $lane_pattern] }
        G { set found [macros_of fakeregfile_128x64 staging] }
    }
    set inst [lindex $found $number]
    if {$inst eq ""} {
        error "no macro $kind $number of lane $lane"
    }
    return $inst
}

# Two macros of a stack stand two M4 tracks apart: abutting, the wire into the lowest pin of
# the upper one broke the spacing to the lower one, and one track apart their M4 obstructions
# broke the 72 nm that wide M4 needs. Every macro sits on the M4 track grid.
proc place_facing {inst pin_edge orient y} {
    set width [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set x [expr {$orient eq "MY" ? $pin_edge - $width : $pin_edge}]
    place_at $inst $x $y $orient
}

set placed 0
foreach {stack orient entries} $stacks {
    set top $die_height
    set gap 0.0
    foreach entry $entries {
        set inst [table_macro {*}$entry]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set top [snap_down [expr {$top - $height - $gap}] 0.048]
        place_facing $inst [dict get $edge $stack] $orient $top
        set gap 0.096
        incr placed
    }
    puts [format "stack %s reaches down to y = %.2f um" $stack $top]
}

# Decoders
# A decoder is two stacks wide, so it stands at the south end of a stack and reaches behind
# it into the back-to-back neighbour, whose stack ends higher. The pair of stacks between the
# first two channels holds two decoders one above the other, one facing each channel. Lanes
# 3 and 4 reach into the sensor's column south of the keep-out, lane 5 into the memory port
# column.
set decoder_low $::env(DECODER_LOW)
set decoder_height [expr {[[[table_macro 0 D 0] getMaster] getHeight] / double($dbu)}]
set decoder_high [expr {ceil(($decoder_low + $decoder_height + 0.096) / 0.048 - 1e-9) * 0.048}]
foreach {lane stack orient y} [list \
    0 S2 R0 $decoder_low \
    1 S3 MY $decoder_high \
    2 S4 R0 $decoder_low \
    3 S6 R0 $decoder_low \
    4 S7 MY $decoder_low \
    5 S8 R0 $decoder_low] {
    place_facing [table_macro $lane D 0] [dict get $edge $stack] $orient $y
    incr placed
}
set macros [llength [macros_of fakeram7_256x34 .]]
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    incr macros [llength [macros_of $master .]]
}
if {$placed != $macros} {
    error "placed $placed of $macros SRAMs"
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
# The core clock enters at the centre. The register port sits west of it, under the lane
# channels nearest the sensor's column, and the sensor's clock, reset and alarm under the sensor.
# Core scan chains each serve one fourteenth of the width, so their ends spread along the
# edge; the other two chains start and end beside their own domains. Groups that meet are
# pushed apart to one pin every three M5 tracks.
set south_step 0.144
set wanted {}
foreach {ports x} [list \
    [ports_of clk_core rst_core_n scan_en] [expr {$die_width / 2}] \
    [ports_of clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* \
        {scan_in[14]} {scan_out[14]}] [expr {0.36 * $die_width}] \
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
