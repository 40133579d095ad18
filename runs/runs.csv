run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
lanes-2,2026-12-22,dae7244,synthesis,,,,,,20100,LANES=2 trial: 39994 cells (estimate; typical-only SRAM views)
lanes-3,2026-12-22,dae7244,synthesis,,,,,,23511,LANES=3 trial: 47365 cells
lanes-4,2026-12-22,dae7244,synthesis,2,0,,,,24854,LANES=4: 53770 cells; chosen
lanes-5,2026-12-22,dae7244,synthesis,,,,,,29249,LANES=5 trial: 61019 cells
lanes-6,2026-12-22,dae7244,synthesis,,,,,,31402,LANES=6 trial: 68609 cells
place-1,2026-12-22,cd4148b,placement,4.2,0.0,-126.9,,,45004,first placement of the full design; hold not yet repaired; cells 11355 um2 and macros 16085 um2 at 61.0%
