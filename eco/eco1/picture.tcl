# Picture of the sensor corner of the ECO layout, with the cells that the ECO added marked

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

# The window holds the sensor, its keep-out and the south strip below it, where the sensor
# controller and the register port sit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_sensor] getBBox]
set x0 [expr {[$box xMin] / double($dbu) - 90}]
set x1 [expr {[$box xMax] / double($dbu) + 40}]
set y1 [expr {[$box yMax] / double($dbu) + 10}]

# The picture session draws no selection, so the standard cells that the ECO did not add are
# taken out of this session's copy, and the added ones stand alone beside the macros and the
# sensor's keep-out. Nothing is written.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]
        && ![regexp {^(eco1_|u_ts_ctrl\.threshold|u_ts_ctrl\.read_value\\?\[18)} $name]} {
        odb::dbInst_destroy $inst
    }
}
save_image -area [list $x0 0 $x1 $y1] -resolution 0.08 {*}[concat {*}[lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {list -display_option [list Layers/$layer false]}]] $::env(IMAGE)
