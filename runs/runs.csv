run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
lanes-2,2026-12-22,dae7244,synthesis,,,,,,20100,LANES=2 trial: 39994 cells (estimate; typical-only SRAM views)
lanes-3,2026-12-22,dae7244,synthesis,,,,,,23511,LANES=3 trial: 47365 cells
lanes-4,2026-12-22,dae7244,synthesis,2,0,,,,24854,LANES=4: 53770 cells; chosen
lanes-5,2026-12-22,dae7244,synthesis,,,,,,29249,LANES=5 trial: 61019 cells
lanes-6,2026-12-22,dae7244,synthesis,,,,,,31402,LANES=6 trial: 68609 cells
place-1,2026-12-22,cd4148b,placement,4.2,0.0,-126.9,,,45004,first placement of the full design; hold not yet repaired; cells 11355 um2 and macros 16085 um2 at 61.0%
clock-1,2026-12-22,cd4148b,clock tree,-62.9,-353.2,-10.7,,,,SRAM clock pins joined the nearest leaf net: 240 ps slew at the SRAM pins; hold repair stopped at its buffer limit (14205 cells)
clock-2,2026-12-22,cd4148b,clock tree,-107.9,,,,,,SRAM clock pins joined the net above the nearest leaf buffer: 399 ps slew at rclk; worse
clock-3,2026-12-22,cd4148b,clock tree,0.0,0.0,5.2,,,,each SRAM on a BUFx12 of its own fed one level above the leaves; 13898 hold cells (+3.9% of cell area)
groute-1,2026-12-22,cd4148b,global route,3.3,0.0,4.0,2515,,,stock 25% reserve on every layer: the buses overflow M6 over the stacks
groute-2,2026-12-22,cd4148b,global route,5.7,0.0,4.2,5,,,M6 reserve 5%: five single gcell edges over the reserve with free tracks
groute-3,2026-12-22,cd4148b,global route,,,,6,,,20% reserve on every layer: no gain; back to 25%
route-1,2026-12-22,cd4148b,detailed route,,,,5,2498,,vias dropped onto SRAM pins reach the macros' M4 supply stripes; 2470 markers along four tag and staging stacks
route-2,2026-12-22,cd4148b,detailed route,,,,5,87,,"V4 obstruction over every SRAM pin column: 12 at abutting permission macros, 32 at the sensor's M5 pins, 43 between supply straps"
route-3,2026-12-22,47587e7,detailed route,,,,7,103,,"new netlist; HB delay cells for hold (11692 cells, +2.7%); stacked macros one track apart: 28 obstruction-to-obstruction markers on M4 and the 32 at the sensor"
route-4,2026-12-22,47587e7,detailed route,9.7,0.0,1.4,10,75,12679,stacked macros two tracks apart: no signal marker left but the sensor's 32; slack on the extraction read back for both corners
eco-1,2026-12-22,47587e7,ECO,,,,,75,,hold to a 4 ps margin on extracted wires: 2959 hold cells; 5958 nets routed again; same 75 markers
signoff-1,2026-12-22,47587e7,sign-off,11.3,,-0.4,10,,12679,first complete sign-off on route-4: hold -0.4 ps at FF on one SRAM input; port buffers and crossing entries fail; VDDA_TS drop 0.28%
place-2,2026-12-22,47587e7,placement,-31.0,-127.1,-140.2,,,11498,buffer_ports on every port before repair; utilisation 61.3%
groute-4,2026-12-22,47587e7,global route,1.6,0.0,7.0,12,,,buffered ports after the tree and hold repair; twelve single edges over the reserve with free tracks; not yet routed in detail
route-5,2026-12-22,e84bd1f,detailed route,18.5,0.0,-2.7,14,0,46723,outline frozen at 189.54 x 246.51 um; M6/M8 pairs 2.6 um apart and VDDA_TS straps 1.0 um wide; sensor pins 72 nm clear; no router marker left
eco-2,2026-12-22,e84bd1f,ECO,11.3,0.0,6.4,,0,46723,hold to a 3 ps margin on the routed stage's extraction: 2944 hold cells; 0 markers; utilisation 61.5%
signoff-2,2026-12-22,84788e8,sign-off,1.6,0.0,4.8,14,0,46723,"layout at freeze: slack, electrical, crossings, routing, drc, lvs, gatesim, mutants pass; ir 2.54% VDD and 2.74% VSS with 25 um bumps"
ir-2,2026-12-22,84788e8,sign-off ir,,,,,,46723,20 um bumps on the same layout: worst drop 2.08%; VDDA_TS 0.31%
synth-6b,2026-12-22,4e0e9b5,synthesis,,,,,,31814,LANES=6 at freeze: 71979 cells (25031 registers); estimate +3 ps; equivalence with the RTL proved in 19 s
six-1,2026-12-22,64cc100,ECO,-29.4,-192.0,8.9,,0,59971,first six-lane flow in CI at 214.812 x 279.18 um: H1 clock-gate enable and queue count after the late pop; equivalence without an answer
six-2,2026-12-22,f085d21,ECO,-1.4,-1.4,7.3,,0,59971,H1 data by load enable; H2 outcome split; pointer queues (last-MiB change not yet in); ECO margin 3 ps gave -3.5 and 12 ps -1.4
six-3,2026-12-22,f085d21,ECO,11.8,0.0,9.6,,0,58941,netlist of six-2 at 212.976 x 276.75 um re-derived at 62%; routed 61.7% (16095 um2 cells; 20299 um2 macros)
six-4,2026-12-22,7800cd5,ECO,-3.0,-3.0,9.3,,0,58941,last MiB as a 39-bit sum in H1: that sum into h2_check_ok misses
six-5,2026-12-22,f485462,ECO,2.7,0.0,6.8,,0,58941,last MiB by incremented upper part; hold repair keeps 8 ps of setup (a port buffer had become a delay cell)
signoff-3,2026-12-22,f485462,sign-off,,,,,39,58941,complete run on six-5: slack and the rest pass; drc M9.W.5 on the 4.376 um M9 straps
six-6,2026-12-22,529ce8e,ECO,-6.5,-6.5,7.3,,0,58941,unread header bits dropped; port buffers kept out of ECO hold repair; M9 straps 1.96 um
six-7,2026-12-22,4e0e9b5,ECO,1.6,0.0,8.5,,0,58941,carry of the low line bits in H0; routed 61.2%; SLVT 11.7%; port registers within 29.1 ps (slow)
signoff-4,2026-12-22,5189967,sign-off,7.0,0.0,6.1,,0,58941,complete run with --record on six-7: SIGNOFF PASS (28 checks); drop 1.36% VDD / 1.43% VSS / 0.36% VDDA_TS with 25 um bumps
margin-1,2026-12-23,d2c0441,ECO,10.2,0.0,9.1,,0,58941,frozen scripts with the sensor's earliest output change at the clock edge
margin-2,2026-12-23,d2c0441,ECO,13.6,0.0,9.1,,0,58941,ECO (uncommitted step of fc97611) takes cells on paths within 18 ps to SLVT (135 cells)
margin-3,2026-12-23,fc97611,ECO,17.6,0.0,8.9,,0,58941,and sizes each tag way's clock buffer for useful skew (7 of 12 ways); SLVT 14.9%
signoff-5,2026-12-23,fc97611,sign-off,21.0,0.0,7.3,,0,58941,complete run on margin-3 without --record: 30 checks pass; faults failed on a fault command that printed its text without the fault
signoff-6,2026-12-23,a3538f0,sign-off,21.0,0.0,7.3,,0,58941,make signoff --record from an empty build: SIGNOFF PASS (30 checks); flow as margin-3 exactly; wrote runs/signoff.csv
release-1,2026-12-23,cf757b0,sign-off,21.0,0.0,7.3,,0,58941,make signoff --release from an empty build with no earlier build products on the machine: SIGNOFF PASS (31 checks; 4 faults; record within 2%); pending empty; 76 min
eco1-record,2026-12-23,60033a0,sign-off,21.0,0.0,7.3,,0,58941,"ECO 1 on release 1.0's build with --record: SIGNOFF PASS greenshank_pau_eco1 (31 checks); 349 cells added, 166 removed, 0 moved, 868 nets rerouted; drop analysed without the bump points (see eco1-ir)"
eco1-ir,2026-12-23,b5fd733,sign-off,,,,,,58941,"ECO 1 drop with the block's bump points (--only ir on the eco1-record build): VDD 1.36%, VSS 1.43%, VDDA_TS 0.36%"
release-2,2026-12-23,b5fd733,sign-off,21.0,0.0,7.3,,0,58941,make signoff --release from an empty build in a fresh clone: SIGNOFF PASS greenshank_pau (31 checks) and greenshank_pau_eco1 (32 checks; 3 faults; record within 2%); pending empty; 120 min
grade-trial,2026-12-23,2ca8c63,clock tree,-38.9,-4181.4,4.7,,,58941,release 1.1's RTL at 666 ps; worst 100 endpoints grouped by cause in runs/speed_grade.rst
grade-3,2026-12-23,c500424,routed,-25.4,-1020.1,7.2,,0,58941,666 ps RTL changes before the layout ones; tag cycle of lanes 2 and 3 left
grade-4,2026-12-23,c500424,routed,13.8,0.0,4.8,,0,58941,tag ways one level higher in the tree; table reads chosen from registers failed the bench registers run (watchdog)
grade-5,2026-12-23,c500424,routed,-16.4,-206.7,7.5,,0,58941,table reads as before; offset registers far from the ways
grade-6,2026-12-23,c500424,routed,19.1,0.0,9.6,,0,58941,H1 offset taken and held; mean insertion 343.9/222.0 ps fails the 10 ps window
grade-7,2026-12-23,5b02b89,routed,13.0,0.0,8.0,,0,58941,BUFx16f and BUFx24 in the tree: mean insertion 319.1/211.6 ps; layout of release 2.0
release-3,2026-12-23,5905ccf,final,13.0,0.0,8.0,,0,58941,make signoff from an empty build: every stage and own check passed; sign-off step refused --record with --release
record-666,2026-12-23,5905ccf,sign-off,,,,,0,58941,signoff --record greenshank_pau_fast on the release-3 build: SIGNOFF PASS (30 checks)
record-709,2026-12-23,5905ccf,sign-off,,,,,0,58941,signoff --record greenshank_pau on the release-3 build: stopped before it ended at the end of the session; no check failed until then
slack-666,2026-12-23,ad4d9c3,sign-off,6.9,,7.7,,,58941,slack-only sign-off at 666 ps of the release-3 layout rebuilt: all 179 endpoints under 20 ps are input ports
margin-1,2026-12-23,ad4d9c3,routed,15.3,0.0,8.9,,0,58941,ECO copy repairing setup to 24 ps: sign-off setup +13.1 ps and hold +8.5 ps at 666 ps
margin-2,2026-12-23,ad4d9c3,routed,14.7,0.0,8.5,,0,58941,ECO copy stepping down 697 delay cells on input paths with repair to 12 ps: sign-off +6.6 / +8.5 ps
margin-3,2026-12-23,b8e37ea,routed,18.3,0.0,8.8,,0,58941,ECO copy with both: sign-off +14.9 / +8.5 ps at 666 ps; SLVT 10.1%; the ECO stage of release 2.0
build-4,2026-12-24,b8e37ea,final,18.3,0.0,8.8,,0,58941,route from 9f8e517's scripts and the ECO stage at 24 ps with the delay cells stepped down; own checks and hand-off views pass; SLVT 10.1%
record-709-b,2026-12-24,2c7dd89,sign-off,57.9,,8.5,,0,58941,signoff --record greenshank_pau on build-4: 30 checks passed; record failed only on the pending row it made obsolete
record-666-b,2026-12-24,2c7dd89,sign-off,14.9,,8.5,,0,58941,signoff --record greenshank_pau_fast on build-4: SIGNOFF PASS (30 checks)
release-4,2026-12-24,b76311c,sign-off,14.9,,8.5,,0,58941,make signoff SIGNOFF_FLAGS=--release from an empty build: SIGNOFF PASS for greenshank_pau and greenshank_pau_fast (30 checks each); 132 minutes
release-5,2026-12-24,b76311c,sign-off,14.9,,8.5,,0,58941,make signoff SIGNOFF_FLAGS=--release from an empty build beside the lock folder: SIGNOFF PASS for greenshank_pau and greenshank_pau_fast (31 checks each with lock); 159 minutes
spares-1,2026-12-24,,detailed route,,,,,117,,spare stage at 666 ps on release 2.0's placement: spare flops as tree sinks; no clearance from macros; 28 um reach; 50 groups (950 cells); markers along stack Sa's pin edge
spares-2,2026-12-24,,detailed route,,,,,107,,as spares-1 with 6 um centre clearance and a 3 um legalisation halo from macros
spares-noclk,2026-12-24,,detailed route,,,,,0,,diagnostic: spares-2's groups with the spare flops unclocked; the tree builder still built the core tree 9 to 13 levels deep
spares-none,2026-12-24,,detailed route,,,,,0,,diagnostic: the same stages with no spare cells
spares-3,2026-12-24,,detailed route,,,,,85,,spare flops hung on leaf nets after the tree; 6 / 3 um clearance; 50 groups (950 cells)
spares-x1,2026-12-24,,detailed route,,,,,0,,2 / 1.5 um clearance; 46 groups (874 cells); one cell 30.3 um from every group
spares-x2,2026-12-24,,detailed route,,,,,137,,2 / 1.5 um clearance and 25 um reach; 58 groups (1102 cells)
spares-r27,2026-12-24,,detailed route,,,,,251,,27 um reach; 48 groups (912 cells); markers in one column at Sa's pin edge (x = 115.02 to 115.12 um) where long M5 wires took the tracks
spares-r26,2026-12-24,,final,22.7,,8.5,,0,,26 um reach; 56 groups (1064 cells); the stage as committed in e69ad23; slack after the ECO stage; 62.0% utilisation; SLVT 14.0%; clock check failed: mean clk_core insertion 350.9 / 234.5 ps against 317.6 / 208.6 ps
spares-5,2026-12-24,,detailed route,,,,,130,,spares-r26's groups unplaced for the tree builder: tree as release 2.0's (322.1 to 341.1 ps; 8 to 10 levels) but markers on Sa's pin edge
spares-5b,2026-12-24,,detailed route,,,,,130,,spares-5 again on the same clock stage database without the M5 strip; no extraction
spares-6,2026-12-24,,detailed route,-3.3,,8.0,,0,,M5 strip at every SRAM pin edge (0.6 um in and 1.2 um out; 10% of the tracks kept) on spares-5's groups; slack after detailed route; the strip taken into the stage
spares-7,2026-12-24,,detailed route,-14.6,,7.1,,0,,strip 0.6 um in and 2.4 um out with 20% of the tracks kept
spares-8,2026-12-24,,detailed route,-6.8,,7.9,,0,,spares-r27's groups (251 markers before) with spares-6's strip
spares-9,2026-12-24,236f206,final,21.3,,8.5,,0,58941,make final from release 2.0's placement with the spare stage and the M5 strip: 56 groups (1064 cells; 1.22%); slack at 666 ps after the ECO stage; mean clk_core insertion 317.4 / 210.3 ps; utilisation 62.0%; SLVT 14.6%; layout of release 2.1
record-666-c,2026-12-24,236f206,sign-off,20.7,,8.3,,0,58941,signoff --record greenshank_pau_fast on the spares-9 build: SIGNOFF PASS (30 checks); 593 mW; drop 1.42% VDD / 1.49% VSS / 0.36% VDDA_TS
record-709-c,2026-12-24,236f206,sign-off,63.7,,8.3,,0,58941,signoff --record greenshank_pau on the spares-9 build: SIGNOFF PASS (30 checks); 568 mW; drop 1.36% VDD / 1.43% VSS / 0.36% VDDA_TS
trial_plain,2026-12-24,,ECO,,,,,0,,ECO 2 metal-only stage on release 2.1's layout with the router finishing the 38 touched nets on the whole database (ECO2_ROUTE=plain): 5 untouched nets changed next to the used spares; the default routes them in a scratch session
trial_hold,2026-12-24,,ECO,,,,,0,,ECO 2 chain with a 40 ps hold margin (ECO_HOLD_MARGIN=40): three spare buffers chained before the new flops; +68.6 ps hold at FF there; every untouched wire kept; not the ECO layout
release-6,2026-12-24,919d519,sign-off,20.7,,8.3,,0,58941,make signoff SIGNOFF_FLAGS=--release on 919d519 in a fresh clone beside the lock folder from an empty build: SIGNOFF PASS for greenshank_pau and greenshank_pau_fast (31 checks each with lock); final DEF equal to spares-9's; 168 minutes
mends-1,2026-12-25,5ad9fb0,ECO,-815.9,,,,0,58941,"ECO 2 with the table access mends on spare gates (earlier RTL form): 95 spare gates, 8 spare flops, 239 nets rerouted; setup on the stage's extraction at 666 ps; scan links into clk_core chains at -8.6 ps hold"
mends-2,2026-12-25,,ECO,-926.7,,8.4,,0,58941,present RTL form on spares; gates on moved pins placed first: the held-write register's 14-gate cone spread over four groups
mends-3,2026-12-25,,ECO,-741.1,,8.4,,0,58941,one NAND or NOR per group of moved pins; cones placed whole at their median
mends-4,2026-12-25,,ECO,,,,,13,58941,"the patch's gates as new cells in the room of fill cells, routed in the scratch session: 13 router markers at the new cells' pins"
mends-5,2026-12-25,,ECO,-126.8,,8.4,,0,58941,"new cells, router finishing the touched nets on the whole layout"
mends-6,2026-12-25,,ECO,-63.4,,8.4,,0,58941,one OR or AND per substituted net beside its moved pins
mends-7,2026-12-25,,ECO,-64.0,,8.5,,0,58941,SLVT x4 gates; permission address paths slowed by the cut's wire on a base AND3x1
mends-8,2026-12-25,,ECO,-78.0,,8.4,,0,58941,BUFx2 taps at the drivers of base nets read far away
mends-9,2026-12-25,,ECO,-45.2,,8.5,,0,58941,macro pins' gates by their inputs; BUFx4 taps; x6 gates on macro pins
mends-10,2026-12-25,beb9521,ECO,-6.9,,8.4,,0,58941,patch mapped for speed (300 ps budget): 108 new cells; sign-off rtl 6 of 6 and frozen 11 of 11 on it
mends-11,2026-12-25,cd29b88,ECO,-2.4,,8.4,,0,58941,"no tap on nets of strong base drivers; SLVT OR2x6: 98 new cells, 9 spare flops, 2184 fill cells replaced; the layout of record"
eco2fast-1,2026-12-25,cd29b88,sign-off,,,,,,58941,"signoff run greenshank_pau_eco2_fast on mends-11 before the supply fix, stopped after grid failed: 196 supply pins of new cells on no net"
eco2fast-2,2026-12-25,57acc55,sign-off,,,,,,58941,"signoff run greenshank_pau_eco2_fast on mends-11 with the supply pins connected, stopped after electrical failed: 5 pins over 0.32 ns slew at SS on the untapped reset net; slack 36 of 36 passed"
mends-12,2026-12-25,d3b7b36,ECO,-2.4,,8.4,,0,58941,"every far-read base net tapped by a BUFx6f: 108 new cells, 9 spare flops, 2418 fill cells replaced, 281 nets rerouted (sign-off's count); the layout of record"
eco2fast-3,2026-12-25,d3b7b36,sign-off,2.8,,8.2,,0,58941,"signoff run greenshank_pau_eco2_fast on mends-12: 31 passed, failed only record (no --record row yet); 593 mW; drop 1.49%, VDDA_TS 0.36%; 77 minutes"
eco2-record,2026-12-25,3e2892f,sign-off,45.8,,8.2,,0,58941,"signoff run greenshank_pau_eco2 --record on mends-12: SIGNOFF PASS (31 passed); 568 mW; drop 1.43%, VDDA_TS 0.36%; wrote its rows in runs/signoff.csv"
mends-13a,2026-12-25,,ECO,-94.4,,8.4,,0,58941,"trial from mends-12: NAND2x2 of the complement at the substituted pins with the register's output buffered twice; lane 3's table_wait drove 28 fF; not taken"
mends-13b,2026-12-25,,ECO,-13.3,,8.3,,0,58941,"trial: the NAND's register input through its own inverter; the complement's OR3x2 drove the long wire; not taken"
mends-13c,2026-12-25,,ECO,-16.0,,8.4,,0,58941,"trial: the NAND at the place of the base inverter it stands for, driving 14.5 fF in 62 ps; not taken"
mends-13,2026-12-25,6023426,ECO,13.6,,8.5,,0,58941,"OR gates of mends-12; hold25035 taken out of lane 5's decoder address path (hold at FF 50.7 ps after); register output buffers beside their flops; patch mapped to SLVT: 95 new cells, 2147 fill cells replaced, worst new path +26.6 ps, 261 nets rerouted (sign-off's count); the layout of record"
eco2fast-4,2026-12-25,6023426,sign-off,18.7,,8.3,,0,58941,"signoff run greenshank_pau_eco2_fast --record on mends-13: 31 passed, failed only record on the stale pending row for the missing record (removed); wrote its rows in runs/signoff.csv; 593 mW; drop 1.42% VDD, 1.49% VSS, 0.36% VDDA_TS; 75 minutes"
eco2-record-2,2026-12-25,05d34b5,sign-off,61.7,,8.3,,0,58941,"signoff run greenshank_pau_eco2 --record on mends-13: SIGNOFF PASS (31 passed); 568 mW; drop 1.36% VDD, 1.43% VSS, 0.36% VDDA_TS; renewed its rows in runs/signoff.csv; 88 minutes"
ci-dry-1,2026-12-25,a08e170,CI,13.6,,8.5,,0,58941,"HOME= bash .ci/run in a fresh clone: 33 passed, 0 failed in 31 minutes beside a sign-off run; base and ECO 2 final DEF equal to the working build's (mends-13)"
eco2fast-5,2026-12-25,4de2877,sign-off,18.7,,8.3,,0,58941,"signoff run greenshank_pau_eco2_fast on mends-13 with signoff/pending empty: SIGNOFF PASS (32 passed, record included); 593 mW; drop 1.42% VDD, 1.49% VSS, 0.36% VDDA_TS; 93 minutes"
eco2-spare-1,2026-12-25,8487b71,ECO,-517.3,,8.5,,0,58941,"make eco2 ECO2_CELLS=spare (scripts of 125f55a) on release 2.1's final layout: 86 spare gates, 9 spare flops, 3 spare hold buffers, no new cell, 221 nets rerouted in the scratch session; the form on spare gates alone still misses setup"
release-7,2026-12-25,125f55a,sign-off,18.7,,8.3,,0,58941,"make signoff SIGNOFF_FLAGS=--release in a fresh clone beside the lock folder with an empty build folder: SIGNOFF PASS greenshank_pau (31 passed), greenshank_pau_fast (31), greenshank_pau_eco2 (32), greenshank_pau_eco2_fast (32); every own check passed; base and ECO 2 final DEF equal to the working build's (mends-13); WNS is the worst of the four (ECO 2 at 666 ps); 286 minutes"
drc57-1,2026-12-26,a2c7b3f,sign-off,,,,,1,58941,"signoff run greenshank_pau_fast --only drc --seed 57 on release 2.2's base layout rebuilt from a2c7b3f: FAIL rule/M6.W.2 at (117.58, 87.20), a VDDA_TS landing 0.920 um tall; 124 of 616 windows"
grid-trim-1,2026-12-26,a2c7b3f,ECO,12.6,0.0,8.6,,0,58941,"trial: the VDDA_TS M6 landing trimmed in the grid stage instead; placement moved every cell (placement setup WNS +6.3 ps against -107.6 ps), so the trim went to the final stage"
supply-mends-1,2026-12-26,8d6bfeb,ECO,13.6,0.0,8.5,,0,58941,"make final and make eco2 with the supply mends: 8 VDDA_TS M6 landings and 15,309 of 47,190 M2-to-M4 stacks trimmed; make tip-spacing 5,943 (base) and 5,941 (ECO 2) short edges under the rule before, 0 and 0 after; ECO 2 keeps every cell, 8 touched nets routed differently; WNS and hold are ECO 2's stage figures"
drc57-2,2026-12-26,8d6bfeb,sign-off,,,,,0,58941,"signoff run greenshank_pau_fast --only drc --seed 57 on the mended base layout: PASS (3 of 3), the same 124 windows"
mends-eco2fast-1,2026-12-26,8d6bfeb,sign-off,20.9,,8.3,,0,58941,"signoff run greenshank_pau_eco2_fast --seed 57 on the mended ECO 2 layout: SIGNOFF PASS (32 passed, record included); 593 mW; drop 1.49% worst, 0.42% VDDA_TS; mutants 86.7% and control 70% in seed 57's draw; 87 minutes"
ci-dry-2,2026-12-26,8c341f3,CI,21.3,0.0,8.5,,0,58941,"bash .ci/run in a fresh clone beside the lock folder with an empty build folder and HOME unset, beside sign-off run mends-fast-1: 35 passed, 0 failed in 52 minutes; base and ECO 2 final DEF equal to the working build's; WNS and hold are the base ECO stage's"
mends-fast-1,2026-12-26,8d6bfeb,sign-off,20.7,,8.3,,0,58941,"signoff run greenshank_pau_fast --seed 57 on the mended base layout: SIGNOFF PASS (31 passed, record included); 593 mW; drop 1.42% VDD, 1.49% VSS, 0.42% VDDA_TS; mutants 86.7% and control 70% in seed 57's draw; 97 minutes beside ci-dry-2"
drc-seeds-1,2026-12-26,8d6bfeb,sign-off,,,,,0,58941,"signoff run greenshank_pau_fast --only drc with --seed 11 and --seed 23 on the mended base layout: PASS each, 124 of 616 windows a draw; runs with seeds 31 and 47 were stopped to leave the cores to mends-eco2-1"
mends-eco2-1,2026-12-27,8d6bfeb,sign-off,63.9,,8.3,,0,58941,"signoff run greenshank_pau_eco2 --seed 57 on the mended ECO 2 layout at 709 ps: SIGNOFF PASS (32 passed, record included); 568 mW; drop 1.36% VDD, 1.43% VSS, 0.42% VDDA_TS; mutants 86.7% and control 70% in seed 57's draw; 124 minutes, part beside drc-seeds-1"
release-8,2026-12-27,06bd446,sign-off,20.7,,8.3,,0,58941,"make signoff SIGNOFF_FLAGS=--release on the mended tree in a fresh clone beside the lock folder with an empty build folder: base and ECO 2 final DEF equal to the working build's (the --seed 57 runs); every own check passed; SIGNOFF PASS greenshank_pau (31 passed) and greenshank_pau_fast (31); greenshank_pau_eco2 had passed every check up to goals when the run was stopped at 345 minutes, greenshank_pau_eco2_fast not started; each sign-off run about 90 minutes; VDDA_TS drop 0.42%; WNS is the base at 666 ps"
