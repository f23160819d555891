run,date,commit or state,level,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
top_pdn_bands,2026-12-22,uncommitted; top stand-in netlist and slice stand-in abstract,top,3_pdn,,,,,,,,20 core M6 strap pieces crossed the slice M6 bands; fixed by blocking M6 over the slices during pdngen
top_place_first,2026-12-22,uncommitted; top stand-in netlist and slice stand-in abstract,top,4_place,96.7,0.0,20.6,,,1928,12864,SS with ideal clocks; spine cut 834 wires against 300
slice_001,2026-12-22,e93e1ef with uncommitted slice RTL,cbc_slice,synthesis,,,,,,2830.5,17996,outline 119.664 x 105.300 um at 45.9% start utilization; 6206 registers
slice_002,2026-12-22,e93e1ef with uncommitted slice RTL,cbc_slice,scan stitching,,,,,,2830.5,17996,stopped: 6206 flops need 7 chains of 1000 and the RTL has SCAN_CHAINS = 6
slice_003,2026-12-22,slice_002 with SCAN_CHAINS = 7 in a scratch copy,cbc_slice,global placement,-178.3,-3198.5,-0.1,0.0997 (placement),,,,equivalent to the RTL; checks pass in flow func and shift; worst path install_slot to s5_code before repair
slice_004,2026-12-22,slice_002 with SCAN_CHAINS = 7 in a scratch copy,cbc_slice,detailed placement,259.6,0.0,2.9,,,3448.1,19827,SLVT 1.1%; ideal clocks; views written
slice_005,2026-12-22,9fb6021 with the working-tree cbc_frame_alloc.sv,cbc_slice,synthesis,,,,,,3297.5,20303,IN_FLIGHT_ENTRIES 12 and 7498 registers; outline 124.200 x 109.620 um at 46.0% start utilization; supersedes slice_001 to slice_004
slice_005,2026-12-22,9fb6021 with the working-tree cbc_frame_alloc.sv,cbc_slice,global placement,67.5,0.0,-4.9,0.0992 (placement),,,,equivalent to the RTL; checks pass in flow func and shift; 8 chains of 932 to 938 flops
slice_005,2026-12-22,9fb6021 with the working-tree cbc_frame_alloc.sv,cbc_slice,detailed placement,255.5,0.0,-4.6,,,4021.9,22189,SLVT 1.0%; ideal clocks; floorplan check passes at 56.1% placed utilization; views at SS FF TT
slice_006,2026-12-22,slice_005,cbc_slice,early sign-off,,,,,,,,SIGNOFF FAIL on sdc alone: the configuration gives no port entries; a copy with them gives SIGNOFF PARTIAL
top_synth_001,2026-12-22,9fb6021 with the working-tree payload engine,cbc_top,synthesis,,,,,,5876.5,37606,own cells against 16000 planned; 13007 registers; slices as black boxes timed by the slice SS view
top_place_001,2026-12-22,top_synth_001 and slice outline of 124.416 um,cbc_top,detailed placement,-9.0,-15.1,7.3,,,8018.8,48940,no regions; spine cut 981 wires against 300
top_place_001,2026-12-22,top_synth_001,cbc_top,detailed placement,-61.0,-91.3,-8.3,,,,,bus ends in quarter regions; repair buffered the buses onto the spine; spine cut 1622 wires (479 payload)
top_place_001,2026-12-22,top_synth_001,cbc_top,detailed placement,-400.6,-591.0,-10.6,,,,,bus repeaters moved to the channel; spine cut 1348 wires
top_place_001,2026-12-22,top_synth_001,cbc_top,detailed placement,-22.6,-97.5,0.4,0.0972 (placement),,7859.7,45886,sized regions and unbuffered buses; spine cut 1085 wires at 155.4 um (22 payload); 500 slew misses on the buses; top chains up to 1846 flops
top_early_001,2026-12-22,top_place_001,cbc_top,early sign-off,,,,,,,,SIGNOFF FAIL on sdc alone: no port entries for resets and scan ports and none in shift; resets need a budget above 0
ci_flow_001,2026-12-22,top_place_001,both,ci-flow,,,,,,,,5 min 58 s from a clean build on 8 threads; fails on both early runs and the top check; a misspelt SDC port fails it at synthesis
slice_route_001,2026-12-22,f5a6c52 with the working-tree slice RTL and flow,cbc_slice,clock tree,,,,,,,23442,637 LVT buffers; latency 249 to 262 ps and skew 12.4 ps at the registers; SRAM clock pins at 263 to 275 ps with their gates on the register tree
slice_route_001,2026-12-22,f5a6c52 with the working-tree slice RTL and flow,cbc_slice,post-tree repair,185.9,0.0,-48.2,,,4153.5,23463,SS with the SDC read behind the tree; hold not yet repaired
slice_route_001,2026-12-22,f5a6c52 with the working-tree slice RTL and flow,cbc_slice,hold repair,185.9,0.0,10.0,,,4488.3,28673,SS and FF loaded with a 10 ps margin; 5210 hold buffers; hold at FF
slice_route_001,2026-12-22,f5a6c52 with the working-tree slice RTL and flow,cbc_slice,global route,169.3,0.0,17.5,0,,4488.3,28673,M2 to M6 at 25% adjustment; global-route estimates
slice_route_001,2026-12-22,f5a6c52 with the working-tree slice RTL and flow,cbc_slice,detailed route,169.3,0.0,17.5,0,0,4488.3,28673,lower ways 96 nm down to clear two M4 markers at the upper ways' pins
slice_route_001,2026-12-22,f5a6c52 with the working-tree slice RTL and flow,cbc_slice,sign-off,228.8,0.0,4.5,0,25,4488.3,28673,SIGNOFF FAIL: structure electrical drc gatesim mutants record; 25 V1.S.3 markers in 36 of 143 windows; IR drop 0.997% against 1%
slice_route_001,2026-12-22,f5a6c52 with the working-tree slice RTL and flow; scan_out buffers and test_mode allowed,cbc_slice,sign-off (structure electrical routing slack drc),211.9,0.0,2.9,0,31,,,structure electrical routing slack pass; drc 31 V1.S.3 markers in 36 of 143 windows
slice_signoff_002,2026-12-22,c8460a2,cbc_slice,sign-off,211.9,0.0,2.9,0,31,4480.6,28589,SIGNOFF FAIL: mutants 24 of 30; drc 31 V1.S.3; record; gatesim passes; IR 0.93%
slice_signoff_002,2026-12-22,321749e,cbc_slice,sign-off (slack electrical),208.7,0.0,12.7,,,,,hold repair margin 20 ps; flow hold +35.1 ps after route
top_place_002,2026-12-22,b06d2c1,cbc_top,detailed placement,22.3,0.0,-11.3,,,,57808,scan_en at 100 ps; 18 top chains up to 912 flops; spine cut 891 wires at 54.9 um; SLVT 5.7%; 45019 own cells at synthesis
mutants_001,2026-12-22,9869f7b,cbc_top,mutants,,,,,,,,23 of 30 caught and 19 of 20 in control logic after the link word merge fix
top_place_002,2026-12-22,321749e,cbc_top,detailed placement,15.8,0.0,-10.7,,,,,slice views with the 20 ps hold margin
slice_route_002,2026-12-22,09acf76,cbc_slice,sign-off (all but bench coverage mutants),211.5,0.0,10.9,0,0,4701.5,,rail via clearance: drc passes on two window draws; IR and every layout check pass
slice_mut4,2026-12-22,a81da83,cbc_slice,mutants,,,,,,,,25 of 30 caught (83.3%) with the new bench; survivors get tests
top_route_001,2026-12-22,41a0efc,cbc_top,hold repair,1.8,0.0,5.7,,,10506,63564,tree within 21 ps at SS over registers SRAMs and slice pins plus insertion; about 4800 hold buffers
top_route_001,2026-12-22,41a0efc,cbc_top,global route,,,,12165,,,,stopped on overflow in the spine; 88 and 132 row spines route globally but break the 12 um channel bound
top_route_001,2026-12-22,41a0efc with a router region,cbc_top,detailed placement,-65.6,-11230.6,,,,,,lookup router held in 180 um of spine at the centre; worst spine cut 3385 wires; dropped
slice_signoff_003,2026-12-22,5deeea0,cbc_slice,sign-off,211.5,0.0,10.9,0,0,4701.5,30981,SIGNOFF PASS: 28 checks pass; mutants 27 of 30 and 17 of 20; coverage 99.7% lines 99.4% branches; IR 0.93%; figures recorded in runs/signoff.csv
mutants_002,2026-12-22,a81da83,cbc_top,mutants,,,,,,,,29 of 30 caught (96.7%) and 19 of 20 in control logic with frames tied to install addresses and the AHB master's idle values
top_route_002 e1,2026-12-22,ec8bd72 with a square slice and a soft spine blockage,cbc_top,global route,-588,,,258,,,,ends of 75 um; detailed route diverged (108085 then 233495 violations) and was stopped
top_route_002 e6,2026-12-22,e1 with the request queues in the slices,cbc_top,detailed placement,-268.3,-698.9,17.9,858,,8713,48609,placer put the command arbiter and dispatch in the west end
top_route_002 e8,2026-12-22,e6 with units held by region and payload stages at the bands,cbc_top,global route,-169.9,-41318,26.1,0,,,,global route demand 1.69 million segments against 2.12
top_route_002 e9,2026-12-22,e8 with the reset synchronizers in the west,cbc_top,detailed route,-173.9,-29583,26.6,1,18919,,,eight passes; violations within 40 um of the die centre
top_route_002 e14,2026-12-22,12ff7b1,cbc_top,global route,-36.8,-87.9,2.6,0,,8345,47334,timing-driven placement with the end units released; placed +89.8 ps
top_route_003,2026-12-22,12ff7b1,cbc_top,final (extracted),-38.8,-110.2,-7.3,0,15110,9360,56968,first full top run to GDS; 10099 of the router violations within 80 x 50 um at the die centre
flat_001,2026-12-22,12ff7b1 layout with the extraction hook of c85ff30,cbc_top,flat timing SS and FF,-51.0,-217.8,-10.1,,,,,all four slice netlists with their SPEF; shift mode hold -66.3 ps at FF
top_signoff_001,2026-12-22,12ff7b1,cbc_top,sign-off,0.8,,-44.7,,,9360,,19 checks pass; crossings routing ir drc lvs parasitics slack electrical sdc fail; IR 2.02%
top_route_004,2026-12-22,a0a7bb7,cbc_top,final (extracted),-25.5,-31.4,-4.4,0,16877,9543,57235,arbiter in the channel and M5 at 5.4 um; router stopped at its time limit after seven passes
flat_002,2026-12-22,a0a7bb7 (layout of top_route_004),cbc_top,flat timing SS and FF,-140.5,-32556,-4.4,,,,,setup misses are reset port paths into the far slices; hold miss on a payload bus net kept from buffering
top_signoff_002,2026-12-22,a0a7bb7,cbc_top,sign-off,-21.7,,-12.3,,,9543,57235,21 checks pass incl. ir (0.97%) sdc mutants coverage; crossings routing drc lvs parasitics slack electrical fail, each in signoff/pending
top_route_005,2026-12-23,cfd2f54 with no spine rows and no M5 or M6 straps beside the slices,cbc_top,final (extracted),-40.8,,,23,6348,,,1270 repeaters crowded in the channel at the die centre and 911 pins over the slew limit; dropped
top_route_006,2026-12-23,top_route_005 with the slice abstract closed on M1 to M5,cbc_top,global route,-272.9,,,1322,,,,detailed route over 30000 violations and stopped; the top needs the slice's M2 to M5 gaps
top_route_007,2026-12-23,cfd2f54 with spine rows for repeaters only and M5 straps at 21.6 um,cbc_top,final (extracted),16.5,,1.9,2,12118,,,taken into the flow (c43df59); violations at x = 225 to 250 um where the east slices' pins meet the spine
top_route_008,2026-12-23,top_route_007 with M5 straps at 5.4 um,cbc_top,detailed route,-135.1,,,1,10080,,,setup lost after the route; dropped
flat_003,2026-12-23,c43df59 (layout of top_route_007),cbc_top,flat timing SS and FF,-121.6,,1.9,,,,,five reset port paths through an OA222 consensus term of the test-mode bypass into the slices' reset; shift setup +68.8 ps
top_route_009,2026-12-23,107ffd7,cbc_top,final (extracted),-15.5,-15.5,-3.3,1,17200,10132,61860,first top run with the synchronous logic reset and the kept bypass gate; 941 wires at the worst spine cut
slice_signoff_006,2026-12-23,4770159 (slice netlist of 12ff7b1),cbc_slice,sign-off,203.1,0.0,10.0,,2,5055.4,22057,SIGNOFF OPEN: 27 checks pass; drc open on 2 V1.S.3 markers; IR 0.75%; mutants 90% and 90%
top_signoff_003,2026-12-23,107ffd7 (layout of top_route_009),cbc_top,sign-off,-20.4,,-9.3,,,10132,61860,20 checks pass incl. crossings but its stale pending row and gatesim 22 of 22; sdc fails on the 10 ns shift bound; routing drc lvs parasitics slack electrical open
flat_004,2026-12-23,107ffd7 (layout of top_route_009),cbc_top,flat timing SS and FF,-15.0,-15.0,-3.3,,,,,reset port paths meet by 261.5 ps; worst setup on the command arbiter path into u_slice3
top_route_010,2026-12-23,57adf24,cbc_top,final (extracted) after the ECO stage,-17.4,-17.4,-2.8,1,15567,10134,61882,ECO rounds 1 and 2 taken back and round 3 kept; 199 pins over slew or load limits
top_signoff_004,2026-12-23,57adf24 (layout of top_route_010),cbc_top,sign-off,-22.4,,-19.5,,,10134,61882,SIGNOFF OPEN: 22 checks pass incl. crossings sdc gatesim ir (0.99%) coverage mutants; routing drc lvs parasitics slack electrical open and listed
flat_005,2026-12-23,57adf24 (layout of top_route_010),cbc_top,flat timing SS and FF,-16.8,-16.8,-2.8,,,,,shift setup +21.1 ps; hold miss on one dispatch queue word at FF
slice_route_002,2026-12-23,f0b06b4,cbc_slice,views (extracted),184.3,0.0,20.7,0,0,5013.2,33413,pin groups with the closed abstract and the V1 keep-out on the parallel register bus; no router V1 cut within 30 nm of a rail cut
slice_signoff_007,2026-12-23,f0b06b4 (layout of slice_route_002),cbc_slice,sign-off,194.6,0.0,8.7,,0,5013.2,22096,SIGNOFF FAIL: 27 checks pass; V1.S.3 markers gone and drc fails on the stale pending row; record off on power
slice_route_003,2026-12-23,a9d6a3c,cbc_slice,views (extracted),155.1,0.0,16.4,0,0,5052.6,33356,register link; outline held at the frozen 119.016 x 119.340 um
slice_signoff_008,2026-12-23,a9d6a3c (layout of slice_route_003),cbc_slice,sign-off,167.1,0.0,10.1,,0,5052.6,22183,SIGNOFF FAIL: ir 1.09% on VSS at an allocator channel end; design failed on an uncommitted bench edit; stale pending row
slice_route_004,2026-12-23,2ddc3af,cbc_slice,views (extracted),172.6,0.0,19.8,0,0,5076.8,33694,four channel-end M5 straps; IR 0.54% by --only power and ir
slice_signoff_009,2026-12-23,2ddc3af (layout of slice_route_004),cbc_slice,sign-off,183.9,0.0,12.6,,0,5076.8,22183,27 checks pass; drc fails only on the stale pending row for V1.S.3; figures recorded
slice_signoff_010,2026-12-23,c77d064 (layout of slice_route_004; slice sources of cb9cec9),cbc_slice,sign-off,183.9,0.0,12.6,,0,5076.8,22183,SIGNOFF PASS: 29 checks pass in both modes
top_route_011,2026-12-23,ce083c9 to a6d2ede,cbc_top,detailed route,23.5,0,-6.7,0,38,,,slices R0 and MX with band repeaters in the channel; 255 then 38 router violations at the edge pins and M8/M9 straps; spine 420 wires at x = 75.6 um
top_route_012,2026-12-23,7d679cf,cbc_top,final (extracted) after the ECO stage,23.1,0,10.0,0,0,10054.5,58510,first repeater beside the slice pins; router clean; sign-off routing parasitics slack clocks pass; 79 slew pins on band runs
top_route_013,2026-12-23,7d679cf with BUFx12f band repeaters,cbc_top,final (extracted) after the ECO stage,30.4,0,10.5,0,0,10277.5,58997,43 slew pins; 68 of 228 west-going band runs took the spine; routed spine 454 wires at the west end
top_route_014,2026-12-23,8d6628a,cbc_top,final (extracted) after the ECO stage,39.5,0,5.8,0,0,10318.3,59300,spine M6 closed and band runs on M6-M7; routed spine 118 at the centre and 424 at the west end; 22 slew pins on runs up to 367 um
top_route_015,2026-12-23,8d6628a with channel band repeaters,cbc_top,final (extracted) after the ECO stage,18.3,0,6.1,0,0,11419.6,70729,sign-off slack routing parasitics pass; 3 slew pins; lvs wells open on the east slices; spine 393 at the west end and 64 at the centre; 7 bands over 70%
flat_006,2026-12-23,layout of top_route_015,cbc_top,flat timing SS and FF,18.9,0.0,6.1,,,,,SS func hold +21.2 ps; shift setup +123.1 ps; every corner and mode met
top_route_016,2026-12-23,badb174 with the spine beside the west lookup groups closed to cells,cbc_top,final (extracted) after the ECO stage,31.5,0,5.7,0,0,10466.2,60697,blockage dropped: the routed spine west end rose from 393 to 421 wires
top_route_017,2026-12-23,badb174,cbc_top,final (extracted) after the ECO stage,27.0,0,10.8,0,0,10249.4,58125,slice chain ports on the south edge; 5 slew pins on one install stage control net kept from buffering
top_route_018,2026-12-23,1b56ef9,cbc_top,final (extracted) after the ECO stage,12.7,0,10.3,0,0,10403.6,60188,sign-off by class: routing parasitics slack electrical clocks pass (setup +4.7 hold +10.5 ps); drc open on slice M4.W.3 pads; lvs wells open; spine west end 380
flat_007,2026-12-23,layout of top_route_018,cbc_top,flat timing SS and FF,23.8,0.0,8.5,,,,,SS func hold +24.7 ps; shift setup +72.2 ps; every corner and mode met
eco_001_older_slice,2026-12-23,3dd3cc9 on the layout of slice_signoff_006 (RTL of b3da482 with ECO 1),cbc_slice_b,ECO 1 and part sign-off,181.3,0.0,10.0,,2,5055.1,33521,8 checks pass incl. frozen equiv rtl; drc keeps stepping A's 2 V1.S.3 markers; goals error on the bench figure (bench not run); 22 gates added and 21 cells removed
eco_001,2026-12-23,e704062 on the rebuilt slice (RTL of 771c96e with ECO 1),cbc_slice_b,ECO 1 and part sign-off,183.9,0.0,12.6,,0,5077.3,33705,9 checks pass incl. frozen equiv rtl drc; goals error on the bench figure (bench not run); 22 gates added and 11 cells removed; 61 nets rerouted
eco_002,2026-12-23,e704062 on the layout of top_route_010 (RTL of b3da482 with both ECOs),cbc_top_b,ECO 2 and part sign-off,-22.4,,-2.8,,3268,10141.9,61955,frozen equiv rtl structure placement pass; routing 15888 markers against 15385 in stepping A (33 on ECO nets); slack electrical drc as stepping A; 77 gates and 8 flops added and 4 cells removed
top_signoff_005,2026-12-23,4696ee7 (layout of top_route_018; pending of 559fc28),cbc_top,sign-off,4.7,0.0,10.5,,1900,10403.6,40171,SIGNOFF FAIL on record only (old figures); drc open on slice grid M4.W.3 pads in MX copies; lvs wells open (tool row); levels PASS; slice run in the same build SIGNOFF PASS
eco_002_rebuilt_top,2026-12-23,layout of top_route_018 with ECO 1 and ECO 2 (stage script of this commit),cbc_top_b,ECO 2 stage only,12.7,0.0,8.2,,0,,,stage estimate; no sign-off run; 81 gates and 8 flops added and 9 cells removed; 0 router markers; equivalence and 53 scan chains pass
top_route_019a,2026-12-23,5c34615 with the centre joined by unanimous vote,cbc_top,global route after repair,23.2,0.0,10.2,0,,,,spine 376 at x = 76 um; 6 bands over 70% (worst 74.6%); 7218 tracks over adjusted capacity; not kept
top_route_019b,2026-12-23,5c34615 with 019a and the centre cone limited to gates feeding it alone,cbc_top,global route after repair,-18.0,-33.9,10.4,0,,,,spine 378 at x = 76 um; 6 bands over (worst 72.7%); reset gates moved west; not kept
top_route_019,2026-12-23,5c34615 with lane far repeaters beside the west slice pins,cbc_top,global route after repair,-72.1,-72.1,10.3,0,,,,spine 446 at x = 76 um; bands at x = 76 um freed by 163 tracks; 70 repeated crossings; not kept
top_route_019c,2026-12-23,019 with the spine's west 30 um kept to 200 wires,cbc_top,global route after repair,-84.0,-84.0,10.3,0,,,,spine 442 at x = 76 um; router exceeded the share; not kept
top_route_019d,2026-12-23,5c34615 with 211 repeaters at the spine's west end,cbc_top,global route after repair,-79.4,-316.7,10.0,0,,,,spine 373 at x = 76 um; 25 repeated crossings; 6 bands over (worst 74.3%); not kept
top_route_020a,2026-12-23,5c34615 with near band share 0.57 (leg rule matched no net),cbc_top,global route after repair,-63.2,-129.0,10.0,0,,,,spine 391 at x = 76 um; 4 bands over (worst 74.0%)
top_route_020b,2026-12-23,020a with 20 legs a group on the spine,cbc_top,global route after repair,-46.3,-113.1,10.7,0,,,,spine 391 at x = 76 um; 2 bands over (worst 71.4%)
top_route_020c,2026-12-23,020b with north 0.5 and 14 legs and south 0.6 and 26 legs,cbc_top,global route after repair,13.6,0.0,9.9,0,,,,spine 395 at x = 76 um; 3 bands over (worst 72.6%)
top_route_020,2026-12-23,5c34615 with the band change of its record (section 2),cbc_top,final (extracted) after the ECO stage,25.6,0,11.0,0,0,10623.0,61818,every band within 70% at global route and routed (worst 69.8%); routed spine 410 at x = 76.6 um; sign-off routing and slack pass (setup +27.3 hold +10.8 ps)
slice_signoff_011,2026-12-23,259601c (clean checkout),cbc_slice,sign-off,183.9,0.0,12.6,,0,5076.8,33694,SIGNOFF PASS; make signoff of runs/release_001.rst
top_signoff_007,2026-12-23,259601c (clean checkout),cbc_top,sign-off,4.7,0.0,10.5,,0,10403.6,60188,SIGNOFF OPEN on the lvs wells tool row only; layout of top_route_018
slice_b_signoff_001,2026-12-23,259601c (clean checkout),cbc_slice_b,sign-off,183.9,0.0,12.6,,0,,33705,SIGNOFF PASS with frozen judged; ECO 1
top_b_signoff_001,2026-12-23,259601c (clean checkout),cbc_top_b,sign-off,4.7,0.0,9.3,,0,,60260,SIGNOFF OPEN on the lvs wells tool row only; frozen judged; ECO 2
top_synth_002,2026-12-23,293a848,cbc_top,synthesis,,,,,,,40171,top size by unit for the plan (scripts/unit_cells.tcl): 40171 own cells and 14433 registers; record runs/top_synth_002.rst
alloc_cycles_001,2026-12-23,a05dd73,cbc_slice,unit bench (RTL),,,,,,,,frame allocator: class pop every 2 cycles; split adds 1 cycle; head update 1 cycle after its link read; fails on a copy with a slower pop
mutants_002,2026-12-24,749446f,all four,mutant draws (default and seed 2),,,,,,,,every level passes its bars at both seeds on the final bench; four survivors without a test; record runs/mutants_002.rst
drc_seeds_001,2026-12-24,293a848 (release 1.0 databases),all four,sign-off drc --seed 2 to 5 (top B seeds 2 and 3),,,,,0,,,no judged marker in any draw; five draws cover 80 of 144 slice windows and 469 of 1066 top windows; record runs/release_002.rst section 4
slice_signoff_012,2026-12-24,8debcee (clean checkout),cbc_slice,sign-off,183.9,0.0,12.6,,0,5076.8,33694,SIGNOFF PASS; make signoff of runs/release_002.rst
top_signoff_008,2026-12-24,8debcee (clean checkout),cbc_top,sign-off,4.7,0.0,10.5,,0,10403.6,60188,SIGNOFF OPEN on the lvs wells tool row only; same layout as release 1.0
slice_b_signoff_002,2026-12-24,8debcee (clean checkout),cbc_slice_b,sign-off,183.9,0.0,12.6,,0,,33705,SIGNOFF PASS with frozen judged; ECO 1
top_b_signoff_002,2026-12-24,8debcee (clean checkout),cbc_top_b,sign-off,4.7,0.0,9.3,,0,,60260,SIGNOFF OPEN on the lvs wells tool row only; frozen judged; ECO 2
ir_sram_001,2026-12-24,38527f9 (release 1.0 databases),cbc_slice and cbc_top,sign-off power and ir with 1.2 mW a SRAM,,,,,,,,slice VDD 0.541% VSS 0.510%; top VDD 0.871% VSS 1.560%; both levels 1.41% and 2.07% against 3% a rail
timing_profile_001,2026-12-24,f0029cf (release 1.1 databases),all levels and flat,timing profile,,,,,,,,1.25 ns: slice +183.9 and +12.6; top +5.4 and +10.5; top_b +4.8 and +9.2; flat +23.8 and +8.5; 1.111 ns: slices +44.9; top -133.6 (TNS -29128.3 ps; 970 endpoints); top_b -134.2; flat -115.2; flat_b -114.4
ir_sram_002,2026-12-24,6b6647e (release 1.1 databases),cbc_slice_b and cbc_top_b,sign-off power and ir with 1.2 mW a SRAM,,,,,,,,slice B 11.464 mW VDD 0.541% VSS 0.512%; top B 73.06 mW VDD 0.871% VSS 1.556%; both levels 1.41% and 2.07% against 3% a rail
top_lvs_retry_002,2026-12-24,8debcee (release 1.1 databases),cbc_top,sign-off lvs,,,,,,,,wells item run again with signoff 1.6d: open with 1488 n-wells and the same five places at x = 266.004 um; 6 of 7 items pass
drc_top_b_s4,2026-12-24,8debcee (release 1.1 databases),cbc_top_b,sign-off drc --seed 4,,,,,0,,,pass; 214 windows; 126609 markers in 16 rules that stock blocks break too (not judged); 117 min
drc_top_b_s5,2026-12-24,8debcee (release 1.1 databases),cbc_top_b,sign-off drc --seed 5,,,,,0,,,pass; 214 windows; 127245 markers in 16 rules that stock blocks break too (not judged); 116 min; five draws cover 469 of 1066 windows (scripts/drc_windows.py)
slice_signoff_013,2026-12-24,25ebb3a (clean checkout),cbc_slice,sign-off,183.9,0.0,12.6,,0,5076.8,33694,SIGNOFF PASS; release 1.2 bench; same layout as release 1.0; power 4.31 mW
top_signoff_009,2026-12-24,25ebb3a (clean checkout),cbc_top,sign-off,4.7,0.0,10.5,,0,10403.6,60188,SIGNOFF OPEN on the lvs wells tool row only; IR 0.655% and 1.131%; power 34.46 mW
slice_b_signoff_003,2026-12-24,25ebb3a (clean checkout),cbc_slice_b,sign-off,183.9,0.0,12.6,,0,,33705,SIGNOFF PASS with frozen judged; ECO 1
top_b_signoff_003,2026-12-24,25ebb3a (clean checkout),cbc_top_b,sign-off,4.7,0.0,9.3,,0,,60260,SIGNOFF OPEN on the lvs wells tool row only; frozen judged; ECO 2
ir_sram_003,2026-12-24,25ebb3a (clean checkout),cbc_slice and cbc_top,sign-off power and ir with 1.2 mW a SRAM,,,,,,,,slice 11.508 mW VDD 0.541% VSS 0.514%; top VDD 0.871% VSS 1.543%; both levels 1.41% and 2.06% against 3% a rail
top_lvs_retry_003,2026-12-24,6a6d1c9 (release 1.2 databases),cbc_top,sign-off lvs,,,,,,,,wells item run again with signoff 1.6d: open with 1488 n-wells and the same five places at x = 266.004 um; 6 of 7 items pass; 512 s
phase_runs_001,2026-12-24,0c65c5b and 452d068,both steppings,bench runs at eleven core periods,,,,,,,,23 of 275 frames and latency runs failed on the release 1.2 bench; 275 of 275 passed on the phase-aligned bench; 275 of 275 on 423a53c
slice_bench_r13,2026-12-24,aabb845 (clean checkout; release 1.2 databases),cbc_slice,sign-off design bench coverage mutants gatesim,,,,,,,,all five pass; coverage 99.8% and 99.7%; mutants 30 of 30 and 20 of 20; bench_cycles 37645; 1158 s at -j 3
top_bench_r13,2026-12-24,aabb845 (clean checkout; release 1.2 databases),cbc_top,sign-off design bench coverage mutants gatesim,,,,,,,,all five pass; coverage 99.6% and 99.3%; mutants 29 of 30 and 19 of 20 (survivors 15 and 93); bench_cycles 37645; 1649 s at -j 3
slice_b_bench_r13,2026-12-24,aabb845 (clean checkout; release 1.2 databases),cbc_slice_b,sign-off design bench coverage mutants gatesim,,,,,,,,all five pass; coverage 99.8% and 99.7%; mutants 30 of 30 and 20 of 20; bench_cycles 37795; 1222 s at -j 3
top_b_bench_r13,2026-12-24,aabb845 (clean checkout; release 1.2 databases),cbc_top_b,sign-off design bench coverage mutants gatesim,,,,,,,,all five pass; coverage 99.6% and 99.3%; mutants 29 of 30 and 19 of 20 (survivors 15 and 93); bench_cycles 37795; 1767 s at -j 3
mutants_s2_r13,2026-12-24,aabb845 (clean checkout),all four levels,sign-off mutants --seed 2,,,,,,,,slices 28 of 30 and 20 of 20 (survivors 0 and 10); tops 29 of 30 and 20 of 20 (survivor 4); 602 to 853 s at -j 3
install_entries_001,2026-12-25,20d8871 and 6bf7563,both steppings,bench runs,,,,,,,,free-way stream of one-beat misses: 2.35 cycles a miss with four install entries (fails) and 2.00 with six; clean-victim stream 4.50; two-beat probe 2.82 with six and 2.84 with five entries
top_synth_003,2026-12-25,8012e5f,cbc_top,synthesis,,,,,,,41466,six install entries a slice; 14757 registers; payload dispatch 10994 cells and 3501 registers (scripts/unit_cells.tcl); stepping B 41708 cells
top_route_021a,2026-12-25,615b421,cbc_top,final and sign-off slack and electrical,1.4,0.0,11.0,0,0,10728.9,62088,flow SS +16.3 and FF hold +11.6 ps; port_buffers fails on stream_out_tready (a load moved in front of the port buffer by the setup repair of 5_2_cts_repair); not kept
top_route_021,2026-12-25,f3a7df6,cbc_top,final and sign-off slack and electrical,7.8,0.0,10.9,0,0,10813.4,62882,port nets kept from the repairs; electrical 13 of 13; flow SS +15.7 and FF hold +11.3 ps
eco_004,2026-12-25,54a2645 (layout of top_route_021),cbc_top_b,ECO 2 stage and sign-off slack and electrical,7.9,0.0,10.9,0,0,,,85 cells added (8 flops) and 20 removed; slack before the port buffer fix (q_top_b2); port_buffers fails there on ahb_haddr[0] ahb_haddr[1] ahb_hsize[2] and passes after it (q_top_b3)
flat_008,2026-12-25,f3a7df6 (layout of top_route_021 before the SLVT repeaters),flat cbc_top with cbc_slice,flat timing SS and FF,-16.9,-18.8,11.3,,,,,scan_in[34] and scan_in[32] into u_slice1 chains under the crossing bound miss by 16.9 and 1.9 ps in both modes; the top's own timing passes them by over 180 ps (slice model credit of its clock latency)
flat_009,2026-12-25,e4441d4 (top_route_021 with its scan input repeaters at SLVT),flat cbc_top and cbc_top_b with cbc_slice,flat timing SS and FF,25.0,0.0,11.3,,,,,stepping A SS setup +25.0 (shift +51.0) and FF hold +11.3 ps; stepping B +25.7 (+50.5) and +11.3 ps; 100 repeaters moved to SLVT
slice_signoff_014,2026-12-25,8012e5f (project build; release 1.2 slice database),cbc_slice,sign-off --record,183.9,0.0,12.6,,0,5076.8,33694,SIGNOFF PASS 28 checks; bench_cycles 37649; free-way miss stream 2.00 cycles a miss; power 4.31 mW; 541 s
top_signoff_010,2026-12-25,e4441d4 (project build; layout of top_route_021 with SLVT scan input repeaters),cbc_top,sign-off --record,23.8,0.0,10.9,,0,10813.4,62882,SIGNOFF OPEN on the lvs wells tool row only (1488 n-wells at x = 266.004 um as before); IR 0.760% and 0.995%; power 34.57 mW; coverage 99.6% and 99.3%; mutants 96.7% and 95%; 1688 s
slice_b_signoff_004,2026-12-25,8012e5f (project build; release 1.2 slice B database),cbc_slice_b,sign-off --record,183.9,0.0,12.6,,0,5077.3,33705,SIGNOFF PASS 29 checks; bench_cycles 37797; power 4.31 mW; 593 s
ir_sram_004,2026-12-25,e4441d4,cbc_slice and cbc_top,sign-off power and ir with 1.2 mW a SRAM,,,,,,,,slice VDD 0.541% VSS 0.514%; top VDD 0.871% VSS 1.394%; both levels 1.41% and 1.91% against 3% a rail
ir_sram_005,2026-12-25,e4441d4,cbc_slice_b and cbc_top_b,sign-off power and ir with 1.2 mW a SRAM,,,,,,,,slice B VDD 0.541% VSS 0.512%; top B VDD 0.871% VSS 1.392%; both levels 1.41% and 1.90% against 3% a rail
top_b_signoff_004,2026-12-25,e4441d4 (project build; ECO 2 stage on top_route_021),cbc_top_b,sign-off --record,23.9,0.0,10.9,,0,10819.9,62947,SIGNOFF OPEN on the lvs wells tool row only (same 1488 n-wells); frozen and equiv pass; IR 0.759% and 0.994%; power 34.52 mW; coverage 99.6% and 99.3%; mutants 96.7% and 95%; 1615 s
ingress_phase_001,2026-12-25,e5f7e42 (bench copy with two-beat packets),both steppings,bench probe,,,,,,,,two-beat free-way miss stream: 2.00 cycles a miss with packets offered 0 to 10 cycles ahead (stream_in_tready high) and 2.82 to 2.83 with 12 to 32 (ingress staging at 16 packets; reader waits on the writer 135 times in 150 packets)
top_lvs_retry_004,2026-12-25,e5f7e42 (release 1.4 databases),cbc_top,sign-off lvs,,,,,,,,wells item run again with signoff 1.6d: open with 1488 n-wells and the same five places at x = 266.004 um; 6 of 7 items pass; 219 s
phase_runs_002,2026-12-25,e5f7e42 (release 1.4 bench),both steppings,bench runs at eleven core periods,,,,,,,,825 of 825 runs pass from the default, all-ones and random starts at 1.100 to 1.250 ns (make phase-runs PHASE_JOBS=3; 8 min 39 s); longest run 10.4 s
mutants_s2_r14,2026-12-25,e5f7e42 (release 1.4 bench and RTL),all four levels,sign-off mutants --seed 2,,,,,,,,slices 28 of 30 and 20 of 20 (survivors 0 and 10); tops 29 of 30 and 20 of 20 (survivor 4); the same survivors as on the release 1.3 bench; 284 to 616 s at -j 3
drc_top_s2_r14,2026-12-25,e5f7e42 (release 1.4 databases),cbc_top,sign-off drc --seed 2,,,,,0,,,pass; 214 windows; 124527 markers in 17 rules that stock blocks break too (not judged); 57 min at -j 2
drc_top_s3_r14,2026-12-25,e5f7e42 (release 1.4 databases),cbc_top,sign-off drc --seed 3,,,,,0,,,pass; 214 windows; 127336 markers in 17 rules that stock blocks break too (not judged); 57 min at -j 2
drc_top_s4_r14,2026-12-25,e5f7e42 (release 1.4 databases),cbc_top,sign-off drc --seed 4,,,,,0,,,pass; 214 windows; 126286 markers in 17 rules that stock blocks break too (not judged); 58 min at -j 2
drc_top_s5_r14,2026-12-25,e5f7e42 (release 1.4 databases),cbc_top,sign-off drc --seed 5,,,,,0,,,pass; 214 windows; 128076 markers in 17 rules that stock blocks break too (not judged); 57 min at -j 2; with the default draw five draws cover 468 of 1066 windows (scripts/drc_windows.py)
drc_top_b_s2_r14,2026-12-25,e5f7e42 (release 1.4 databases),cbc_top_b,sign-off drc --seed 2,,,,,0,,,pass; 214 windows; 124556 markers in 17 rules that stock blocks break too (not judged); 59 min at -j 2
drc_top_b_s3_r14,2026-12-25,e5f7e42 (release 1.4 databases),cbc_top_b,sign-off drc --seed 3,,,,,0,,,pass; 214 windows; 127365 markers in 17 rules that stock blocks break too (not judged); 59 min at -j 2
drc_top_b_s4_r14,2026-12-25,e5f7e42 (release 1.4 databases),cbc_top_b,sign-off drc --seed 4,,,,,0,,,pass; 214 windows; 126319 markers in 17 rules that stock blocks break too (not judged); 59 min at -j 2
drc_top_b_s5_r14,2026-12-25,e5f7e42 (release 1.4 databases),cbc_top_b,sign-off drc --seed 5,,,,,0,,,pass; 214 windows; 128113 markers in 17 rules that stock blocks break too (not judged); 59 min at -j 2
release_flow_14,2026-12-25,e4441d4 (make release-flow RELEASE=1.4),both steppings,flow from a clone,,,,,,,,180 of 180 files equal to runs/release_1.4.sha256; 10 min at FLOW_THREADS=8
signoff_clean_r14,2026-12-25,84f82d9 (clean checkout with an empty build folder; layout inputs of e4441d4),all four levels,make signoff,,,,,,,,slices SIGNOFF PASS and tops SIGNOFF OPEN on the wells row only; the record item passes at every level (figures equal runs/signoff.csv); project checks of both steppings pass (flat timing A +25.0/+11.3 ps and B +25.7/+11.3 ps); drop with 1.2 mW a SRAM 1.41% and 1.91% (slice 0.541/0.514%, top 0.871/1.394%); 180 of 180 files equal to runs/release_1.4.sha256; 127 min at FLOW_THREADS=8 SIGNOFF_THREADS=8
release_slice_b_r14,2026-12-25,141cdaf (release 1.4 databases; project build),cbc_slice_b,sign-off --release,,,,,0,,,SIGNOFF PASS 30 checks (record 21 of 21 equal); 615 s at -j 8
release_top_b_r14,2026-12-25,141cdaf (release 1.4 databases; project build),cbc_top_b,sign-off --release,,,,,0,,,SIGNOFF FAIL on the lvs wells item alone (a tool: row counts as a failure under --release); 30 checks pass (record 22 of 22 equal); 1869 s at -j 8
staging_banks_001,2026-12-25,bc7ee31 and b2b9152 (latency run of d5a074d),both steppings,bench runs,,,,,,,,latency run staging cases at 1.25 ns: release 1.4 RTL 2.82/3.83/6.88 cycles a miss for 2/3/4-beat misses with W at 21.57/24.20/18.60 bytes a cycle and reads after a hold at 27.42/28.44 (eight failures); mended RTL 2.00/2.83/3.84 and 32.00 everywhere on both steppings and at 1.111 ns; two-beat FILL probe: split 5.00 stocked 2.00 clean victim 2.00 on both RTLs
top_synth_004,2026-12-25,b2b9152,cbc_top,synthesis,,,,,,,43110,deferred-beat registers in both staging buffers; 15287 registers; ingress staging 3789 cells and 1122 registers; egress staging 4302 and 1690 (scripts/unit_cells.tcl); stepping B 43188 cells
top_route_022,2026-12-25,b2b9152,cbc_top,make flow,33.5,0.0,10.8,0,0,,,tops of both steppings laid out again from synthesis (5 min 23 s at FLOW_THREADS=8); 0 router markers; setup at placement -31.4 ps; spine 415 routed wires at x = 76.0 um (386 before); bands 65.8 to 74.6% with 5 of 8 over 70%; longest top chain 950
eco_005,2026-12-25,b2b9152 (layout of top_route_022),cbc_top_b,ECO 2 stage,33.5,0.0,10.8,0,0,,,81 gates added (8 flops); 6 of 71598 instances of stepping A moved (0.01%); 0 router markers
flat_010,2026-12-25,b2b9152 (layout of top_route_022),flat cbc_top and cbc_top_b with cbc_slice,flat timing SS and FF,43.3,0.0,10.4,,,,,stepping A SS setup +43.3 (shift +72.0) and FF hold +10.4 ps; stepping B +43.3 (+76.7) and +9.9 ps; worst port hold at FF on NoC inputs
top_signoff_011,2026-12-25,d5a074d (project build; layout of top_route_022),cbc_top,sign-off --record,39.0,0.0,10.7,,0,11105,,SIGNOFF FAIL: levels fails because the slice's report predates the staging RTL that the slice's bench simulates; lvs open on the wells tool row; 27 checks pass; 1828 s
slice_signoff_015,2026-12-25,c71f37c (project build; release 1.2 slice database),cbc_slice,sign-off --record,183.9,0.0,12.6,,0,5076.8,33694,SIGNOFF PASS 28 checks on the release 1.5 bench; bench_cycles 37595; power 4.31 mW; 549 s
top_signoff_012,2026-12-25,94780a7 (project build; layout of top_route_022),cbc_top,sign-off --record,39.0,0.0,10.7,,0,11105,64596,SIGNOFF OPEN on the lvs wells tool row only (same 1488 n-wells); IR 0.888% and 1.176%; power 34.78 mW; coverage 99.6% and 99.3%; mutants 96.7% and 95% (survivors 15 and 93); staging figures 2.00/2.00/2.83/3.84 cycles a miss and 32 bytes a cycle; 1889 s
slice_b_signoff_005,2026-12-25,94780a7 (project build; release 1.2 slice B database),cbc_slice_b,sign-off --record,183.9,0.0,12.6,,0,5077.3,33705,SIGNOFF PASS 29 checks on the release 1.5 bench; bench_cycles 37607; power 4.31 mW; 640 s
ir_sram_006,2026-12-25,b2b9152 (release 1.5 databases),cbc_slice and cbc_top,sign-off power and ir with 1.2 mW a SRAM,,,,,,,,slice VDD 0.541% VSS 0.514%; top VDD 1.182% VSS 1.589%; both levels 1.72% and 2.10% against 3% a rail
ir_sram_007,2026-12-25,b2b9152 (release 1.5 databases),cbc_slice_b and cbc_top_b,sign-off power and ir with 1.2 mW a SRAM,,,,,,,,slice B VDD 0.541% VSS 0.512%; top B VDD 1.181% VSS 1.589%; both levels 1.72% and 2.10% against 3% a rail
handoff_r15,2026-12-25,c71f37c (release 1.5 databases),both steppings,make handoff handoff-b,,,,,,,,every hand-off check passes; top views SS setup +32.0 ps and FF hold +10.8 ps on both steppings; 144 and 32 unannotated unused full-adder outputs; 7 min each at FLOW_THREADS=4
project_checks_r15,2026-12-25,d5a074d (release 1.5 databases),both steppings,make project-checks,,,,,,,,every check passes but spine-count-final and spine-count-b that failed on the band u_slice3_1 row now passing; with signoff/pending updated both end with every item passed or open; 12 min
top_b_signoff_005,2026-12-25,94780a7 (project build; ECO 2 stage on top_route_022),cbc_top_b,sign-off --record,40.7,0.0,10.7,,0,11113,64671,SIGNOFF OPEN on the lvs wells tool row only (same 1488 n-wells); frozen and equiv pass; IR 0.887% and 1.175%; power 34.78 mW; coverage 99.6% and 99.3%; mutants 96.7% and 95% (survivors 15 and 93); 1872 s
phase_runs_003,2026-12-25,4315c72 (release 1.5 bench),both steppings,bench runs at eleven core periods,,,,,,,,825 of 825 runs pass from the default and all-ones and random starts at 1.100 to 1.250 ns (make phase-runs PHASE_JOBS=3; 9 min 11 s); longest run 8.8 s (best_fit)
drc_top_s2_r15,2026-12-25,b2b9152 (release 1.5 databases),cbc_top,sign-off drc --seed 2,,,,,0,,,pass; 214 windows; 128454 markers in 16 rules that stock blocks break too (not judged); 56 min at -j 2
drc_top_s3_r15,2026-12-25,b2b9152 (release 1.5 databases),cbc_top,sign-off drc --seed 3,,,,,0,,,pass; 214 windows; 132575 markers in 14 rules that stock blocks break too (not judged); 56 min at -j 2; with the default draw and seed 2: 373 of 1066 windows (scripts/drc_windows.py)
release_flow_15,2026-12-25,b2b9152 (make release-flow RELEASE=1.5),both steppings,flow from a clone,,,,,,,,180 of 180 files equal to runs/release_1.5.sha256; 7 min at FLOW_THREADS=8
release_flow_14b,2026-12-25,e4441d4 (make release-flow RELEASE=1.4 from 4315c72),both steppings,flow from a clone,,,,,,,,180 of 180 files equal to runs/release_1.4.sha256 after the release 1.5 changes; 8 min at FLOW_THREADS=8
drc_top_b_s2_r15,2026-12-25,b2b9152 (release 1.5 databases),cbc_top_b,sign-off drc --seed 2,,,,,0,,,pass; 214 windows; 128469 markers in 16 rules that stock blocks break too (not judged); 55 min at -j 2
drc_top_b_s3_r15,2026-12-25,b2b9152 (release 1.5 databases),cbc_top_b,sign-off drc --seed 3,,,,,0,,,pass; 214 windows; 132594 markers in 14 rules that stock blocks break too (not judged); 55 min at -j 2; with the default draw and seed 2: 373 of 1066 windows (scripts/drc_windows.py)
mutants_s2_r15,2026-12-25,4315c72 (release 1.5 bench),cbc_top and cbc_top_b,sign-off mutants --seed 2,,,,,,,,cbc_top 29 of 30 and 20 of 20; cbc_top_b 29 of 30 and 20 of 20; survivor 4 in both (as on the release 1.4 bench); 10 and 9 min at -j 3
signoff_clean_r15,2026-12-25,4315c72 (clean checkout with an empty build folder; layout inputs of b2b9152),all four levels,make signoff,,,,,,,,slices SIGNOFF PASS and tops SIGNOFF OPEN on the wells row only; the record item passes at every level (figures equal runs/signoff.csv); project checks of both steppings pass (flat timing A +43.3/+10.4 ps and B +43.3/+9.9 ps); drop with 1.2 mW a SRAM: slice 0.541/0.514% and top 1.182/1.589%; 180 of 180 files equal to runs/release_1.5.sha256; 110 min at FLOW_THREADS=8 SIGNOFF_THREADS=8
