# Power of each spare cell at TT, for scripts/spare_power.py
# DATABASE, SPEF, OUT and CORE_PERIOD come from the environment.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {family date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$sram.lib
}
read_liberty views/thermal_sensor_tt.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The spare inputs are tied, so only the flops' clock pins switch.
report_power -instances [get_cells spare_*] -digits 9 > $::env(OUT)
report_power -digits 6 >> $::env(OUT)
