# Picture of the spare cell groups among the macros

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$sram.lef
}
read_lef views/thermal_sensor.lef
read_def $::env(DEF)

# The picture session draws no selection, so every standard cell but the spares is taken out of
# this session's copy. Nothing is written.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -resolution 0.12 {*}[concat {*}[lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {list -display_option [list Layers/$layer false]}]] $::env(IMAGE)
