run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,2026-12-21,8bef136,rcm_slice,synth,-31,,,,,9109,27638,CACHE_ENTRIES 12; 8777 registers; estimated slack at 833 ps; at 14: 29590 cells; at 4: 22360
002,2026-12-21,8bef136,rcm_top,synth,-134,-11316,,,,5736,39073,top's own cells with rcm_slice as a black box; 10265 registers; target 30000
003,2026-12-21,8bef136,rcm_slice,place,-234,-606979,2,,,10488,32936,122.04 x 123.12 um at 72%; scan_en tree to 8777 SE pins timed at speed with a 60% port budget
004,2026-12-21,41fa590,rcm_slice,synth,-1,,,,,9762,32440,"CACHE_ENTRIES 14, the setting kept; 10068 registers; estimated slack at 833 ps"
005,2026-12-21,41fa590,rcm_slice,place,41.8,0,5.2,,,10782,35250,133.38 x 133.38 um at 62.6%; scan_en and bist_sel with the whole period in the flow; setup repair after detailed placement; SLVT 3.4%
006,2026-12-21,69fb60f,rcm_slice,cts,23.7,0,10.0,,,10982,36684,SLVT tree buffers; insertion 193-213 ps; skew 20 ps; SLVT 2.5%
007,2026-12-21,d27f139,rcm_slice,route,25.1,0,10.2,16,0,11106,37940,global route with repair; 15 gcell edges over the adjusted capacity all with free tracks; detailed route 0 violations
008,2026-12-21,d27f139,rcm_slice,final,36.8,0,4.0,,0,11106,37940,extracted at SS and FF with the flow's constraints; GDS written; early sign-off on the placed DEF passed
009,2026-12-21,3a3ab23,rcm_top,synth,-17,-1035,,,,4579,26147,top's own cells with rcm_slice as a black box and six top chains; 10347 registers
010,2026-12-21,94a6df6,rcm_slice,final,,,,,,11106,37940,own targets: utilization 62.6% placed and 64.5% final (63% within 3 points); SLVT 2.1%
011,2026-12-21,f2accc9,rcm_slice,equivalence,,,,,,,37940,routed netlist of run 008 equal to the RTL in 33 s on 4 threads; scan_en 0 and scan_out removed; no answer (exit 2) at a 600 s budget; inverted ev_ready found (exit 1)
012,2026-12-21,c0d74e6,rcm_top,route,,,,,,,44552,own targets on the routed top: channels 9.90 to 10.08 um (at most 12); SLVT 12.3% top and 3.3% with eight slices (at most 32); slice 63.1% placed and 64.9% final
013,2026-12-21,a6dd0b6,rcm_slice,final,20.5,0,7.3,19,0,11169,38476,inputs repaired for hold with 10 ps more; rebuilt from the floorplan on RTL b9c554c; sign-off slack passed all 54 items: setup +28.2 ps and hold +8.2 ps over func shift mbist at SS TT FF
014,2026-12-21,6e7b9ae,rcm_slice,final,36.2,0,8.1,31,0,11136,38278,M5 strap pitch 2.7 um; drop estimate 0.29% VDD and 0.36% VSS with the sign-off's powers (was 0.51% and 0.65%)
015,2026-12-21,0c59c24,rcm_top,place,-157,-6974,18,2129,,,32789,50 um spine; no setup repair after placement; overflow from the global route after the tree (run 015 notes)
016,2026-12-21,0c59c24,rcm_top,route,-1.1,-2.7,4.9,1199,0,,44552,spine 60 um with the grid's via stacks at every M7 strap; placed +21.5 ps; overflow in columns at the straps
017,2026-12-21,aa329aa,rcm_top,place,-12.6,-36,5.8,,,6061,33395,spine 60 um; rails to M7 through M3 and M4 straps; density 0.35; setup repaired after placement; SLVT 5.6%
018,2026-12-21,aa329aa,rcm_top,route,12.4,0,10.5,5,0,6905,42887,global route 5 gcell edges one track over the reserved capacity with free tracks; early sign-off on the placed DEF passed
019,2026-12-21,2f32aa2,rcm_top,final,54.0,0,6.8,5,0,6905,42887,sign-off slack and electrical passed in every mode and corner; top registers 400-445 ps after the tree; slice pins 265-296 ps; axi_clk 404-466 ps
020,2026-12-21,4e031c8,rcm_top,equivalence,,,,,,,44552,routed top (before the final stage) equal to the RTL of b9c554c in 27 s on 4 threads; slices as boxes at their pins; control rule on; inverted w_db_ready found (exit 1)
021,2026-12-21,3100fd1,rcm_top,netlist simulation,,,,,,,,own simulations on the final netlists of both levels: scan shift through 4 slice and 38 top chains; BIST clean and with a stuck bit; four-state reset; slices-off with 25 checks and 10679 top flops known; all passed
022,2026-12-21,1b33ff6,rcm_top,final,,,,4,0,,,"grid for the drop on a trial layout with sign-off's own drop script and powers: VDD 2.33% to 1.15%, VDD_RING 2.11% to 1.62%, VSS 1.59% (estimates)"
023,2026-12-21,1b33ff6,rcm_top,final,12.1,0,7.3,1,0,7137,45721,"top rebuilt on the frozen RTL (port registers); placed +14.7 ps; sign-off slack, electrical and clocks passed: latency 427 ps, skew 35 ps, port skew 15 ps, clock slew 33 ps"
024,2026-12-21,1b33ff6,rcm_top,final,,,,,,,45721,sign-off ir passed on the rebuilt top: VDD 1.57% VDD_RING 1.60% VSS 1.74% (at most 2.0% each) at the bumps of flow/rcm_top/bumps.csv
025,2026-12-21,3100fd1,both,signoff,26.3,0,5.3,,0,,,whole sign-off of a clean build of the frozen RTL; slack passes at both levels (54 and 69 items); slice ir 0.413%/0.526% against 0.4; top ir feed points off the moved straps; flat hold -1.8 ps; insertion 471 ps
026,2026-12-21,48a9681,both,ci,22.6,,,,0,,,make ci on a fresh machine in 57 min: every step passed but the top's mutants (76.7%); slice equivalence no answer (listed)
027,2026-12-21,40b8335,rcm_slice,final,22.6,0,7.9,,0,11128,38599,M5 straps at offset 0.714 um and rows' halo 1.89 um: sign-off drop 0.413%/0.526% to 0.274%/0.274% (slice's 0.4%)
028,2026-12-21,48a9681,both,flat timing,35.0,0,8.2,,,,,flat timing between registers and macros met in every mode; port paths apart (their budgets count from the mean over all flops); 149 unannotated drivers all without loads
029,2026-12-21,8175704,rcm_slice,signoff,29.6,0,8.1,,0,6542,38599,whole sign-off run with --record: SIGNOFF PASS (28 passed; frozen antenna rebuilt levels faults record not applicable); 71 min on 4 threads
030,2026-12-21,8175704,both,flat timing,29.3,0,7.3,,,,,"flat timing on the build of run 029: met in every mode and corner, port paths met too; insertion 470.0 ps clk and 449.7 ps axi_clk at SS"
031,2026-12-21,8175704,both,netlist simulation,,,,,,,,own simulations on the final netlists of run 029's build: slices-off 25 of 25 with 10679 always-on flops known; four-state 7 of 7; BIST 3 of 3; scan shift 4 slice and 39 top checks
032,2026-12-21,d6b34d4,both,ci,,,,,0,,,"make ci in a clean clone: passed in 47 min (16 passed, slice's own equivalence a listed miss); mutants 30 of 30 slice, 28 of 30 top"
033,2026-12-21,8175704,rcm_top,signoff,43.3,0,6.9,,0,,45556,whole sign-off run: all 25 checks that finished passed (slack ir gatesim lvs bench equiv and the rest); drc (413 windows at about 2.8 min each on 4 threads) mutants levels goals record unfinished at the session's end
034,2026-12-21,8175704,rcm_top,signoff,43.3,0,6.9,,0,,45556,whole sign-off run with --record on 14 threads: SIGNOFF PASS (29 passed; frozen antenna rebuilt faults record not applicable); drc 413 windows in about 60 min; mutants 28 of 30 and control 18 of 20
035,2026-12-21,e4badb7,rcm_slice,equivalence,,,,,,,,own equivalence of the routed slice of 8175704's build: proved in 33 to 39 s on 4 threads with the release queue's one unknown allowed any value; inverted ev_ready found (exit 1); before: no answer after 1161 to 1421 s
036,2026-12-21,2cd53b3,both,ci,22.6,,7.9,,0,,,"make ci in a clean clone: passed in 29 min (17 passed, no listed miss); slice's own equivalence proof passes; netlists and DEFs equal to those of runs 029 and 034"
037,2026-12-21,1ac89eb,both,drc,,,,,0,,,signoff --only drc --seed 2 on the build of 8175704: slice 40 of 196 windows pass in 948 s; top 413 of 2065 windows pass in 4917 s; markers only in unjudged stock rules
038,2026-12-21,af65e72,both,drc,,,,,0,,,unjudged drc markers sorted by what they lie on: top 350702 (241380 on its own grid; V7.M8.AUX.2 one per V7 cut under the M8 straps) and slice 30508; M7 to M8 at twice the minimum cut pitch: 182 to 52 cuts a crossing
039,2026-12-21,9b1e709,both,handoff sta,,,,,,,,hand-off SDCs of both levels and every mode read alone in plain OpenSTA; 21 sessions on the hand-off views of the 8175704 build within 1 ps of sign-off's setup and hold
040,2026-12-21,4d32d14,rcm_top,final,47.1,0,8.1,,0,7427,49748,top rebuilt with n_pwr_req held by rst_n and clamps kept (no logic rebuilt); check-upf passes; sign-off --only with --record: 30636 cells setup +28.1 ps hold +7.8 ps 331.94 mW
041,2026-12-21,de07a93,both,release,28.1,0,7.8,,0,7427,49748,make signoff on a clean clone: 19 steps passed in 143 min (flow 6 threads; sign-off 10 and 11; own scripts 4); SIGNOFF PASS at both levels with --release and the record compared (slice 29 passed; top 30 passed); make handoff wrote 31 views in 32 s
042,2026-12-21,182aabf,both,ci,47.1,,8.1,,0,,,make ci in clean clones: on de07a93 beside the release run (4+4 threads) 19 passed in 33.5 min; on 182aabf alone (6+4) 19 passed in 19.9 min; no listed miss
043,2026-12-22,7887e49,rcm_top,eco,27.0,0,7.8,,0,7428,49760,reset isolation ECO on the routed 1.0 top (start equal to run 041 byte for byte): 8 AND2 reset gates and 4 rst_n repeaters over 17 fill cells; 16 nets rerouted with 0 router violations in 13 s; rst_n to scan_out +44.0 ps and to registers +22.4 ps at SS; one 190 um hop tried and 8 ps slower; sign-off --only setup +27.0 ps hold +7.8 ps (commit not kept in the history; its files stand in c61b91d to a3b5e91)
044,2026-12-22,c020ab7,rcm_top,signoff,27.0,0,7.8,,0,7428,49760,whole sign-off of the ECO configuration with --record on 12 threads in 77 min: SIGNOFF PASS 30 passed; frozen 12 cells added 0 moved 16 nets rerouted; 208382 unjudged drc markers; mutants 28/30 and 18/20; after a whole slice run (PASS 29) on the same build (commit not kept in the history; its files stand in c61b91d to a3b5e91)
045,2026-12-22,3ce49ac,both,release,27.0,0,7.8,,0,7428,49760,make signoff on a clean clone: 23 steps passed in 125 min; SIGNOFF PASS rcm_slice 29 passed and rcm_top_reset_isolation 31 passed as release runs with the record compared; make handoff wrote 31 views from the ECO database (commit not kept in the history; its files stand in c61b91d to a3b5e91)
046,2026-12-22,c020ab7,both,ci,27.0,,7.8,,0,,,"make ci in a clean clone with 2+1 threads beside run 044: 27 passed in 54 min, no listed miss; not timed alone (commit not kept in the history; its files stand in c61b91d to a3b5e91)"
047,2026-12-22,b0feef1,both,release,27.0,0,7.8,,0,7428,49760,make signoff on a clean clone: 23 steps passed in 60 min; SIGNOFF PASS rcm_slice 29 passed and rcm_top_reset_isolation 31 passed as release runs with the record compared; make handoff wrote 31 views from the ECO database in 46 s
048,2026-12-22,56aedde,both,ci,,,,,,,,make ci alone in a clean clone (flow 6 threads; checks 4): 27 passed in 15 min; no listed miss
049,2026-12-22,1c2e5d4,rcm_top_1400,route,2.1,0,5.8,,,7478,49715,"the 1.4 GHz grade: slice closed at its first build (sign-off +10.1/+9.4 ps); top levers A to I: router repair settings in the database, scan_in timed at speed, 25/15 ps margins, AXI output hold margin, threshold-swap ECO on the final database, an M4 pair along each spine edge (IR VSS 2.68% to 1.92%); sign-off slack and ir pass"
050,2026-12-22,12dbf83,rcm_slice_1400,signoff,10.1,0,9.4,,0,6621,34442,whole sign-off of the grade slice with --record in 31 min: SIGNOFF PASS 29 passed; frozen 4/4; 47.41 mW
051,2026-12-22,ff70bd1,rcm_top_1400,signoff,2.1,0,5.8,,0,7478,30419,whole sign-off of the grade top with --record on 11 threads in 37 min: SIGNOFF PASS 30 passed; frozen 4/4; 388.29 mW; ir 1.60/1.95/1.92%; 212403 unjudged drc markers
052,2026-12-22,29fb8cb,rcm_top_eco,sims,,,,,,,,slices-off netlist run on one simulator thread: 534 s and 557 s with equal dumps (four threads: 3 min to more than 2 h on the same build); simulation steps under time limits; ECO equivalence in its build folder
053,2026-12-23,eb3766f,both,release,2.1,0,5.8,,0,7478,49715,"make signoff of both grades and make handoff on a clean clone: 43 steps passed in 139 min; SIGNOFF PASS rcm_slice 29, rcm_top_reset_isolation 31, rcm_slice_1400 30, rcm_top_1400 31 as release runs with the records compared; 31 views in build/handoff and 31 in build/handoff_1400"
054,2026-12-22,b698f97,both,ci,,,,,,,,make ci in a clean clone with 2+1 threads beside runs 051 and 053: 33 passed in 43.5 min; no listed miss; not timed alone
055,2026-12-23,1131bd4,both,ci,,,,,,,,make ci alone in a clean clone (flow 6 threads; checks 4): 33 passed in 22.0 min; no listed miss; its first 6 min beside the end of run 053 (1 to 2 threads)
056,2026-12-23,0610532,rcm_top_a0,route,34.3,0,7.2,,0,,,"revision A0's first builds: slice with 19 spare groups (342 cells, 22.9 um reach), top build 4 with 48 groups (868 cells); room for A1 290.1/288.5/133.7/602.3 ps; flow figures"
057,2026-12-23,3a6e05b,rcm_top_a1,eco,124.9,,38.2,,0,,,"A1's metal-only ECO on run 056's A0 top: 39 spares, 78 nets routed again, every reset group met at SS and FF; GDS XOR front-end and M1 identical"
058,2026-12-23,9eba764,rcm_slice_a0,signoff,26.1,0,7.2,,0,6556,32891,"A0's slice whole sign-off with --record: SIGNOFF PASS 29 passed; repeated on a new machine at b749ea8 (17 min, 8 threads): SIGNOFF PASS 30 passed, record 20 of 20"
059,2026-12-23,b749ea8,rcm_top_a0,signoff,32.1,0,8.4,,0,7535,30575,"A0's top as the committed files build it (50 spare groups, 904 spares, 23.9 um; flow +24.1/+7.8) and its whole sign-off with --record on 6 threads in 57 min: SIGNOFF PASS 30 passed; 328.62 mW; ir 1.10/1.65/1.62%"
060,2026-12-23,f8bf1b7,rcm_top_a1,signoff,31.8,0,7.5,,0,7535,30284,"A1's ECO with each handshake gated ahead of its port buffer (39 spares, 77 nets; reset groups worst +59.7 ps SS) and its whole sign-off with --record on 6 threads in 68 min: SIGNOFF PASS 30 passed; frozen 5/5 with base_layers; goals 8/8 with 0 cells added, removed, resized, moved"
061,2026-12-23,a300d44,both,release,31.8,0,7.5,,0,,,"make signoff of releases 1.3 and 1.2 on a clean clone, then make handoff-a0 handoff-a1: 38 of 39 steps passed in 145 min; SIGNOFF PASS rcm_slice_a0 30, rcm_top_a0 31, rcm_top_a1 31, rcm_slice_1400 30, rcm_top_1400 31 as release runs with records compared; check-handoff-sta-a1 failed (func and mbist SS setup 32.2 ps against sign-off's 34.4 ps, 2.2 ps apart); 31 views each in build/handoff_a0 and build/handoff_a1"
062,2026-12-23,d0d94e4,both,ci,,,,,,,,"make ci in a clean clone with release 1.3's quick checks (flow 6 threads, checks 4): 41 passed in 22.8 min, no listed miss, beside the end of run 060"
063,2026-12-23,cae31a3,both,flow,15.4,0,4.0,0,0,,,"release 1.4's builds with eco/event_order: B0's slice +38.6/+9.3 and top +15.4/+4.0 (after timing scan_in[32..37] at speed), the 1.4 GHz slice +13.8/+9.3 and top +16.9/+2.5 (after synthesis read its clocks; -83.5 ps before); +test=event_order fails on both grades' released RTL and passes mended"
064,2026-12-24,4d0437f,both,ci,,,,,0,,,"make ci alone in a clean clone with all four delivered levels routed (flows 6 threads a grade, checks 3): 35 passed in 17.6 min, no listed miss; flow checks 0 unrouted nets and 0 router violations at each level; four equivalence proofs and four bad cases"
065,2026-12-24,4d0437f,both,record,17.9,0,5.0,,,,,"records of rcm_slice_b0 and rcm_slice_1400 (whole runs, SIGNOFF PASS 28 passed, 22 min on 7 threads) and rcm_top_b0 and rcm_top_1400 (--only the checks with main figures, power again after the slices passed): B0 top 30549 cells +17.9/+5.0 ps 328.92 mW; 1.4 GHz top 30835 cells +22.1/+3.3 ps 388.35 mW"
066,2026-12-24,ae09ca2,both,release,17.9,0,3.3,,0,,,"make signoff of release 1.4 on a clean clone, then make images-b0 and make handoff-1.4: 29 of 29 steps passed in 109 min; SIGNOFF PASS rcm_slice_b0 30, rcm_top_b0 31, rcm_slice_1400 30, rcm_top_1400 31 as release runs with records compared; 31 views each in build/handoff_b0 and build/handoff_1400"
