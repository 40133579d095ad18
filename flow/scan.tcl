# Scan flops and chains of Greenshank-PAU

set design_input $::env(PNR_DIR)/2_grid.odb
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
# Every flop is an LVT DFFHQN and becomes the SDFH of the same drive, which has the same D,
# CLK and QN. The new cell takes the old one's name and nets. Clock gates keep their own
# test enable.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> drive]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match ICG* $master]} {
            error "$master at [$inst getName] has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "scan flops: $swapped"
global_connect

# First placement
# The chains are stitched by location, so the flops get a rough place first.
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Flops by clock
# A flop whose D comes straight from another domain's flop or from a reset port is the first
# stage of a synchroniser, and no chain may end there.
proc source_of {pin} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set pin [lindex $inputs 0]
    }
    return ""
}

set domain {}
foreach clock {clk_core clk_cfg clk_ts} {
    foreach register [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $register]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set domain $inst $clock
        }
    }
}
set first_stage {}
dict for {inst clock} $domain {
    set origin [source_of [$inst findITerm D]]
    if {[string match rst_* $origin]
        || ([dict exists $domain $origin] && [dict get $domain $origin] ne $clock)} {
        dict set first_stage $inst 1
    }
}
puts "synchroniser first stages: [dict size $first_stage]"

# Chain order
# The flops of a group are cut into strips of equal count from west to east, and the chain
# runs north up one strip and south down the next, so it starts and ends at the south edge.
proc chain_order {flops strips} {
    set by_x [lsort -real -index 1 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
    set order {}
    set size [expr {double([llength $by_x]) / $strips}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {round($strip * $size)}]
        set last [expr {round(($strip + 1) * $size) - 1}]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -real -index 2 $direction [lrange $by_x $first $last]] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

set chains {}
set core_flops [dict keys [dict filter $domain value clk_core]]
set core_chains 14
set core_order [chain_order $core_flops [expr {2 * $core_chains}]]
set size [expr {double([llength $core_order]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_order [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
}
lappend chains [chain_order [dict keys [dict filter $domain value clk_cfg]] 2]
lappend chains [chain_order [dict keys [dict filter $domain value clk_ts]] 2]

# Stitching
# SDFH has only QN, so each flop shifts in the complement of the one before it. The scan
# outputs leave the tie cells that synthesis gave them and take the last flop's QN net.
proc remove_unloaded {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set inputs [lmap term [$driver getITerms] {
            expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}
        }]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_unloaded $input
        }
    }
    odb::dbNet_destroy $net
}

set scan_en [[$block findBTerm scan_en] getNet]
set report [open $::env(PNR_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
    set tail [expr {[llength $flops] - 1}]
    while {$tail > 0 && [dict exists $first_stage [lindex $flops $tail]]} {
        incr tail -1
    }
    set flops [concat [lrange $flops 0 $tail-1] [lrange $flops $tail+1 end] [list [lindex $flops $tail]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous [$output getNet]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    remove_unloaded $old
    $port connect $previous

    puts $report "chain $chain [lindex [dict get $domain [lindex $flops 0]]] [llength $flops]"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
    incr chain
}
close $report

# Database
write_db $::env(PNR_DIR)/3_scan.odb
write_def $::env(PNR_DIR)/3_scan.def
