# Worst setup and hold slack at every port of the block, from its timing abstract or its layout, one corner a session

set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(PNR_THREADS)

# Libraries of this corner alone
# The abstract's session needs them too, for the SDC's driving cell and macro derates.
foreach vt {LVT RVT SLVT} {
    foreach {family date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$sram.lib
}
read_liberty views/thermal_sensor_[string tolower $process].lib

# Design
if {$::env(VIEW) eq "abstract"} {
    read_liberty $::env(ABSTRACT)
    read_verilog $::env(TOP_NETLIST)
    link_design greenshank_pau_top
} else {
    read_db $::env(DATABASE)
}

# Constraints
# Port budgets count from the clock port in both sessions, because the one-instance top has no
# register to take the mean clock arrival from. The layout therefore reads the SDC as before the
# tree, and both slacks differ from sign-off's by the same mean insertion delay.
set ::clock_tree_built 0
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {$::env(VIEW) ne "abstract"} {
    read_spef $::env(SPEF)
}

# Slack at each port
# A port's slack is the worst of every path that starts or ends there, so a port whose arc is
# missing from the abstract shows as INF. Ports bounded by set_max_delay alone have no clock.
set clock_ports [get_ports {clk_core clk_cfg clk_ts}]
set out [open $::env(OUT) w]
puts $out "port\tdirection\tclock\tsetup_ps\thold_ps"
foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
        continue
    }
    set domains [lsort [lmap clock [get_property $port clock_domains] { get_name $clock }]]
    puts $out [join [list [get_full_name $port] [get_property $port direction] \
        [expr {[llength $domains] ? [join $domains ,] : "-"}] \
        [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $out

# Mean insertion delay, for relating these slacks to sign-off's
if {$::env(VIEW) ne "abstract"} {
    set ::clock_tree_built 1
    foreach clock {clk_core clk_cfg clk_ts} {
        puts [format "mean insertion of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock]]
    }
}
