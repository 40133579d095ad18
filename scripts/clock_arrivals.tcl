# Clock arrival at every register of a layout, one line a pin and corner, for check_clocks.py (make clocks)

set design_input $::env(DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# Sign-off's own SPEF where it is given, else the global routes' estimate.
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
} else {
    estimate_parasitics -global_routing
}

# Port registers
# West registers are those that take or drive a fabric port through logic alone, east ones a
# memory port. The netlist is walked from the ports to the first flop on each way; macros and
# clock gates end a walk.
set block [ord::get_db_block]
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc port_registers {pattern} {
    set registers {}
    set pending {}
    set seen {}
    foreach bterm [[ord::get_db_block] getBTerms] {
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
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            if {$way eq "INPUT" && [$iterm isInputSignal]} {
                if {[is_flop $inst]} {
                    dict set registers [$inst getName] 1
                } else {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend pending [list [$out getNet] $way]
                        }
                    }
                }
            } elseif {$way eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[is_flop $inst]} {
                    dict set registers [$inst getName] 1
                } else {
                    foreach in [$inst getITerms] {
                        if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
                            lappend pending [list [$in getNet] $way]
                        }
                    }
                }
            }
        }
    }
    return [dict keys $registers]
}
set edge {}
foreach name [port_registers fab_*] {
    dict set edge $name west
}
foreach name [port_registers mem_*] {
    dict set edge $name east
}
puts "port registers: [llength [dict keys [dict filter $edge value west]]] west, [llength [dict keys [dict filter $edge value east]]] east"

# Arrivals
# The arrival is the mean of the early and late rising edge at the clock pin, as in the port
# budgets. Clock gates and macros are no registers of the tree and are left out.
set out [open $::env(OUT) w]
puts $out "clock\tcorner\tpin\tedge\tarrival_ps"
foreach clock {clk_core clk_cfg clk_ts} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set side [expr {[dict exists $edge $name] ? [dict get $edge $name] : "-"}]
        foreach corner {slow fast} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                puts $out [format "%s\t%s\t%s\t%s\t%.3f" $clock $corner [get_full_name $pin] $side \
                    [expr {($early + $late) / 2}]]
            }
        }
    }
}
close $out
