# Libraries, corners and parasitics shared by every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set pnr_dir $::env(PNR_DIR)
set sram_masters {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

set_thread_count $::env(PNR_THREADS)

# Corners
# Timing is judged at SS with FF loaded beside it for hold. The SRAM views exist at the
# typical corner only, so the same file serves both corners and the SDC derates it.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {family date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach sram $sram_masters {
        read_liberty -corner $corner $lib_dir/$sram.lib
    }
    read_liberty -corner $corner views/thermal_sensor_[string tolower $process].lib
}

# Design
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram $sram_masters {
        read_lef $platform/lef/$sram.lef
    }
    read_lef views/thermal_sensor.lef
    read_verilog $design_input
    link_design greenshank_pau
}

# Constraints
# The SDC carries the 5% on-chip variation and the 10% SRAM derate itself.
read_sdc constraints/func.sdc

# Cells the optimiser may use
# Flops stay LVT, the platform's weak and tiny cells stay out, and clock gates are only
# those that synthesis instantiated.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R
    SDF*_ASAP7_75t_SL ICG* DHL* DLL*}

# Parasitics
# The platform leaves M8 and M9 without resistance, which stops grid analysis, so they take
# the extraction rules' figures.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.3e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.3e-1
set_wire_rc -clock -layer M5
