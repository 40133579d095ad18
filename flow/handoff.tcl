# Hand-off views of the final Greenshank-PAU, one corner or one mode a session

set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(HANDOFF_DIR)
set work $out/work
set_thread_count 4

# Libraries of this corner alone
# With several corners loaded the fast view took the slow clock-to-output, which hides hold at
# the top. The SRAM views exist at the typical corner only and serve every corner.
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
read_db $::env(PNR_DIR)/final.odb

# Parasitics
# A mode session reads the extraction that its corner's session wrote.
set spef $out/greenshank_pau_$corner.spef
if {![info exists ::env(MODE)]} {
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.3e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.3e-1
    foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1

# Constraints of one mode, as they were signed off
if {[info exists ::env(MODE)]} {
    read_sdc constraints/$::env(MODE).sdc
    write_sdc $out/greenshank_pau_$::env(MODE).sdc
    exit
}

# Timing view
# The copy of the SDC has no set_driving_cell, which would count the clock port's driver into
# every arc of the view.
read_sdc $work/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name greenshank_pau_$corner $work/greenshank_pau_$corner.lib

# Abstract and netlist with supplies
# Every layer in use is blocked over the die. The M7 obstruction is opened over the reserved
# tracks afterwards.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $work/greenshank_pau_bloated.lef
    write_verilog -include_pwr_gnd $out/greenshank_pau_pg.v
}
