# ECO 2 on release 2.1's final layout: TS_CODE bit 19 and the table access mends. The new registers
# take spare flops; the patch's gates are spare gates, or with ECO_CELLS = placed new cells in the
# room of fill cells. No base cell is moved or resized.

set design_input $::env(ECO_START)
source flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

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

elapsed "read base layout"

# Names
# Instance names with brackets are stored escaped, as the netlist writer gives them.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc inst_of {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name in the layout"
}

proc net_of {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "no net $name in the layout"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port that a clock pin's net comes from, through the tree's buffers and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [lsearch {A CLK} [[$iterm getMTerm] getName]] >= 0} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

# Free spare cells
# A spare is free while its output has no net. Each spare flop must be clocked from the
# clock port of the register it takes, which the base netlist shows.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_} [$inst getName]] || [string match *_tie* [$inst getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] ne "NULL"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        dict lappend free "$master $clock" $inst
    } else {
        dict lappend free $master $inst
    }
}
set free_report [open $reports/spares_free.txt w]
dict for {kind insts} $free {
    puts $free_report "$kind [llength $insts]"
}
close $free_report

# A spare is taken from the given groups while one of its kind is free there, else from all.
set used {}
proc take_spare {kind place role {groups {}}} {
    global free used
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
        error "no free spare $kind for $role"
    }
    set candidates {}
    foreach inst [dict get $free $kind] {
        regexp {^(spare_g\d+)_} [$inst getName] -> group
        if {[lsearch -exact $groups $group] >= 0} {
            lappend candidates $inst
        }
    }
    if {[llength $candidates] == 0} {
        set candidates [dict get $free $kind]
    }
    lassign $place x y
    set best ""
    set best_distance inf
    foreach inst $candidates {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    lappend used [list $best $role $best_distance [$best getName]]
    unguard $best
    return $best
}

# Spare gates and tie nets are marked do not touch, which also bars their edits. The mark is
# lifted for the edits and set again on the spare cells before the route.
set guarded {}
# With ECO_CELLS = placed each gate of the patch is a new cell of its kind at its place,
# legalised later among the fill cells; otherwise it is the nearest free spare.
set cell_mode [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "spare"}]
if {$cell_mode ni {spare placed}} {
    error "ECO_CELLS is $cell_mode, not spare or placed"
}
set added {}
proc take_gate {master place role} {
    global cell_mode added block
    if {$cell_mode eq "spare"} {
        return [take_spare $master $place $role]
    }
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
        error "no cell $master for $role"
    }
    set inst [odb::dbInst_create $block $library_master "eco2_cell_[llength $added]"]
    lassign $place x y
    set row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
    $inst setLocation [expr {$x - [$library_master getWidth] / 2}] [expr {$y - $row_height / 2}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc unguard {object} {
    global guarded
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend guarded $object
    }
}
proc reguard {} {
    global guarded
    foreach object $guarded {
        $object setDoNotTouch 1
    }
    set guarded {}
}

# A spare input leaves its tie net, the net of its group's tie cell, and takes the new one.
proc is_tie_net {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    expr {[regexp {^spare_g\d+_tie} [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]}
}

proc lift {iterm net} {
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
        if {![is_tie_net $tie]} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$tie getName], not a tie net"
        }
        unguard $tie
        $iterm disconnect
        touch $tie
    }
    $iterm connect $net
    touch $net
}

# Patch list
# cells.tcl names the new registers with their clock ports, the mapped gates with their pins, the
# registers whose D changes and the base pins that move to a new net. It is read first as a
# whole, so the places of the spares can follow from the base nets that each gate reads or drives.
set new_registers {}
set register_clock {}
set gates {}
set reconnected {}
set moves {}
proc eco_register {name {clock ""}} {
    if {$clock eq ""} {
        error "eco_register $name gives no clock port: the patch list is in the old form, without clk_core, clk_ts or clk_cfg"
    }
    if {[lsearch -exact {clk_core clk_ts clk_cfg} $clock] < 0} {
        error "eco_register $name: $clock is not clk_core, clk_ts or clk_cfg"
    }
    if {[dict exists $::register_clock $name]} {
        error "eco_register $name is listed twice"
    }
    lappend ::new_registers $name
    dict set ::register_clock $name $clock
}
proc eco_gate {master connections} {
    lappend ::gates [list $master $connections]
}
proc eco_reconnect {name} {
    lappend ::reconnected $name
}
proc eco_move {base_net new_net pins} {
    if {[llength $pins] == 0 || [llength $pins] % 2 != 0} {
        error "eco_move $base_net $new_net: the pins must be instance and pin pairs"
    }
    lappend ::moves [list $base_net $new_net $pins]
}
source $eco_dir/cells.tcl

# Places of the base pins that each new net takes over
set move_places {}
foreach move $moves {
    foreach {inst_name pin} [lindex $move 2] {
        set iterm [[inst_of $inst_name] findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "pin $inst_name/$pin has no shape"
        }
        # A macro pin is served from where the gate's inputs are, so that a strong new gate drives
        # the wire to the macro and the base nets keep short stubs.
        if {![[[inst_of $inst_name] getMaster] isBlock]} {
            dict lappend move_places [lindex $move 1] [list $x $y]
        }
    }
}

# Anchors: the places of the base cells on a gate's base nets, of the register its output drives
# and of the base pins moved to its new nets. A gate with none takes the places of the gates it
# shares new nets with.
proc anchors {connections} {
    set places {}
    # A gate that drives moved pins goes by those pins alone, since it sits on their timed paths.
    foreach {pin reference} $connections {
        lassign $reference kind name
        if {$kind eq "new" && [dict exists $::move_places $name]} {
            lappend places {*}[dict get $::move_places $name]
        }
    }
    if {[llength $places] > 0} {
        return $places
    }
    foreach {pin reference} $connections {
        lassign $reference kind name
        switch $kind {
            base {
                set driver [driver_of [net_of $name]]
                if {$driver ne ""} {
                    lappend places [centre [$driver getInst]]
                } else {
                    foreach bterm [[net_of $name] getBTerms] {
                        set box [$bterm getBBox]
                        lappend places [list [$box xMin] [$box yMin]]
                    }
                }
            }
            d {
                if {[lsearch -exact $::new_registers $name] < 0} {
                    lappend places [centre [inst_of $name]]
                }
            }
            new {
                if {[dict exists $::move_places $name]} {
                    lappend places {*}[dict get $::move_places $name]
                }
            }
        }
    }
    return $places
}

proc mean {places} {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        lassign $place x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

set gate_anchors [lmap gate $gates {anchors [lindex $gate 1]}]
set patch_centre [mean [concat {*}$gate_anchors]]

# Gates that share each new net
set gates_on_net {}
for {set index 0} {$index < [llength $gates]} {incr index} {
    foreach {pin reference} [lindex $gates $index 1] {
        if {[lindex $reference 0] eq "new"} {
            dict lappend gates_on_net [lindex $reference 1] $index
        }
    }
}

# The anchors of a gate, or else those of the nearest gates with anchors through new nets
proc nearest_anchors {index} {
    global gates gate_anchors gates_on_net
    set seen [list $index]
    set frontier [list $index]
    while {[llength $frontier] > 0} {
        set places {}
        foreach gate $frontier {
            lappend places {*}[lindex $gate_anchors $gate]
        }
        if {[llength $places] > 0} {
            return $places
        }
        set next {}
        foreach gate $frontier {
            foreach {pin reference} [lindex $gates $gate 1] {
                if {[lindex $reference 0] ne "new"} {
                    continue
                }
                foreach other [dict get $gates_on_net [lindex $reference 1]] {
                    if {[lsearch -exact $seen $other] < 0} {
                        lappend seen $other
                        lappend next $other
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

# Spare groups of each lane
set lane_groups {}
set handle [open $::env(ECO_SPARE_GROUPS)]
foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
    lassign [split $line "\t"] group reason
    if {[regexp {^lane (\d+)$} $reason -> lane]} {
        dict lappend lane_groups $lane $group
    }
}
close $handle

# Patch nets
set new_nets {}
proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}
set d_nets {}
proc d_net {name} {
    global d_nets block
    if {![dict exists $d_nets $name]} {
        dict set d_nets $name [odb::dbNet_create $block "eco2_d_[dict size $d_nets]"]
    }
    return [dict get $d_nets $name]
}
proc drives_moved {connections} {
    foreach {pin reference} $connections {
        lassign $reference kind name
        if {$kind eq "new" && [dict exists $::move_places $name]} {
            return 1
        }
    }
    return 0
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Each gate takes the nearest free spare of its kind to a place: the given one, or else the mean
# of its anchors and of the placed gates and registers it connects to.
proc place_gates {subset {points {}}} {
    global placed_gates register_inst patch_centre
    set pending {}
    for {set index 0} {$index < [llength $subset]} {incr index} {
        lappend pending [list [lindex $subset $index] [lindex $points $index]]
    }
    for {set pass 0} {[llength $pending] > 0 && $pass < 20} {incr pass} {
        set later {}
        foreach entry $pending {
            lassign $entry gate point
            lassign $gate master connections
            if {$point ne ""} {
                set inst [take_gate $master $point "gate $master"]
                lappend placed_gates [list $master $connections $inst]
                continue
            }
            set places [anchors $connections]
            if {![drives_moved $connections]} {
                foreach {pin reference} $connections {
                    lassign $reference kind name
                    if {$kind eq "new"} {
                        foreach other $placed_gates {
                            if {[lsearch -exact [lindex $other 1] $reference] >= 0} {
                                lappend places [centre [lindex $other 2]]
                            }
                        }
                    } elseif {($kind eq "register" || $kind eq "d") && [dict exists $register_inst $name]} {
                        lappend places [centre [dict get $register_inst $name]]
                    }
                }
            }
            if {[llength $places] == 0 && $pass < 10} {
                lappend later $entry
                continue
            }
            if {[llength $places] == 0} {
                set places [list $patch_centre]
            }
            set inst [take_gate $master [mean $places] "gate $master"]
            lappend placed_gates [list $master $connections $inst]
        }
        set pending $later
    }
}

# Gates on the paths to moved pins
# The moved pins sit on base paths that are already timed, so the gates that drive their new nets,
# and the gates before those on new nets, take the nearest spares first, and a new register that
# they read is then placed beside them.
set output_pins {}
foreach gate $gates {
    set master [[ord::get_db] findMaster [lindex $gate 0]]
    foreach {pin reference} [lindex $gate 1] {
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set output_pins [lindex $gate 0]/$pin 1
        }
    }
}
set driver_gate {}
for {set index 0} {$index < [llength $gates]} {incr index} {
    lassign [lindex $gates $index] master connections
    foreach {pin reference} $connections {
        if {[lindex $reference 0] eq "new" && [dict exists $output_pins $master/$pin]} {
            dict set driver_gate [lindex $reference 1] $index
        }
    }
}
set critical {}
set stack {}
foreach move $moves {
    if {[dict exists $driver_gate [lindex $move 1]]} {
        lappend stack [dict get $driver_gate [lindex $move 1]]
    }
}
while {[llength $stack] > 0} {
    set index [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[lsearch -exact $critical $index] >= 0} {
        continue
    }
    lappend critical $index
    lassign [lindex $gates $index] master connections
    foreach {pin reference} $connections {
        if {[lindex $reference 0] eq "new" && ![dict exists $output_pins $master/$pin]
                && [dict exists $driver_gate [lindex $reference 1]]} {
            lappend stack [dict get $driver_gate [lindex $reference 1]]
        }
    }
}
set placed_gates {}
set register_inst {}
set register_net {}
place_gates [lmap index [lsort -integer $critical] {lindex $gates $index}]
set critical_insts [lmap entry $placed_gates {lindex $entry 2}]

# New registers on spare flops of their own clocks
# Each new register takes the free spare flop of its clock nearest the anchors of the gates that
# drive its D or read its output. A lane's register (g_lane[L]) takes it from its own lane's
# groups while one is free there, because the lanes overlap and their table logic lies by the
# register port, so the nearest flop is often a neighbour lane's. The flop takes the register's
# instance name, as synthesis gives it, because sign-off's RTL comparison finds a register by its
# instance or its output net. Its QN net gets a name of its own, since QN carries the register's
# complement.
foreach name $new_registers {
    set groups {}
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane] && [dict exists $lane_groups $lane]} {
        set groups [dict get $lane_groups $lane]
    }
    set places {}
    foreach placed $placed_gates {
        if {[lsearch -exact [lindex $placed 1] [list register $name]] >= 0} {
            lappend places [centre [lindex $placed 2]]
        }
    }
    if {[llength $places] > 0} {
        set groups {}
    }
    for {set index 0} {[llength $places] == 0 && $index < [llength $gates]} {incr index} {
        foreach {pin reference} [lindex $gates $index 1] {
            if {[lsearch -exact {d register} [lindex $reference 0]] >= 0 && [lindex $reference 1] eq $name} {
                lappend places {*}[nearest_anchors $index]
                break
            }
        }
    }
    if {[llength $places] == 0} {
        set places [list $patch_centre]
    }
    set inst [take_spare "SDFHx1_ASAP7_75t_L [dict get $register_clock $name]" [mean $places] "register $name" $groups]
    if {[$block findInst [escaped $name]] ne "NULL" || ![$inst rename [escaped $name]]} {
        error "spare flop [$inst getName] cannot take the name $name"
    }
    dict set register_inst $name $inst
    set net [odb::dbNet_create $block "eco2_qn_[dict size $register_net]"]
    [$inst findITerm QN] connect $net
    touch $net
    dict set register_net $name $net
}


# The other gates, in the order of their anchors: those with base anchors first, then those
# between them
# They are placed by components, the gates joined through new nets and registers, each at the
# median of its anchors and of the placed cells it connects to, so that a cone stays in one place
# however spread out the base nets it reads are.
set others {}
for {set index 0} {$index < [llength $gates]} {incr index} {
    if {[lsearch -exact $critical $index] < 0} {
        lappend others $index
    }
}
set component {}
foreach index $others {
    dict set component $index $index
}
proc component_of {index} {
    global component
    while {[dict get $component $index] != $index} {
        set index [dict get $component $index]
    }
    return $index
}
set owner {}
foreach index $others {
    foreach {pin reference} [lindex $gates $index 1] {
        lassign $reference kind name
        if {$kind ni {new register d}} {
            continue
        }
        set key "$kind:$name"
        if {$kind eq "register" || $kind eq "d"} {
            set key "register:$name"
        }
        if {[dict exists $owner $key]} {
            set a [component_of $index]
            set b [component_of [dict get $owner $key]]
            if {$a != $b} {
                dict set component $a $b
            }
        } else {
            dict set owner $key $index
        }
    }
}
set members {}
foreach index $others {
    dict lappend members [component_of $index] $index
}
set other_gates {}
set other_points {}
dict for {root indices} $members {
    set xs {}
    set ys {}
    foreach index $indices {
        set connections [lindex $gates $index 1]
        set places [anchors $connections]
        foreach {pin reference} $connections {
            lassign $reference kind name
            if {$kind eq "new"} {
                foreach other $placed_gates {
                    if {[lsearch -exact [lindex $other 1] $reference] >= 0} {
                        lappend places [centre [lindex $other 2]] [centre [lindex $other 2]]
                    }
                }
            } elseif {($kind eq "register" || $kind eq "d") && [dict exists $register_inst $name]} {
                lappend places [centre [dict get $register_inst $name]] [centre [dict get $register_inst $name]]
            }
        }
        foreach place $places {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
    }
    set point [expr {[llength $xs] > 0 ? [list [median $xs] [median $ys]] : $patch_centre}]
    # A cone into a new register sits beside the register, whose output paths are placed already.
    foreach index $indices {
        foreach {pin reference} [lindex $gates $index 1] {
            lassign $reference kind name
            if {$kind eq "d" && [dict exists $register_inst $name]} {
                set point [centre [dict get $register_inst $name]]
            }
        }
    }
    foreach index $indices {
        lappend other_gates [lindex $gates $index]
        lappend other_points $point
    }
}
place_gates $other_gates $other_points

# A buffer or inverter of a new register's output moves beside the register once the register has
# its flop, so that the flop's weak QN drives a short wire and the strong copy drives the wires to
# the readers.
if {$cell_mode eq "placed"} {
    foreach entry $placed_gates {
        lassign $entry master connections inst
        if {![regexp {^(INV|BUF)} $master]} {
            continue
        }
        foreach {pin reference} $connections {
            lassign $reference kind name
            if {$kind eq "register" && [dict exists $register_inst $name]} {
                lassign [centre [dict get $register_inst $name]] x y
                $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - round(0.27 * $dbu) / 2}]
            }
        }
    }
}

# Connections
# A constant input takes its own group's tie net of that value, and stays put if it is there.
proc tie_net {inst value} {
    if {[lsearch -exact {0 1} $value] < 0} {
        error "constant $value at [$inst getName] is neither 0 nor 1"
    }
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    net_of ${group}_[dict get {0 low 1 high} $value]
}
foreach entry $placed_gates {
    lassign $entry master connections inst
    foreach {pin reference} $connections {
        lassign $reference kind name
        switch $kind {
            base { set net [net_of $name] }
            new { set net [new_net $name] }
            register { set net [dict get $register_net $name] }
            d { set net [d_net $name] }
            constant {
                set net [tie_net $inst $name]
                unguard $net
            }
            default { error "unknown reference $reference" }
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            if {$kind eq "constant"} {
                error "[$inst getName]/$pin is an output and cannot take a constant"
            }
            $iterm connect $net
            touch $net
        } elseif {[$iterm getNet] ne $net} {
            lift $iterm $net
        }
    }
}

foreach name $new_registers {
    lift [[dict get $register_inst $name] findITerm D] [d_net $name]
}

# A base net left without loads is removed, and its driver's output leaves it while the gate
# stays in place. A net that keeps a load is rerouted.
set dead {}
set removed_nets {}
proc release {old} {
    global dead removed_nets
    set loads 0
    foreach other [$old getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        set driver [driver_of $old]
        if {$driver ne ""} {
            lappend dead [list [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [$old getName]]
            $driver disconnect
        }
        lappend removed_nets [$old getName]
        if {[$old getWire] ne "NULL"} {
            odb::dbWire_destroy [$old getWire]
        }
        odb::dbNet_destroy $old
    } else {
        touch $old
    }
}

# Moved pins
# Each listed base pin leaves its base net for a new net that one of the spare gates drives.
set gate_insts [lmap entry $placed_gates {lindex $entry 2}]
set moved {}
foreach move $moves {
    lassign $move base_name new_name pins
    set base_net [net_of $base_name]
    set driver ""
    if {[dict exists $new_nets $new_name]} {
        set driver [driver_of [dict get $new_nets $new_name]]
    }
    if {$driver eq "" || [lsearch -exact $gate_insts [$driver getInst]] < 0} {
        error "eco_move $base_name: no spare gate drives the new net $new_name"
    }
    set net [dict get $new_nets $new_name]
    foreach {inst_name pin} $pins {
        set iterm [[inst_of $inst_name] findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "eco_move $base_name: $inst_name has no input pin $pin"
        }
        set on [$iterm getNet]
        if {$on eq "NULL" || [$on getName] ne [$base_net getName]} {
            error "eco_move $base_name: $inst_name/$pin is on [expr {$on eq "NULL" ? "no net" : [$on getName]}], not on $base_name"
        }
        $iterm disconnect
        $iterm connect $net
        lappend moved [list $base_name $new_name $inst_name $pin]
    }
    touch $net
    release $base_net
}

# Changed registers keep their flop, whose D takes the new cone.
foreach name $reconnected {
    set iterm [[inst_of $name] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [d_net $name]
    touch [d_net $name]
    release $old
}

# Gates behind the dead ones that now feed only dead gates, back to the first live fan-out
proc feeds_live {net dead_insts} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $dead_insts [[$iterm getInst] getName]]} {
            return 1
        }
    }
    expr {[llength [$net getBTerms]] > 0}
}
set dead_insts {}
foreach entry $dead {
    dict set dead_insts [lindex $entry 0] 1
}
set behind {}
set frontier [dict keys $dead_insts]
while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
        foreach iterm [[inst_of $name] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [driver_of [$iterm getNet]]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
                || [dict exists $dead_insts [$inst getName]]} {
                continue
            }
            if {![feeds_live [$driver getNet] $dead_insts]} {
                dict set dead_insts [$inst getName] 1
                lappend behind [list [$inst getName] [[$inst getMaster] getName] [[$driver getNet] getName]]
                lappend next [$inst getName]
            }
        }
    }
    set frontier $next
}
puts "ECO: [llength $placed_gates] spare gates, [llength $new_registers] spare flops, [llength $moved] pins moved, [llength $dead] old gates left driving nothing, [llength $behind] behind them"
elapsed "patch"

# Taps
# A new cell away from the driver of a base net it reads takes that net through a buffer at the
# driver, so the base net's own paths see one small load, not the wire to the new cell.
set taps 0
if {$cell_mode eq "placed"} {
    set reach [expr {round(10.0 * $dbu)}]
    foreach inst [lrange $added 0 end] {
        if {[lsearch -exact $critical_insts $inst] >= 0} {
            continue
        }
        lassign [centre $inst] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [is_tie_net $net]
                    || [string match eco2_* [$net getName]]} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            lassign [centre [$driver getInst]] dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                continue
            }
            set buffer [take_gate BUFx6f_ASAP7_75t_R [list $dx $dy] "tap [$net getName]"]
            set tapped [odb::dbNet_create $block "eco2_tap_$taps"]
            incr taps
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $tapped
            $iterm disconnect
            $iterm connect $tapped
            touch $net
            touch $tapped
        }
    }
    puts "ECO: $taps base nets tapped by buffers at their drivers"
}

# New cells
# Each new cell moves to the nearest fill cell, since a place over a macro or in the sensor's
# keep-out has no row. The fill cells within 1.5 um and one row of it give way, and the new
# cells are legalised with every other cell locked.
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
set freed {}
if {[llength $added] > 0} {
    set bin [expr {round(4.0 * $dbu)}]
    set row_height [expr {round(0.27 * $dbu)}]
    set room_x [expr {round(1.5 * $dbu)}]
    set bins [fill_bins]
    set gone {}
    foreach inst $added {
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
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix ECO2_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
        FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    # The grid's supply rules are kept in the database; the new cells and fills take them here.
    global_connect
    check_placement -verbose
    puts "ECO: [llength $added] new cells, [llength $freed] fill cells gave way"
}
puts "ECO: [llength $critical] gates on the paths to moved pins placed first"

# Scan
# Each new flop joins a chain of its own clock after the nearest base flop of those chains,
# taking that link's scan input net, and the chain's next flop takes the new flop's output. After
# a chain's last flop the new flop goes before it instead, so the scan output port keeps its
# driver.
proc chains_read {path} {
    set chains {}
    set chain -1
    foreach line [split [read [open $path]] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
            dict set chains $chain clock $clock
            dict set chains $chain flops {}
        } elseif {[string trim $line] ne ""} {
            dict with chains $chain {
                lappend flops [string trim $line]
            }
        }
    }
    return $chains
}
set chains [chains_read $::env(ECO_CHAINS)]

# Chain flops and their clocks
# Flops of one leaf share its clock net, so each net is traced once.
set order {}
set base_flops {}
set roots {}
dict for {chain entry} $chains {
    set clock [dict get $entry clock]
    set flops [lmap name [dict get $entry flops] {inst_of $name}]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set key [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {![dict exists $roots $key]} {
            dict set roots $key [expr {$net eq "NULL" ? "" : [clock_root $net]}]
        }
        if {[dict get $roots $key] ne $clock} {
            error "[$inst getName] in chain $chain ($clock) is not clocked by $clock"
        }
        if {[lsearch -exact [dict values $register_clock] $clock] >= 0} {
            lassign [centre $inst] x y
            dict lappend base_flops $clock [list $inst $chain $x $y]
        }
    }
    dict set order $chain $flops
}

set links {}
foreach name $new_registers {
    set clock [dict get $register_clock $name]
    if {![dict exists $base_flops $clock]} {
        error "no scan chain of $clock in $::env(ECO_CHAINS) for $name"
    }
    set inst [dict get $register_inst $name]
    lassign [centre $inst] x y
    set nearest ""
    set best inf
    foreach candidate [dict get $base_flops $clock] {
        lassign $candidate flop flop_chain fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best} {
            set nearest $flop
            set chain $flop_chain
            set best $distance
        }
    }
    set flops [dict get $order $chain]
    set position [lsearch -exact $flops $nearest]
    if {$position == [llength $flops] - 1} {
        set after [lindex $flops $position]
        set position [expr {$position - 1}]
    } else {
        set after [lindex $flops [expr {$position + 1}]]
    }
    set si_net [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    touch $si_net
    lift [$inst findITerm SI] $si_net
    lift [$inst findITerm SE] [[$nearest findITerm SE] getNet]
    [$after findITerm SI] connect [dict get $register_net $name]
    set flops [linsert $flops [expr {$position + 1}] $inst]
    dict set order $chain $flops
    lappend links [list [$inst getName] [[lindex $flops $position] getName] [$after getName] [$nearest getName] \
        [expr {$best / double($dbu)}] $chain]
}
set chain_file [open $eco_dir/scan_chains.txt w]
dict for {chain flops} $order {
    puts $chain_file "chain $chain [dict get $chains $chain clock] [llength $flops]"
    foreach inst $flops {
        puts $chain_file "  [$inst getName]"
    }
}
close $chain_file
elapsed "scan"

# Route of the touched nets
proc destroy_wires {} {
    global touched
    set live {}
    dict for {name net} $touched {
        set found [[ord::get_db_block] findNet $name]
        if {$found eq "NULL"} {
            continue
        }
        dict set live $name $found
        if {[$found getWire] ne "NULL"} {
            odb::dbWire_destroy [$found getWire]
        }
    }
    set touched $live
}

reguard
global_route -start_incremental
destroy_wires
global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
elapsed "global route"

# Hold at the changed registers
# A new register's D can come from a port or a flop next to its spare (the sensor's alarm changes
# at the clk_ts edge), and its scan input from the chain's flop beside it, so each is padded with
# spare buffers of the nearest groups, one at a time, until hold at FF clears the margin on the
# global route's wires. A reconnected register's D is
# only timed and reported. Sign-off's extraction then judges the routed result.
set hold_margin 10.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set hold_buffers {}
proc hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -corner fast]
    if {[llength $paths] == 0} {
        return inf
    }
    get_property [lindex $paths 0] slack
}
proc sta_pin {inst pin} {
    get_pins "[string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]/$pin"
}
estimate_parasitics -global_routing
foreach name $new_registers {
    set inst [dict get $register_inst $name]
    foreach pin {D SI} {
        for {set count 0} {$count < 6} {incr count} {
            set slack [hold_slack [sta_pin $inst $pin]]
            puts "ECO: hold at $name $pin [format %.1f $slack] ps"
            if {$slack >= $hold_margin} {
                break
            }
            set kind [expr {[dict exists $free BUFx2_ASAP7_75t_R] && [llength [dict get $free BUFx2_ASAP7_75t_R]]
                ? "BUFx2_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
            set buffer [take_spare $kind [centre $inst] "hold buffer $name"]
            global_route -start_incremental
            set d_iterm [$inst findITerm $pin]
            set net [$d_iterm getNet]
            set padded [odb::dbNet_create $block "eco2_hold_[llength $hold_buffers]"]
            lift [$buffer findITerm A] $net
            [$buffer findITerm Y] connect $padded
            $d_iterm disconnect
            $d_iterm connect $padded
            touch $net
            touch $padded
            lappend hold_buffers [list $name [$buffer getName] $kind $pin]
            reguard
            destroy_wires
            global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
            estimate_parasitics -global_routing
        }
    }
}
set hold_rows {}
foreach name $new_registers {
    set buffers [lmap entry $hold_buffers {expr {[lindex $entry 0] eq $name ? [lindex $entry 1] : [continue]}}]
    lappend hold_rows [list $name new [hold_slack [sta_pin [dict get $register_inst $name] D]] [join $buffers ,]]
    lappend hold_rows [list $name/SI "new, scan input" [hold_slack [sta_pin [dict get $register_inst $name] SI]] ""]
}
foreach name $reconnected {
    set slack [hold_slack [sta_pin [inst_of $name] D]]
    puts "ECO: hold at $name D [format %.1f $slack] ps, reconnected"
    lappend hold_rows [list $name reconnected $slack ""]
}
elapsed "hold"

# Hold buffers on the moved pins' paths
# A moved pin's path can run through hold buffers that the base placed for its end's hold at FF.
# Where that path's setup slack at SS is under the aim, its hold buffers leave it one at a time,
# the slowest first, while the end's hold slack at FF less the buffer's delay at SS (more than its
# delay at FF) stays at the hold margin or above. The buffer's output net joins its input net, and
# the end's hold is timed again before the next.
set setup_aim 24.0
if {[info exists ::env(ECO_SETUP_AIM)]} {
    set setup_aim $::env(ECO_SETUP_AIM)
}
set removed_buffers {}
proc path_points {path} {
    lmap point [get_property $path points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
}
foreach entry $moved {
    lassign $entry base_name new_name inst_name pin
    for {set count 0} {$count < 4} {incr count} {
        set paths [find_timing_paths -through [sta_pin [inst_of $inst_name] $pin] -path_delay max -corner slow]
        if {[llength $paths] == 0} {
            break
        }
        set path [lindex $paths 0]
        set setup [get_property $path slack]
        if {$setup >= $setup_aim} {
            break
        }
        set points [path_points $path]
        set end [lindex $points end 0]
        set hold [hold_slack [get_pins [string map {[ \\[ ] \\]} $end]]]
        set best ""
        set best_delay 0
        for {set index 1} {$index < [llength $points]} {incr index} {
            lassign [lindex $points $index] name arrival
            if {![regexp {^(.*)/Y$} $name -> buffer_name]} {
                continue
            }
            set buffer [[ord::get_db_block] findInst $buffer_name]
            if {$buffer eq "NULL" || ![string match HB* [[$buffer getMaster] getName]]
                    || [lindex $points [expr {$index - 1}] 0] ne "$buffer_name/A"} {
                continue
            }
            set delay [expr {$arrival - [lindex $points [expr {$index - 1}] 1]}]
            if {$hold - $delay >= $hold_margin && $delay > $best_delay} {
                set best $buffer
                set best_delay $delay
            }
        }
        if {$best eq ""} {
            break
        }
        global_route -start_incremental
        set in_net [[$best findITerm A] getNet]
        set out_net [[$best findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $best} {
                $iterm disconnect
                $iterm connect $in_net
            }
        }
        set buffer_name [$best getName]
        set master_name [[$best getMaster] getName]
        [$best findITerm A] disconnect
        [$best findITerm Y] disconnect
        if {[$out_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$out_net getWire]
        }
        dict unset touched [$out_net getName]
        odb::dbNet_destroy $out_net
        odb::dbInst_destroy $best
        touch $in_net
        lappend removed_buffers [list $buffer_name $master_name $inst_name/$pin $end \
            [format %.1f $setup] [format %.1f $best_delay] [format %.1f $hold]]
        puts "ECO: hold buffer $buffer_name ($master_name, [format %.1f $best_delay] ps at SS) leaves the path\
            through $inst_name/$pin to $end: setup [format %.1f $setup] ps, hold at FF [format %.1f $hold] ps before"
        reguard
        destroy_wires
        global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
        estimate_parasitics -global_routing
    }
}
if {[llength $removed_buffers] > 0} {
    filler_placement -prefix ECO2_FILLER_HOLD_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
        FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
}
elapsed "hold buffers on moved paths"

# Route
# With ECO_ROUTE = plain the router finishes the touched nets on the whole database, where it also
# moved wires of a few neighbours. Otherwise the patched layout goes to a scratch session in
# which every other net is held as special wiring.
file delete -force $reports/eco2_drc.rpt
if {$::env(ECO_ROUTE) eq "plain"} {
    detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -or_seed 1 -verbose 1
    write_db $eco_dir/routed.odb
    elapsed "detailed route"
} else {
    write_db $eco_dir/patched.odb
    write_def $eco_dir/patched.def
    elapsed "write patched layout"
}

# Reports
# Each spare is listed under its spare name and under the instance name that it has now, which
# differs for the flops that took a register's name.
set table [open $reports/cells_added.tsv w]
puts $table "instance\tmaster\tx_um\ty_um"
foreach inst $added {
    set box [$inst getBBox]
    puts $table [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $table

set table [open $reports/spares_used.tsv w]
puts $table "spare\tgroup\tmaster\trole\tdistance_um\tinstance"
foreach entry $used {
    lassign $entry inst role distance spare
    regexp {^(spare_g\d+)_} $spare -> group
    puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%s" $spare $group [[$inst getMaster] getName] $role \
        [expr {$distance / double($dbu)}] [$inst getName]]
}
close $table

set by_group {}
foreach entry $used {
    regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [lindex $entry 3] -> group kind
    dict incr by_group "$group\t$kind"
}
set table [open $reports/spares_by_group.tsv w]
puts $table "group\tkind\tused"
foreach key [lsort [dict keys $by_group]] {
    puts $table "$key\t[dict get $by_group $key]"
}
close $table

set table [open $reports/dead_gates.tsv w]
puts $table "gate\tmaster\tnet\tstate"
foreach entry $dead {
    puts $table "[join $entry \t]\toutput left open"
}
foreach entry $behind {
    puts $table "[join $entry \t]\tfeeds only the gates above"
}
close $table

set table [open $reports/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $table $name
}
close $table

set table [open $reports/nets_removed.txt w]
foreach name $removed_nets {
    puts $table $name
}
close $table

set table [open $reports/scan_links.tsv w]
puts $table "flop\tafter\tbefore\tnearest\tdistance_um\tchain"
foreach entry $links {
    puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%s" {*}$entry]
}
close $table

set table [open $reports/moved_pins.tsv w]
puts $table "base_net\tnew_net\tinstance\tpin"
foreach entry $moved {
    puts $table [join $entry \t]
}
close $table

set below 0
set table [open $reports/hold_at_d.tsv w]
puts $table "register\tchange\thold_ff_ps\thold_buffers\tresult"
foreach row $hold_rows {
    lassign $row name change slack buffers
    set result [expr {$slack >= $hold_margin ? "met" : "below margin"}]
    if {$change eq "reconnected" && $slack < $hold_margin} {
        incr below
    }
    puts $table [format "%s\t%s\t%.1f\t%s\t%s" $name $change $slack $buffers $result]
}
close $table

set spare_of {}
foreach entry $used {
    dict set spare_of [[lindex $entry 0] getName] [lindex $entry 3]
}
set table [open $reports/new_registers.tsv w]
puts $table "register\tspare\tinstance\toutput_net\thold_buffers\tclock"
foreach name $new_registers {
    set instance [[dict get $register_inst $name] getName]
    set buffers [lmap entry $hold_buffers {expr {[lindex $entry 0] eq $name ? [lindex $entry 1] : [continue]}}]
    puts $table [join [list $name [dict get $spare_of $instance] $instance \
        [[dict get $register_net $name] getName] [join $buffers ,] [dict get $register_clock $name]] \t]
}
close $table

set table [open $reports/removed_buffers.tsv w]
puts $table "instance\tmaster\tmoved_pin\tend\tsetup_ss_ps_before\tdelay_ss_ps\thold_ff_ps_before"
foreach entry $removed_buffers {
    puts $table [join $entry \t]
}
close $table

set table [open $reports/reconnected.tsv w]
puts $table "register\tnew_d_net"
foreach name $reconnected {
    puts $table "$name\t[[d_net $name] getName]"
}
close $table

set summary [open $reports/stage_summary.txt w]
set spare_gates 0
foreach entry $placed_gates {
    if {[lsearch -exact $added [lindex $entry 2]] < 0} {
        incr spare_gates
    }
}
puts $summary "spare gates used $spare_gates"
puts $summary "cells added [llength $added]"
puts $summary "fill cells removed [llength $freed]"
puts $summary "spare flops used [llength $new_registers]"
puts $summary "hold buffers used [llength $hold_buffers]"
puts $summary "hold buffers removed [llength $removed_buffers]"
puts $summary "registers reconnected [llength $reconnected]"
puts $summary "reconnected registers under the hold margin $below"
puts $summary "pins moved [llength $moved]"
puts $summary "old gates left driving nothing [llength $dead]"
puts $summary "old gates feeding only those [llength $behind]"
puts $summary "nets rerouted [dict size $touched]"
close $summary
close $timing_file
puts [read [open $reports/stage_summary.txt]]
puts [read [open $reports/steps.txt]]
