# Worst setup and hold through each thermal sensor pin, one corner a session
# Reads the final layout with an extraction of the sign-off run (SPEF) and the functional SDC.

set process $::env(PROCESS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 4

# Libraries of this corner alone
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
read_db $::env(DATABASE)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Pins
# The outputs are timed to the flops that capture them, start to the sensor itself.
set sensor [get_cells -hierarchical -filter "ref_name == thermal_sensor"]
set groups [dict create \
    start [list -to [get_pins [get_full_name $sensor]/start]] \
    code [list -from [get_pins [get_full_name $sensor]/code*]] \
    done [list -from [get_pins [get_full_name $sensor]/done]] \
    alarm [list -from [get_pins [get_full_name $sensor]/alarm]]]

set out [open $::env(OUT) w]
puts $out "pin\tcheck\tslack_ps\tendpoint"
dict for {name selection} $groups {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths {*}$selection -path_delay $delay]
        if {[llength $paths] == 0} {
            error "no $check path through sensor pin $name"
        }
        set path [lindex $paths 0]
        puts $out [format "%s\t%s\t%.1f\t%s" $name $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        report_checks {*}$selection -path_delay $delay -format full >> $::env(OUT).rpt
    }
}
close $out
puts [read [open $::env(OUT)]]
