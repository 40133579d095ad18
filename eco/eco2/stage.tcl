# ECO 2 on release 2.1's final layout: spare cells rewired for TS_CODE bit 19, no cell added or moved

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

set used {}
proc take_spare {kind place role} {
    global free used
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
        error "no free spare $kind for $role"
    }
    lassign $place x y
    set best ""
    set best_distance inf
    foreach inst [dict get $free $kind] {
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
# cells.tcl names the new registers, the mapped gates with their pins and the registers whose D
# changes. It is read first as a whole, so the places of the spares can follow from the base
# nets that each gate reads or drives.
set new_registers {}
set gates {}
set reconnected {}
proc eco_register {name} {
    lappend ::new_registers $name
}
proc eco_gate {master connections} {
    lappend ::gates [list $master $connections]
}
proc eco_reconnect {name} {
    lappend ::reconnected $name
}
source $eco_dir/cells.tcl

# Anchors: the places of the base cells on a gate's base nets and of the register its output
# drives. A gate with none takes the places of the gates it shares new nets with.
proc anchors {connections} {
    set places {}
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

set all_anchors {}
foreach gate $gates {
    lappend all_anchors {*}[anchors [lindex $gate 1]]
}
set patch_centre [mean $all_anchors]

# New registers on clk_ts spare flops
# Both new registers are in the sensor controller, so each takes the free clk_ts spare flop
# nearest the mean place of the patch's base cells. The flop takes the register's instance name,
# as synthesis gives it, because sign-off's RTL comparison finds a register by its instance or its
# output net. Its QN net gets a name of its own, since QN carries the register's complement.
set register_inst {}
set register_net {}
foreach name $new_registers {
    set inst [take_spare "SDFHx1_ASAP7_75t_L clk_ts" $patch_centre "register $name"]
    if {[$block findInst [escaped $name]] ne "NULL" || ![$inst rename [escaped $name]]} {
        error "spare flop [$inst getName] cannot take the name $name"
    }
    dict set register_inst $name $inst
    set net [odb::dbNet_create $block "eco2_qn_[dict size $register_net]"]
    [$inst findITerm QN] connect $net
    touch $net
    dict set register_net $name $net
}

# Gates, in the order of their anchors: those with base anchors first, then those between them
set placed_gates {}
set pending {}
foreach gate $gates {
    lappend pending $gate
}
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
for {set pass 0} {[llength $pending] > 0 && $pass < 20} {incr pass} {
    set later {}
    foreach gate $pending {
        lassign $gate master connections
        set places [anchors $connections]
        foreach {pin reference} $connections {
            lassign $reference kind name
            if {$kind eq "new"} {
                foreach other $placed_gates {
                    if {[lsearch -exact [lindex $other 1] $reference] >= 0} {
                        lappend places [centre [lindex $other 2]]
                    }
                }
            } elseif {$kind eq "register" || ($kind eq "d" && [dict exists $register_inst $name])} {
                lappend places [centre [dict get $register_inst $name]]
            }
        }
        if {[llength $places] == 0 && $pass < 10} {
            lappend later $gate
            continue
        }
        if {[llength $places] == 0} {
            set places [list $patch_centre]
        }
        set inst [take_spare $master [mean $places] "gate $master"]
        lappend placed_gates [list $master $connections $inst]
    }
    set pending $later
}

# Connections
foreach entry $placed_gates {
    lassign $entry master connections inst
    foreach {pin reference} $connections {
        lassign $reference kind name
        switch $kind {
            base { set net [net_of $name] }
            new { set net [new_net $name] }
            register { set net [dict get $register_net $name] }
            d { set net [d_net $name] }
            default { error "unknown reference $reference" }
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
            touch $net
        } else {
            lift $iterm $net
        }
    }
}

foreach name $new_registers {
    lift [[dict get $register_inst $name] findITerm D] [d_net $name]
}

# Changed registers keep their flop, whose D takes the new cone. The old D net's driver then
# drives nothing: its output leaves the net and the gate stays in place.
set dead {}
set removed_nets {}
foreach name $reconnected {
    set iterm [[inst_of $name] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [d_net $name]
    touch [d_net $name]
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
puts "ECO: [llength $placed_gates] spare gates, [llength $new_registers] spare flops, [llength $dead] old gates left driving nothing, [llength $behind] behind them"
elapsed "patch"

# Scan
# Each new flop joins the clk_ts chain after its nearest flop there, taking that link's scan
# input net, and the chain's next flop takes the new flop's output. After the chain's last
# flop the new flop goes before it instead, so the scan output port keeps its driver.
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
set ts_chain ""
dict for {chain entry} $chains {
    if {[dict get $entry clock] eq "clk_ts"} {
        set ts_chain $chain
    }
}
if {$ts_chain eq ""} {
    error "no clk_ts chain in $::env(ECO_CHAINS)"
}
set order [lmap name [dict get $chains $ts_chain flops] {inst_of $name}]
foreach inst $order {
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk_ts"} {
        error "[$inst getName] in the clk_ts chain is not clocked by clk_ts"
    }
}
set base_order $order
set links {}
foreach name $new_registers {
    set inst [dict get $register_inst $name]
    lassign [centre $inst] x y
    set nearest ""
    set best inf
    foreach flop $base_order {
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    set position [lsearch -exact $order $nearest]
    if {$position == [llength $order] - 1} {
        set after [lindex $order $position]
        set position [expr {$position - 1}]
    } else {
        set after [lindex $order [expr {$position + 1}]]
    }
    set si_net [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    touch $si_net
    lift [$inst findITerm SI] $si_net
    lift [$inst findITerm SE] [[$nearest findITerm SE] getNet]
    [$after findITerm SI] connect [dict get $register_net $name]
    set order [linsert $order [expr {$position + 1}] $inst]
    lappend links [list [$inst getName] [[lindex $order $position] getName] [$after getName] [$nearest getName] \
        [expr {$best / double($dbu)}]]
}
set chain_file [open $eco_dir/scan_chains.txt w]
dict for {chain entry} $chains {
    if {$chain == $ts_chain} {
        set flops [lmap inst $order {$inst getName}]
    } else {
        set flops [dict get $entry flops]
    }
    puts $chain_file "chain $chain [dict get $entry clock] [llength $flops]"
    foreach flop $flops {
        puts $chain_file "  $flop"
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

# Hold at the new registers
# The sensor's alarm can change at the clk_ts edge, so the new register's D is padded with spare
# buffers of the nearest groups, one at a time, until hold at FF clears the margin on the
# global route's wires. Sign-off's extraction then judges the routed result.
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
    for {set count 0} {$count < 6} {incr count} {
        set slack [hold_slack [sta_pin $inst D]]
        puts "ECO: hold at $name D [format %.1f $slack] ps"
        if {$slack >= $hold_margin} {
            break
        }
        set kind [expr {[dict exists $free BUFx2_ASAP7_75t_R] && [llength [dict get $free BUFx2_ASAP7_75t_R]]
            ? "BUFx2_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
        set buffer [take_spare $kind [centre $inst] "hold buffer $name"]
        global_route -start_incremental
        set d_iterm [$inst findITerm D]
        set net [$d_iterm getNet]
        set padded [odb::dbNet_create $block "eco2_hold_[llength $hold_buffers]"]
        lift [$buffer findITerm A] $net
        [$buffer findITerm Y] connect $padded
        $d_iterm disconnect
        $d_iterm connect $padded
        touch $net
        touch $padded
        lappend hold_buffers [list $name [$buffer getName] $kind]
        reguard
        destroy_wires
        global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
        estimate_parasitics -global_routing
    }
}
elapsed "hold"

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
puts $table "flop\tafter\tbefore\tnearest\tdistance_um"
foreach entry $links {
    puts $table [format "%s\t%s\t%s\t%s\t%.1f" {*}$entry]
}
close $table

set spare_of {}
foreach entry $used {
    dict set spare_of [[lindex $entry 0] getName] [lindex $entry 3]
}
set table [open $reports/new_registers.tsv w]
puts $table "register\tspare\tinstance\toutput_net\thold_buffers"
foreach name $new_registers {
    set instance [[dict get $register_inst $name] getName]
    set buffers [lmap entry $hold_buffers {expr {[lindex $entry 0] eq $name ? [lindex $entry 1] : [continue]}}]
    puts $table [join [list $name [dict get $spare_of $instance] $instance \
        [[dict get $register_net $name] getName] [join $buffers ,]] \t]
}
close $table

set table [open $reports/reconnected.tsv w]
puts $table "register\tnew_d_net"
foreach name $reconnected {
    puts $table "$name\t[[d_net $name] getName]"
}
close $table

set summary [open $reports/stage_summary.txt w]
puts $summary "spare gates used [llength $placed_gates]"
puts $summary "spare flops used [llength $new_registers]"
puts $summary "hold buffers used [llength $hold_buffers]"
puts $summary "registers reconnected [llength $reconnected]"
puts $summary "old gates left driving nothing [llength $dead]"
puts $summary "old gates feeding only those [llength $behind]"
puts $summary "nets rerouted [dict size $touched]"
close $summary
close $timing_file
puts [read [open $reports/stage_summary.txt]]
puts [read [open $reports/steps.txt]]
