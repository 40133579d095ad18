# Scratch route of ECO 2: the touched nets among the held ones, which stand as special wiring

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(PNR_THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$sram.lef
}
read_lef views/thermal_sensor.lef
read_def $::env(DEF_IN)

# Route
# The router takes special wiring as fixed, so it wires only the touched nets, on the block's
# signal layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose
file delete -force $::env(DRC_REPORT)
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 \
    -or_seed 1 -verbose 1
write_def $::env(DEF_OUT)
