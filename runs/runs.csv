run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
brc_way_place_1,brc_way,c9092f1,place,43.5,0.0,-9.8,,,3073.0,22335,"func mode at SS with ideal clocks; flow SDC 24.8 ps; hold at FF before repair; SRAM figures estimates"
brc_way_route_1,brc_way,4b2d1a8,final,-0.8,-0.8,6.2,0,0,3443.8,26640,"func mode at SS with extracted SPEF; hold at FF; cycle 4 address path misses; SRAM advance 33-40 ps at FF; clock trunk rule 371; views not written; flow files from the working tree"
brc_way_route_2,brc_way,18c50c5,views,-3.8,-6.3,5.8,0,0,3453.2,26782,"SRAM advance 20-27 ps at FF; address path still misses; signoff timing,layout: FAIL on setup only; clock trunk rule 370; flow files from the working tree"
brc_way_route_3,brc_way,05e0fb4,views,7.8,0.0,7.3,0,0,3450.4,26732,"setup margin 25 ps in both repairs; timing met in both modes; signoff timing,layout: FAIL on slew (33 pins, 353 ps at FF against 320); clock trunk rule 344"
brc_top_place_1,brc_top,ae4ee0b,place,-202.9,-5849.3,4.1,,,4882.1,33534,"flow SDC at SS with ideal clocks; partitions timed by views of their placed database; misses are reset-gated ft_ outputs and the flush crossing in the miss path; work tree ahead of the commit"
brc_top_grt_1,brc_top,ae4ee0b,grt,-202.9,-5849.3,4.1,0,,4882.1,33534,"global route before the clock tree; 0 overflow on M2-M7; spine M4 and M6 at most 19.4% of tracks at any cut; slack is the placed figure"
brc_way_route_4,brc_way,c769817,views,3.1,0.0,7.7,0,0,3452.0,26737,"slew and cap repaired 20% inside limits on global routes; signoff timing,layout: PARTIAL with all 14 checks passed; hold at FF; clock trunk rule 372 open; hand-off views from this run"
brc_top_place_2,brc_top,1170122,place,30.8,0.0,,,,4921.4,33823,"flow SDC at SS with ideal clocks; partitions timed by views of their placed database; worst register path ft_req_valid; 64 lockup latches borrow at 0.0 ps"
brc_way_route_5,brc_way,e084529,views,-20.5,-98.4,3.8,0,0,3440.3,26655,"clean rebuild of run 4's flow; SRAM advance 28.5-35.2 ps at FF; cycle 4 address path misses"
brc_way_eco_1,brc_way,1807336,views,11.3,0.0,3.8,0,0,3440.3,26655,"21 Vt swaps on the routed database, no wire changed; views and sign-off from this database"
brc_top_route_1,brc_top,e084529,views,9.1,0.0,-11.2,0,0,5970.8,45241,"sign-off SDCs of 56cc38a; hold misses at gated delay-stage and request registers; port skew 118 ps at the west inputs; clock trunk rule 1369"
brc_way_signoff_2,brc_way,d639fc1,signoff,11.3,0.0,3.7,0,0,3440.3,26655,"SIGNOFF PASS on the eco database, recorded; clock trunk rule 421 open"
brc_top_signoff_2,brc_top,ec45885,signoff,9.1,0.0,-11.2,0,0,5982.0,45241,"SIGNOFF FAIL: hold, port skew, slew, VDD IR 8.6%, lockup latches in equivalence; DRC and LVS pass; recorded"
brc_top_route_2,brc_top,efdb1e7,views,13.9,0.0,-19.5,0,0,6049.9,42575,"lockups in RTL, tree balance, HB hold cells; hold misses at FF on one late leaf (u_miss/return_key); two tie cells removed by the edge-strip step, so the netlist is wrong in function (fixed in b5a6dc1, rebuild needed); 1 Vt swap by the ECO"
brc_top_signoff_3,brc_top,8c27ef1,signoff,13.9,0.0,-19.5,0,0,6061.1,42575,"SIGNOFF FAIL: two tie cells removed by the edge-strip step (structure, equiv, rtl, power, ir), FF hold on one leaf, TT clock slew, control mutants, levels; port skew, slew, DRC and LVS pass; recorded"
brc_way_eco_2,brc_way,7c81e38,views,11.3,0.0,3.8,0,0,3440.3,26655,"clean rebuild on a new machine at 8 threads, flow of e2e4f8a; same figures and 21 Vt swaps as brc_way_eco_1"
brc_way_signoff_3,brc_way,e9a77ce,signoff,11.3,0.0,3.7,0,0,3440.3,26655,"SIGNOFF FAIL: mutants 25 of 30 against 26 (error injection and group drop survivors); recorded"
brc_way_signoff_4,brc_way,72c1d97,signoff,11.3,0.0,3.7,0,0,3440.3,26655,"SIGNOFF PASS recorded; mutants 29 of 30 and 19 of 20 with the ecc run's exact counts; clock trunk rule 421 open"
brc_top_route_3,brc_top,3f01b62,views,27.6,0.0,-0.8,0,0,6153.3,43524,"new machine, 12 threads; clock drivers sized for slew, 28 ps hold uncertainty on the balance step's 106 changed leaf pins; FF hold -0.8 ps on one endpoint; 0 Vt swaps; clock trunk rule 1263"
brc_top_signoff_4,brc_top,72c1d97,signoff,27.6,0.0,-11.5,0,0,6164.6,43524,"SIGNOFF FAIL: stale pending rows (structure, equiv, rtl, power, ir, levels now pass), data slew 2 pins, hold -0.8 ps func FF and -11.5 ps shift FF, port skew 48.3 ps at SS, clock slew 74.8 ps at TT; IR 1.30%; mutants 30/30, 20/20; DRC and LVS pass; recorded"
brc_way_eco_3,brc_way,1e287c1,views,11.3,0.0,10.0,0,0,3440.3,26655,"clean run 1 at 8 threads; eco hold step 37 RVT swaps (FF hold +3.8 to +10.0 ps); its first database failed routing, DRC and LVS (session database written after extraction); eco and views again at 4 threads on branch run1 (5db9035), same swaps; clock trunk rule 429"
brc_way_signoff_5,brc_way,1e287c1,signoff,11.3,0.0,9.9,0,14935,3440.3,26655,"SIGNOFF FAIL: routing (corner spacing M2 to M6), DRC (V1 enclosure, M2/M3 corner spacing) and LVS (6 wires missing from the GDS) from the eco hold step's database write; everything else passed; recorded"
brc_way_signoff_6,brc_way,5db9035,signoff,11.3,0.0,9.9,0,0,3440.3,26655,"SIGNOFF PASS recorded; hold 9.9 ps at FF; mutants 29 of 30 and 19 of 20; IR 0.50%; port skew 41.1 ps"
brc_top_route_4,brc_top,305c0a0,views,15.7,0.0,5.0,0,0,6528.9,44759,"clean run 1 on branch run1 (1e287c1 with the eco fixes 5db9035 and 305c0a0), 12 threads; 6 clock repeaters after the tree; GRT setup -9.3 ps, routed +9.4 ps, eco setup swap +15.7 ps; eco hold 86 RVT swaps (FF hold -7.8 to +5.0 ps); register skew 219.2 ps at SS; antenna 0"
brc_top_signoff_5,brc_top,305c0a0,signoff,15.4,0.0,5.0,0,0,6540.1,45016,"SIGNOFF FAIL only on the stale pending rows of slack, clocks and electrical, which nothing fails under; DRC, LVS, routing, IR (1.30/1.32%), equivalence pass; port skew 22.5 ps, clock slew 55.3 ps at TT; mutants 30/30, 20/20; recorded"
brc_way_eco_4,brc_way,26e6510,views,10.2,0.0,10.2,0,0,3440.3,26655,"release run 1 at 8 threads, with the trunk routing of brc_way_clock_rule_2; eco hold step 37 RVT swaps; clock trunk rule 382 (43 links, 330 jogs, 9 runs); kept by its stamps in the second attempt at c72bef6"
brc_way_signoff_7,brc_way,26e6510,signoff,10.2,0.0,10.5,0,0,3440.3,26655,"SIGNOFF PASS; release run 1, first attempt; port skew 40.9 ps, IR 0.45/0.49%, mutants 29 of 30 and 19 of 20"
brc_top_signoff_6,brc_top,26e6510,signoff,,,,,,,,"SIGNOFF FAIL: no database, the tree stage stopped with EST-0104 in the clock slew step's insert_buffer; bench, coverage and mutants passed"
brc_way_signoff_8,brc_way,c72bef6,signoff,10.2,0.0,10.5,0,0,3440.3,26655,"SIGNOFF PASS; release run 1, second attempt, same database as brc_way_signoff_7"
brc_top_route_5,brc_top,c72bef6,grt,,,,35,,,,"release run 1, second attempt; tree stage passed (3 drivers sized, 1 repeater); first global route left 35 overflowing edges on M4, M6 and M7 (GRT-0116), one routing cell with no capacity at the south partitions' pin edge; no routed database"
brc_top_signoff_7,brc_top,c72bef6,signoff,,,,,,,,"SIGNOFF FAIL: no database after brc_top_route_5"
brc_way_signoff_9,brc_way,b9ce6d7,signoff,11.3,0.0,9.9,0,0,3440.3,26655,"SIGNOFF PASS recorded; release 1.0 (release run 2) on brc_way_eco_3, whose eco stage ran again at b9ce6d7 to a byte-identical database; clock trunk rule 421"
brc_top_signoff_8,brc_top,b9ce6d7,signoff,15.4,0.0,5.0,0,0,6540.1,45016,"SIGNOFF PASS recorded, the top's first; release 1.0 (release run 2) on brc_top_route_4; port skew 22.5 ps, clock slew 55.3 ps at TT, IR 1.30/1.32%, mutants 30/30 and 20/20, coverage 99.1/96.9%; clock trunk rule 1,366; flat timing, scan shift, four-state and targets pass"
brc_way_eco_5,brc_way,67bb8db,views,11.3,0.0,9.9,0,0,3440.3,26655,"clean run 2 from an empty build folder at 8 threads; route and final databases equal brc_way_eco_3 byte for byte; clock trunk rule 421 (44 links, 354 jogs, 23 runs)"
brc_way_signoff_10,brc_way,67bb8db,signoff,11.3,0.0,9.9,0,0,3440.3,26655,"SIGNOFF PASS recorded; clean run 2; every figure as brc_way_signoff_9 except bench time 47.4 s; signoff --release on the same database also SIGNOFF PASS"
brc_top_route_6,brc_top,67bb8db,views,15.4,0.0,5.0,0,0,6540.1,45016,"clean run 2 from an empty build folder at 12 threads; first global route 0 overflow, 1,053,759 um; route and final databases equal brc_top_route_4 byte for byte; eco hold 86 RVT swaps; clock trunk rule 1,366 (89 links, 1,178 jogs, 99 runs)"
brc_top_signoff_9,brc_top,67bb8db,signoff,15.4,0.0,5.0,0,0,6540.1,45016,"SIGNOFF PASS recorded; clean run 2; every figure as brc_top_signoff_8 except bench time 58.3 s (beside the top's build); signoff --release on the same database also SIGNOFF PASS; scan shift, four-state, targets and flat timing pass; rule counts fail on the clock trunk rule"
brc_way_eco_6,brc_way,293618e,views,10.0,0.0,10.1,0,0,3440.3,26655,"trial 2: route, final, eco and views from clean run 2's clock-tree database in a scratch clone; the route stage routes and fixes the clock trunks (552 stacks, 136 trunks); detailed route 0 violations in 2,243 s; clock trunk rule 0, padding 0, M7 0; runs/brc_way_clock_rule_4.rst"
brc_way_signoff_11,brc_way,293618e,signoff,10.0,0.0,10.1,0,0,3440.3,26655,"SIGNOFF FAIL on routing alone: 4 corner-spacing markers on trunk nets (M5 1, M6 3); DRC, LVS, timing, IR 0.48%, skew 58.0 ps, port skew 38.4 ps, clock slew 34.2 ps, bench, mutants and coverage pass; not recorded in signoff.csv"
brc_way_eco_7,brc_way,49e8d34,views,11.6,0.0,10.0,0,0,3440.3,26655,"trial 3: main's partition flow at 49e8d34 from clean run 2's clock-tree database in a scratch clone; detailed route 0 violations in 1,743 s; clock trunk rule 0, padding 0, M7 0; scan shift and targets pass"
brc_way_signoff_12,brc_way,49e8d34,signoff,11.6,0.0,10.0,0,0,3440.3,26655,"SIGNOFF FAIL on routing alone: 3 corner-spacing markers on M6 and 3 end-of-line keep-out markers on M4, all on trunk nets, now in signoff/pending; 28 groups pass; IR 0.48%, skew 58.1 ps, port skew 38.3 ps, clock slew 34.2 ps; not recorded in signoff.csv"
brc_way_eco_8,brc_way,211c9cd,views,10.3,0.0,10.0,0,0,3440.3,26655,"trial 4: main's partition flow at 211c9cd (route stage and after) from clean run 2's clock-tree database in a scratch clone; 552 stacks, 94 router patches written and kept through ordering; detailed route 8,067 to 0 violations in 5 passes; clock trunk rule 0, padding 0, M7 0"
brc_way_signoff_13,brc_way,211c9cd,signoff,10.3,0.0,10.0,0,0,3440.3,26655,"signoff run --only routing,drc on trial 4's database: no routing marker and DRC pass; routing failed only on trial 3's two pending rows, which nothing fails under and which 211c9cd removed; the other groups were not run; not recorded in signoff.csv"
brc_way_eco_9,brc_way,211c9cd,views,10.3,0.0,9.8,0,0,3440.3,26655,"clean run 3 from an empty build folder at 8 threads; route stage with the trunk steps: 552 stacks, 94 patches kept, detailed route 8,067 to 0 violations; clock trunk rule 0, padding 0, M7 0; figures as trial 4 (brc_way_eco_8)"
brc_way_signoff_14,brc_way,211c9cd,signoff,10.3,0.0,9.8,0,0,3440.3,26655,"SIGNOFF PASS recorded; clean run 3; routing 0 violations, 0 shorts, 0 opens; IR 0.45% VDD, 0.49% VSS; register skew 56.8 ps, port skew 37.2 ps, clock slew 35.4 ps at TT; mutants 29/30 and 19/20; scan shift, targets and scan exceptions pass"
brc_top_route_7,brc_top,211c9cd,route,,,,0,0,,,"clean run 3 at 12 threads: top from synthesis on the new partition views; first global route 0 overflow, 1,054,398 um; 263 tree cells moved clear of straps; trunk step 1,461 stacks, 305 trunks routed alone with 0 violations, 307 patches; detailed route 11,183 to 0 violations in 5 passes; build stopped in the trunk ordering step: 3 BUFx16f outputs unreached (stale access points), fixed in de08a66"
brc_top_route_8,brc_top,de08a66,views,16.7,0.0,-12.6,0,0,6498.9,44615,"clean run 3's top with its route stage run again at de08a66 in the same clone from its global route database with the trunk wires taken out, not from an empty folder; 1,461 stacks, 305 trunks, 315 patches; detailed route 11,432 to 0 violations; clock trunk rule 0, padding 0, M7 0; eco 96 RVT swaps, hold at FF -28.3 to -12.6 ps on 1 endpoint"
brc_top_signoff_10,brc_top,de08a66,signoff,16.7,0.0,-12.6,0,0,6498.9,44615,"SIGNOFF FAIL on slack (hold at FF -12.6 ps, 1 endpoint, func and shift) and clocks (clock slew 71.7 ps at TT, 7 pins of the u_issue write leaf); 26 groups pass; IR 1.32/1.33%; port-register skew 24.3 ps, register skew 172.3 ps; scan shift, targets, scan exceptions and four-state pass; flat timing fails on the same hold endpoint"
brc_way_eco_10,brc_way,b7b5bb4,views,10.3,0.0,9.8,0,0,3440.3,26655,"clean run 4 from an empty build folder at 8 threads; the same stacks, wire length (209,868 um) and figures as clean run 3; clock trunk rule 0, padding 0, M7 0; a first start at 3fa7ecc stopped in the detailed route with DRT-1231 on clkbuf_2_0_0_c5_data_clk/Y (access point rule, fixed in b7b5bb4)"
brc_way_signoff_15,brc_way,b7b5bb4,signoff,10.3,0.0,9.8,0,0,3440.3,26655,"SIGNOFF PASS recorded; clean run 4; routing 0 violations, 0 shorts, 0 opens; IR 0.45% VDD, 0.49% VSS; register skew 56.8 ps, port skew 37.2 ps, clock slew 35.4 ps at TT; mutants 29/30 and 19/20; scan shift, targets and scan exceptions pass"
brc_top_route_9,brc_top,3fa7ecc,views,17.1,0.0,8.3,0,0,6776.7,47195,"scratch route stage at 3fa7ecc, 4 threads, on the top of clean run 3's inputs rebuilt to the tree (same global route, 1,054,451 um, as clean run 4); hold repair on the global routes to +35.0 ps at FF, +14.2 ps at the end of the stage; trunks 1,464 stacks, 0 violations alone; detailed route 0 violations; final hold at FF -6.5 ps (6 endpoints), eco 27 Vt swaps to +8.3 ps; worst register clock pin 53.0 ps at TT in a session of its own; not a sign-off run"
brc_top_route_10,brc_top,b7b5bb4,views,15.5,0.0,8.1,0,0,6787.9,47452,"clean run 4 from an empty build folder at 12 threads; first global route 0 overflow, 1,054,451 um; clock slew step on the global routes ahead of repair (10 drivers sized); hold repair to 35 ps, 5,261 endpoints in 4,928 s, +14.2 ps at FF at the end of the stage; 264 tree cells moved clear of straps; 1,464 stacks, 306 trunks alone with 0 violations, 331 patches kept; detailed route 11,450 to 0; extracted hold at FF -6.1 ps (4 endpoints), eco 31 Vt swaps to +8.1 ps; clock trunk rule 0, padding 0, M7 0"
brc_top_signoff_11,brc_top,b7b5bb4,signoff,15.5,0.0,8.1,0,0,6787.9,47452,"SIGNOFF PASS recorded; clean run 4; 28 groups pass; hold at FF +8.3 func, +8.1 shift; clock slew 51.9 ps at TT; port-register skew 25.1 ps, register skew 177.3 ps, insertion 685.6 ps; IR 1.30/1.32% (sums 1.75/1.81%); routing 0 violations on 47,996 nets; mutants 30/30 and 20/20; scan shift, targets, scan exceptions, four-state and flat timing pass"
brc_way_eco_11,brc_way,1a24113,views,10.3,0.0,9.8,0,0,3440.3,26655,"release run 3 (release 1.1) from an empty build folder at 8 threads, beside CI for its first 17 minutes; the same wire length (209,868 um), eco swaps (6) and figures as clean run 4; clock trunk rule 0, padding 0, M7 0"
brc_way_signoff_16,brc_way,1a24113,signoff,10.3,0.0,9.8,0,0,3440.3,26655,"SIGNOFF PASS recorded; release run 3; every figure as brc_way_signoff_15 apart from the bench time (43.5 s); signoff run --release on the same database SIGNOFF PASS, 28 passed; scan shift, targets and scan exceptions pass"
brc_top_route_11,brc_top,1a24113,views,16.4,0.0,9.1,0,0,6801.8,47588,"release run 3 from an empty build folder at 12 threads, with the second hold round (19197c1); first global route 0 overflow; hold repair to 35 ps, 5,261 endpoints, 278 buffers in 5,410 s; second round 134 endpoints, 28 buffers, 148 s; +27.2 ps at FF and -1.1 ps setup at SS at the end of the stage (clean run 4: +14.2 and +3.7); detailed route 0 violations; extracted hold at FF -6.2 ps (1 endpoint), eco 7 Vt swaps to +9.1 ps; route stage 11,181 s; clock trunk rule 0, padding 0, M7 0"
brc_top_signoff_12,brc_top,1a24113,signoff,16.4,0.0,9.1,0,0,6801.8,47588,"SIGNOFF PASS recorded; release run 3, second make signoff on the same folder (the first invocation's top sign-off was killed by the out-of-memory killer); hold at FF +10.1 func, +9.1 shift; clock slew 51.8 ps at TT; port-register skew 24.2 ps, register skew 173.4 ps, insertion 685.6 ps; IR 1.30/1.32% (sums 1.75/1.81%); mutants 30/30 and 20/20; signoff run --release on the same database SIGNOFF PASS, 29 passed"
brc_way_place_2,brc_way,5fb46d2,place,-21.3,-82.1,-10.1,,,3099.1,22561,"832 ps census with release 1.1's RTL and flow, the period alone changed; func mode at SS with ideal clocks; all LVT; worst cycle 4 hash to SRAM address; hold at FF before repair; runs/brc_832_census_1.rst"
brc_top_place_3,brc_top,5fb46d2,place,-46.1,-414.7,,,,4931.3,34094,"832 ps census with release 1.1's RTL and flow, on brc_way_place_2's placed views; worst func path the miss queue's key compare; TNS from the flow SDC; runs/brc_832_census_1.rst"
brc_way_place_3,brc_way,4f9155b,place,51.7,0.0,-10.2,,,3093.0,22515,"attempt 1: Vt plan after placement (47 SLVT cells) and the SRAM clock planned late; the flow report's +51.7 ps rests on a modeled 20 ps of SRAM lateness that the tree did not build, the census without it reads +31.7 ps (gate +35 ps); flow files as at 4f9155b before the branch's extra-buffer option"
brc_top_place_4,brc_top,4f9155b,place,31.2,,,,,4925.5,34078,"attempt 1 on brc_way_place_3's placed views: Vt plan (33 SLVT cells); census worst the miss queue head to the installer key; gate +15 ps met"
brc_way_route_6,brc_way,4f9155b,views,10.9,0.0,10.3,0,0,3467.2,26839,"attempt 1 through the eco at 8 threads; tree: SRAM advance -8 to -1 ps at FF, SRAM input hold at FF 1.5 ps before repair; setup +23.7 ps after the tree's repair, +6.6 ps on the global routes; detailed route 0 violations; extracted +7.2 ps, eco 2 Vt swaps to +10.9 ps; SRAMs 14 to 17 ps early at SS once routed; 413 SLVT cells (1.5%); clock trunk 0, padding 0, M7 0; scan shift passes"
brc_way_signoff_17,brc_way,4f9155b,signoff,10.9,0.0,10.1,0,0,3467.2,26839,"SIGNOFF PASS as brc_way-832 (27 passed) on brc_way_route_6's databases, a trial build, not a clean make signoff; port-register skew 25.9 ps, clock slew 45.4 ps at TT, IR 0.44%; power at TT 45.5 mW (leakage 0.82 mW); mutants 29/30 and 19/20; coverage 100/92.3%; equivalence passes with the notes of release run 3"
brc_way_signoff_18,brc_way,4f9155b,signoff,89.5,0.0,10.1,0,0,3467.2,26839,"SIGNOFF PASS as brc_way-952 (27 passed), the mission grade's variant on the same databases as brc_way_signoff_17; power at TT 42.2 mW"
brc_top_place_5,brc_top,4f9155b,place,29.3,,,,,4855.9,33199,"832 ps on brc_way_route_6's hand-off views, 12 threads, trial folder; Vt plan 96 SLVT cells, func -129.8 to +29.3 ps; census worst the miss queue's key compare; gate +15 ps met; runs/brc_832_top_1.rst"
brc_way_place_4,brc_way,4ec27f2,place,51.5,0.0,,,,3099.1,22561,"attempt 2: no modeled SRAM lateness before the tree; Vt plan -21.3 to +51.5 ps with 88 SLVT cells; census +51.5 ps, gate +35 ps met; runs/brc_832_way_2.rst"
brc_way_route_7,brc_way,4ec27f2,views,11.4,0.0,10.1,0,0,3485.6,27093,"attempt 2 through the eco at 8 threads, trial folder; tree: SRAMs 16 to 24 ps late at FF, SRAM input hold at FF -18.7 ps before repair, hold buffers on 11 of 828 SRAM inputs; +21.7 ps after the tree's repair, +10.7 ps on the global routes; extracted -17.4 ps on cycle 6's compare, eco 3 Vt swaps to +11.4 ps; SRAMs 4.5 to 8.2 ps early at SS once routed; 343 SLVT cells (1.3%); clock trunk 0, padding 0, M7 0; scan shift and scan exceptions pass"
brc_top_route_12,brc_top,4f9155b,grt,-30.5,-329.8,-6.5,0,,,,"832 ps top on brc_way_route_6's views, trial folder, 12 threads, stopped in hold repair on the global routes; after the tree -30.5 ps (flow SDC, placement parasitics), register arrivals 652.7 to 857.5 ps at SS; on the global routes setup repair left only the reset bound (-47.6 ps, counted from the pin since 70e7504); hold repair stuck at -6.5 ps on a link input register after 730 iterations; runs/brc_832_top_1.rst"
brc_top_place_6,brc_top,4885671,place,34.8,,,,,4797.4,32822,"832 ps top attempt 2 on brc_way_route_7's views with the merge in cycle 8 and the resets from the pin; Vt plan 90 SLVT cells; census worst the miss queue's key compare; way merge +229.4 ps; gate +15 ps met"
brc_way_signoff_19,brc_way,4ec27f2,signoff,11.4,0.0,10.1,0,0,3485.6,27093,"SIGNOFF PASS as brc_way-832 (27 passed) on brc_way_route_7's databases, main's partition flow in a trial build, not a clean make signoff; port-register skew 24.6 ps, clock slew 33.8 ps at TT, IR 0.38%; power at TT 45.5 mW (leakage 0.82 mW); mutants 29/30 and 19/20; coverage 100/92.3%; replaces brc_way_signoff_17's rows in runs/signoff.csv"
brc_way_signoff_20,brc_way,4ec27f2,signoff,88.7,0.0,10.1,0,0,3485.6,27093,"SIGNOFF PASS as brc_way-952 (27 passed), the mission grade's variant on brc_way_route_7's databases; power at TT 42.3 mW"
brc_top_route_13,brc_top,4885671,grt,20.0,0.0,-10.3,0,,,,"832 ps top attempt 2 on brc_way_route_7's views, trial folder, 12 threads, stopped in hold repair on the global routes; after the tree -0.3 ps in the flow, register arrivals 667.6 to 812.2 ps at SS, func census -28.5 ps (link inputs), -24.8 (miss queue), -18.2 (scan_out), -4.0 (lookup inputs), way merge +102.1 ps; on the global routes setup +6.1 ps before repair and +20.0 ps after; hold stuck at -10.3 ps on a link input register; runs/brc_832_top_1.rst"
brc_way_route_8,brc_way,10a6b41,final,15.0,0.0,10.1,0,0,3429.7,26495,"clean run 5 at 952 ps from an empty build folder; placed +79.6 ps (Vt plan swapped none), after the tree +40.1 ps, global routes +24.8 ps and hold +12.7 ps; extracted +15.0 ps and hold +4.3 ps before the eco, +10.1 ps after 21 Vt swaps; SRAM address setup binds; runs/brc_clean_run_5.rst"
brc_way_signoff_21,brc_way,10a6b41,signoff,15.0,0.0,9.9,0,0,3429.7,26495,"SIGNOFF PASS as brc_way-952 (27 passed), clean run 5; port-register skew 17.8 ps, clock slew 34.8 ps at TT, IR 0.38%, power 42.15 mW at TT (leakage 0.81 mW); mutants 29/30 and 19/20; coverage 100/92.3%; rules 0/0/0, scan shift and scan exceptions pass"
brc_top_route_14,brc_top,10a6b41,grt,30.2,0.0,14.8,,,,,"clean run 5's top at 952 ps; figures after the tree (4,439 hold buffers in 39 s); on the global routes two register leaves left over the slew limit (82.9 ps at SS on the collect[1] gate's leaf); hold repair to 35 ps found 5,794 endpoints and mended about 2,300 an hour, so the route stage outlasted the session; not finished"
brc_top_route_15,brc_top,90c4020,grt,30.2,0.0,14.8,,,,,"clean run 6: 90c4020 on a copy of clean run 5's build folder, the top rebuilt from its floorplan and equal to clean run 5's through the tree; the slew step on the global routes added 4 repeaters and left no leaf over; hold repair as slow as clean run 5's; not finished"
brc_top_route_16,brc_top,d9d661a,grt,30.2,0.0,34.4,,,,,"trial on a copy of clean run 5's build folder with the tree stage's hold margin at 35 ps: 9,414 hold buffers in 175 s after the tree, setup unchanged; on the global routes 6 clock repeaters, 0 leaves over; hold repair found 388 endpoints but mended 10 in its first 17 minutes, each buffer's incremental global route in FastRoute's overflow check; stopped; runs/brc_clean_run_5.rst"
brc_top_route_17,brc_top,90c4020,grt,,,33.7,0,,,,"trial on clean run 6's tree database with a scratch script: global route, balance and slew steps, then hold repair on the global routes' parasitics read back from SPEF (the method of 3bc5c6c), no repair_design; 6,004 endpoints under 35 ps read back against 5,897 on the global routes, 681 unannotated drivers in both (660 dummy loads, 21 unused inputs); 5,679 buffers in 147 s; hold at FF +33.7 ps after one incremental global route, 6 endpoints under 35 ps; runs/brc_clean_run_7.rst"
brc_way_route_9,brc_way,3bc5c6c,final,15.0,0.0,10.1,0,0,3429.7,26495,"clean run 7 from an empty build folder; every figure equal to brc_way_route_8 (clean run 5); build 2,843 s; runs/brc_clean_run_7.rst"
brc_way_signoff_22,brc_way,3bc5c6c,signoff,15.0,0.0,9.9,0,0,3429.7,26495,"SIGNOFF PASS as brc_way-952 (27 passed), clean run 7, figures equal to brc_way_signoff_21; rules 0/0/0, scan shift and scan exceptions pass"
brc_top_route_18,brc_top,8face6c,grt,23.3,0.0,33.8,0,,,,"clean run 7's top, second invocation: end of the global route part +23.3 ps setup at SS, +33.8 ps hold at FF; hold rounds 5,562 buffers in 104 s and 105 in 7 s; 2 tree cells without a clear place, 1 pin without a trunk stack, 3 nets to the detailed router; detailed route stopped with DRT-1231 on the dummy load clkload617; the first invocation (3bc5c6c) had stopped with DPL-0033 after the first hold round"
brc_top_route_19,brc_top,b67fd04,final,28.3,0.0,9.0,0,0,6699.8,,"clean run 7's top, third invocation: route stage 4,335 s (hold rounds 5,562 and 109 buffers, 29 dummy loads moved, end of the global route part +23.3 ps / +33.8 ps), detailed route 0 violations and 0 antenna in 32 min; extracted before the eco +28.3 ps setup at SS and +1.9 ps hold at FF, +9.0 ps after 4 Vt swaps; 3 slew violations left; runs/brc_clean_run_7.rst"
brc_top_signoff_13,brc_top,b67fd04,signoff,32.5,0.0,9.0,0,0,6699.8,25637,"SIGNOFF FAIL brc_top-952 (26 passed; clocks and electrical fail): clock slew 61.4 ps at TT on one lock-up latch, data slew 503.7 ps at SS on wire25010/A and 2 more pins; port-register skew 27.0 ps, IR 1.30%, 359.5 mW; DRC, LVS, routing pass; clock trunk rule count 6 (make rules-count); runs/brc_clean_run_7.rst"
brc_top_route_20,brc_top,ededb3a,grt,23.5,0.0,34.1,0,,,,"trial: the global route part of the route stage on clean run 7's tree database with latch clock pins held to the register leaves' slew limit (4 drivers sized up, 6 repeaters, 0 nets over) and a second repair_design after the legalisation (26 buffers); 4 new buffers on four chains around u_way6 (scan_out[6] and [7] among them) read 405 to 423 ps at SS on the global routes, so the second repair_design was not kept; no detailed route or sign-off; runs/brc_clean_run_7.rst"
brc_top_place_7,brc_top,f6021f7,place,,,,,,,,"trial: flow/brc_top/scan_turns.tcl on clean run 7's 3_3_place_gp.odb, then the stock resize and detailed placement: all eight u_way7 scan_out chains run along the spine to a FIRM BUFx4 above the centre channel and down it; a don't-touch turn had stopped repair_design with RSZ-3006, and a turn behind the placement's repeaters read scan_out[7] at -107.6 ps; runs/brc_top_closure_trials_2.rst"
brc_top_eco_1,brc_top,f6021f7,eco,28.3,0.0,1.9,,,,,"trial: eco slew step on clean run 7's routed top; 3 drivers swapped to SLVT (the lock-up latch g_lockup[6].g_chain[1] and the two long-wire buffers), slew violations 3 to 2, setup and hold (before the hold swaps) unchanged; runs/brc_top_closure_trials_2.rst"
brc_top_route_21,brc_top,f6021f7,grt,,,,,,,,"trial: stock trunk step alone on brc_top_route_20's global route database at 6 threads: 1 pin without a stack, 2 violations on 3 nets after the trunk route alone (830 s), as in clean run 7; runs/brc_top_closure_trials_2.rst"
brc_top_route_22,brc_top,bded159,grt,,,,,,,,"trial: room step with the far moves, then the trunk step with the root nets' rule spacing, on the same database: 0 cells without room, 0 pins without a stack, 0 violations after the trunk route alone (680 s), 333 of 333 trunk nets kept; runs/brc_top_closure_trials_2.rst"
brc_way_route_10,brc_way,a53d051,final,15.0,0.0,9.9,0,0,3429.7,26495,"clean run 8's partition from an empty folder: stage times as in runs/brc_clean_run_8.rst, eco slew step found 0 pins over, figures equal to clean runs 5 and 7"
brc_way_signoff_23,brc_way,a53d051,signoff,15.0,0.0,9.9,0,0,3429.7,26495,"SIGNOFF PASS as brc_way-952 (27 passed), clean run 8; rules 0/0/0, scan shift, targets and scan exceptions pass"
brc_top_place_8,brc_top,bded159,place,,,,,,,,"clean run 8's first attempt from an empty folder: the top's global placement stopped in the scan turn hook with EST-0104 (remove_buffers on estimated parasitics); stopped and removed; mended in a53d051; runs/brc_clean_run_8.rst"
brc_top_route_23,brc_top,a53d051,final,32.4,0.0,9.4,0,0,6703.8,,"clean run 8's top: route stage 4,146 s, 0 cells without room, 0 pins without a stack, trunk route alone 0 violations (324 of 324 trunks kept), detailed route 0 violations; end of the global route part +16.1 / +20.2 ps; extracted +32.4 ps setup at SS and +7.0 ps hold at FF, +9.4 ps after 1 eco Vt swap; 0 slew violations; runs/brc_clean_run_8.rst"
brc_top_signoff_14,brc_top,a53d051,signoff,33.0,0.0,9.4,0,0,6703.8,27197,"SIGNOFF PASS brc_top-952 (28 passed), clean run 8: clock slew 47.1 ps at TT, data slew 270 ps at SS, port-register skew 20.0 ps, IR 1.30%, 359.5 mW, DRC and LVS pass; rules 0/0/0; scan shift, targets, scan exceptions, flat timing (+15.0 / +9.4 ps) and four-state pass; 14 of 14 steps; runs/brc_clean_run_8.rst"
