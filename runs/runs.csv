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
route-first-grt,2026-12-20,cdfc968,global_route,0.21,0.0,0.10,0,,1520423,138678,LANES=8; stand-in tree (plain CTS) on a copy of 7_detail_place; adjustments 0.25 0.2 0 0; 4 scenes; 1602 repair and 1081 hold buffers
route-first-drt,2026-12-20,cdfc968,detail_route,0.21,0.0,0.10,0,0,1520727,138765,LANES=8; stand-in tree; router clean after 5 rounds but lists 110 shorts where frame pins touch the notch; sign-off routing and antenna pass
synth-lanes5-final,2026-12-20,42585fb,synth,-2.498,-1331.8,,,,865466,82773,LANES=5 with every sample bank holding a ring; 11 SRAMs; ideal clocks and fan-out wires
place-lanes5,2026-12-20,09c99c2,place,0.022,0.0,,,,1104192,95073,LANES=5; outline 3136 x 2833; 56.00% of the L core; ideal clocks; scan stitched; early sign-off PARTIAL with sdc constrained exceptions placement passing
