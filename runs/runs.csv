run,date,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,notes
2026-12-21-synth-eou_lane,2026-12-21,3032c07,eou_lane,synth,9,0,,,,3514.6,21052,first synthesis; estimate meets 1250 ps; 5 macros; SLVT 2.8%
2026-12-21-synth-eou_coalescer,2026-12-21,3032c07,eou_coalescer,synth,7,0,,,,2350.6,17098,MERGE_COLUMNS 4; unit total 108995 cells; 6 macros
2026-12-21-synth-eou_coalescer,2026-12-21,3032c07,eou_coalescer,synth,2,0,,,,1923.4,13891,MERGE_COLUMNS 2 trial; unit total 105788 cells
2026-12-21-synth-eou,2026-12-21,3032c07,eou,synth,-43,,,,,1228.5,7802,partitions as black boxes; tree latency charged to port budgets
2026-12-21-synth-eou,2026-12-21,3032c07,eou,synth,5,0,,,,1222.9,7689,clocks at zero latency in synthesis
2026-12-21-place-eou_coalescer,2026-12-21,e4fe375,eou_coalescer,place,82,0,,,,2776,,first placement at 98.1 x 129.6 um: 49.5% and four chains of 896 flops
2026-12-21-route-eou_coalescer,2026-12-21,e4fe375,eou_coalescer,route,,,,,,,,detailed route stopped: 764 macro pins off the M4 tracks (DRT-0073); macros now on a 2.16 um grid
2026-12-21-route-eou_coalescer,2026-12-21,e4fe375,eou_coalescer,route,11,0,10,,2,,,two M4 spacing violations at the seams of abutted macros (slack at global route); stacked macros now one grid step apart
2026-12-21-route-eou_coalescer,2026-12-21,91f18a0,eou_coalescer,route,103,0,-17,0,0,2912,,final timing read without the extraction: the hold misses at a scan input and the staging banks were artefacts; SPEF now read back
2026-12-21-route-eou_coalescer,2026-12-21,91f18a0,eou_coalescer,route,9,0,10,0,0,2913,,SPEF read back: timing met at 98.1 x 129.6 um but 50.6% against 52%
2026-12-21-route-eou_coalescer,2026-12-21,0614d0c,eou_coalescer,route,50,0,10,0,0,2905,19794,97.2 x 127.44 um: 51.9% at the end of the flow; 7% of the die over routing capacity at global route
2026-12-21-route-eou_lane,2026-12-21,91f18a0,eou_lane,route,37,0,-24,0,0,4507,,lane from a netlist of the landing RTL: 54.5% at 118.4 um wide (hold read without the extraction); outline widened to 119.232 um
2026-12-21-place-eou_lane,2026-12-21,91f18a0,eou_lane,place,99,0,,,,4222,22453,released lane netlist placed at 52.0%; the CI part (flow to placement and early sign-off) takes 2 min 45 s
2026-12-21-route-eou_lane,2026-12-21,0614d0c,eou_lane,route,37,0,10,0,0,4544,26100,lane to GDS and views at 54.35%; 2982 hold buffers (4.7% of cell area)
2026-12-21-signoff-eou_lane,2026-12-21,0614d0c,eou_lane,signoff,48,0,9,0,0,4544,26100,first whole sign-off: clock slew 156 ps and port skew on one overloaded leaf; 58 ports without a buffer; gate-level simulation fails on the synthesized netlist too
2026-12-21-signoff-eou_lane,2026-12-21,8768486,eou_lane,signoff,49,0,9,0,0,4543,26101,second whole sign-off: every layout and timing check passes; gate-level simulation fails on the synthesized netlist too; record row not written
2026-12-21-route-eou_coalescer,2026-12-21,8768486,eou_coalescer,route,40,0,10,0,0,2917,19987,with port buffers and SRAM leaf buffers: 52.0%; sign-off's clocks electrical and slack pass (+45 ps and +10 ps)
2026-12-21-signoff-eou_coalescer,2026-12-21,8768486,eou_coalescer,signoff,45,0,10,0,0,2917,19987,first whole sign-off: every layout and timing check passes; gate-level simulation fails as the lane's (RATE wrong after power-on); record row not written
2026-12-21-floorplan-eou,2026-12-21,6891d0f,eou,route,,,,,2559,,,"planned outlines only: taps 3.5 ps apart with 98 um lanes, 23.3 ps once the coalescer's branch bent the trunk, 6.7 ps with a branch per lane and equal wire from the bar"
2026-12-21-route-eou,2026-12-21,45723a4,eou,route,22,0,8,0,0,,,"partitions' views: 264 coalescer pins off their tracks under place_macro -exact, then a clean route; taps 10.9 ps apart"
2026-12-21-route-eou,2026-12-21,8fcb0b6,eou,route,43,0,5,0,0,,,"channels measured after place_macro's snap (11.964 um); M5 halo round the partitions cleared the last violation"
2026-12-21-route-eou,2026-12-21,e41855c,eou,route,72,0,10,0,0,,,"trunk and legs 0.16 um wide: trunk 60 to 25 ps, taps 8.7 ps apart"
2026-12-21-route-eou,2026-12-21,cfc329b,eou,route,79,0,8,0,0,,,"register tree balanced on global routes: 381 against 387 ps; about 2300 hold cells"
2026-12-21-route-eou,2026-12-21,ff867f8,eou,route,4,0,4,0,0,,,"hold repaired only where missed, no repair_design on global routes: 623 hold cells"
2026-12-21-route-eou,2026-12-21,4c990fa,eou,route,32,0,5,0,0,1896,12649,"port buffers, supply pins at the bumps, GDS streamed as for the partitions; 290 hold cells; taps 7.1 ps apart"
2026-12-21-signoff-eou_coalescer,2026-12-21,e4a170e,eou_coalescer,signoff,45,0,10,0,0,2849,,SIGNOFF PASS after the bench's power-on fix; figures recorded in runs/signoff.csv
2026-12-21-signoff-eou,2026-12-21,25a6320,eou,signoff,,,-7,0,0,,,"first sign-off: GDS merge drew cells unlike their libraries (lvs), 71 ports without buffers, scan_in hold -7 ps, drop fed only at the die edge 2.6%"
2026-12-21-signoff-eou,2026-12-21,4c990fa,eou,signoff,,,-11,0,0,1896,12649,"lvs, electrical, routing, clocks pass; scan_in to partitions -11 ps hold (wide trunk read narrow); VSS drop 2.38% at the coalescer"
2026-12-21-route-eou,2026-12-21,e4a170e,eou,route,22,0,6,0,0,1883,12558,"trunk at the least width, M7 straps 5.4 um apart; 204 hold cells; taps 12.9 ps apart"
2026-12-21-signoff-eou_lane,2026-12-21,8768486,eou_lane,signoff,49,0,9,0,0,4482,,SIGNOFF PASS after the bench's power-on fix and the min-normal step element; figures recorded in runs/signoff.csv
2026-12-21-signoff-eou,2026-12-21,7517302,eou,signoff,56,0,5,0,,1883,12553,fourth run without drc: every check passes but ir (VSS 2.009% against 2%); drc on its own run; bumps to 37.8 um next
2026-12-21-signoff-eou,2026-12-21,22d986f,eou,signoff,,,,,,,,fifth run (grid power ir only): bumps 37.8 um apart; VSS drop 1.81% and VDD 1.32%
2026-12-21-signoff-eou,2026-12-21,22d986f,eou,signoff,56,0,5,0,,1883,12553,sixth run: every check but drc passes on the final layout (28 passed)
2026-12-21-signoff-eou,2026-12-21,7517302,eou,signoff,,,,,0,,,whole DRC of the fourth layout (198 of 988 windows): pass
2026-12-21-signoff-eou,2026-12-21,22d986f,eou,signoff,,,,,0,,,seventh run: whole DRC of the final layout (198 of 988 windows) passes
2026-12-21-signoff-clean,2026-12-21,c678bc5,eou,signoff,56,0,5,0,0,1883,12553,make signoff from a fresh clone: SIGNOFF PASS at all three levels and 15 of 15 own checks in 76 minutes
2026-12-21-release,2026-12-21,62c2677,eou_lane,signoff,49,0,9,0,0,4482,26096,release build: SIGNOFF PASS in the make signoff run and with --release; 28 of 30 mutants (26 at a release)
2026-12-21-release,2026-12-21,62c2677,eou_coalescer,signoff,45,0,10,0,0,2849,19981,release build: SIGNOFF PASS in the make signoff run and with --release
2026-12-21-release,2026-12-21,62c2677,eou,signoff,56,0,5,0,0,1883,12553,release build: SIGNOFF PASS in the make signoff run (75 min at pinned threads) and with --release; 16 of 16 own checks
2026-12-21-release-1.1,2026-12-21,9322495,eou_lane,signoff,62,0,10,0,0,4573,27337,release 1.1 candidate: SIGNOFF PASS in make signoff and with --release; 420 spare cells; utilization 55.0002% misses 54 +- 1 (54.63% without spares)
2026-12-21-release-1.1,2026-12-21,9322495,eou_coalescer,signoff,70,0,10,0,0,2857,20006,release 1.1 candidate: SIGNOFF PASS in make signoff and with --release; 320 spare cells
2026-12-21-release-1.1,2026-12-21,9322495,eou,signoff,25,0,3,0,0,2203,15916,release 1.1 candidate: SIGNOFF PASS in make signoff (78 min); checks 17 of 20: flat setup -3.8 ps and 6 negative top sides; 240 spare cells
2026-12-22-release-1.1,2026-12-22,53d21d0,eou_lane,signoff,64,0,9,0,0,4527,26722,release 1.1: SIGNOFF PASS in make signoff and with --release; 420 spare cells; utilization 54.66% (54.30% without spares)
2026-12-22-release-1.1,2026-12-22,53d21d0,eou_coalescer,signoff,98,0,10,0,0,2868,20143,release 1.1: SIGNOFF PASS in make signoff and with --release; 320 spare cells
2026-12-22-release-1.1,2026-12-22,53d21d0,eou,signoff,29,0,5,0,0,1924,12668,release 1.1: SIGNOFF PASS in make signoff (74 min); checks 20 of 20; flat setup +37.4 ps and hold +5.0 ps; no negative side; 240 spare cells
2026-12-22-release-1.2,2026-12-22,8425e68,eou_lane,signoff,64,0,9,0,0,4527,26722,release 1.2 build: release 1.1's lane rebuilt exactly (DEF and GDS digest equal); SIGNOFF PASS
2026-12-22-release-1.2,2026-12-22,8425e68,eou_coalescer,signoff,98,0,10,0,0,2868,20143,release 1.2 build: release 1.1's coalescer rebuilt exactly; SIGNOFF PASS
2026-12-22-release-1.2,2026-12-22,8425e68,eou,signoff,29,0,5,0,0,1924,12668,release 1.2 build: release 1.1's top rebuilt exactly and confirmed by the ECO's base check; SIGNOFF PASS; checks 20 of 20
2026-12-22-release-1.2,2026-12-22,8425e68,eou_eco,eco,28,0,5,0,0,1924,12668,release 1.2: metal-only change with 13 spares; 35 nets rerouted; frozen 0 changes; SIGNOFF PASS (110 min make signoff); checks-eco 8 of 9 in that run (scan check rule on used spares) and 9 of 9 after 85b43e0; flat setup +28.2 ps and hold +5.1 ps
2026-12-22-release-2.0-attempt-1,2026-12-22,e85a2ce,eou_lane,signoff,38,0,10,0,0,4479,25661,first release attempt of 2.0: SIGNOFF PASS at eou_lane_900 and eou_lane
2026-12-22-release-2.0-attempt-1,2026-12-22,e85a2ce,eou_coalescer,signoff,21,0,10,0,0,2922,20586,first release attempt of 2.0: eou_coalescer_900 FAIL on port-register skew at SS (60.7 ps against 55.55 ps); eou_coalescer PASS; top not run
2026-12-22-release-2.0-attempt-2,2026-12-22,3c446bc,eou_lane,signoff,38,0,10,0,0,4479,25661,second release attempt: SIGNOFF PASS at eou_lane_900 and eou_lane in make signoff and with --release; +102.0 ps at 800 MHz; SLVT 2.68%
2026-12-22-release-2.0-attempt-2,2026-12-22,3c446bc,eou_coalescer,signoff,43,0,10,0,0,2902,20357,second release attempt: clock trunks routed first; port-register skew 20.4 ps; SIGNOFF PASS at both grades in make signoff and with --release; +122.5 ps at 800 MHz
2026-12-22-release-2.0-attempt-2,2026-12-22,3c446bc,eou,signoff,9,0,7,0,0,1878,12275,second release attempt: SIGNOFF PASS at eou_900 and eou in make signoff (110 min); checks 23 of 23; flat setup +14.0 ps (900) and +63.0 ps (800); flat hold +9.3 ps; --release of eou FAIL on record (power 151.19 against 155.87 mW recorded: the 800 MHz run had counted the 900 MHz coalescer)
2026-12-22-release-2.0,2026-12-22,de1f9e7,eou_lane,signoff,38,0,10,0,0,4479,25661,release 2.0: layout equal to the second attempt's; SIGNOFF PASS at eou_lane_900 and eou_lane in make signoff and with --release; +102.0 ps at 800 MHz; SLVT 2.68%
2026-12-22-release-2.0,2026-12-22,de1f9e7,eou_coalescer,signoff,43,0,10,0,0,2902,20357,release 2.0: port-register skew 20.4 ps; SIGNOFF PASS at both grades in make signoff and with --release; +122.5 ps at 800 MHz
2026-12-22-release-2.0,2026-12-22,de1f9e7,eou,signoff,9,0,7,0,0,1878,12275,release 2.0: SIGNOFF PASS at eou_900 and eou in make signoff (95 min) and with --release; checks 23 of 23; flat setup +14.0 ps (900) and +63.0 ps (800); flat hold +9.3 ps; 151.2 mW at 800 MHz and 169.7 mW at 900 MHz
2026-12-22-power-2.1-sram-gates,2026-12-22,bc79b39,eou_coalescer,route,-201,,9,10419,2,,,SRAM clock gates with synthesis's x1 gate: 290 ps of slew and 194 ps of delay at an SRAM clock pin (SS); 915 hold buffers at the clock tree against 280; routed -201 ps before the ECO stage
2026-12-22-power-2.1-sram-gates,2026-12-22,bc79b39,eou_lane,signoff,45,0,10,0,0,4473,25571,SRAM clock gates as x8 gates: estimate at the clock tree 10.0 mW against 18.5 mW; SIGNOFF PASS eou_lane_900 at 22.12 mW against 30.75 mW
2026-12-22-power-2.1-sram-gates,2026-12-22,bc79b39,eou_coalescer,signoff,19,0,10,0,0,2933,20758,SRAM clock gates as x8 gates: estimate at the clock tree 12.9 mW against 28.5 mW; SIGNOFF PASS eou_coalescer_900 at 26.92 mW against 42.80 mW; setup 23 ps below release 2.0
2026-12-22-power-2.1-sram-gates,2026-12-22,bc79b39,eou,route,19,0,2,,,,,top on the gated partitions' views; sign-off timing alone at 900 MHz: setup +19.3 ps and hold +1.9 ps at the grad_data ports with a routed hold margin of 5 ps; +10.1 and +8.1 ps with 10 ps (19a50fa)
2026-12-23-release-2.1,2026-12-23,19a50fa,eou_lane,signoff,45,0,10,0,0,4473,25571,release 2.1: SIGNOFF PASS at eou_lane_900 (22.12 mW) and eou_lane (19.72 mW); +94.8 ps at 800 MHz; SLVT 6.54%
2026-12-23-release-2.1,2026-12-23,19a50fa,eou_coalescer,signoff,19,0,10,0,0,2933,20758,release 2.1: SIGNOFF PASS at eou_coalescer_900 (26.92 mW) and eou_coalescer (24.00 mW); +129.3 ps at 800 MHz; port-register skew 31.2 ps
2026-12-23-release-2.1,2026-12-23,19a50fa,eou,signoff,10,0,8,0,0,1895,12489,release 2.1: SIGNOFF PASS at eou_900 (119.31 mW) and eou (106.35 mW) in make signoff (77 min); checks 24 of 24; flat setup +19.2 ps (900) and +69.1 ps (800); flat hold +8.1 ps
2026-12-23-floorplan-eou64_lane,2026-12-23,386ea74,eou64_lane,floorplan,,,,,,,,"macros alone: 18.144 um channels put two bank pin edges under an M5 strap, 218 missing M4 to M5 vias; 19.44 um channels and straps from 4.608 um"
2026-12-23-floorplan-eou64_lane,2026-12-23,c4e7de8,eou64_lane,route,17,0,10,0,1,5570,32098,"first layout at the trial outline 155.952 x 138.24 um: 54.11%; tree 295 to 312 ps; the one router violation is the clock pin's cap, as in the 32-row lane"
2026-12-23-signoff-eou64_lane,2026-12-23,c4e7de8,eou64_lane,signoff,33,0,10,0,0,5477,32098,"first whole sign-off at 900 MHz: every layout and timing check passes; bench, gatesim, mutants, power and IR fail as the bench does not yet hold the 64-row unit"
2026-12-23-floorplan-eou64_lane,2026-12-23,ceb0457,eou64_lane,cts,10,0,9,,,,,"netlist with the 64-row flush walk, banks centred, density 0.60: tree 325 to 340 ps against the 32-row lane's 229 to 254"
2026-12-23-floorplan-eou64_lane,2026-12-23,ceb0457,eou64_lane,route,,,,,,,,"banks on the south edge: tree 266 to 285 ps but global routing fails at the east channel's north end (944 nets over 977 tracks); with soft blockages in the channels 13% of the die over capacity"
2026-12-23-floorplan-eou64_lane,2026-12-23,6c55f36,eou64_lane,route,13,0,10,0,1,5504,31467,"banks centred, 21.6 um channels, density 0.80, register gates ICGx4: tree 276 to 302 ps; 53.80%; SLVT 4.64%, hold buffers 1.48%"
2026-12-23-signoff-eou64_lane,2026-12-23,6c55f36,eou64_lane,signoff,50,0,9,0,0,5411,31467,"eou64_lane_900 and eou64_lane: 27 checks pass at each grade, only the record unwritten; +89.1 ps at 800 MHz; IR 0.216% and 0.192%; 33.02 and 29.43 mW"
2026-12-23-floorplan-eou64_lane,2026-12-23,f0b4c4c,eou64_lane,route,35,0,12,0,1,5473,31022,"density 0.90: tree 239 to 268 ps, registers 247 to 281 ps after the pin extracted (32-row lane 228 to 290); 53.65%; SLVT 3.98%, hold buffers 1.10%"
2026-12-23-signoff-eou64_lane,2026-12-23,f0b4c4c,eou64_lane,signoff,53,0,12,0,0,5380,31016,"final layout, eou64_lane_900 and eou64_lane: 27 checks pass at each grade, only the record unwritten; +111.0 ps at 800 MHz; IR 0.359% and 0.320%; 32.81 and 29.24 mW; mean clock arrival 245 ps"
2026-12-23-flow-two-products,2026-12-23,944482e,eou,route,12,0,10,,0,,,"32-row unit rebuilt with the flow for two products: netlists, every DEF, views and SPEF identical to the unchanged main's build and to release 2.1's, GDS identical but for time stamps"
2026-12-23-route-eou64,2026-12-23,4857274,eou64,route,6,0,11,,0,,,"stand-in lane (32-row lane's netlist at the planned 147.312 x 133.92 um) in a scratch clone: the scripts ran unchanged to GDS on a 422.82 x 281.88 um die; taps 10.3 ps apart"
2026-12-23-route-eou64,2026-12-23,48bab69,eou64,route,-13,-27,8,,,,,"trial lane 155.952 x 138.24 um with the 32-row top's settings: die 435.78 x 290.52 um; scan inputs into the coalescer -12.1 ps and lanes' scan outputs -12.5 ps"
2026-12-23-route-eou64,2026-12-23,a92a24e,eou64,route,9,0,7,,8,,,"west lanes' scan ports west of the clock pin, lead 10 ps, setup margin 10 ps: scan groups +28.1 and +9.1 ps"
2026-12-23-route-eou64,2026-12-23,d9ed4ab,eou64,route,,,,,30,,,"lane of 6c55f36: 30 router violations at the lanes' pin edges and ten touching nets, ECO extraction stopped (RCX-0577)"
2026-12-23-route-eou64,2026-12-23,14d7643,eou64,route,12,0,10,,4,,,"rim over the partitions open only on M4 along west and east edges and M5 along south and north: 4 router markers at two pins of the west lanes"
2026-12-23-route-eou64,2026-12-23,d15e96b,eou64,route,-12,-15,7,,5,,,"spare clusters moved into the register areas; lead 34 ps with BUFx6f steps: lanes' scan outputs -11.8 ps in the flow's timing; the layout sent to sign-off"
2026-12-23-trial-3.0,2026-12-23,18ecdbc,eou64_lane,signoff,53,0,12,0,0,5380,31016,"trial build of 3.0: SIGNOFF PASS at eou64_lane_900 (32.81 mW) and eou64_lane (29.24 mW), and at --release; +111.0 ps at 800 MHz"
2026-12-23-trial-3.0,2026-12-23,18ecdbc,eou,signoff,10,0,8,0,0,1895,12489,"trial build of 3.0: the 32-row unit's ten files identical to release 2.1 rebuilt, GDS but for time stamps; SIGNOFF PASS at all six, and at --release"
2026-12-23-trial-3.0,2026-12-23,18ecdbc,eou64,signoff,17,0,4,0,0,1878,12223,"trial build of 3.0: SIGNOFF PASS at eou64_900 (161.81 mW) and eou64 (144.21 mW), and at --release; flat +19.2 ps, hold +1.0 ps; check-spares-eou64 missed (2.00%)"
2026-12-23-spares-eou64,2026-12-23,08d6e0b,eou64,route,16,0,9,,,,,"eleven spare clusters (1.82%); grad_valid's buffer restored after the clock-tree repair; sign-off slack and electrical pass at eou64_900 (+16.8 ps, hold +9.8 ps)"
2026-12-23-row-store-eou_lane,2026-12-23,c525728,eou_lane,signoff,41,0,10,0,0,5218.5,28078,"row store in the eviction; SIGNOFF PASS at 900 and 800 MHz (23.76 / 21.18 mW on the latency sweep); utilization 59.73% against 54%"
2026-12-23-row-store-eou64_lane,2026-12-23,c525728,eou64_lane,signoff,39,0,12,0,0,6175.4,33788,"row store in the eviction; SIGNOFF PASS at 900 and 800 MHz; utilization 57.45% against 54%"
2026-12-23-row-store-eou_coalescer,2026-12-23,c525728,eou_coalescer,signoff,19,0,10,0,0,2933.2,20758,"unchanged layout; SIGNOFF PASS at 900 and 800 MHz on the new bench"
2026-12-23-row-store-eou,2026-12-23,57b6f99,eou,signoff,23,0,8,0,0,1961.0,13161,"clocked control-domain reset synchronizers, eleven spare clusters; SIGNOFF PASS at 900 and 800 MHz; 17.00 cycles a row at every read latency; flat shift-mode hold -3.4 ps"
2026-12-23-row-store-eou64,2026-12-23,c525728,eou64,signoff,,0,4,0,0,1954.3,13144,"SIGNOFF PASS at 800 MHz (+68.3 ps); the 900 MHz run was killed when memory ran out; flat +19.2 ps at 900 MHz"
2026-12-24-top-port-hold,2026-12-24,b495241,eou,signoff,6,0,9,0,0,1916.1,13029,"ECO holds memory and gradient inputs 27 ps early; SIGNOFF PASS at 900 and 800 MHz; flat shift-mode hold of the top's paths +34.7 ps (was -3.4); own setup at 900 MHz +5.8 ps (was +22.6)"
2026-12-24-top-port-hold,2026-12-24,b495241,eou64,signoff,21,0,9,0,0,1960.6,13255,"ECO holds memory and gradient inputs 9 ps early; SIGNOFF PASS at 900 and 800 MHz (900 MHz run first completed); flat +19.2 / +71.1 ps, hold +9.6 ps"
2026-12-24-release-3.0-attempt,2026-12-24,c0eb78b,eou_lane,signoff,41,0,10,0,0,5218.5,28078,"release runs from a fresh clone: SIGNOFF FAIL at 900 and 800 MHz on mutants alone, 25 of 30 by the unit's bench (bar 26); record within tolerance"
2026-12-24-release-3.0-attempt,2026-12-24,c0eb78b,eou,signoff,6,0,9,0,0,1916.1,13029,"release runs: every check passed but levels, which reads the lane's failed runs"
2026-12-24-release-3.0-attempt,2026-12-24,c0eb78b,eou64,signoff,21,0,9,0,0,1960.6,13255,"release runs: SIGNOFF PASS at 900 and 800 MHz, as at eou64_lane and eou_coalescer"
2026-12-24-short-control-reset,2026-12-24,4664c3f,eou,signoff,8,0,10,0,0,1982.4,13226,"capture stage in the clocked reset synchronizers; SIGNOFF PASS at 900 and 800 MHz; flat +19.2 / +55.6 ps, hold +9.8 ps; ECO stage byte-identical with the feed-through step"
2026-12-24-short-control-reset,2026-12-24,4664c3f,eou64,signoff,4,0,2,0,0,1906.1,12565,"ECO stage took a repair buffer off scan_in[6] into the coalescer (-7.0 to +4.2 ps); SIGNOFF PASS at 900 and 800 MHz; flat +19.2 / +79.3 ps, hold +0.9 ps"
2026-12-24-port-closed-after-short-reset,2026-12-24,1c185fb,eou,signoff,8,0,7,0,0,1923.6,12545,"clocked reset synchronizers sample on clk; SIGNOFF PASS at 900 and 800 MHz; flat +15.6 / +64.6 ps, hold +8.1 ps; flat skew 96.5 ps"
2026-12-24-port-closed-after-short-reset,2026-12-24,1c185fb,eou64,signoff,18,0,6,0,0,1905.7,12810,"clocked reset synchronizers sample on clk; SIGNOFF PASS at 900 and 800 MHz; flat +19.2 / +60.7 ps, hold +5.8 ps"
2026-12-26-port-closed-after-power-on,2026-12-26,c46849b,eou,signoff,5,0,9,0,0,1956.2,12836,"register port closed until the configuration reset releases; SIGNOFF PASS at 900 and 800 MHz; flat +9.8 / +58.8 ps, hold +8.7 ps; flat skew 91.3 ps"
2026-12-26-port-closed-after-power-on,2026-12-26,c46849b,eou64,signoff,15,0,6,0,0,1868.8,12335,"register port closed until the configuration reset releases; SIGNOFF PASS at 900 and 800 MHz; flat setup missed at 900 MHz by 15.6 ps (memory inputs into the AXI4 master), +33.4 ps at 800 MHz, hold +6.8 ps"
2026-12-26-port-closed-after-power-on,2026-12-26,fb6d084,eou64,signoff,8,0,7,0,0,1869.3,12337,"ECO stage counts the memory inputs' late arrival 36 ps later; SIGNOFF PASS at 900 and 800 MHz; flat +8.5 / +61.0 ps, hold +7.2 ps"
