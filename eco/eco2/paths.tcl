# Setup and hold of ECO 2's new paths, one corner and one mode a session

set corner $::env(CORNER)
set mode $::env(MODE)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(PNR_THREADS)

# Libraries of this corner alone, as sign-off times one corner at a time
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
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Ends of the new paths
# The new registers' data, scan and output pins, the reconnected registers' data pins, the scan
# inputs that now take a new flop's output, and the base pins moved to a new net.
proc pin_of {name pin} {
    get_pins "[string map {[ \\[ ] \\]} [string map {\\ {}} $name]]/$pin"
}
proc rows {path} {
    set handle [open $path]
    set lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
    close $handle
    lmap line $lines {split $line "\t"}
}
set reports $::env(REPORT_DIR)
set ends {}
foreach row [rows $reports/new_registers.tsv] {
    lassign $row register spare instance
    lappend ends [list "to $register D" -to [pin_of $instance D]]
    lappend ends [list "to $register SI" -to [pin_of $instance SI]]
    lappend ends [list "from $register" -from [pin_of $instance CLK]]
}
foreach row [rows $reports/reconnected.tsv] {
    lassign $row register
    lappend ends [list "to $register D" -to [pin_of $register D]]
}
foreach row [rows $reports/scan_links.tsv] {
    lassign $row flop after before
    lappend ends [list "scan link $flop to $before" -from [pin_of $flop CLK] -to [pin_of $before SI]]
}
foreach row [rows $reports/moved_pins.tsv] {
    lassign $row base_net new_net instance pin
    lappend ends [list "through $instance/$pin" -through [pin_of $instance $pin]]
}

# One line a path end and check
set out [open $::env(OUT) w]
puts $out "mode\tcorner\tcheck\tpath\tslack_ps\tstartpoint\tendpoint\tresult"
foreach end $ends {
    set label [lindex $end 0]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths {*}[lrange $end 1 end] -path_delay $delay]
        if {[llength $paths] == 0} {
            puts $out "$mode\t$corner\t$check\t$label\t\tnone\tnone\tno path"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set result [expr {$slack < 0 ? "FAIL" : "met"}]
        puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%s" $mode $corner $check $label $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $result]
        report_checks {*}[lrange $end 1 end] -path_delay $delay -fields {slew cap} -digits 1 \
            >> [file rootname $::env(OUT)].rpt
    }
}
close $out
puts [read [open $::env(OUT)]]
