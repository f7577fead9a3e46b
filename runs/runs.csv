run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
S-1,eba_pool,synthesis,,,,,,,0fae5bd,12185 cells (2611 registers) at EVICT_ENTRIES 32; 10700 at 16 and 13121 at 48
P-1,eba_pool,detailed placement,74.5,0,,,,,0fae5bd,"core 105 um square, placement density 0.60"
P-2,eba_pool,detailed placement,94.1,0,,,,,0fae5bd,"same floorplan, placement density 0.45"
P-3,eba_pool,detailed placement,133.7,0,-4.4,,,5304,0fae5bd,core 101 x 101 um at 52.0%; ideal clocks; hold at FF before the tree
T-1,eba_top,detailed placement,-646.6,,,,,,0fae5bd,"plan floorplan: west end 70 um, bands about 12 um; before the placement's repair"
T-2,eba_top,detailed placement,-103.8,,,,,,0fae5bd,"west end 50 um, bands 14 um north and 20 um south; before the placement's repair"
T-3,eba_top,detailed placement,85.5,0,8.1,,,48366,0fae5bd,T-2 floorplan with the placement's timing repair (-70.3 ps before it); ideal clocks; pool abstract of its placement
P-4a,eba_pool,clock tree,38.9,0,10.0,,,,0fae5bd,scan_en timed at 1.111 ns after the tree: 2761 enable pins at -451 ps before repair; setup removed from scan_en in the flow
P-4b,eba_pool,global route,,,,,,,0fae5bd,stopped: 1179 memory pins off the M4 tracks; macro rows now on the 2.16 um grid
P-4c,eba_pool,GDS,124.0,0,9.5,0,0,2431.3,0fae5bd,"sign-off: clock slew 77.5 ps at TT, 6 M4 spacing markers between stacked memories, IR 0.525%"
P-4d,eba_pool,GDS,76.7,0,8.2,0,1,,0fae5bd,"new RTL; memories 2.16 um apart, buffer on far memory clocks; one router marker at the clock pin off its M5 track"
P-4e,eba_pool,GDS,111.5,0,6.8,0,0,2608.3,0fae5bd,"sign-off: clock slew 62.9 ps at TT (3 pins), IR 0.525% VDD and 0.517% VSS"
P-4f,eba_pool,GDS,78.1,0,8.3,0,0,2447.9,fe4dd49,"slew aim 30 ps, M5 straps 2.7 um apart: sign-off open on mutants only; floorplan check 54.0% utilization"
P-4g,eba_pool,GDS,110.7,0,10.1,0,0,2460.6,fe4dd49,core 102.924 x 102.87 um at 52.0% placed; SIGNOFF OPEN (mutants 80%); hold buffers 7.9% of cell area
T-4,eba_top,clock tree,-49.5,-148.2,-70.7,,,50533,bfeba55,uncommitted scripts; pool hand-off views; setup repair only (hold on global routes); hierarchy skew 58.9/57.3 ps slow/fast on placement estimates; T-4 run A (pool abstract of its placement): -55.9 / hold -63.7 with 5735 hold buffers
T-5,eba_top,global route,2.9,0,1.7,0,,50537,bfeba55,uncommitted scripts; repair's estimates; crosstalk buffering off (15303 buffers with it on); tree evened on routes; 6211 hold buffers (7.1% of cell area); bands 16/22 um; no tracks held back
T-6,eba_top,detailed route,69.6,0,0.2,0,0,50962,bfeba55,uncommitted scripts; slack from signoff --only slack at SS/FF with extracted RC; R1 before the pool grid halo: 76 DRC; hierarchy skew 71.0/55.9 ps; 6239 hold buffers (7.1%)
T-7,eba_top,sign-off,1.0,0,8.8,0,0,51038,bfeba55,"uncommitted scripts; signoff S4: FAIL (equiv rtl structure ir; levels open); IR 3.25/3.69% at the pools' single-node sinks; M8/M9 2 um on 6 um; hold repair on routes; clock skew 28 ps, hierarchy 71.1/45.6 ps; 7542 hold buffers (8.0%)"
O-1,both,own checks,-357.0,,-329.3,,,,7b9d976,"flat timing of the routed levels; skew 79.0 ps SS, 58.8 ps FF; other checks pass"
P-4h,eba_pool,sign-off,110.7,0,10.1,0,0,2460.6,fe4dd49,"whole sign-off of the P-4g layout repeated: SIGNOFF PASS (28 passed), mutants 28 of 30"
O-2,both,own checks,8.0,,8.8,,,,a215299,"flat timing of P-4g and T-7 with port budgets against the built tree: 14 of 14 pass; skew 79.0 ps SS, 58.8 ps FF"
P-5,eba_pool,sign-off,80.3,0,10.1,0,0,2444.5,1282d05,"M5 supply straps 0.216 um; SIGNOFF PASS (27 passed, recorded); drop 0.15%"
G-1,eba_top,drop runs,,,,,,,7b56200,supply grid variants on the T-7 and T-8 databases with sign-off's drop analysis: 3.25/3.69% down to 1.79/1.73%
T-8a,eba_top,detailed route,,,,,158,,7b56200,"M8 0.6 um on 1.8 um: 158 markers, all M8 spacing between supply straps"
T-8b,eba_top,sign-off,21.0,0,0.4,0,2915,5873.8,7b56200,"M8 0.48 on 1.44: FAIL crossings (scan inputs), drc M7.W.3 2287 and M4.W.3 628, record"
T-8,eba_top,sign-off,21.9,0,2.0,0,836,5832.6,1282d05,two cut columns on pool straps: FAIL on drc M4.W.3 (pending tool item) only; drop 1.83/1.77%; flat skew 150.5 ps
T-9,eba_top,sign-off,9.9,0,2.6,0,570,5893.7,e948608,"fine M8 over the pools only: SIGNOFF OPEN (M4.W.3, tool item), recorded; drop 1.94/1.95%; skew 77.9 ps flow report"
O-3,both,own checks,6.1,,2.6,,,,e948608,"all eleven own checks pass on P-5 and T-9; flat skew 92.4 ps SS, 77.9 ps FF; early drop 0.29% pool, 1.53/0.92% top"
S-2,both,sign-off,9.9,0,2.6,0,570,5893.7,e948608,"clean make signoff, 26 min: pool PASS, top OPEN (tool item), layouts identical to P-5 and T-9; own checks 9 of 11 (placed files missing), 11 of 11 after a3381b6"
P-5r,eba_pool,sign-off,80.3,0,10.1,0,0,2444.5,b5cb0d6,"P-5 layout, ecc bench run with every data bit paired with every check bit: SIGNOFF PASS (recorded); mutants 28 of 30"
T-9r,eba_top,sign-off,9.9,0,2.6,0,570,5893.7,b5cb0d6,"T-9 layout, same bench change: SIGNOFF OPEN (tool item), recorded; mutants 29 of 30, the ECC decoder survivor caught"
S-3,both,sign-off,9.9,0,2.6,0,570,5893.7,5d771f4,"clean make signoff, 34 min, exit 0: pool PASS, top OPEN (tool item), own checks 11 of 11; CI 10 of 10 in 952 s"
T-9a,eba_top,sign-off timing,33.4,0,7.1,0,,,e5584c1,"trial on T-9's netlist: scan hops in clock tree order after the tree; hold buffers 4006 (4.82% of cell area, was 9.50%); top register skew 81.8 ps, hierarchy skew 112.4 ps at SS (flow report), over the 100 ps limit"
T-9b,eba_top,sign-off timing,41.6,0,4.5,0,,,e5584c1,"trial: T-9a with one delay cell behind each ingress port buffer, sized on the global routes; hold buffers and delay cells 3187 (3.78%); hierarchy skew 98.5 ps at SS"
T-9c,eba_top,sign-off timing,7.0,0,6.3,0,,,e5584c1,trial: T-9b without the tree evening on the global routes; hold buffers 4951 and 260 delay cells (over 6.1%); hierarchy skew 74.1 ps at SS; the hold repair on the global routes grew with the estimate's skew
T-9d,eba_top,sign-off timing,-16.2,,-0.9,0,,,e5584c1,"trial: T-9a without the evening, hold repaired only on the extracted routes (margins 15 ps setup, 5 ps hold); hold buffers 1484 (2.02%); the router's extraction read the ingress clock-gate enable 42 ps better than sign-off's"
T-9e,eba_top,sign-off timing,27.3,0,-0.5,0,,,e5584c1,trial: T-9d with a route setup margin of 45 ps; hold buffers 1480 (2.02%); hold 5.6 ps worse at sign-off than the router's extraction read
T-9f,eba_top,sign-off timing,37.1,0,3.1,0,,,e5584c1,"trial: T-9e with a route hold margin of 12 ps (the flow kept 9.0); hold buffers 2157 (2.74%); top register skew 51.4 ps, hierarchy skew 80.5 ps at SS; taken into the flow at c527b74"
T-10,eba_top,sign-off,53.8,,-1.7,0,570,5434.9,c74fbf3,"first top of the new RTL, flow of c527b74: hold missed by 1.7 ps at five ingress inputs; a route hold margin of 20 ps then stalled at 5.4 ps in the flow and missed by 4.2 ps (T-10b)"
T-10c,eba_top,sign-off timing,53.6,0,5.2,0,570,5440.5,37f0a56,"T-10 with the constraints read again on the extracted routes: 1004 hold buffers, top register skew 36.8 ps, drop 1.94/1.95%, 30163 placed cells"
T-11,eba_top,sign-off timing,52.0,0,1.3,0,,,3267e97,top on the second RTL commit for the register port at the end of the table clear
T-12,eba_top,sign-off,41.6,0,7.7,0,670,5416.2,0e77f6c,"top on the final RTL: SIGNOFF FAIL only on mutants (the bench of that moment failed its own clear_access run on the RTL as read for mutants) and record, DRC open on the tool item; 502 hold buffers (0.62%); flat skew 94.3 ps; own checks 12 of 12"
P-5s,eba_pool,sign-off,80.3,0,10.1,0,0,2444.5,846e68b,"P-5 layout with the bench of the new runs: SIGNOFF PASS; mutants 29 of 30, control 19 of 20"
S-4,both,sign-off,41.6,0,7.7,0,670,5416.2,741b1fd,"release run of 1.0: clean make signoff, 37 min, exit 2: pool PASS; top FAIL on record alone (the committed record held T-9's figures) and OPEN on the tool item; own checks 12 of 12; layouts equal to P-5 and T-12; CI 10 of 10 in 1091 s"
S-4r,eba_top,sign-off record,41.6,0,7.7,,,5416.2,741b1fd,"the top's moved figures recorded from S-4's build: --record --only size,placement,slack,exceptions"
S-4R,both,release,41.6,0,7.7,0,670,5416.2,6396c66,"signoff run --release on S-4's build with the record of S-4r: pool SIGNOFF PASS; top SIGNOFF FAIL on the pending DRC tool item alone (670 markers of M4.W.3 in the release's wider sample), 29 checks passed"
X-1,eba_top,exception count,,,,,,,f73a144,"endpoints of each exception on T-12's routed netlist: func as its reasons say; shift crossing exceptions 9088 and 110 endpoints, the crossing and every scan enable"
X-2,eba_top,sign-off timing,41.6,0,7.7,,,,5ede905,"shift crossing exceptions narrowed to each clock's registers (37 and 38 endpoints): slack, sdc, constrained, exceptions and clocks pass, every slack as in S-4; excepted endpoints 316 (was 18562), recorded"
B-1,both,bench,,,,,,,3b7afad,"phase evict_each_position in slow_matcher: top mutant u_pool1 match[22] caught; mutants top 29 of 30, control 19 of 20; pool 29 of 30, 19 of 20; coverage top 100% lines, 99.4% branches"
S-5,both,sign-off,41.6,0,7.7,0,670,5416.2,ffdea6d,"release run of 1.0.1: clean make signoff in a fresh clone with the lock beside it, 34 min, exit 0: pool PASS (29 passed); top OPEN on the pending DRC tool item alone (29 passed, record and lock included); own checks 12 of 12; layouts equal to P-5 and T-12; handoff 52 s; CI 10 of 10 in 1110 s"
S-5R,both,release,41.6,0,7.7,0,670,5416.2,ffdea6d,"signoff run --release on S-5's build: pool SIGNOFF PASS (29 passed); top SIGNOFF FAIL on the pending DRC tool item alone (670 markers of M4.W.3, the same windows), 29 checks passed"
W-1,both,power breakdown,,,,,,,c4cc744,"power by kind of cell and unit on the workload (make power-breakdown): 1.0.1 block standard cells 32.16 mW (pool 4.40 x 4, top 14.54); 1.1 26.61 mW (pool 3.38, top 13.09), -17.3%"
P-6a,eba_pool,sign-off timing,75.7,0,11.2,,,,e197b12,"trial: hold repaired only on extracted routes, setup alone before; chains restitched (trace stopped at an inverter: 221 flops); 1268 hold buffers, 92.5 um2"
P-6b,eba_pool,sign-off timing,67.6,0,17.9,,,2328.7,e197b12,"trial: restitch through inverters (1121 hops between leaves to 163); memories on own clock buffers fed like their leaf; 938 hold buffers, 2.96%"
P-6c,eba_pool,sign-off timing,68.0,0,17.9,,,2319.3,e197b12,"trial: memories' buffers fed a tree level further up; 786 hold buffers, 2.51%; memories 45 ps ahead of every register at SS"
P-6d,eba_pool,sign-off timing,57.2,0,15.2,,,2318.9,e197b12,"trial: P-6c with a 20 ps skew aim; 678 hold buffers, 2.17%; setup lost, not kept"
P-6e,eba_pool,sign-off timing,88.3,0,17.2,,,2320.1,e197b12,"trial: P-6c with 75 ps setup margin at the tree and on the routes; 799 hold buffers, 2.54%"
P-6f,eba_pool,sign-off timing,112.8,0,16.8,,,2327.4,0ba2057,"memories fed like their leaf again: pool arrivals 212 to 253 ps at SS; 912 hold buffers, 2.88%"
B-2,both,bench,,,,,,,d9b2cae,"clock gates: first form (slot allocator and unlisted bitmap gated too) pool mutants 27 of 30, 17 of 20; form kept pool 29 of 30, 19 of 20, top 29 of 30, 19 of 20, coverage unchanged; equivalence of the placed pool passes"
P-7,eba_pool,sign-off,104.4,0,14.0,0,0,2298.4,d9b2cae,"pool of release 1.1 on the gated RTL: 777 hold buffers, 2.74%; standard-cell power 3.38 mW; drop 0.18%; whole sign-off run passed every check but record, then recorded"
T-13a,eba_top,sign-off timing,,,-218,,,,e197b12,trial on P-6e: shift hold missed from scan_en to the core scan enables against the fabric clock's budget; flat skew 102.2 ps at SS
T-13b,eba_top,flat timing,,,,,,5400.2,0ba2057,"trial on P-6f with the shift constraints mended: flat skew 81.4 ps SS, 54.0 FF; flat setup +49.2 ps"
T-13c,eba_top,sign-off timing,71.0,0,5.3,,,5221.1,d9b2cae,trial on the gated RTL and P-7: hold 5.3 ps on a pool output into the ingress; flat skew 81.3 ps
T-13d,eba_top,sign-off timing,71.0,0,9.3,,,5233.5,d9e1b16,"route hold margin 16 ps: 671 hold buffers, 1.00%"
G-2,eba_top,sign-off drop,,,,0,,,5b7a479,"M7 straps over the pools and M5 straps over the top's memories: drop 1.552% VDD, 1.635% VSS on 1.0.1's pools (from 1.946%, 1.947%)"
T-14a,eba_top,sign-off timing,51.9,0,8.3,0,,5302.2,5b7a479,"trial with the grid of G-2: hold buffers 2.16%; flat setup +42.1 ps on the egress ready input, skew 83.0 ps"
T-14b,eba_top,sign-off timing,55.5,0,8.3,0,,5302.2,5b7a479,trial: route setup margin 55 ps; flat setup unchanged at +42.1 ps
T-14c,eba_top,sign-off timing,59.6,0,-1.9,0,,5266.0,5b7a479,trial: one BUFx4 stage before each pool's clock pin; flat skew 51.7 ps but hold on the pools' outputs unclosed
T-14d,eba_top,sign-off,60.4,0,9.0,0,670,5297.1,80a1602,"top of release 1.1: two BUFx6f stages before each pool pin; flat setup +60.4 ps, skew 66.6 ps SS and 46.3 FF; drop 1.53% VDD, 1.61% VSS; standard-cell power 13.09 mW; whole run open on the DRC tool item, constraints kept after X-3"
X-3,eba_top,exception count,,,,,,,930db05,"shift crossing exceptions from the other clock to each side's registers: 9067 and 110 endpoints, the crossing and the scan enables against the other clock's budget; case analysis 9163; sign-off records 18520 excepted endpoints"
S-6,both,sign-off,60.4,0,9.0,0,670,5297.1,39cfdaa,"release run of 1.1: clean make signoff in a fresh clone with the lock beside it, 37 min, exit 0: pool PASS (29 passed, goals and record included); top OPEN on the pending DRC tool item alone (29 passed); own checks 12 of 12; layouts equal to P-7 and T-14; handoff 24 s; CI 10 of 10 in 1191 s"
S-6R,both,release,60.4,0,9.0,0,670,5297.1,39cfdaa,"signoff run --release on S-6's build: pool SIGNOFF PASS (29 passed); top SIGNOFF FAIL on the pending DRC tool item alone (670 markers of M4.W.3, the same windows), 29 checks passed"
E-1,eba_top,ECO patch,,,,,,,c31a0e2,"patched RTL (ECC_ERR_AT) synthesized: 21338 cells (9119 registers) against 21179 (9098); the netlist update carries 170 cells (149 gates, 21 scan flops) into the routed top of 1.1 and removes 67; 1171 nets proved equal, none undecided; goal cells_added at most 340"
E-2,eba_top,ECO layout,60.4,0,9.6,0,670,5321.1,c31a0e2,"ECO on the routed top of 1.1: 263 cells added, 67 removed, 0 moved or resized, 1671 nets rerouted, M1 to M7 changed, M8 and M9 untouched; two new leaf buffers for 13 registers; flat skew 68.9 ps SS; drop 1.53% VDD, 1.61% VSS; standard-cell power 13.15 mW; sign-off run with --record OPEN on the DRC tool item, levels and power taken again once the pool run had passed"
S-7a,all,sign-off,60.4,0,9.6,0,670,5321.1,c31a0e2,"first clean make signoff of release 1.2: pool PASS, both tops OPEN on the DRC tool item, own checks 12 of 12, then own-checks-eco failed: its make resynthesized the frozen top from the patched RTL (fixed in 71e2bfb); CI 11 of 11 in 1617 s beside it"
S-7,all,sign-off,60.4,0,9.6,0,670,5321.1,71e2bfb,"release run of 1.2: clean make signoff in a fresh clone with the lock beside it, 76 min, exit 0: pool PASS (29 passed); frozen top OPEN and ECO'd top OPEN (30 passed, frozen, equiv, rtl, gatesim, record and goals among them) on the pending DRC tool item alone; own checks 12 of 12 and 5 of 5 on the ECO'd top; layouts equal to P-7, T-14 and E-2; handoff 26 s"
S-7R,all,release,60.4,0,9.6,0,670,5321.1,71e2bfb,"signoff run --release on S-7's build: pool SIGNOFF PASS (29 passed); frozen top SIGNOFF FAIL on the DRC tool item alone (29 passed); ECO'd top SIGNOFF FAIL on the DRC tool item alone (30 passed), 670 markers of M4.W.3 in each"
F-1,eba_pool-1ghz,sign-off,71.6,0,10.1,0,0,2284.2,292d4b4,"1 GHz grade, first layout with the flow of 1.1 and SLVT free: placement +45.8 ps ideal (bank select into the memories); SIGNOFF FAIL on record alone; hold buffers 3.30% (over 3%), 612 SLVT cells, 575 of 658 pins moved within their groups"
F-1,eba_top-1ghz,sign-off,12.9,0,3.2,0,1149,5238.6,292d4b4,"1 GHz grade, first layout: placement -139.6 ps before the flow's repair (peer check into the pools), +67.0 after; flat +7.9 setup, +3.8 hold, 54.6 ps skew; bench, coverage, mutants and gatesim fail on the patched bench's error_capture at 1.0 ns (B-3); DRC tool item 1149 markers; SLVT 2.6%"
C-1a,eba_pool-1ghz,detailed route,64.7,0,6.4,0,,,292d4b4,"no SLVT: hold buffers 874, 2.69%; router's figures"
C-1b,eba_pool-1ghz,detailed route,45.1,0,8.8,0,,,292d4b4,"no SLVT, pins of 1.1: 658 of 658 in order; hold buffers 1008, 3.11% (memory write data 622)"
C-1c,eba_pool-1ghz,detailed route,48.2,0,14.4,0,,,292d4b4,"as C-1b with setup margin 40 ps: 981 hold buffers, 3.23%; dropped"
C-1d,eba_pool-1ghz,detailed route,51.2,0,14.2,0,,,292d4b4,"as C-1b with setup margin 25 ps: 986 hold buffers, 3.19%; dropped"
C-1e,eba_pool-1ghz,detailed route,42.1,0,10.9,0,,,292d4b4,"as C-1b with route hold margin 10 ps: 958 hold buffers, 2.97%"
C-1,eba_pool-1ghz,sign-off,58.3,0,1.6,0,0,2298.9,292d4b4,"C-1f, kept: no SLVT, pins of 1.1, route hold margin 8 ps: 935 hold buffers, 2.88%; SIGNOFF PASS with --record; hold +1.6 ps on wr_data[76] into its beat register"
C-2,eba_top-1ghz,sign-off,18.1,0,-0.016,0,670,5236.8,292d4b4,top on the pool of C-1: hold misses by 0.016 ps on u_pool2/st_offer0[2] to u_ingress.offer0[16] (flow's extraction +11.0 ps); worst register setup path +38.1 ps; 812 SLVT cells
C-3a,eba_top-1ghz,detailed route,30.5,0,4.3,0,,,292d4b4,route setup margin 40 ps: the same ends held back; dropped
C-3c,eba_top-1ghz,detailed route,30.4,0,21.2,0,,5395.6,292d4b4,"second hold repair on an exact extraction to 20 ps: 2698 more buffers, hold buffers 3.73%; dropped"
C-3d,eba_top-1ghz,detailed route,30.4,0,18.6,0,,,292d4b4,the same to 16 ps: 1749 more buffers; dropped
C-3b,eba_top-1ghz,sign-off slack,19.0,0,0.4,0,,5247.2,2df750e,route hold margin 26 ps: sign-off hold +0.4 ps on u_pool2 to u_ingress.offer0[17]; flat hold -0.1 ps at FF; hold buffers 0.96%
C-4,eba_top-1ghz,sign-off slack,21.3,0,3.8,0,,5243.7,2df750e,and one delay cell on each of the 91 registers that a pool output drives directly: sign-off hold +3.8 ps; flat hold -0.6 ps on rel_peer[4] to u_release.release_peer[4]; hold cells 0.89%
C-5,eba_top-1ghz,sign-off slack,19.0,0,-0.15,0,,5263.6,2df750e,"and a delay cell behind 286 ingress, release and notice inputs: sign-off hold -0.15 ps on ing_data, flat -5.5 ps; dropped"
C-6,eba_top-1ghz,sign-off slack,23.7,0,5.3,0,,5256.3,8b83bce,"C-4 and a delay cell behind each of the 17 match release inputs, kept: flat setup +26.0 ps, hold +3.1 ps at FF, skew 56.0 ps SS and 42.5 ps FF; hold cells 1.13%"
S-8a,all,sign-off,,,,,,,b2dfc4d,first clean make signoff of release 1.3 on the layout of C-3b; stopped after the pool's run when flat timing read the grade's top 0.1 ps short of hold
S-8,all,sign-off,23.7,0,5.3,0,865,5256.3,8b83bce,"release run of 1.3: clean make signoff in a fresh clone with the lock beside it; all five layouts equal to P-7, T-14, E-2, C-1 and C-6; eba_pool PASS, eba_top-eco OPEN on the DRC tool item, eba_pool-1ghz PASS (record and goals), eba_top-1ghz OPEN on the DRC tool item (865 markers) and the four items of B-3 (25 passed); eba_top's run killed when memory ran out with four heavy runs on the machine, so make exited 1; figures are the grade's top; handoff 139 s, clean"
S-8R,all,release,23.7,0,5.3,0,865,5256.3,8b83bce,"signoff run --release on S-8's build: both pools PASS; eba_top FAIL on the DRC tool item alone (29 passed), eba_top-eco FAIL on it alone (30 passed), eba_top-1ghz FAIL on it and the items of B-3"
B-3,eba_top-1ghz,bench,,,,,,,2df750e,"patched bench of 1.2 at a 1.0 ns core period: ecc,error_capture stops at the watchdog (the sweep's phase window never met); at 0.999 and 1.001 ns the sweep's steps disagree; passes at 1.111 ns; the other 11 runs pass"
B-4,both tops,bench,,,,,,,925902b,"sweep of error_capture fixed (eco/tb_sweep.patch): one order of fabric and core edges chosen from the two periods; 34 core periods 0.95 to 1.25 ns, two seeds: 68 of 68 pass (bench of 1.2: 52 of 68); inverted same-cycle rule (capture, clear-first) fails 4 of 4 at 1.0 and 1.111 ns; on S-8's layouts eba_top-1ghz passes bench, coverage 100%/99.43%, mutants 29 of 30 and 19 of 20, gatesim"
CI-1,all,ci,,,,,,,829f666,"make ci in seven streams, nothing else on the machine, benches at four cores each: 1,803 s, 15 of 15 steps passed; bench-top 1,801 s, bench-eco 1,453, bench-pool 1,363, sweep 873 and 829, layout stream 366 in all, grade stream 311; load average 4 to 9"
S-9,all,sign-off,23.7,0,5.3,0,865,5256.3,b598d5a,"release run of 1.3.1: clean make signoff in two streams, fresh clone, lock beside it, nothing else on the machine: exit 0 in 8,272 s, memory peak 38.7 GB; all five layouts equal to P-7, T-14, E-2, C-1 and C-6; eba_pool and eba_pool-1ghz PASS; eba_top, eba_top-eco and eba_top-1ghz OPEN on the DRC tool item alone (670, 670, 865 markers; 29, 30, 29 passed); own checks 12/12, 5/5, 12/12; figures are the grade's top; handoff 168 s, clean"
S-9R,all,release,23.7,0,5.3,0,865,5256.3,b598d5a,"signoff run --release on S-9's build, each in its own folder, after S-9: both pools PASS; eba_top FAIL on the DRC tool item alone (29 passed), eba_top-eco on it alone (30), eba_top-1ghz on it alone (29); three tops side by side at eight cores (memory 42.5 GB), then the pools; 96 min in all"
CI-2,all,ci,,,,,,,587ddfe,"make ci in seven streams, nothing else on the machine, benches at eight cores each: 994 s, 15 of 15 steps passed; bench-top 992 s, bench-eco 884, bench-pool 720, sweep 814 and 783, layout stream 358, grade stream 291"
B-5,both tops,bench,,,,,,,23280f1,"accesses right after a fabric reset: the locked bench's restored checks and release_accesses (write and read of WATERMARK at F1 and F2, ports idle and full traffic) fail on the RTL of 1.3.1 (resets and reg_resets, 10 errors each, make bench-fabric-reset-before 2 of 2 fail) and pass on the mended RTL (8 of 8 accesses; sign-off bench of eba_top-eco 16 of 16)"
E-3,eba_top-eco,layout and hold stage,57.9,0,10.4,0,,5286.1,de9098e,"top of release 1.4 laid out anew with the flow of 1.1: first pass hold -0.42 ps at sign-off (flow's route repair stopped at 4.06 ps); hold stage 354 buffers, router's view +60.7/+16.09 ps; sign-off slack +57.9 ps SS, +10.4 ps FF; flat hold 3.9 ps over both levels; hold buffers 1.42%"
C-7,eba_top-1ghz,layout and hold stage,46.2,0,7.5,0,,5309.1,de9098e,"grade's top with the mend: first layout setup +46.2 ps, hold +1.7 ps at sign-off; hold stage 347 buffers (second round undone), router's view hold +7.75 ps; sign-off setup +46.2 ps SS, hold +7.5 ps FF; bench 16 of 16 at 1.0 ns"
S-10,all,sign-off,57.9,0,10.4,0,670,5286.1,44d41cf,"release run of 1.4: clean make signoff in two streams, fresh clone, lock beside it: exit 0 in 13,140 s, memory peak 33.4 GB; all five layouts DEF for DEF (pools and top of 1.1 as in S-9); pools OPEN on the four items of the top of 1.1's fault; eba_top OPEN (bench, coverage, mutants, gatesim, drc, levels); eba_top-eco and eba_top-1ghz OPEN on drc (670 markers each) and levels alone, 28 passed each, mutants 28 of 30 and 19 of 20; own checks 12/12, 5/5, 12/12; grade flat skew 89.3 ps SS"
CI-3,all,ci,,,,,,,c0c799f,"make ci in eight streams in a fresh clone, nothing else on the machine: 1,530 s, 16 of 16 steps passed; bench-eco 1,526 s, sweep 1,388, bench-fabric-reset-before 1,324, bench-top 1,313 (OPEN on pending), sweep mutants 1,305, bench-pool 1,264 (OPEN on pending)"
CI-4,all,ci,,,,,,,937a5c7,"make ci in eight streams in a fresh clone, after the landing CI of 31068a7 failed bench-fabric-reset-before in 4 s on a list of files that another stream was writing: the shared list now made before the streams and written whole; 1,358 s, 16 of 16 steps passed (bench-eco 1,355 s, sweep 1,297, sweep mutants 1,245, bench-fabric-reset-before 1,236, bench-top 1,235, bench-pool 1,125), the DRC of S-11 beside it for 15 minutes"
S-11,three tops,sign-off drc,,,,,670,,937a5c7,"the DRC tool item tried again: signoff run --only drc on the layouts of S-10 under sign-off 1.6d, eba_top 4aa6e117, eba_top-eco e2fe9ee0, eba_top-1ghz fbb4d45f: OPEN, 670 markers of M4.W.3 at each top, as in S-10; 2,094, 2,647 and 2,122 s"
S-12,both pools; three tops levels,sign-off,104.4,0,14.0,0,0,2298.4,3e49251,"both pools benched in the patched top of 1.4 (locked design descriptions copied): fresh clone, lock beside it, the build of S-10 copied (no layout run); eba_pool and eba_pool-1ghz SIGNOFF PASS, 29 passed each, side by side at 7 cores, 2,134 s; bench 15/15, gatesim 24/24, coverage 100%/100%, mutants 29 of 30 and 19 of 20 each; figures as S-10 (grade's pool +58.3/+1.6 ps); levels PASS at eba_top, eba_top-eco, eba_top-1ghz (--only levels, 7 s each)"
CI-5,all,ci,,,,,,,3e49251,"make ci in eight streams in a fresh clone with an empty HOME, nothing else on the machine, the pools benched in the patched top: 1,154 s, 16 of 16 steps passed (bench-pool 1,152 s, now PASS on every item it runs: bench 15/15, coverage, mutants; bench-eco 891, sweep 810, sweep mutants 782, bench-fabric-reset-before 753, bench-top 751, OPEN on its pending rows)"
S-13,three tops,sign-off,57.9,0,10.4,0,670,5286.1,3e49251,"every check of eba_top, eba_top-eco and eba_top-1ghz (after its hold stage) side by side at 5 cores, after S-12's pools, on the layouts of S-10 (no layout run), memory peak 38.0 GB: eba_top-eco and eba_top-1ghz SIGNOFF OPEN on drc alone (670 markers of M4.W.3, the tool item), 29 passed each, levels passes, mutants 28 of 30 and 19 of 20, coverage 100%/99.62%; eba_top OPEN on its four pending items of the fault of 1.1 and drc, 25 passed; 4,280, 5,897 and 5,720 s"
S-13R,both pools,release,104.4,0,14.0,0,0,2298.4,3e49251,"signoff run --release on eba_pool and eba_pool-1ghz, each in its own folder, 4 cores each beside S-13: SIGNOFF PASS both, 29 passed each, 4,461 s"
S-14,three tops,sign-off drc,,,,,670,,be34600,"the DRC tool item tried again: signoff run --only drc on the layouts of S-10 under sign-off 1.6d, side by side at 5 cores, eba_top 4aa6e117, eba_top-eco e2fe9ee0, eba_top-1ghz fbb4d45f: OPEN, 670 markers of M4.W.3 at each top, as in S-10, S-11 and S-13; 2,450, 2,472 and 2,452 s"
CI-6,all,ci,,,,,,,49e676a,"make ci in eight streams in a fresh clone with an empty HOME, S-14's three DRC runs beside it for its first 25 minutes: 1,679 s, 16 of 16 steps passed (bench-pool 1,678 s, bench-eco 1,263, sweep 1,243, bench-fabric-reset-before 1,145, sweep mutants 1,105, bench-top 1,060, OPEN on its pending rows)"
