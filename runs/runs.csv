run,commit,level,stage,offsets,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization,note
001,before 504162e,ppr_tile,synthesis,32,,,,,,42640,6653,,trial synthesis; 10173 flops
001,504162e,ppr_tile,synthesis,24,,,,,,37432,6012,,trial synthesis; 9693 flops
001,504162e,ppr_cluster,synthesis,24,,,,,,17944,2794,,own cells; tiles as black boxes
002,before 504162e,ppr_tile,placement,32,-2.5,-3.4,,,,51722,8337,0.504,side 133.9 um; ideal clock; not routed
002,504162e,ppr_tile,placement,24,0.9,0.0,,,,43919,7373,0.492,side 124.7 um; ideal clock; not routed
003,504162e,ppr_cluster,placement,24,-6.8,-6.8,,,,26187,,0.800,outline 569.7 x 286.5 um; only a scan path fails
004,this landing,ppr_tile,placement,24,-2.9,-6.3,,,,44391,7431,0.514,side 122.5 um (growth allowance 1.11); ideal clock; not routed
005,5c31dfb,ppr_tile,clock tree,24,-0.9,-0.9,3.3,,,49778,8175,0.566,location-ordered chains; 4224 hold buffers; hold figure includes the 5 ps margin
005,5c31dfb,ppr_tile,global route,24,,,,0,,50734,,0.573,766 mm; detailed route stopped after its first round (40388 markers)
006,5c31dfb,ppr_cluster,placement,24,2.5,0.0,,,,24063,124427,0.795,chains through the tiles; top flops east of the west strip before the tile and west strip flops after it
007,5c31dfb,ppr_cluster,clock tree,24,-32.4,-166.5,-90.5,,,31755,125255,0.800,stock builder; flops 497 to 708 ps at SS; hold repair stopped at its 20% buffer share
008,5c31dfb,ppr_cluster,clock tree,24,-14.3,-22.6,-58.8,,,32365,125414,0.802,own branch trees; tile pins 295 to 298 ps; hold repair stopped at its 20% buffer share
009,5c31dfb,ppr_tile,clock tree,24,-0.2,-0.2,3.9,,,46681,7859,0.544,chains restitched along the tree; 1148 hold buffers
009,5c31dfb,ppr_tile,global route,24,-385.3,-22955.4,-49.1,0,,46894,7885,0.545,756.5 mm; slack after the incremental reroute of repaired nets
009,5c31dfb,ppr_cluster,global route,24,-3726.2,-2623533.4,-1344.8,136682,,32365,125414,0.802,overflow over the tiles (M7 only); not detail-routed
009,5c31dfb,ppr_tile,detailed route (sign-off),24,-381.7,-33560,-33.5,0,777,46894,7833,0.545,signoff FAIL: 19 checks pass; routed database without the ECO stage; IR 0.537%; 22.6 mW
009,5c31dfb,ppr_cluster,clock tree (sign-off),24,,,,136682,,32365,125414,0.802,signoff FAIL: not detail-routed; function and logic checks pass
010,a6653eb,ppr_tile,placement,24,0.8,0.0,11.0,,,43855,7372,0.486,side 125.376 um (frozen); projected final utilization 0.520
010,a6653eb,ppr_tile,clock tree,24,-0.4,-0.6,3.8,,,46320,7821,0.516,hold figure includes the 5 ps margin
010,a6653eb,ppr_tile,global route,24,-600.2,-19785.6,-25.2,0,,46320,7821,0.516,adjustments 0.35 0.30 0.25 0.20 0.20 on M2 to M6; 0.45 and 0.40 on M2 and M3 left overflow after 100 rounds
010,ca0982e,ppr_tile,global route repaired,24,-192.4,-3925.0,0.1,0,,46839,7884,0.520,one repair round and incremental reroute; a second round did not finish in 40 minutes
010,a6653eb,ppr_cluster,global route on run 009 placement,24,,,,9068,,32365,125414,0.802,spare layer M8 at no capacity (136682 before); diagnosis only
010,a6653eb,ppr_cluster,global route on run 009 placement,24,,,,4219,,32365,125414,0.802,M4 and M6 adjusted 0.05 and M5 and M7 0.15; diagnosis only
010,563c486,ppr_cluster,placement,24,-83.4,-83.4,35.1,,,24814,130355,0.800,scan inputs beside their tiles; ingress port buffers are HB4 delay cells
010,563c486,ppr_cluster,clock tree,24,-14.3,-106.4,-36.1,,,30193,131032,0.804,hold TNS at FF -89.3 ns to -0.16 ns with the delay cells and a 30% share
010,563c486,ppr_cluster,global route,24,-1101.0,-107403.4,-472.7,3079,,30193,131032,0.804,spare layer M8 at no capacity; M7 free over the tiles; clock trunks and long wires slower on the lower layers than estimated; not repaired
010,f6966ee,ppr_tile,detailed route,24,,,,0,984,,,,first route and two repair rounds (33463 and 9318 before); sign-off not finished in the session
011,906e65f,ppr_tile,sign-off of run 010 route,24,-173.9,-7106.2,0.7,,40,46839,7831,0.520,20 checks pass; 720 router markers; 78 shorts; 209 slew pins at SS
011,cd65323,ppr_tile,ECO full repair (not routed),24,0.0,0.0,5.0,,,,,,684 resized (488 threshold); 89 pin swaps; 8 clones; 13 hold buffers; its reroute laid every net over the existing wires (1.34 million markers); stopped
011,472d31c,ppr_tile,ECO threshold swaps,24,-96.9,-782.8,,,,,,,routing kept; 23 endpoints left; SLVT 4.1%
011,02eba5b,ppr_cluster,synthesis,24,,,,,,15923,2464,,one request bus and one reply bus; 6188 scan flops (6707)
011,02eba5b,ppr_cluster,global route,24,-923.6,-28787.2,-297.5,554,,27007,130464,0.801,upper tiles' ingress inverters in the channel between the rows; repeaters in the side channels
011,86e10f8,ppr_cluster,placement,24,-11.5,-11.5,34.8,,,21878,129836,0.797,crossing drivers; stage registers and shared bus in their channels
011,86e10f8,ppr_cluster,clock tree,24,-44.5,-271.1,3.8,,,27195,130500,0.801,
011,86e10f8,ppr_cluster,global route,24,-751.5,-19523.3,-346.4,169,,27195,130500,0.801,not repaired (repair_design over 30 minutes); tile 3 clocked at 639 ps at FF
011,ae56a61,ppr_cluster,clock tree,24,-45.7,-1014.0,-23.7,,,27353,130518,0.801,a leaf buffer beside each tile pin
011,ae56a61,ppr_cluster,global route,24,-414.5,-18787.7,-91.4,242,,27353,130518,0.801,not repaired; the nets to the leaf buffers of tiles 3 and 5 go round by the north strip
011,62a63ac,ppr_tile,sign-off after threshold-swap ECO,24,-96.9,-782.8,0.7,,40,46839,7831,0.520,OPEN; 22 checks pass; 1088 swaps applied in a session with no router; 720 router markers; 78 shorts; 190 slew pins at SS; IR 0.513%
011,ae56a61,ppr_cluster,detailed route,24,,,,242,616,27345,,0.801,four rounds (16867 2894 727 616); tracks through the upper tiles' off-track M3 pins
011,62a63ac,ppr_cluster,sign-off,24,-489.5,-11350.0,-138.7,,52530,27345,4430,0.801,FAIL; 14 checks pass and 8 fail only on stale pending rows; unrepaired top; IR 3.35% VDD; 52416 V6 spacing markers in the grid's via stacks; 14 shorts
012,416cd62,ppr_tile,placement,24,-13.2,-127.0,11.4,,,48079,7845,0.517,wires estimated at 1.5 times the kit's average
012,416cd62,ppr_tile,clock tree,24,-31.4,-39.6,3.5,,,50448,8270,0.545,clock gate roots BUFx8; padding reached 207 of 1007 clock cells
012,0c9e478,ppr_tile,global route,24,3.7,0.0,-16.0,0,,50448,8270,0.545,before repair (run 010: -600.2)
012,0c9e478,ppr_tile,global route repaired,24,4.9,0.0,-8.8,0,,50573,8282,0.546,125 hold buffers
012,0c9e478,ppr_tile,detailed route,24,3.7,0.0,-7.6,0,0,50573,,,six rounds (29333 7471 6528 399 71 0) in 50 minutes
012,0c9e478,ppr_tile,sign-off,24,3.7,0.0,-7.6,,0,114859,8229,0.543,FAIL: 21 pass; routing drc lvs electrical fail only on stale pending rows; hold -7.6 ps on 1 scan endpoint; clock slew 82.9 ps on 4 pins at TT; power 23.75 mW
012,64dd9fc,ppr_cluster,synthesis,24,,,,,,17195,2662,,reply merge in three registered levels; 6576 flops
012,64dd9fc,ppr_cluster,placement,24,-54.3,-108.5,37.6,,,24259,130297,0.800,request register at the channel's middle (-91.1 with it at the unit's end)
012,0bff1ef,ppr_cluster,clock tree,24,-159.2,-8766.7,3.6,,,29911,131003,0.804,tree estimate 518.7 ps to every flop; tile pins about 219 to 255 ps
012,0bff1ef,ppr_cluster,global route,24,-392.9,-15361.4,-44.7,39,,29927,,0.804,branches at 474 to 530 ps before rebalancing; repair stopped with EST-0104
013,8d15cae,ppr_tile,patch,24,,,,,194,,,,"patch stage on run 012's ECO database: hold cell on the scan miss and four clock pins to sibling leaves; routes left 485, 480 and 440 (stopped) markers; the fourth (fill kept away from the new cell) 194 after four rounds, stopped; not used"
013,0bff1ef,ppr_tile,sign-off,24,3.7,0.0,-7.6,,0,114859,8229,0.543,OPEN: 25 pass; open slack (hold -7.6 ps) and clocks (slew 82.9 ps on 4 pins); run 012's database
013,8a9e04b,ppr_cluster,placement,24,-148.5,-596.5,36.8,,,24232,130288,0.800,port buffers beside their ports after stitching; worst config_rst_n to tile 7's stage
013,8a9e04b,ppr_cluster,clock tree,24,-262.6,-5623.8,2.9,,,29697,130978,0.804,branches 507 to 525 ps after balancing
013,cef169d,ppr_cluster,global route,24,-230.5,-6284.3,-35.0,236,,29711,130980,0.804,rebalance in its own session; tile pins 254.2 to 267.5 ps; repair_design had not finished its first iteration at the session's end
014,309e4d8,ppr_tile,placement,24,-13.2,-127.0,11.4,,,48079,7845,0.517,rebuilt on a new machine; matches run 012
014,309e4d8,ppr_tile,clock tree,24,-33.4,-40.9,3.5,,,50458,8271,0.545,
014,309e4d8,ppr_tile,global route repaired,24,5.8,0.0,1.3,0,,50588,8284,0.546,
014,309e4d8,ppr_tile,detailed route,24,,,,0,0,,,,six rounds (29995 7799 7008 387 24 0) in 60 minutes
014,309e4d8,ppr_tile,patch,24,,,-0.3,,0,,,,four clock pins to sibling leaves; 23 HB1 cells on ingress hold misses; seven rounds (1912 354 320 44 7 7 0) in 42 minutes; hold read in the TT and FF session
014,309e4d8,ppr_tile,sign-off,24,5.5,0.0,1.6,,0,50611,8232,0.546,SIGNOFF PASS: 27 checks; slew 58.3 ps; power 23.76 mW; IR 0.537%
014,309e4d8,ppr_cluster,placement,24,-147.1,-973.6,33.3,,,24523,130339,0.800,on the tile's views of its routed database before the ECO
014,309e4d8,ppr_cluster,clock tree,24,-322.7,-10231.8,4.6,,,30121,131043,0.804,branches balanced to 554.6 ps
014,309e4d8,ppr_cluster,global route,24,-220.4,-8759.2,-33.4,255,,30140,131045,0.804,tile pins 264.9 to 280.0 ps; strips and channels 557.7 to 595.5 ps
014,309e4d8,ppr_cluster,global route repaired,24,-224.0,-5849.9,-26.0,,,31037,131203,0.805,repair completes with the incremental mode's congestion option; 699 buffers on 270 slew and 31 capacitance misses
014,309e4d8,ppr_cluster,detailed route,24,,,,,234,,,,30 rounds (20445 3909 3018 755 ... 315 234) in 96 minutes; 152 markers over the lower tiles near their edges
014,309e4d8,ppr_cluster,eco,24,-182.9,-228.2,-48.6,,,161248,162576,0.998,"threshold swaps on the routed top; extracted wires, SS and FF in one session; cells and area with fill"
015,fb59f2b,ppr_cluster,placement,24,-65.9,-160.0,36.9,,,24653,130311,0.800,M7 adjustment -0.9 at global route; one tie cell a load
015,fb59f2b,ppr_cluster,clock tree,24,-188.4,-5160.7,3.0,,,30213,131009,0.804,branches balanced to 521.5 ps
015,fb59f2b,ppr_cluster,global route,24,-109.7,-4643.0,-16.6,0,,30225,131010,0.804,760 mm of wire (run 014: 1012 mm); tile pins 254.4 to 264.9 ps; strips and channels 511.7 to 533.1 ps
015,fb59f2b,ppr_cluster,global route repaired,24,2.6,0.0,-0.8,,,30814,131097,0.805,391 buffers on 170 slew and 1 capacitance misses; 171 hold buffers; stage in 7 minutes (run 014: 74)
015,fb59f2b,ppr_cluster,detailed route,24,,,,,205,,,,30 rounds (16155 3517 2908 647 ... 222 205) in 101 minutes; 128 markers over tiles within 3 um of their edges
015,fb59f2b,ppr_cluster,eco,24,14.4,0.0,-23.7,,,156503,162576,0.998,"no swaps needed; extracted wires, SS and FF in one session; cells and area with fill"
016,fb59f2b,ppr_cluster,placement,24,-190.5,-962.9,37.8,,,24872,130348,0.800,trial: rows on the tiles' edges left out and two more M7 straps a net in the south strip (not committed)
016,fb59f2b,ppr_cluster,clock tree,24,-264.3,-10822.7,4.6,,,30490,131052,0.804,trial
016,fb59f2b,ppr_cluster,global route,24,,,,0,,,,,first pass 782 mm and no overflow; the repair stopped twice at the same gcell with GRT-0228 (edge usage 65535)
017,fb59f2b,ppr_cluster,global route repaired,24,7.6,0.0,-0.5,0,,,,,trial on run 015 clock tree: a full global route after the repair (not committed); detailed route stopped after starting to free cores
015,fb59f2b,ppr_cluster,patch,24,,,-23.7,,204,,,,165 hold delay cells on the configuration unit's inputs; 30 rounds (4677 858 ... 204) in 69 minutes; the router crashed in post-processing (signal 11); no database
015,fb59f2b,ppr_cluster,sign-off,24,15.5,0.0,-31.4,,205,,,,on the ECO database; drc lvs and function checks not run; hold at FF on 175 endpoints; port skew 57.6 ps; 84 slew pins; IR VDD 2.11% VSS 6.0%; 233.8 mW
015,working tree after 1e730c8,ppr_cluster,eco,24,13.5,0.0,-40.3,,,156503,162576,0.998,run 015 routed database again with the clock trim: 22 delay buffers to the LVT flavour (south +27.6 ps to 526.5 ps; north +27.7 ps; channels3 +31.6 ps; target 532.4 ps at SS); hold from the SDC read before the trim
015,working tree after 1e730c8,ppr_cluster,patch,24,,,-23.1,,189,,,,west chain shortened by 2 delay buffers and tiles_ch0 and tiles_ch4 by 1 each (TT); 114 hold delay cells; 2451 nets routed in 64 minutes to 189 markers; the router crashed again in post-processing (signal 11); no database
015,working tree after 1e730c8,ppr_cluster,patch test,24,,,,,205,,,,one delay cell: the router crashed in post-processing with the clock rule on the trunk nets and routed and wrote the database with it taken off every net
018,working tree after 1e730c8,ppr_cluster,placement,24,-65.9,-160.0,36.9,,,24653,130311,0.800,pin exits kept clear of the grid (1528 pins); tile strips closed on M1-M6; M7 closed 0.45 um inside the configuration edges; clock rule at single width
018,working tree after 1e730c8,ppr_cluster,clock tree,24,-188.4,-5160.5,3.0,,,30213,131009,0.804,
018,working tree after 1e730c8,ppr_cluster,global route,24,-126.9,-4696.1,-20.0,0,,30222,131010,0.804,first pass 760 mm and no overflow; tile pins 272.0 to 282.1 ps by estimate (run 015: 254.4 to 264.9)
018,working tree after 1e730c8,ppr_cluster,global route repaired,24,-13.3,-13.3,-1.7,,,30826,131098,0.805,stopped here when the session's time ran out; not routed
019,2583960,ppr_cluster,placement,24,-190.5,-962.9,37.8,,,24872,130348,0.800,rows on the tiles' edges left out (tapcell halo 0.1 um); two more M7 straps a net (0.288 um) in the south strip; worst path the reset fan-out to tile_rst_n[6]
019,2583960,ppr_cluster,clock tree,24,-264.3,-10822.7,4.6,,,30490,131052,0.804,
019,2583960,ppr_cluster,global route,24,-126.1,-7580.3,-17.2,5,,30500,131053,0.804,first pass 780 mm; 5 overflow on M6 in two gcells just inside tile 0's south edge (crossings tile_ing_data[821] and [854] to tile 1 stepping sideways onto the tile)
019,2583960,ppr_cluster,global route repaired,24,2.9,0.0,-2.3,,,31082,131140,0.805,the incremental pass again ended with congestion (GRT-0115); not routed: the strip straps were narrowed for run 020
018,working tree after 1e730c8,ppr_cluster,route,24,,,,,2,,,,two M4 spacing markers at the west edges of u_tile0 and u_tile4 (run 015: 205); 30 rounds in 120 min; one round took 54 min; 707 mm
020,87ea679,ppr_cluster,placement,24,-198.7,-1083.5,36.1,,,24909,130351,0.800,south-strip straps 0.16 um; ports branch takes every register on a cfg or scan_out path west of the tiles; repair at global route 45% under the slew limit
020,87ea679,ppr_cluster,clock tree,24,-305.7,-11051.5,4.5,,,30547,131057,0.804,
020,87ea679,ppr_cluster,global route,24,-243.5,-8361.3,-18.7,0,,30557,131058,0.804,first pass 769 mm and no overflow (run 019: 5)
020,87ea679,ppr_cluster,global route repaired,24,-67.6,-221.2,2.7,,,31820,131210,0.805,worst a 624 um scan hop from desc7_data[5] to u_cfg.slot_data[263] (20 repeaters); the same stage without the slew margin: -111.5 ps; not routed
021,b205e61,ppr_cluster,placement,24,-198.7,-1083.5,36.1,,,24909,130351,0.800,"run 020's floorplan; scan chains by bands of y (longest scan hop 290 um, run 020: 624 um)"
021,b205e61,ppr_cluster,clock tree,24,-268.2,,4.5,,,,,,
021,b205e61,ppr_cluster,global route,24,-130.3,-7840.2,-21.2,0,,,,,first pass 780 mm and no overflow
021,b205e61,ppr_cluster,global route repaired,24,1.1,0.0,4.7,,,31628,131172,0.805,setup and hold met by the estimate; worst cfg_out_ready to u_cfg.reply_count[2]
018,working tree after 1e730c8,ppr_cluster,eco,24,5.1,0.0,-3.3,,,156491,162576,0.998,routed -1.9 ps; clock trim swapped 4 of 10 delay buffers in channels3 (495.7 to 511.9 ps) and all 6 in north (479.2 to 506.8 ps) against 519.0 ps; 11 threshold swaps
018,working tree after 1e730c8,ppr_cluster,patch,24,99.0,0.0,0.3,,2,156511,162576,0.998,at TT; 10 hold cells; 292 nets routed again; clock rule taken off 25 nets; no router crash; 2 markers (the route's)
018,working tree after 1e730c8,ppr_cluster,sign-off,24,11.4,,-5.3,,2,,,,"SIGNOFF FAIL: lvs, clocks and levels pass (their pending rows stale); open: routing (2 markers, 4 VSS shorts), ir (VDD 4.75%, VSS 5.26%), drc (72 M5.W.3), slack (hold -5.3 ps on 4 ingress inputs), electrical (71 slew pins at SS); record figures stale"
022,working tree after cc4ed59,ppr_cluster,placement,24,-190.1,-793.7,36.9,,,24713,130324,0.800,run 021's flow with the rows in front of the tiles' descriptor pins left out (9 rows cut; 1897 taps); placed and legalized
022,working tree after cc4ed59,ppr_cluster,clock tree,24,-257.1,,3.9,,,30354,,,flow's own static IR (uniform activity 0.1; tiles 23.76 mW): north strip worst 5.5 mV (run 021: 14.0 mV at desc7_data[40]); worst VDD 9.3 mV and VSS 8.7 mV over the tiles and the east margin; not routed
022,a071bde,ppr_cluster,global route,24,-118.6,-6732.2,-18.1,0,,30364,131029,0.804,first pass 780 mm and no overflow
022,a071bde,ppr_cluster,global route repaired,24,-25.6,-72.4,1.6,,,31635,131175,0.805,3 endpoints on the reset fan-out (sync_rst_n to tile_rst_n[5] to [7]): the synchronizer's output register moved off u_tile0 to the channel east of it while its inverter stayed in the west strip
022,a285f01,ppr_cluster,route,24,,,,,8,,,,29 rounds in 143 min at 12 threads (peak 39.1 GB); 16192 2863 2103 246 139 112 102 89 85 85 85 22 21 ... 8; 6 M7 spacing between ingress crossings and VSS at y 15.0 (the lower tiles' south edge); 729 mm
022,a285f01,ppr_cluster,eco,24,-73.1,-204.0,-11.2,,,160003,161973,0.994,routed -73.1 ps on the same 3 reset endpoints (all else met: next +7.8 ps); 13 threshold swaps
023,a285f01,ppr_cluster,placement,24,-1.8,-2.8,36.9,,,24695,130321,0.800,cells moved off the tiles no longer weigh nets of more than 16 pins (the clock and scan enable); run 022: -190.1 ps
023,a285f01,ppr_cluster,clock tree,24,-18.5,-44.0,-21.6,,,30464,131040,0.804,run 022: -257.1 ps
023,a285f01,ppr_cluster,global route,24,-29.4,-203.8,-15.4,0,,30475,131041,0.804,first pass 749 mm (run 022: 780 mm) and no overflow
023,a285f01,ppr_cluster,global route repaired,24,2.5,0.0,5.0,,,31089,131123,0.805,setup and hold met by the estimate; 614 cells added by the repair (run 022: 1271); not routed
022,a285f01,ppr_cluster,patch,24,,,,,785,,,,43 hold cells (34 on reply_mid_data from the tiles); 2 clock leaves pulled; 1 clock leaf copy; a scan-enable pin without access point put its net back in the route; 785 markers after 30 rounds (485 in the west strip); not signed off
022,a285f01,ppr_cluster,sign-off,24,-73.1,-204.0,-11.2,,8,31627,5086,0.805,"SIGNOFF FAIL, 24 passed, on the ECO database (no patch): ir passes (VDD 1.34%, VSS 1.78%), drc passes, lvs, clocks and levels pass; open: slack (setup on 3 reset endpoints, hold on 15), routing (8 markers), electrical (8 slew pins at SS); record rewritten"
022,a285f01,ppr_cluster,own checks,24,-73.1,,-18.3,,,,,,"flat timing hold -18.3 ps at FF (func), -8.6 ps (shift); clock insertion 563.2 ps at SS, skew 124.0/100.8/87.0 ps at SS/TT/FF, strip to port 36.3 ps at SS; per-instance IR worst u_tile6 VSS 2.04%; scan shift and four-state reset pass"
023,a285f01,ppr_cluster,detailed route,24,4.8,0.0,-2.5,,11,,,,"180 min at 12 threads (peak 31.4 GB); 7 M7 spacing at the south strip straps' ends, 2 M3 spacing on scan-enable nets, 2 M6 markers of u_ingress5.out_valid over u_tile4"
023,a285f01,ppr_cluster,eco,24,5.3,0.0,-2.5,,11,,,,8 threshold swaps
023,07ce8c6,ppr_cluster,patch,24,,,,,189,,,,"20 hold cells and 1 clock leaf copy; 280 nets routed again, the 7 M7 markers' crossings and u_ingress5.out_valid among them (100 markers on those nets); not signed off"
023,58ef83c,ppr_cluster,patch,24,,,,,92,,,,"the same patch without the routed markers' nets (272 nets); 81 new markers beside the hold cells in the south strip and the channel east of u_tile4; not signed off"
023,a285f01,ppr_cluster,sign-off,24,5.7,0.0,-2.5,,11,,5034,,"SIGNOFF FAIL, 24 passed, on the ECO database (no patch): setup met at every corner, drc and ir pass (VDD 1.68%, VSS 1.80%); failed: lvs (1 short VSS to u_ingress5.out_valid), clocks (clock-pin slew 68.2 ps at TT on 2 reset synchronizer flops); open: routing (11), slack (hold on 4), electrical (5 slew pins at SS); record rewritten"
023,a285f01,ppr_cluster,own checks,24,5.5,,-8.8,,,,,,"flat timing hold -8.8 ps at FF (func), -2.5 ps (shift), setup met; clock insertion 526.7 ps at SS, skew 89.3/81.2/79.9 ps at SS/TT/FF (met), strip to port -42.4/-32.4/38.0 ps; per-instance IR worst u_tile6 VSS 2.04%"
023,1b82791,ppr_cluster,patch,24,,,,,0,,,,"22 threshold swaps for hold and no delay cell, 1 clock leaf copy; no marker, but the 4 slew nets left with no wire (no guides from the incremental route); finish stopped at FLW-0031 (RVT not read); sign-off stopped"
023,dbb34df,ppr_cluster,patch,24,5.8,,1.0,,8,,,,"slew nets given a global route of their own on M6-M7: no net over the slew limit, 8 markers on the rerouted slew nets; the full sign-off on it was lost with the machine"
024,dd252a0,ppr_tile,placement,24,-13.2,-127.0,11.4,,,48079,7845,0.517,rebuilt from a clean checkout on a new machine; matches run 014
024,dd252a0,ppr_tile,clock tree,24,-33.4,-40.9,3.5,,,50458,8271,0.545,
024,dd252a0,ppr_tile,global route repaired,24,5.8,0.0,1.3,0,,50588,8284,0.546,
024,dd252a0,ppr_tile,detailed route,24,,,,0,0,,,,six rounds (29995 7799 7008 387 24 0) in 61 minutes
024,dd252a0,ppr_tile,patch,24,,,0.2,,0,,,,four clock pins to sibling leaves; 23 HB1 cells on ingress hold misses; four rounds (1678 120 86 0)
024,dd252a0,ppr_tile,sign-off,24,5.7,0.0,1.6,,0,50611,8232,0.546,"SIGNOFF PASS: 27 checks (-j 6, 17 minutes); clock slew 58.8 ps; power 23.76 mW; IR VDD 0.537% VSS 0.503%"
024,6b03d4e,ppr_cluster,placement,24,0.6,0.0,37.7,,,24686,130318,0.800,floorplan cut 232 strap ends on M7 back to their last via; run 023: -1.8 ps
024,6b03d4e,ppr_cluster,clock tree,24,-8.9,-16.2,4.2,,,30453,131037,0.804,run 023: -18.5 ps
024,6b03d4e,ppr_cluster,global route,24,-11.0,-36.8,-12.1,0,,30463,131038,0.804,first pass 749 mm and no overflow
024,6b03d4e,ppr_cluster,global route repaired,24,-2.8,-2.8,5.1,0,,31017,131114,0.805,run 023: +2.5 ps; clock insertion by estimate: strip to port 45.2 ps at SS and 53.9 ps at FF (run record 026)
025,5c5e242,ppr_tile,placement,24,-13.2,-127.0,11.4,,,48079,7845,0.517,rebuilt from a clean checkout on a new machine; as run 024
025,5c5e242,ppr_tile,global route repaired,24,5.8,0.0,1.3,0,,50588,8284,0.546,as run 024
025,5c5e242,ppr_tile,detailed route,24,,,,0,0,,,,six rounds (29995 7799 7008 387 24 0) in 49 minutes
025,5c5e242,ppr_tile,sign-off,24,5.7,0.0,1.6,,0,50611,8232,0.546,"SIGNOFF PASS: 27 checks (-j 6, 17 minutes); every figure as run 024"
025,5c5e242,ppr_cluster,placement,24,-62.1,-62.5,37.8,,,24693,130318,0.800,descriptor strip held in reset one edge longer; worst config_rst_n to u_cfg_stage_tile7.request_valid_out (558 um)
025,5c5e242,ppr_cluster,clock tree,24,-127.0,-144.9,-20.9,,,30355,131027,0.804,same path; config_rst_n on the ports branch 76 ps after the capture flop
025,5c5e242,ppr_cluster,global route,24,-9.3,-47.8,-18.3,0,,30366,131028,0.804,after the branches' rebalance; first pass 759 mm and no overflow
025,5c5e242,ppr_cluster,global route repaired,24,8.2,0.0,5.0,0,,30934,131105,0.805,run 024: -2.8 ps
026,2d9f295,ppr_cluster,placement,24,-62.1,-62.5,37.8,,,24693,130318,0.800,run 025's tile; as run 025
026,2d9f295,ppr_cluster,clock tree,24,-126.8,-144.7,-20.9,,,,,,as run 025 within 0.2 ps
026,2d9f295,ppr_cluster,global route,24,-9.6,-45.7,-18.2,0,,,,,M7 at 0.5 beside the lower tiles' east edges; worst M7 column 7 wires at y 80 um (run 025: 13)
026,2d9f295,ppr_cluster,global route repaired,24,9.1,0.0,2.7,0,,,,0.805,757 mm; detailed route started and stops with the session
026,506a29e,ppr_cluster,detailed route,24,,,,,0,,,,"12 rounds (13148 2534 1679 137 34 15 15 5 2 1 1 0), 29 minutes at 12 threads, 704 mm; the first route of the top without a marker"
026,506a29e,ppr_cluster,eco,24,-15.7,-23.9,-35.1,,0,159435,161973,0.994,"routed, before the swaps: setup -14.4 ps (cfg_in_valid to u_cfg.waiting[1]), hold -37.0 ps at FF on 865 endpoints (the south strip's centre clocked late); 8 delay-buffer swaps slowed channels3 and north"
026,506a29e,ppr_cluster,patch,24,,,,,,,,,"FLW-0072: 868 hold misses against the limit of 300, counted before any swap; stopped"
026,aa9cc81,ppr_cluster,patch,24,6.0,0.0,-0.5,,0,159442,,,"south strip 1 and east margin channel 2 delay buffers out; 796 threshold swaps, 5 delay cells, 1 clock leaf copy, 4 slew nets on M6-M7; 147 nets routed again in 4 rounds (244 15 2 0)"
026,aa9cc81,ppr_cluster,sign-off,24,-0.1,-0.1,1.8,,0,,5020,,"SIGNOFF FAIL, 24 passed: setup -0.13 ps at SS on u_cfg.waiting[1] (1 endpoint); routing, lvs, clocks and electrical failed only on their pending rows, under which nothing failed; drc and ir (VDD 1.563%, VSS 1.624%) pass; 234.6 mW"
026,53c31ba,ppr_cluster,patch,24,6.0,0.0,-0.9,,0,159443,,,"constraints read again after the shortening: 99 swaps, 5 delay cells, 1 split-load buffer and 1 resize for setup; 6 rounds (366 22 6 2 2 0); run by hand in a scratch folder"
026,53c31ba,ppr_cluster,sign-off,24,5.7,0.0,-1.4,,0,,5020,,"SIGNOFF FAIL, 28 passed: hold -1.35 ps at FF on 46 ingress endpoints (ing4_data[26] to tile_ing_data[2074]); setup +5.7 ps; every other check passes"
026,8c05177,ppr_cluster,patch,24,6.0,0.0,2.2,,0,159442,,,"hold margin 3 ps: 455 swaps, 5 delay cells, 1 split-load buffer and 1 resize for setup; 252 nets routed again in 6 rounds (366 22 6 2 2 0); run by hand in a scratch folder"
026,8c05177,ppr_cluster,sign-off,24,5.7,0.0,2.2,,0,,5020,,"SIGNOFF PASS: 29 checks (-j 12, 25 minutes); clock slew 45.9 ps at TT; IR VDD 1.563% VSS 1.624%; 234.6 mW; record rewritten"
026,349f1e4,ppr_cluster,patch,24,6.0,0.0,2.2,,0,159442,,,"strap-end cut, via-stack removal and wire edits out of the build: the same swaps, cells and route as commit 8c05177's patch; DEF (header aside) and netlist equal to the signed-off ones"
026,349f1e4,ppr_cluster,sign-off,24,5.7,0.0,2.2,,0,,5020,,"SIGNOFF PASS again, every figure as at commit 8c05177 (28 checks; lock not applicable from the worktree's folder, passes in the project's folder)"
027,8c8c753,ppr_cluster,placement,24,-130.5,-130.5,38.0,,,26228,130807,0.803,"run 025's tile with views that limit input slew to 320 ps: repair finds 2047 slew violations (run 026: 546), the upper tiles' ingress crossings on placement estimates, and gives 1502 of them a BUFx16f driver in the south strip; worst path config_rst_n to u_cfg_stage_tile7"
027,8c8c753,ppr_cluster,clock tree,24,-151.6,-1109.0,3.7,,,31873,131513,0.807,"worst path config_rst_n to u_cfg_stage_tile7.request_valid_out (run 026: -126.8 ps)"
027,8c8c753,ppr_cluster,global route,24,-53.7,-1417.7,-13.3,2,,31884,131515,0.807,"764 mm; repair: 422 slew violations (run 026: 173), 667 buffers in 420 nets, 116 hold buffers"
027,8c8c753,ppr_cluster,global route repaired,24,7.9,0.0,4.9,0,,32766,131692,0.808,
027,8c8c753,ppr_cluster,detailed route,24,,,,,4,,,,"27 rounds (12873 2640 1851 129 51 25 25 11 5 5 5 then 4 for 16 rounds), 31 minutes at 12 threads, 715 mm; 4 M6 shorts at u_tile6's east edge on three ingress bits of u_tile7"
027,4513950,ppr_cluster,eco,24,-4.4,-4.4,-15.4,,4,159699,161973,0.994,"routed, before the swaps: setup -8.8 ps, hold -17.3 ps; 7 threshold swaps"
027,890bdca,ppr_cluster,patch,24,,,,,,,,,"FLW-0087: 20 nets over the slew limit after routing, most of them upper tiles' ingress bits up a channel on M3 or M5; no guide on M6-M7 for tile_ing_data[798]; stopped"
027,0a83811,ppr_cluster,floorplan,24,,,,,,,,,"make started the floorplan again, which sources flow/eco_fixes.tcl that this commit had changed; stopped after 40 s with the floorplan database untouched (its log overwritten), and eco_fixes.tcl restored as at 8c8c753 (commit 61d05ed)"
027,61d05ed,ppr_cluster,eco,24,,,,,,,,,"stopped after a minute to turn on the patch's routing of the route's markers, a setting that the ECO reads too"
027,4513950,ppr_cluster,patch,24,,,,,,,,,"RSZ-3017: the slew split could not buffer tile_ing_data[798], a crossing held from repair; the first split had put net33352's buffer at the far end of its channel run; stopped"
027,5cb4778,ppr_cluster,patch,24,,,,,,,,,"91 swaps, 2 delay cells, 8 setup cells, 20 slew splits; DPL-0036: the split of net33348, which runs on M7 over u_tile6, put its buffer 43 um inside the tile, out of the legalizer's reach; stopped"
027,d7f60ae,ppr_cluster,patch,24,,,,,4,,,,"91 swaps, 2 delay cells, 8 setup cells, 20 slew splits, 338 nets routed again; the route's 4 M6 shorts (three ingress bits of u_tile7, jogging between M7 tracks inside u_tile6 and at its east edge) stayed through two passes of routing their nets again on the old guides; stopped in the second pass"
027,7194be1,ppr_cluster,patch,24,18.6,0.0,0.2,,0,,,,"first round, run by hand in a scratch folder: 91 swaps, 2 delay cells, 8 setup cells, 1 clock leaf copy, 23 slew and marker splits; 341 nets routed again (1776 41 12 1 1 0); 2 nets still over the slew limit"
027,7194be1,ppr_cluster,sign-off,24,18.7,0.0,0.2,,0,,5610,,"SIGNOFF FAIL, 28 passed: electrical, wire31798/A 370.9 ps and u_tile1/ing_data[215] 328.9 ps at SS (at most 320); 239.6 mW; flat timing: 2 slew violations, hold -6.5 ps at FF (u_tile1/desc_data[2] to desc1_data[2]); clock insertion strip to port register 55.0 ps"
027,3ae802c,ppr_cluster,patch round 2,24,,,,,,,,,"stopped in its route to add delay cells for paths from the tiles' registers"
027,196934d,ppr_cluster,patch round 2,24,18.7,0.0,3.1,,0,,,,"1 swap, 7 delay cells, 2 splits; 159 nets routed again (176 5 2 1 1 0); wire31865/A 328.3 ps, under the limit before; finish stopped"
027,4c92ced,ppr_cluster,patch round 2,24,18.7,0.0,3.1,,0,,,,"splits from 300 ps: 1 swap, 7 delay cells, 14 splits; 217 nets routed again (1162 4 3 2 2 0); one net at 306.8 ps (u_tile3/ing_data[139]), under the kit's 320 ps"
027,4c92ced,ppr_cluster,sign-off,24,18.7,0.0,3.1,,0,,5614,,"SIGNOFF PASS: 29 checks (-j 12, 26 minutes); worst slew 306.8 ps at u_tile3/ing_data[139]; clock slew 43.0 ps at TT; IR VDD 1.543% VSS 1.684%; 239.6 mW; flat timing passes (no slew violation); clock insertion strip to port register 55.0 ps at SS, 60.7 ps at FF"
028,1146d93,ppr_cluster,clock tree,24,-148.1,-747.4,1.2,,,33614,131726,0.809,"run 027's placement; strip flops in 48 branches by tile, kind and lead of their tile register, fed beside each tile's tap; 2621 hold buffers (run 027: 4440)"
028,1146d93,ppr_cluster,global route repaired,24,-54.7,-1110.9,-21.0,0,,38675,132320,0.812,"first start: the bins were measured after buffers had been cut into their feeds' nets, which then had no parasitics; once routed again the bins of tiles 0 and 7 ran 42 to 45 ps late and those of tiles 1, 2, 5 and 6 about 14 ps; hold cells of up to 446 ps on ingress inputs; stopped in detailed routing"
028,fd0a7b4,ppr_cluster,clock tree,24,-147.9,-747.2,1.2,,,33614,131726,0.809,"strip bins -14.3 to +5.3 ps from their targets on placement estimates"
028,fd0a7b4,ppr_cluster,global route,24,-5.6,-65.9,-7.9,0,,33670,131732,0.809,"774 mm; bins -4.6 to +7.6 ps from their targets after the rebalance (43 threshold swaps); repair: 412 slew violations, 671 buffers in 410 nets, 63 hold buffers"
028,fd0a7b4,ppr_cluster,global route repaired,24,1.1,0.0,4.7,0,,34659,131914,0.810,
028,fd0a7b4,ppr_cluster,detailed route,24,,,,,1,,,,"29 rounds (14479 3053 2319 168 52 35 28 28 5 5 4 4 3 3 3 3 3 5 2 2 2 then 1 for 8 rounds), 26 minutes at 12 threads, 720 mm; 1 M6 short at x 567.35 um on tile_ing_data[3686]"
028,fd0a7b4,ppr_cluster,eco,24,1.8,0.0,-13.1,,,161506,161973,0.994,"trims to the bins' own targets; by a scratch reading of this database with its extracted parasitics, the configuration port registers sat 43.6 ps over the mean of the port registers (sign-off: at most 41.7); stopped in the patch's first round"
028,8690543,ppr_cluster,eco,24,0.3,0.0,-13.9,,,161506,161973,0.994,"strip bins trimmed 10 ps after their targets: 161 delay-buffer swaps, and 16 swaps for setup; the same reading: 36.2 ps over the mean"
028,8690543,ppr_cluster,patch,24,-0.2,-0.2,0.3,,0,,,,"round 1: one delay buffer out of the east margin channel's branch (11.9 ps late); 163 hold swaps, 3 delay cells, setup repair on 11 cells; 59 cells and 381 nets routed again (2993 49 22 1 1 0), the detailed route's M6 short among them"
028,8690543,ppr_cluster,patch round 2,24,2.4,0.0,3.1,,0,,,,"197 hold swaps, 4 delay cells, setup repair on 2 cells; 6 cells and 214 nets routed again (161 20 8 0)"
028,8690543,ppr_cluster,sign-off,24,2.4,0.0,2.1,,0,,5838,,"SIGNOFF PASS: 29 checks (-j 12, 25 minutes); port registers within 36.0 ps of their mean at SS (at most 41.7); clock slew 46.3 ps at TT; worst slew 295.6 ps; IR VDD 1.570% VSS 1.756%; 244.0 mW; flat timing passes; clock insertion strip to port register 25.6 ps at SS, 28.4 at TT, 33.6 at FF (run 027: 55.0, 52.0, 60.7), cluster pin to tile pin 283.4 ps at SS (plan 270)"
