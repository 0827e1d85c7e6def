run,level,commit,stage reached,setup WNS ps (SS),TNS ps (SS),hold WNS ps (SS/FF),overflow,DRC,cells,cell area um2 (utilization),note
p1,pwo_slice,971145c,placement,-178.2,-247500,+9.5/-1.2,0 (trial global route),not run,40167,core 18100.7,bus inputs into request credits and rst_n into write-back start
p2,tain_pwo,971145c,placement,-18.1,-18339,+13.4/+4.7,0 (trial global route),not run,46236,core 266346,platform average wire model; 12121 spine repeaters
p3,tain_pwo,9fb409d,placement,+0.6,0,+12.7/+4.0,0 (trial global route),not run,44096,core 266346,M4 to M7 wire model; 9960 spine repeaters; old slice abstract
p4,pwo_slice,9fb409d,placement,-2.1,-7.7,+10.1/-0.9,0 (trial global route),not run,42846,core 20588.4,requests from queue entries and registered rst_n
c1,pwo_slice,9fb409d,clock tree (failed),-151.9,-3450000,-51 after 8871 hold buffers,n/a,not run,n/a,core 20588.4,gated branches unbalanced: 311 ps skew; RSZ-0060
c2,tain_pwo,9fb409d,clock tree (trial),-257,n/a,-679 (no repair),n/a,not run,n/a,core 266346,gated branches unbalanced: 414 ps skew
c3,pwo_slice,446353a,clock tree (failed),-190.7 before repair,n/a,-54 before repair; RSZ-0060 after 8864 buffers,n/a,not run,n/a,core 20588.4,every gate on clk at its registers' centroid: skew 61 ps; scan hops across gated branches
c4,pwo_slice,446353a,clock tree,-38.5,-1197,+17.2/+5.5,n/a,not run,n/a,core 20588.4,chains ordered by clock gate: 4043 hold buffers
t9,tain_pwo,4d1e464,clock tree,-147.3,-3982,+28.6/+3.5,n/a,not run,n/a,core 266346,own trunk and H-tree; top registers 573-696 ps; 8245 hold buffers; slice view from its clock tree
c5,pwo_slice,4d1e464,global route (stopped),-39.1 before repair,-1705,+2.7/-20.0 before repair,0,not run,n/a,core 20588.4,adjustment 0.15; hold repair with incremental routing stopped after 35 min
c6,pwo_slice,4d1e464,global route (failed),+0.7 (placement parasitics),0,+8.0 (placement parasitics),311 after repair,not run,n/a,core 20588.4,GRT-0116 after repair and a full route again
t10,tain_pwo,fe5b6c7,detailed route (failed),-284.2 at global route,-53793,+36.4/-42.8 at global route,n/a,not run,n/a,core 266346,DRT-0073: no access point on the slice's 48 nm clock pin and its neighbours
t11,tain_pwo,fe5b6c7,clock tree (stopped),n/a,n/a,n/a,n/a,not run,n/a,core 266346,delay aim crept: registers 950-1105 ps with 72 delay buffers
t12,tain_pwo,9f059ba,detailed route (development),-312.1 at global route,-96700,+27.9/-246.5 at global route,919 (allowed),not run,n/a,core 266346,top on the c7 slice view; repair on placement parasitics missed routed clock and spine delays
c7,pwo_slice,fe5b6c7,detailed route (stopped),-62.2 at global route,-1778,-47.0/-76.8 at global route,365 (allowed),16633 after 5 passes,n/a,core 20588.4,bus pins two tracks apart gathered over their cells: congestion at the spine edge
c8,pwo_slice,ecbbebc,detailed route (stopped),-88.9 at global route,-9777,-48.8/-64.9 at global route,202 (allowed),53097 after 1 pass,n/a,core 20588.4,pins four tracks apart; hot spot moved in front of the data RAM's pin edge
t13,tain_pwo,ecbbebc,detailed route (stopped),-277.5 at global route,-73780,-72.8/-243.8 at global route,0,19753 after 1 pass,n/a,core 266346,on the slice view of c8's clock tree; 12312 hold buffers
c8x,pwo_slice,795170c,final and GDS (two router passes),-105.7 (sign-off SS),-7111 (150 endpoints),-30.6/-61.5 (sign-off SS/FF),202 (allowed),27993,47492 cells,core 20588.4,c8's global route with -droute_end_iter 1 outside make; no ECO; whole sign-off run with 8 checks failing
c9,pwo_slice,unlanded,final and GDS (no ECO); whole sign-off run,-43.1 (sign-off SS),-1346 (94 endpoints),-0.1/-7.7 (sign-off SS/FF); shift -108.9,0,0 router violations after 9 passes; sign-off drc passes,45922 cells,core 20588.4,HB4xp67 hold buffers (1450); 40 ps spine input minimum; pin-lane blockage; ECO stage crashed; 23 sign-off checks pass
t14,tain_pwo,unlanded,final and GDS (three router passes; no ECO),-317.7 (extracted SS),-132230,-0.9/-101.5 (extracted),0,1209 after 3 passes,n/a,core 266346,on c8x slice views; 4481+2509 hold buffers; HB4 hold buffers cost root-port setup
t15,tain_pwo,unlanded,final and GDS (no ECO); whole sign-off run,-238.2 (sign-off SS),-21820 (590 endpoints),+18.7/-16.7 (extracted); flat shift -203.6,0,0 router violations after 7 passes,32791 cells,core 266346,on c9 views; 3514+38 hold buffers; flat insertion 651.8 ps and skew 125.2 ps
t16,tain_pwo,unlanded,final and GDS (no ECO); whole sign-off run (recorded),-250.9 (sign-off SS),-21820 (582 endpoints),+20.2/-15.5 (sign-off); shift -209.8,0,0 router violations after 7 passes; deck: 2 markers at the clk pin,n/a,core 266346,t15 from placement with no other-tree chain run ending on a synchronizer's first stage; 22 sign-off checks pass
c10,pwo_slice,d5478cb,final and GDS with ECO; whole sign-off run (recorded) and a slack-only run,-18.7 (sign-off SS),-25.9 (2 endpoints),+10.3/+9.4 (sign-off SS/FF); shift met after the 40 ps spine budget,0,0 router violations after 9 passes; ECO route clean after 4 tries,n/a,core 20588,tree and global route before the lockup-latch hold exception; ECO: 60 slew buffers, 77 sized, 193 hold buffers
c11,pwo_slice,ae5e9c1,detailed route (stopped in its first pass),-44.9 at global route,-2529,-0.8/-8.2 at global route,0,n/a,n/a,core 20588,register-file macro grid and two more M7 pairs; stopped to free the machine; 4 threads
t17,tain_pwo,923debb,final and GDS (ECO tried and stopped); whole sign-off run (recorded),-227.8 (sign-off SS),-20610 (508 endpoints),-17.4 TT/-33.9 FF (sign-off); shift hold met at the ring synchronizers,0,0 router violations after 7 passes,n/a,core 266346,on c10 views (tree-stage views to route); 4195+47 hold buffers; ECO: 1600 slew buffers and 493 hold buffers but its reroute stopped on DRT-1231
c12,pwo_slice,0d6d249,final and GDS with ECO; whole sign-off run,-3.0 (sign-off SS),-3.0 (1 endpoint),+10.4/+5.5 (sign-off SS/FF); shift met,0,0 router violations after 8 passes; ECO route clean with no retry,n/a,core 20588,register-file grid; ring leaves at their registers; 15 ps setup margin; ECO: 103 slew buffers on 60 nets; 11 cells swapped; 361 hold buffers; 476 cells padded by a site; drop 0.255%/0.332%
t18,tain_pwo,0734b1a,final and GDS (no ECO; ECO tried on a copy); whole sign-off run (recorded),-209.6 (sign-off SS),-23390 (532 endpoints),-11.7 FF (sign-off); output setup -149.8 at scan_out,0,0 router violations after 7 passes,n/a,core 266346,on c12 views (tree-stage views to route); snake chains; ring H-tree; 120 um wire rule (6546 buffers) and 25 ps hold margin (4830+2330 hold buffers); new M8/M9 grid; final stage renamed 8 nets off the scan_out port names
c13,pwo_slice,f182e62,final and GDS without ECO (ECO reroute stalled at 814 violations); no whole sign-off run,-30.2 (final report SS),-463.9,-14.1/-13.7 (final report),0,0 router violations after 10 passes; ECO reroute 814 after two DRT-1231 retries (set aside),n/a,core 20588,kept root-gate enable net; one-row register-file vias (72 nm M4 landing); 19 far clock pins buffered; pins moved from c12 so no top can take it without its own run
c12b,pwo_slice,747076f,c12's final database with the register-file vias trimmed to one row (flow/regfile_via_eco.tcl); whole sign-off run (recorded),-3.0 (sign-off SS),-3.0 (1 endpoint),+10.4/+5.5 (sign-off SS/FF); shift met,0,0 (c12's route),n/a,core 20588,drop 0.276%/0.349% (c12: 0.255%/0.332%); SIGNOFF OPEN on slack and clocks as c12
t19,tain_pwo,3ca6eb0,final and GDS (no ECO) on c12b; whole sign-off run (recorded),-157.5 (sign-off SS),-19530 (576 endpoints),-9.7 FF (sign-off); output setup met,0,0 router violations after 7 passes,n/a,core 266346,on c12 views; slot gates on ready (RTL); hold loads split onto own buffers (80 landing + 11 bus); 8 ps hold margin with 25 ps on the bus registers in the flow SDC (5578+29 hold buffers); 47 far clock pins buffered; scan_out west; drc passes; routing check killed by OOM and rerun alone
c13b,pwo_slice,cdc002f,ECO round one with every signal net routed again (outputs lost with the machine),-12.1 (final report SS),n/a,-4.6/-0.8 (final report SS/FF),0,0 router violations after 11 passes,448 ECO cells,core 20588,c13's route; 34 slew buffers; 37 resized; 381 hold buffers; a routing-only second round stopped on DRT-1231
c13c,pwo_slice,841d2e8,ECO round two with every signal net routed again; whole sign-off run (verdict not read; outputs lost with the machine),+4.1 (final report SS),n/a,+14.6/+9.5 (final report SS/FF); sign-off shift output hold -6.0 FF at ring_out[7],0,0 router violations after 17 passes,1552 ECO cells,core 20588,on c13b; margins 15 ps setup and 20 ps hold; 1489 hold buffers; utilization 96.2%; LEF as c13
t19g,tain_pwo,532d78f,global route again on t19's database with -resistance_aware,-101.4 at global route,-3800,-1.1 FF at global route,n/a,n/a,n/a,core 266346,default layer assignment read -177.2 and -43.5 ns; broadcast into slice 7 from -177.2 to +136.9
t20,tain_pwo,344185c,detailed route (machine shut down at 2 to 6 violations; outputs lost),-38.2 at global route,-1130,-21.9/-9.0 at global route,401 edges,2 to 6 after about 10 passes,12783 after synthesis,core 266346,RTL of ab4b17d (lone stamp); on c13's final views; resistance-aware layers; global-route sizing of 1051 cells
c14,pwo_slice,e9b42f4,clock tree,+16.7,0,+7.1/+6.7,0 (trial global route after placement),not run,45309,7489.4 (59.5%),fixed pin plan; abstract LEF the same as c14b's; ring_out hold against clk in the flow SDC; 736 hold buffers
c14b,pwo_slice,e9b42f4,clock tree (outside make),-2.9,-2.9,+5.4/+6.0,0 (trial global route after placement),not run,45485,7511.3 (59.6%),c14's netlist placed at density 0.55; 39647 of 41814 common instances moved; same abstract LEF as c14
c15,pwo_slice,31baed4,tree stage (5_cts) from synthesis, before the fixed pin plan; old tree script on the same placement for the before figures,+17.6 (tree-stage report SS),0,+9.7/+6.1 (tree-stage report SS/FF),n/a,not run,43775,core 20588.4,sinks 200.4 to 236.7 ps after the pin (before 267.7 to 327.1) with 36.3 ps skew and 7 levels on the longest path (12); two SLVT BUFx24 roots among the gates; ICGx3; SLVT trees with clusters of 30; far registers onto a nearer leaf; 30 BUFx2 delay buffers; root-gate enable +62.3 ps (+15.3); 292 hold buffers (769); trunk NDR not routed
t21,tain_pwo,9e15976,global route on c16's tree-stage views,-71.6 (global route SS),-1381,-7.3/-13.2,0,not run,15760 after synthesis,4607.2 placed (66.3% with the slices),revised RTL: broadcast stage at the spine's centre; tree balanced on M5 clock wires put free registers at 361 to 405 ps on the global route
t21b,tain_pwo,b9c292b,global route from t21's placement,-2.6 (global route SS),-3.3,+13.5/-2.0,0,not run,56661,n/a,clock wires estimated as M7 at twice the width; broadcast +188.4 ps into slices 2 3 6 7; pointer +48.7 ps; 2055 + 313 hold buffers (t19: 5578); slice pins 278.0 to 293.9 ps and top registers 481.2 to 564.6 ps on the global route
c17,pwo_slice,9850c38,tree stage (5_cts) only on c16's placement; c16 rerun and 15 attempts; none in the band,+16.3 (tree-stage report SS; attempt g),0,+7.5/+3.9 (tree-stage report SS/FF; attempt g),n/a,not run,45120 (attempt g),7447.4 (59.2%),script unchanged; best attempt g read sinks 203.3 to 246.2 ps from the pin with 42.9 ps skew and 6 levels (c16: 238.2 to 290.6 ps and 52.4 ps); SLVT BUFx24 at the pin; SLVT ICGx3; leaves measured at their output pin; registers far from their gate's tree stay over the ceiling; root-gate enable +46.0 ps (+7.0); 407 hold buffers (404)
t22,tain_pwo,0f88a1d,tree stage and a global route of its database (no repair),-118.7 (global route SS before repair),n/a,-5.8/n/a (global route); +27.2/+6.7 at the tree stage,not recorded,not run,n/a,n/a,centre buffer locked at the trunk (slice pins 280.9 to 284.2 ps on the global route against 277.7 to 292.2); far reset copies on leaves of their own; gate lockups off the tree builder so no gate is cloned; top registers 478.6 to 562.8 ps
c16,pwo_slice,9e15976,detailed route stopped in pass 17 (stalled near 400 violations),+0.2 (global route SS),0,+16.2/+1.0 (global route SS/FF),0,389 after 16 passes (Rect Only and spacing on M4 and M5),45140,7450.9 (59.3%),revised RTL (early index free; clock gates by unit); fixed pin plan; trunk rule of twice the width that the kit's width tables do not allow
c16x,pwo_slice,2e63285,detailed route of c16's global route without the trunk rule (6 passes; diagnostic outside the flow),n/a,n/a,n/a,0,3 after 6 passes (30128 7471 6300 354 28 3),45140,7450.9 (59.3%),shows the trunk rule as the cause of c16's stall
c18,pwo_slice,afadaaf,global route from c16's placement with the spacing-only trunk rule,+6.9 (global route SS),0,+19.0/-8.7 (global route SS/FF),0,not run,45140,7450.9 (59.3%),tree stage as c16 (sinks 238.2 to 290.6 ps from the pin); FF hold -8.7 ps after the stage's repair on placement parasitics
c19,pwo_slice,943acfd,detailed route (then ECO),-12.0 (extracted SS before ECO),-74.6,+2.6/-9.9 (extracted before ECO),0,0 after 9 passes (33143 7995 6439 351 27 7 7 1 0),45140,7450.9 (59.3%),clean build; stages to global route repeat c18 exactly; partial ECO route stopped on DRT-1231 and after a retry held 183 violations through every pass
c19c,pwo_slice,b345502,final and GDS (ECO routes every net again),+7.0 (final SS),0,+11.2/-4.5 (final SS/FF; 1 endpoint),0,0 after 8 passes of the ECO's whole reroute,n/a (with fill),7602.2 (60.0%),1433 hold buffers at a 20 ps margin; FF hold miss u_writeback.raw_check_q[11] into raw_check_q[54]
t23,tain_pwo,d473d63,detailed route,-12.1 (extracted SS before ECO),-24.8,+28.9/-13.6 (extracted before ECO),0,0 after 8 passes (21661 3522 2402 50 6 5 5 0),56965 (global route),6356.8 (66.9%),on c19's tree-stage views; tree stage t23a (one centre) slice pins 307.7 to 313.2 ps and t23b (a centre per half; groups aimed at 520 ps) 301.1 to 308.4 ps; global route -8.1 ps SS and -13.4 ps FF after repair
t23c,tain_pwo,136b97d,ECO stopped in its partial route,n/a,n/a,n/a,n/a,293 in every pass after a DRT-1231 retry,n/a,n/a,854 hold buffers; the first try (t23b) stopped with signal 11 in detailed_placement's padding check with the broadcast-stage group in place
t23d,tain_pwo,b345502,final and GDS from the routed database without ECO (diagnostic outside the flow); partial sign-off,-47.1 (sign-off SS),-205.4,+13.8/-8.5 (flat SS/FF; sign-off FF -8.5),0,0 (sign-off routing check),n/a (with fill),6356.8 (66.9%),on c19c's routed views; flat insertion 542.0 ps and skew 79.6 ps; slice pins 290.1 to 292.9 ps; drop 1.181% VSS and 1.110% VDD; port skew 25.6 ps
c20,pwo_slice,0692b7b,final and GDS (ECO round 1 whole reroute; round 2 partial with its retry in a session of its own),see record,see record,see record,0,0 after 9 route passes; ECO round 1 clean after 12 passes; round 2 retry clean after 6,n/a (with fill),see record,tree leaves capped at 32 pins (0 over); round 1 1442 hold buffers at 20 ps then hold -11.0 ps at FF; round 2 41 hold buffers; round 2 run outside make at 4 threads and taken by hand
t24,tain_pwo,fae82ad,ECO round 1 routed clean then the session ended before writing its database,-9.2 (extracted SS before ECO),-63.3,+32.1/-5.6 (extracted before ECO),0,0 after 7 passes; ECO reroute clean after 8,56965 (global route),6406.2 (66.9%),placed on c19c's views with the outline LEF (byte for byte c20's); ECO on c20's round-1 views; 2877 hold buffers in round 1; port buffers kept
t25,tain_pwo,0692b7b,final and GDS (ECO round 1 whole reroute; round 2 partial); whole sign-off,-27.9 (sign-off SS; flow final -3.4),-231.1 (flat),+44.8/+11.95 (sign-off SS/FF),0,0 (sign-off drc and routing),n/a (with fill),6708.2 (67.2%),on t24's routed database and c20's final views; SIGNOFF FAIL: slack open (21 bus registers; flow SDC timed them without setup uncertainty) and three stale pending rows; drop 1.182% VSS and 1.111% VDD; port skew 30.7 ps; flat insertion 535.0 ps and skew 70.2 ps
t26,tain_pwo,8245577,final and GDS (ECO round 1 whole reroute; round 2 partial); sign-off of slack and electrical only,0.0 (sign-off SS),0,+38.7/+11.1 (sign-off SS/FF),0,0 after 7 passes of the whole reroute; round 2 partial route clean,n/a (with fill),n/a,on t24's routed database and c20's final views with the corrected flow SDC; round 1 sized 73 cells (63 bus-register endpoints from -28.7 to +15.2 ps) and added 2877 hold buffers; round 2 found no setup endpoint and added 2 hold buffers; whole sign-off not run
c21,pwo_slice,2d4e809,final and GDS from a clean make signoff (both ECO rounds and the retry started by make); whole sign-off,+1.2 (sign-off SS),0,+11.0/+9.9 (sign-off SS/FF),0,0 after 9 route passes; ECO round 1 clean after 12; round 2 retry clean after 6,n/a (with fill),7616.7 (60.1%),repeats c20 at every stage and every recorded sign-off figure; SIGNOFF PASS (29 checks)
t27,tain_pwo,2d4e809,final and GDS from the same clean make signoff (placed and routed on the slice's early views beside its routing; ECO on its routed views); whole sign-off,-6.1 (sign-off SS; flow final -10.3),-22.3,+44.1/+13.9 (flow SS/sign-off FF),0,0 after 7 route passes; ECO round 1 clean after 8; round 2 retry clean after 4,n/a (with fill),6692.7 (67.1%),SIGNOFF FAIL on slack (6 root-port address endpoints; round 2 sized them to +1.0 ps with no margin and its route took it back) and clocks (clock slew 60.14 ps at TT on u_core_reset_sync.stage2_reg/CLK); tree stage 3336 hold buffers; round 1 2296 hold buffers
t28,tain_pwo,2d4e809 with the partial-round setup margin (landed in the commit after),ECO round 2 again on t27's round-1 database (by hand with make's settings); no final stage,-10.7 (flow on round 1's database; round 2 dropped),n/a,n/a,0,partial route stopped on DRT-1231; retry stopped on DRT-1231 in its third pass (802 263 then u_broadcast.bus1_write[482]_reg/D),n/a,n/a,repair with a 15 ps setup margin reached +6.3 ps (22 cells sized and 31 pin swaps); the retry left round 1's database as the ECO's result
t28b,tain_pwo,99590dc (retry chain),t28's stopped second ECO round on t27's first-round database routed again by the retry chain (6 threads); final stage; sign-off slack and clocks only,-8.9 (sign-off SS),-29.4,+13.9 (sign-off FF),0,retry 1 stopped on DRT-1231 at u_broadcast.bus1_write[482]_reg in its third pass (802 46); retry 2 clean after four (815 49 26 0),n/a,n/a,a 15 ps margin alone did not hold the root-port home paths through the partial route; clock slew 60.14 ps at TT as t27 (t27's tree)
t29,tain_pwo,99590dc,tree stage to detailed route on c21's early views (8 threads; t27's placement kept); ECO stopped in its first round for t30,-6.2 (global route after repair),-17.0,+39.2/-2.3 (global route SS/FF),0,0 after 7 route passes,n/a,6445.8 at global route,ring clock 43.4 ps after the core clock at the slice pins (two delay buffers); two branch-net registers moved to leaves; 3331 hold buffers; 83 hold chains moved behind their port buffer
t30,tain_pwo,b6bff5c,ECO on t29's route (12 threads); final; GDS and views; whole sign-off,+5.6 (sign-off SS; flow final +7.9),0,+34.2/+10.9 (flow SS/sign-off FF),0,0 after 7 route passes; ECO round 1 clean after 8; round 2 partial route clean after 4 (no DRT-1231),n/a (with fill),6690.7 (67.1%),SIGNOFF FAIL on electrical (slew 326.9 ps at FF on 11 pins of net37583), record (setup +5.6 against t25's -27.9 ps in runs/signoff.csv) and clocks (port skew 64.9 ps from the later-clocked home registers; clock slew 63.98 ps at TT on u_core_reset_sync.stage2_reg/CLK); slack passes (+5.6/+10.9 ps); 27 registers clocked later by the ECO; flat timing met; flat skew 102.6 ps
c22,pwo_slice,d5eb5ec (clock-path limit at 60 ps by hand),synthesis to tree stage (6 threads); a probe of clock slew at each corner,n/a,n/a,n/a,n/a,not run,41716 at placement,core 20588.4,clock pin slew at the tree stage (placement parasitics; clock wires on M5): at most 49.7 ps at SS and 41.4 ps at TT on the same pins (queue entry gates' CLK); no pin over 60 ps at SS
c23,pwo_slice,1dfaac9 (make signoff; bench of 1dfaac9; ECO scripts of 650b8dc from the top's round on),synthesis to ECO round 2 (8 threads); stopped with the session,+11.6 (global route after repair),0,-6.1 (global route FF),0,0 after 8 route passes; ECO round 1 whole reroute clean after 8,41085 after synthesis,core 20588.4 (56.8% at floorplan),first layout with the recall and window-depth mends and the 60 ps clock-path limit; tree stage setup +16.1 ps and no clock pin over 60 ps at SS
t31,tain_pwo,1dfaac9 (as c23),floorplan to detailed route on c23's early views (8 threads); stopped with the session,-66.8 (global route after repair),-663.3,-5.5 (global route FF),289,1 after 9 passes and on,n/a,n/a,root-port address paths into the home registers: their clock 72 ps before the port registers' mean (t27 48 ps); the tree stage on this placement with d5eb5ec's script and constraints gave the same tree and -52.2 ps; u_core_reset_sync.stage2_reg on a leaf; 1887 hold buffers; top registers 479.5 to 580.5 ps at the tree stage
c24,pwo_slice,0f25561 (stages up to the timing ECO reused from c23),clock slew stage and its hold round (ECO round 3); final; whole sign-off,+6.5 (final SS; sign-off +6.5),0,+7.6/+7.5 (final SS/FF; sign-off +5.4),0,0 after 7 passes (clock slew stage) and 9 (hold round),n/a,7855.7 (cell area at sign-off),4 clock leaves split (30 pins over 55 ps at SS); 90 hold buffers; clock pin slew 51.5 ps at SS and 45.9 ps at TT; SIGNOFF PASS (28 passed) with --record
t32,tain_pwo,0f25561 (on c23's early views),floorplan to detailed route pass 0 (8 threads); stopped with the session,-2.5 (global route after repair),-4.4,-6.3 (global route FF),0,25687 after the first pass,n/a,n/a,placement's 8750 kept buffers removed; no buffer left over a slice; tree stage setup -7.0 ps (TNS -41.3) and hold +5.1 ps at FF; global route hold misses on the slot-to-allocator bus paths
c25,pwo_slice,1c81acf (clean make signoff),synthesis to final; GDS and views; whole sign-off (8 threads),+6.5 (final SS; sign-off +6.5),0,+7.6/+7.5 (final SS/FF; sign-off +5.4),0,0 after 8 passes; ECO reroute clean after 8; round 2 clean on retry 2; clock stage 7 and hold round 9 passes,41081 after synthesis,7855.7 (cell area at sign-off),repeats c24 stage by stage; 4 clock leaves split; SIGNOFF PASS (29 passed; record passes)
t33,tain_pwo,1c81acf and 6ee49ef (clean make signoff; ECO on from the routed database after the late-clock step's fix),floorplan to final; GDS and views; whole sign-off (8 threads; ECO and final 12),+6.4 (sign-off SS with the scan-input cut of a later commit; whole run -16.4),-21.4 (final; flow SDC),+21.6/+8.9 (final SS/FF; sign-off +10.5),0,0 after 9 passes; ECO reroute clean after 9; round 2 clean after 6; no clock leaf split,15752 after synthesis,8979.1 (cell area at sign-off),SIGNOFF FAIL on slack (lockup hops into slices 6 and 2; -16.4 ps) and crossings (reset inputs in capture mode) and on the stale pending rows of clocks and electrical; port skew 24.2 ps; clock pin slew 33.2 ps at TT; drop 1.187/1.117 %; 325.0 mW; 2433 hold buffers; eight trunk nets lost their double spacing in the ECO's global route
c26,pwo_slice,43aebee and d121127 (clean make signoff),synthesis to final; GDS and views; whole sign-off (8 threads),-0.5 (final SS; sign-off -0.489),-0.5,+10.1/+10.5 (final SS/FF; sign-off +8.6),0,0 after 8 passes; ECO reroute clean after 9; round 2 clean on retry; clock stage 6 and hold round 6 passes,41084 after synthesis,7832.0 (cell area at sign-off),slice tree rebalanced (sinks 186.0 to 228.8 ps after the first cell; c25 164.4 to 250.3); SIGNOFF FAIL on slack only (send gate enable; 1 endpoint); port skew 20.5 ps; clock pin slew 49.9 ps at TT; drop 0.279/0.411 %; 33.58 mW
t34,tain_pwo,43aebee and d121127 (clean make signoff),floorplan to the ECO's first global route; stopped with the session (8 threads; ECO 12),-2.5 (global route after repair),-2.8,-4.7 (global route FF),0,0 after 7 passes,n/a,n/a,ECO clock window read 450.1 to 538.7 ps over both levels and delayed nothing; 338 slew and 2154 hold buffers; the reroute's global route dropped the double spacing of the slice pin nets as in t33; no final stage
c27,pwo_slice,af93e30 (make signoff in c26's build folder; stages kept where their inputs' content was unchanged),tree stage (same database as c26) and ECO to final; GDS and views; whole sign-off (8 threads),+8.7 (final SS; sign-off +8.7),0,+10.2/+10.5 (final SS/FF; sign-off +9.0),0,0 (c26's route kept); ECO reroute clean after 9; round 2 clean on retry; clock stage 6 and hold round 6 passes,41084 after synthesis (c26's),7832.1 (cell area at sign-off),partial rounds' 5 ps margin: round 2 -4.7 to +8.1 ps; run's sign-off failed only on the stale pending row pwo_slice:slack; SIGNOFF PASS at 9b330e1 and a98dc37; port skew 20.5 ps; clock pin slew 49.9 ps at TT; drop 0.279/0.411 %; 33.59 mW
t35,tain_pwo,af93e30 (make signoff in t34's build folder; synthesis to placement kept),tree stage to final; GDS and views; sign-off by --record at a98dc37 and again (8 threads; ECO and final 12),+8.1 (final SS; sign-off +7.1),0,+38.7/+3.2 (final SS/FF; sign-off +2.1 at FF),0,0 after 7 passes; ECO reroute clean after 8; round 2 clean on retry; no clock leaf split,15752 after synthesis,9026.9 (cell area at sign-off),flat skew 72.5 ps and insertion 544.4 ps; flat timing met in every mode (fast func hold +5.3 ps); clock window delayed nothing; 2154 hold buffers; the reroute's global route dropped the double spacing of the eight slice pin nets; port skew 33.7 ps; clock pin slew 34.4 ps at TT; drop 1.186/1.117 %; 324.9 mW
