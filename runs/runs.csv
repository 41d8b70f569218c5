run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth-lanes3,2026-12-20,0f35988,synth,-2.255,-1105.5,,,,615578,58181,LANES=3; 10 SRAMs; ideal clocks and fan-out wires; estimate met by 0.20 ns
synth-lanes4,2026-12-20,0f35988,synth,-2.005,-1057.1,,,,744341,70670,LANES=4; ideal clocks and fan-out wires; estimate met by 0.22 ns
synth-lanes5,2026-12-20,0f35988,synth,-2.350,-1283.1,,,,867914,82940,LANES=5; ideal clocks and fan-out wires; estimate met by 0.19 ns
synth-lanes6,2026-12-20,0f35988,synth,-2.310,-1679.6,,,,988976,94684,LANES=6; ideal clocks and fan-out wires; estimate met by 0.007 ns
synth-lanes7,2026-12-20,0f35988,synth,-2.423,-1909.1,,,,1109558,106207,LANES=7; ideal clocks and fan-out wires; estimate met by 0.10 ns
synth-lanes8,2026-12-20,0f35988,synth,-2.268,-1338.0,,,,1237484,119413,LANES=8; ideal clocks and fan-out wires; estimate met by 0.36 ns; proved equal to the RTL
place-lanes4,2026-12-20,0f35988,place,0.284,0.0,0.190,,,887756,80885,LANES=4; ideal clocks; scan stitched
place-lanes5,2026-12-20,0f35988,place,0.262,0.0,0.174,,,1033566,94795,LANES=5; ideal clocks; scan stitched
place-lanes6,2026-12-20,0f35988,place,0.391,0.0,0.176,,,1176648,107868,LANES=6; ideal clocks; scan stitched
place-lanes8,2026-12-20,0f35988,place,0.070,0.0,0.176,,,1468264,135738,LANES=8; ideal clocks; scan stitched
route-lanes8-grt,2026-12-20,cdfc968,global_route,0.21,0.0,0.10,0,,1520423,138678,LANES=8; stand-in tree (plain CTS) on a copy of 7_detail_place; adjustments 0.25 0.2 0 0; 4 scenes; 1602 repair and 1081 hold buffers
route-lanes8-drt,2026-12-20,cdfc968,detail_route,0.21,0.0,0.10,0,0,1520727,138765,LANES=8; stand-in tree; router clean after 5 rounds but lists 110 shorts where frame pins touch the notch; sign-off routing and antenna pass
synth-lanes5-final,2026-12-20,42585fb,synth,-2.498,-1331.8,,,,865466,82773,LANES=5 with every sample bank holding a ring; 11 SRAMs; ideal clocks and fan-out wires
place-lanes5,2026-12-20,09c99c2,place,0.022,0.0,,,,1104192,95073,LANES=5; outline 3136 x 2833; 56.00% of the L core; ideal clocks; scan stitched; early sign-off PARTIAL with sdc constrained exceptions placement passing
route-lanes5-grt,2026-12-20,0d73dc8,global_route,0.57,0.0,0.11,0,,1079580,97256,LANES=5 placement of 09c99c2; stand-in tree (plain CTS); adjustments 0.25 0.2 0 0; 4 scenes; 262 repair and 928 hold buffers
route-lanes5-drt,2026-12-20,0d73dc8,detail_route,0.49,0.0,0.08,0,0,1079981,97384,LANES=5; stand-in tree; router clean after 5 rounds but lists 104 shorts where frame pins touch the notch; sign-off routing and antenna pass
cts-lanes8,2026-12-20,0f35988,cts,0.528,0.0,-0.380,,,1494919,137434,LANES=8 copy of build/pnr placement before stitching; trees with the clk_cfg delay chain; SDC read again; 4 scenes; no SRAM leaf sizing yet
post-cts-lanes8,2026-12-20,0f35988,post_cts,0.432,0.0,0.150,,,1493313,136626,LANES=8; offsets all zero; 271 hold buffers at a 0.15 ns margin; clock checks pass
cts-lanes5-own,2026-12-20,e46a278,cts,-0.021,-0.021,-0.350,,,1048212,95737,LANES=5 own synthesis placed on the old 3306 x 2986 outline; clk_cfg held back by 3 delay cells; offsets all zero; before the leaf twins
post-cts-lanes5-own,2026-12-20,e46a278,post_cts,0.483,0.0,0.142,,,1062917,96025,LANES=5 own synthesis on the old outline; 207 hold buffers; clock checks pass; before the leaf twins
cts-lanes5,2026-12-20,09c99c2,cts,-0.145,-0.264,-0.249,,,1059087,96474,LANES=5 flow placement on 3136 x 2833 in build/pnr; mean insertion 3.9 ns at ss; clk_cfg held back by 3 delay cells; 289 leaf twins; sample counter and one shaper multiplier fail by logic; offsets all zero
post-cts-lanes5,2026-12-20,09c99c2,post_cts,0.727,0.0,0.150,,,1075518,96819,LANES=5; 4 scenes; 272 hold buffers (0.14% of cell area) at a 0.15 ns margin; skew 0.29 and 0.23 ns at ss; typical clock slew 137 ps; clock checks pass
route-lanes5,2026-12-20,db9fc68,detail_route,0.42,0.0,0.12,0,104,1083910,,flow's own trees; 104 router markers all at the frame pins on the notch edge; routed clock checks pass
signoff-first,2026-12-20,db9fc68,signoff,0.498,0.0,0.128,0,129,1083910,,SIGNOFF FAIL: 22 passed; structure crossings electrical gatesim power ir drc failed (runs/signoff-first.rst)
route-slew-margin,2026-12-20,3ce53f2,detail_route,0.59,0.0,0.09,0,104,,98562,global-route repair with 10% slew margin; scan enable free in the flow; ports buffered; 4 pins over slew at ss (runs/route-slew.rst)
eco-slew,2026-12-20,ff9b5f0,eco,0.436,0.0,0.089,0,104,,,ECO on the routed layout of 3ce53f2's flow: 7 pins over slew by its own extraction before and 0 after; 13 cells changed; 19 nets rerouted
cts-no-clkbuf4,2026-12-20,ff9b5f0,eco,0.563,0.0,0.073,0,104,,,trees without clkbuf_4; clk_dac insertion 4.183 ns; clk_core skew 0.618 ns fails (runs/cts-trunk.rst)
cts-trunk16,2026-12-20,5640f40,eco,0.415,0.0,0.086,0,104,,,trees with clkbuf_16 trunk levels; every routed clock check passes; clk_dac insertion 4.086 ns (runs/cts-trunk.rst)
signoff-second,2026-12-20,c3917e3,signoff,0.440,0.0,0.093,0,14,1098595,98562,SIGNOFF FAIL: 27 passed; electrical (4 pins over slew) and drc (14 npc.2 at and2_0) failed (runs/signoff-second.rst)
signoff-final,2026-12-20,0f50434,signoff,0.599,0.0,0.088,0,0,1081251,97566,SIGNOFF PASS: 29 passed (runs/signoff-final.rst)
route-notch,2026-12-21,a84db43,eco,0.406,0.0,0.078,0,0,1086302,,notch obstructions one wide-shape spacing inside the edge; router markers 104 -> 0 (runs/route-notch.rst)
signoff-notch,2026-12-21,a84db43,signoff,0.484,0.0,0.116,0,,1086302,,--only all but bench coverage mutants gatesim drc lvs; electrical (SRAM output 27.64 fF) and clocks (163.28 ps at tt) failed (runs/eco-clock-leaves.rst)
eco-leaves,2026-12-21,a84db43+eco,signoff,0.485,0.0,0.097,0,0,1086500,,--only electrical clocks slack corners pass; clock slew 141.28 ps at tt (runs/eco-clock-leaves.rst)
release-1,2026-12-21,9091daa,signoff,0.485,0.0,0.097,0,6,1086500,98396,clean checkout make signoff --record: SIGNOFF FAIL 29 passed; drc 6 markers from the mcon routing blockage in the GDS; every own check passed (runs/release-1.0.rst)
release-2,2026-12-21,182cc5b,signoff,0.485,0.0,0.097,0,0,1086500,98396,same checkout make signoff --release: SIGNOFF PASS 31 passed; GDS rebuilt without routing blockages (runs/release-1.0.rst)
trial133-release-place,2026-12-21,182cc5b,place,-2.234,-788.9,,,,1106959,,release placement timed with clk_core at 7.5 ns; 1027 failing endpoints in 33 classes (runs/placed-trial-133.rst)
trial133-place,2026-12-21,f5c9c57,place,0.132,0.0,,,,1113827,85686,the same RTL synthesized against 7.5 ns and placed; utilization 56.13% (runs/placed-trial-133.rst)
g133-stock-tree,2026-12-21,f5c9c57,route,0.096,0.0,0.146,0,,,,stock tree: clk_dac latest 4.587 ns at ss over the 4.5 ns ceiling (runs/clk-dac-insertion.rst)
g133-draws,2026-12-21,5e826f0,route,-0.159,-2.4,0.088,0,,,,three tree draws kept draw 2: clk_dac latest 4.209 ns; ECO stage left core and DAC datapath reset recovery at -0.13 and -0.27 ns
g133-reset-offsets,2026-12-21,54e6f57,signoff,0.246,0.0,0.088,0,,1093334,,reset synchronizers 1.0 ns early; --only slack electrical clocks sdc pass
rebuild100-df12eaf,2026-12-21,df12eaf,final,,,,,,,,"clean clone: netlist, layout and 10 views equal to release 1.0 (runs/rebuild-100-df12eaf.rst)"
g133-record,2026-12-21,54e6f57,signoff,0.246,0.0,0.088,0,0,1093334,100573,"clean checkout make signoff GRADE=133 --record: SIGNOFF OPEN 29 passed, goals open (bench figures 134 and 6, pending); every own check passed (runs/signoff-133.rst)"
g100-record,2026-12-21,01923ac,signoff,0.507,0.0,0.104,0,0,1090677,97545,clean checkout make signoff --record: SIGNOFF PASS 30 passed; layout with the tree draws (views equal to 146763b); every own check passed (runs/signoff-100-draws.rst)
g133-record-2,2026-12-21,01923ac,signoff,0.246,0.0,0.088,0,0,1093334,100573,"same clean checkout as g100-record: make signoff GRADE=133 --record: SIGNOFF OPEN 29 passed, goals open on the same two bench figures; figures equal to g133-record; every own check passed (runs/signoff-133.rst)"
g100-release,2026-12-21,5a12099,signoff,0.507,0.0,0.104,0,0,1090677,97545,same clean checkout make signoff --release: SIGNOFF PASS 31 passed; record 19 of 19 within 2%; every own check passed (runs/release-1.1.rst)
ci-a291afd,2026-12-21,a291afd,ci,,,,,,,,fresh clone with an empty HOME: bash .ci/run passed 33 of 33 steps in 22:16 (both grades through detailed routing with early sign-off)
g133-release,2026-12-21,a291afd,signoff,0.246,0.0,0.088,0,0,1093334,100573,same clean checkout make signoff GRADE=133 --release: SIGNOFF FAIL 30 passed; goals fail on the two pending bench figures; record 20 of 20; every own check passed (runs/release-1.1.rst)
swap-gap,2026-12-21,a724449,sim,,,,,,,,make swap-gap GRADE=133: 261 boundaries with the next slice waiting (144 workload + 117 five-carrier) all 0 idle cycles; 10 ns 167 all 0; case-swap-gap fails as expected (runs/swap-gap.rst)
ir-unfed-100,2026-12-21,01923ac,ir,,,,,,,,make ir-notch-unfed on the record layout: 92 notch strap ends unfed; drop 0.600% VDD / 0.592% VSS at the elbow below the notch (fed 0.583/0.575) (runs/ir-notch-unfed.rst)
ir-unfed-133,2026-12-21,01923ac,ir,,,,,,,,make ir-notch-unfed GRADE=133 on the record layout: drop 0.683% VDD / 0.669% VSS at the elbow below the notch (fed 0.591/0.579) (runs/ir-notch-unfed.rst)
density-100,2026-12-21,01923ac,density,,,,,,,,make density (kit density deck) on the record GDS: PASS; li1 50.7% met1 23.0% met2 12.1% met3 7.7% met4 10.3% met5 11.6% (runs/density.rst)
density-133,2026-12-21,01923ac,density,,,,,,,,make density GRADE=133 on the record GDS: PASS; li1 50.6% met1 23.0% met2 12.2% met3 7.5% met4 10.4% met5 11.6% (runs/density.rst)
ci-f0aa9f1,2026-12-21,f0aa9f1,ci,,,,,,,,fresh clone with an empty HOME: bash .ci/run passed 34 of 34 steps in 21:51 (swap-gap step added)
ci-4d02a59,2026-12-21,4d02a59,ci,,,,,,,,fresh clone with an empty HOME: bash .ci/run passed 35 of 35 steps in 20:43 (density step added; cases 13 of 13)
g100-4d02a59,2026-12-21,4d02a59,signoff,0.507,0.0,0.104,0,0,1090677,97545,clean checkout make signoff (no --record): SIGNOFF PASS 31 passed; record 19 of 19; every own check passed incl. swap-gap and density; final.def equal to 01923ac's (runs/signoff-4d02a59.rst)
g133-4d02a59,2026-12-21,4d02a59,signoff,0.246,0.0,0.088,0,0,1093334,100573,same clean checkout make signoff GRADE=133: SIGNOFF OPEN 30 passed; goals open on the two pending bench figures; record 20 of 20; every own check passed; final.def equal to 01923ac's (runs/signoff-4d02a59.rst)
g133-record-1.2,2026-12-21,acd5c3c,signoff,0.246,0.0,0.088,0,0,1093334,100573,clean checkout make signoff GRADE=133 --record under the corrected limits: SIGNOFF PASS 30 passed; goals 2 of 2 (slice window 134 at most 134); every own check passed; final.def equal to 4d02a59's (runs/release-1.2.rst)
g133-release-1.2,2026-12-22,b21a321,signoff,0.246,0.0,0.088,0,0,1093334,100573,same clean checkout make signoff GRADE=133 --release: SIGNOFF PASS 31 passed; record 19 of 19 within 2%; every own check passed (runs/release-1.2.rst)
g100-release-1.2,2026-12-22,b21a321,signoff,0.507,0.0,0.104,0,0,1090677,97545,same clean checkout make signoff --release: SIGNOFF PASS 31 passed; record 19 of 19 within 2%; every own check passed; final.def equal to 4d02a59's (runs/release-1.2.rst)
ci-875b9b4,2026-12-22,875b9b4,ci,,,,,,,,fresh clone with an empty HOME: bash .ci/run passed 35 of 35 steps in 15:16 (release 1.2 records; cases 13 of 13)
g100-record-1.3,2026-12-22,f8fbbf0,signoff,0.127,0.0,0.100,0,0,1113011,98436,"clean checkout make signoff --record with the designed clock trunks and reset fan-outs: SIGNOFF PASS 30 passed; every own check passed (clock checks, leaf spread 0.065/0.129 ns, floorplan, views, scan, cases 15 of 15); 227.6 mW (runs/clock-trunks.rst)"
g133-record-1.3,2026-12-22,f8fbbf0,signoff,0.297,0.0,0.145,0,0,1117932,101332,"same clean checkout make signoff GRADE=133 --record with the designed clock trunks and reset fan-outs: SIGNOFF PASS 30 passed; every own check passed (leaf spread 0.117/0.048 ns, five carriers fewest 23, swap gap, cases 15 of 15); 257.8 mW (runs/clock-trunks.rst)"
ci-4a27310,2026-12-22,4a27310,ci,,,,,,,,fresh clone with an empty HOME on the new machine: bash .ci/run passed 35 of 35 steps in 16:11 (release 1.3 records; cases 15 of 15)
g100-release-1.3,2026-12-22,4a27310,signoff,0.127,0.0,0.100,0,0,1113011,98436,same clean checkout with an empty build folder make signoff --release: SIGNOFF PASS 31 passed; record 19 of 19 equal; every own check passed (runs/release-1.3.rst)
g133-release-1.3,2026-12-22,4a27310,signoff,0.297,0.0,0.145,0,0,1117932,101332,same clean checkout make signoff GRADE=133 --release: SIGNOFF PASS 31 passed; record 19 of 19 equal; every own check passed (runs/release-1.3.rst)
ir-unfed-100-1.3,2026-12-22,4a27310,ir,,,,,,,,make ir-notch-unfed on the release 1.3 layout: drop 0.622% VDD / 0.611% VSS (fed 0.610/0.601); upper bar 0.622/0.605 (runs/ir-notch-unfed.rst)
ir-unfed-133-1.3,2026-12-22,4a27310,ir,,,,,,,,make ir-notch-unfed GRADE=133 on the release 1.3 layout: drop 0.733% VDD / 0.713% VSS at the elbow below the notch (fed 0.618/0.607) (runs/ir-notch-unfed.rst)
ci-68acf38,2026-12-22,68acf38,ci,,,,,,,,fresh clone of the release 1.3 records' commit with an empty HOME: bash .ci/run passed 35 of 35 steps in 17:40 (cases 15 of 15)
l8-place-13,2026-12-22,6ec1fc4,place,0.054,0.0,,,,1570857,,eight-lane derivative placed at 56.28% on 3136 x 3089 um; floorplan check 1937 passed; clk_dac +0.411 ns; tree stage 4.317/4.013 ns within the trunk budget (runs/derivative-l8.rst)
l8-route-13,2026-12-22,6ec1fc4,signoff-partial,-0.320,-1.207,,1276,0,1637796,,"sign-off --only slack,electrical: setup -0.320 ns on lane 5, 23 slew pins at ss (held reset trunk net routed 2351 um); routed clocks 4.395/4.420 ns latest, skew 0.392/0.553 ns, means 0.101/0.072 ns (runs/derivative-l8.rst)"
l8-mutants,2026-12-22,6ec1fc4,mutants,,,,,,,,"sign-off --only bench,mutants,coverage at LANES = 8: 25 of 30 over all (bar 85%), 18 of 20 control; lines 98.7% branches 98.0% (runs/derivative-l8.rst)"
rebuild-grades-6ec1fc4,2026-12-22,6ec1fc4,rebuild,,,,,,,,"clean clone make views GRADE=100 and 133: netlists, placed and final DEF, routed netlist, 10 views and parasitics equal to release 1.3 byte for byte; GDS equal record for record but for dates (make gds-compare)"
l8-route-16,2026-12-22,61fd66a,signoff-partial,,,,,,,,"register file in a strip of its own, lane gates placed: tree stage 4.362/3.987 ns; sign-off slack passes; 7 slew pins (reset tap net above the SB row 2602 um), SRAM dout at 49.5 fF; routed means 0.465 ns apart (runs/derivative-l8.rst, run 16)"
l8-route-18,2026-12-22,61fd66a,signoff-partial,0.446,0.0,,,,,,"DAC root chain and row split: slack passes; DAC skew 0.614 ns; 5 reset slew pins; 3 clock pins 150.12 ps at tt (runs/derivative-l8.rst, run 18)"
l8-place-21,2026-12-22,61fd66a,place,0.266,0.0,,66,,1571551,,"sample buffer's clk_dac registers in the 55 um strip: placed +0.392/+0.266 ns at 56.24%; tree stage 4.401/4.104 ns within the trunk budget; global route 66 tracks over adjusted capacity (runs/derivative-l8.rst, run 21)"
l8-route-22,2026-12-22,61fd66a,signoff-partial,0.412,0.0,0.071,139,0,,,"sign-off --only slack,electrical,clocks pass; routed clocks 4.496/4.235 ns latest, skew 0.549/0.403 ns, means 0.223/0.122 ns (runs/derivative-l8.rst, run 22)"
l8-route-23,2026-12-22,f6c76d6,signoff-partial,0.412,0.0,0.071,139,0,,,"68 antenna diodes on nets within 5% of a ratio: sign-off --only antenna,slack,electrical,clocks pass; routed clocks within 1 ps of run 22 (runs/derivative-l8.rst, run 23)"
l8-mutants-restart,2026-12-22,5570837,mutants,,,,,,,,"sign-off --only bench,mutants with the eight-carrier bench's full-load and restart runs: 28 of 30 over all, 18 of 20 control; the locked bench alone 83.3% and 80.0% (runs/derivative-l8.rst)"
l8-power-eight,2026-12-22,7ac793e,power,,,,,,,,"make power-eight-carriers GRADE=l8 on the release layout: 346.4 mW at tt on the eight-carrier run's full-load window 79180 to 362220 ns (clock 65.3 mW, SRAMs 83.9 mW); static drop 0.902% VDD / 0.899% VSS (16.2 mV) in the lane band"
l8-record-1.4,2026-12-23,4c1cb52,signoff,0.412,0.0,0.071,0,0,1574872,139259,clean checkout make signoff GRADE=l8 --record: SIGNOFF OPEN 29 passed (rtl open as a tool fault); own checks passed but views-check on the grades' outline (fixed in 686fa01); 235.8 mW; log lost with the machine (runs/release-1.4.rst run 0)
rebuild-grades-4c1cb52,2026-12-23,4c1cb52,rebuild,,,,,,,,same checkout: both grades built from synthesis to views equal to a build of 68acf38 byte for byte; GDS equal record for record but for dates (runs/release-1.4.rst run 1)
l8-mutants-patience,2026-12-23,ff3b70d,mutants,,,,,,,,"trial with patience = 3 in an uncommitted copy of the configuration: sign-off --only bench,mutants the locked bench alone 83.3% over all (lane 5 stopping still undecided), 85.0% control; not kept"
l8-rtl-retry,2026-12-23,ff3b70d,signoff-partial,,,,,,,,sign-off --only rtl on the rebuilt release layout: 777 registers and 6 macro inputs read as differing again; points list shows eight-entry arrays named by a flat index in the RTL reading (signoff/pending)
l8-release-1.4,2026-12-23,e1c96da,signoff,0.412,0.0,0.071,0,0,1574872,139259,new clean checkout with an empty build folder make signoff GRADE=l8 --release: SIGNOFF FAIL 29 passed; failed mutants (locked bench alone 25 of 30) and rtl (open tool rows); record 19 of 19 equal; every own check passed (runs/release-1.4.rst run 2)
rebuild-grades-e1c96da,2026-12-23,e1c96da,rebuild,,,,,,,,same checkout: both grades built from synthesis to views: 70 files each equal to a new build of 68acf38; GDS 17863187 and 17980039 records equal but for dates; handoff/ and handoff/g133/ equal to built (runs/release-1.4.rst run 3)
ci-e1c96da,2026-12-23,e1c96da,ci,,,,,,,,fresh clone with an empty HOME while the release run went on: bash .ci/run passed 54 of 54 steps in 18:53 (three lanes; cases 19 of 19)
ci-69f2215,2026-12-23,69f2215,ci,,,,,,,,fresh clone of the release 1.4 records' commit with an empty HOME on a quiet machine: bash .ci/run passed 54 of 54 steps in 14:57 (three lanes; cases 19 of 19)
repairs-8ea52e1-100,2026-12-23,8ea52e1,route,,,,,,,,first layout of the repaired RTL at 100 MHz: own reset assertion check -3.298 ns (core) and -2.868 ns (DAC) through the counters' increments and read multiplexers; not kept (runs/repairs-1.5.rst)
repairs-5b04504-100,2026-12-23,5b04504,route,,,,,,,,register files capture their datapath inputs: reset assertion -0.802 ns (symbol table go) and -1.832 ns (lane arms); not kept
repairs-26eb5e0-all,2026-12-23,26eb5e0,route,,,,,,,,held stage masks the register files' inputs: reset assertion passes at 100 MHz and in l8; at 133 MHz two lane arms keep a path with the mask set; routed clock means 0.440 ns apart at 100 MHz and clk_cfg 0.668 ns late at 133 MHz
eco-clock-133,2026-12-23,e55aaa7,eco,,,,,,,,three clkbuf_1 stages out of the clk_cfg chain: latest clk_cfg sink 4.710 to 4.116 ns; means 0.668 to 0.087 ns apart at ss
eco-clock-100,2026-12-23,1fbf4b8,eco,,,,,,,,one clkbuf_4 at the clk_dac root: means 0.440 to 0.221 ns apart at ss; latest DAC sink 4.139 ns
record-1.5-100,2026-12-23,1fbf4b8,signoff,0.533,0.0,0.122,0,0,1100468,96688,make signoff --record: SIGNOFF PASS 30 passed; every own check passed (runs/repairs-1.5.rst)
own-1.5-133,2026-12-23,e55aaa7,checks,,,,,,,,make own-checks GRADE=133: all passed but the reset assertion check (two DAC lane arms)
own-1.5-l8,2026-12-23,26eb5e0,checks,,,,,,,,make own-checks GRADE=l8: all passed but the clk_dac trunk budget (4.188 against 4.172 ns at the tree stage)
ci-1.5,2026-12-23,29fb75b,ci,,,,,,,,fresh clone with an empty HOME at low priority beside the 133 MHz record run: bash .ci/run 53 of 55 steps in 42 min; failed trunk-budget-l8 (16 ps) and slack-pending-l8 (placed setup -0.495 ns in func, not pending)
eco-port-133,2026-12-24,49e8334,route,,,,,0,,,133 MHz rebuilt from placement (10_post_cts and 12_eco_cfg byte-equal to the first round) and the port buffer ECO: rst_dac_n and scan_mode buffered at their pins; no DRC marker or antenna
l8-gate-trim,2026-12-24,49e8334,cts,,,,,,,,derivative from placement with the port reset gate placed and the padding trim: placed setup func +0.030 ns (-0.495 before); tree-stage latest sinks 4.297 / 4.131 ns (clk_dac budget 4.172)
record-1.5-133,2026-12-24,7e8dc0b,signoff,0.482,0.0,0.077,0,0,1115190,,make signoff GRADE=133 --record: SIGNOFF PASS 30 passed; own checks all passed but the reset assertion leak on two DAC lane arms
own-1.5-l8-r2,2026-12-24,4f77d53,checks,,,,,,,,make own-checks GRADE=l8 on the second-round layout: every own check passed (trunk budget 4.131 against 4.172 ns; routed means 0.227 ns apart)
ci-1.5-r2,2026-12-24,593005e,ci,,,,,,,,fresh clone with an empty HOME at low priority beside the 133 MHz record run: bash .ci/run 56 of 56 steps in 38 min
ci-1.5-r3,2026-12-24,4687070,ci,,,,,,,,fresh clone with an empty HOME at low priority beside the derivative's record run: bash .ci/run 56 of 56 steps in 50 min
record-1.5-l8,2026-12-24,ab8dda0,signoff,0.387,0.0,0.090,,,,,signoff run --record: SIGNOFF FAIL 28 passed; drc no verdict (deck not finished in 90 min); rtl open on its tool rows; make own-checks GRADE=l8 all passed
reset-check-split,2026-12-24,5d48b0f,checks,,,,,,,,pnr-reset-assertion with the state split: 100 / 133 / l8 pass; 133 lane_arm[3] and lane_arm[1] blocked by their own state; make cases 21 of 21 at 133 and l8
fresh-views-100,2026-12-24,5d48b0f,views,,,,,,,,make views THREADS=4 in a fresh clone with an empty build folder: final DEF and hand-off views byte-equal to the record layout
fresh-views-133,2026-12-24,5d48b0f,views,,,,,,,,make views GRADE=133 THREADS=4 in a fresh clone with an empty build folder: final DEF and hand-off views byte-equal to the record layout
record-1.5-l8-r2,2026-12-24,e40c9cc,signoff,0.387,0.0,0.090,,0,,,signoff run --record with patience = 3: SIGNOFF OPEN 29 passed; open rtl on its two tool rows; drc 0 markers (8342 s)
lane-gate,2026-12-24,51061bf,checks,,,,,,,,directed bench lane_gate: make directed 8 of 8 at 100 / 133 / l8; fails on carrier_lane.sv:92 (lane 5 stopping stuck at 1) forced in a scratch copy
ci-1.5-r4,2026-12-24,2385718,ci,,,,,,,,fresh clone with an empty HOME at low priority beside the 100 MHz release run: bash .ci/run 56 of 56 steps in 38 min
release-1.5-100,2026-12-24,cdaf00d,signoff,0.533,0.0,0.122,0,0,1100468,,make signoff --release in a fresh clone (layout from an empty build folder): SIGNOFF PASS 31 passed; record 19 of 19 equal; every own check passed
ci-1.5-r5,2026-12-24,8e0955f,ci,,,,,,,,fresh clone with an empty HOME: bash .ci/run 56 of 56 steps in 34 min
