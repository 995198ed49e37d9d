run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,2026-12-22,08bd8db,bioko_de,3_place,34.9,0,,,,,"first placement of the real RTL; ideal clocks, SS; area not recorded"
01,2026-12-22,08bd8db,bioko_dce,3_place,-219.8,-1965,,,,,"first placement of the real RTL; ideal clocks, SS; area not recorded"
02,2026-12-22,461885a,bioko_de,3_place,65.4,0,,,,14655,"setup repair on placement parasitics"
02,2026-12-22,461885a,bioko_dce,3_place,24.5,0,,,,29956,"setup repair on placement parasitics; area includes the partition's outline"
03,2026-12-22,78238e5,bioko_de,4_cts,36.1,0,14.7,,,14985,"first clock tree: bank clock pins hung on leaf nets made them 100 ps late (skew 107.5 ps); own buffer per bank: skew 32 ps at SS; estimated wires"
04,2026-12-22,78238e5,bioko_de,final,52.4,0,9.9,0,0,15007,"first route: 87 markers at the north edge and no access to the off-track clock pin; pins on M4 tracks and clear of the strap vias: 0 markers; extracted, hold at FF"
05,2026-12-22,e831b9d,bioko_dce,5_1_global_route,-10.1,-53.4,9.2,0,,,"clock trunks on M2 to M7: 70 ps on 120 um to the partition's gate, top registers 368 ps mean at SS; overflow only over the adjusted capacity"
05,2026-12-22,e831b9d,bioko_dce,final,25.9,0,13.9,0,4,30501,"trunks on M5 to M7, abstract open at its edge: top registers 300 to 312 ps, partition pin 93 ps at SS; 4 router markers beside the partition's north pins; area includes the partition's outline"
05,2026-12-22,e831b9d,bioko_de,final,90.7,0,11.7,0,0,15103,"same flow on the partition RTL of the working tree at that time; insertion 221 to 249 ps at SS"
06,2026-12-23,1980d19,bioko_de,final,96.4,0,7.6,0,0,15064,"leaf clusters of 30 with BUFx24 allowed: insertion 221.7 to 253.8 ps at SS extracted; pins four tracks apart; RTL of the working tree at that time"
06,2026-12-23,1980d19,bioko_dce,final,24.2,0,14.8,0,0,30489,"partition pins four tracks apart: router markers 4 to 0; partition gate beside its pin: u_de/clk 91.7 ps, top registers 297.8 to 311.1 ps at SS; flat estimate 313 to 346 ps, skew 48 ps"
07,2026-12-23,4bda4d0,bioko_de,signoff,96.4,0,7.6,0,0,15064,"first sign-off run: slack, clocks, routing, drc, lvs, gatesim, equiv pass; port_buffers (4 inputs), scan_mode unread, IR 0.93% against 0.4% and stale pending rows remain"
07,2026-12-23,38ae1a1,bioko_de,final,40.9,0,13.5,0,0,15027,"inputs buffered before the tree; insertion 230.2 to 257.7 ps at SS extracted"
07,2026-12-23,38ae1a1,bioko_dce,final,29.5,0,11.1,0,0,30474,"inputs buffered; partition gate drives its pin with no tree buffer: u_de/clk 88.3 ps, top registers 292.9 to 316.8 ps; flat estimate at most 346.0 ps, skew 53 ps"
08,2026-12-23,42e9e76,bioko_dce,signoff,29.5,0,11.1,0,576,30474,"first sign-off of the top: slack, clocks, grid, lvs, drc, gatesim, equiv pass; routing check 576 end-of-line keep-out markers against the partition's abstract at its pins; IR without bump sources; stale pending rows"
09,2026-12-23,40665e1,bioko_de,signoff-ir,70.3,0,,0,0,,"M5 straps at 2.7 um: IR 0.93% to 0.30% (VDD_DE), 0.77% to 0.30% (VSS) against 0.4%; --only ir,power,grid"
09,2026-12-23,c891288,bioko_dce,signoff-routing,34.1,0,,0,0,,"partition wires at its pins moved from the abstract's obstructions into the pins: 576 end-of-line markers to 0; with bump feed points IR VDD 5.2%, VSS 8.3% against 2.0%; --only ir,power,grid,routing"
10,2026-12-23,639b056,bioko_de,final,19.3,0,13.4,0,0,15013,"scan chains end on AND2 with scan_mode and a port buffer; insertion 212.7 to 235.2 ps at SS extracted"
10,2026-12-23,639b056,bioko_dce,final,29.8,0,12.3,0,0,30663,"M8 and M9 at 2.0 um on 6.0 um, 51 VSS joints; top registers 288.7 to 306.8 ps at SS; area includes the partition's outline"
10,2026-12-23,639b056,bioko_dce,signoff,29.8,0,12.3,0,0,30663,"whole run: IR VDD 2.72%, VSS 2.83% (2.0%); lvs 5 shorts at the partition's pins from split abstract shapes; scan_en slew 0.346 ns; reset crossing; partition OPEN on record only"
11,2026-12-23,7a746b3,bioko_dce,final,19.9,0,13.8,0,0,,"abstract pins in line only: lvs clean, routing 0 markers, scan_en slew 0.340 ns on 66 pins; --only lvs,routing,crossings,electrical"
12,2026-12-23,d03585f,bioko_de,signoff,23.4,0,1.6,0,0,22597,"recorded whole run: every check passes but the stale record row"
13,2026-12-23,d03585f,bioko_de,signoff,23.4,0,1.6,0,0,22597,"SIGNOFF PASS in func and shift"
14,2026-12-23,d03585f,bioko_dce,signoff,19.9,0,13.8,0,0,38593,"recorded whole run: levels passes on run 13; open IR 2.73%/2.83%, scan_en slew 0.340 ns, reset crossing"
15,2026-12-23,85e26cf,bioko_de,signoff,63.3,0,10.9,0,0,22597,"scan_en free in the flow; fails IR 0.51%/0.43% at a bank channel end, and record"
15,2026-12-23,85e26cf,bioko_dce,signoff,29.9,0,10.3,0,0,38593,"reset bypass, scan_en tree, index memory grid: IR 1.30%/1.16%; fails LVS (abstract pin short), levels, record"
16,2026-12-23,d8412e6,bioko_de,signoff,44.5,0,11.6,0,0,22597,"M5 at 2.06 um from each bank channel, tree with scan_en held: IR 0.21%; fails only record"
16,2026-12-23,d8412e6,bioko_dce,signoff,18.1,0,13.6,0,0,38593,"fails routing (1,715 end-of-line keep-outs at the partition abstract), DRC (V4 at the partition edge), levels, record; fixed in the abstract step"
17,2026-12-23,39ed303,bioko_de,signoff,44.5,0,11.6,0,0,22597,"release attempt, recorded: SIGNOFF PASS"
17,2026-12-23,39ed303,bioko_dce,signoff,16.7,0,11.8,0,0,38593,"release attempt, recorded: SIGNOFF PASS; own flat timing -10.6 ps on the mode SDCs read flat"
18,2026-12-23,85afb5e,bioko_de,signoff,44.5,0,11.6,0,0,22597,"release 1.0 from a clean checkout: SIGNOFF PASS, --release PASS"
18,2026-12-23,85afb5e,bioko_dce,signoff,16.7,0,11.8,0,0,38593,"release 1.0: SIGNOFF PASS, --release PASS, hand-off and own checks PASS"
19,2026-12-23,7bbbab8,bioko_de,signoff,44.5,0,11.6,0,0,22597,"release 1.0 rebuilt on a new machine (work tree of 7bbbab8): SIGNOFF PASS, figures equal to run 17"
19,2026-12-23,7bbbab8,bioko_dce,signoff,16.7,0,11.8,0,0,38593,"release 1.0 rebuilt: SIGNOFF PASS, hand-off and own checks PASS"
20,2026-12-23,bc64394,bioko_dce_eco,signoff,16.5,0,11.8,0,0,38593,"release 1.1 ECO in the work tree: first FAIL on levels (partition stream written again after its run) and record; then SIGNOFF PASS with --record"
21,2026-12-23,ff301cc,bioko_dce_eco,signoff,16.5,0,11.8,0,0,38593,"release 1.1 from a clean checkout: make signoff-eco PASS: SIGNOFF PASS bioko_de and bioko_dce_eco, hand-off 1.1 and own checks PASS"
21,2026-12-23,ff301cc,bioko_dce,signoff,16.7,0,11.8,0,0,38593,"release 1.0 from the same clean checkout: make signoff PASS, netlists and DEFs equal to run 19"
22,2026-12-23,c598b51,bioko_dce,flat,-120.6,,11.6,,,38593,"release 1.1's routed layouts timed flat at 0.833 ns with the grade's mode constraints (func at SS, hold at FF): 1,691 failing endpoints; the baseline of release 2.0"
23,2026-12-23,c598b51,bioko_dce,flat,-24.0,,7.1,0,0,38593,"grade on release 1.1's RTL in the work tree: layout repair with SLVT (8.19%), outline and pins held; 77 failing port endpoints, flat func SS with mode constraints"
24,2026-12-23,c598b51,bioko_de_1200,signoff,18.9,0,13.0,0,0,22597,"ingest change, work tree: SIGNOFF PASS of the partition with --record"
24,2026-12-23,c598b51,bioko_dce_1200,signoff,16.7,0,14.0,0,6,38593,"ingest change, work tree: flat +6.1 ps; top sign-off FAIL on routing only (6 end-of-line faults at the partition's north edge); figures are the router's last timing and flat hold"
25,2026-12-23,8a857e5,bioko_dce_1200,signoff-routing,24.0,0,12.2,0,0,38593,"partition's bridging obstructions split in the abstract, in the work tree (the fix landed in aaec1d5): routing and slack checks PASS (--only); flat +6.66 ps with mode constraints"
26,2026-12-23,fcaedfe,bioko_de_1200,signoff,18.9,0,13.0,0,0,22597,"first release attempt from a clean checkout: SIGNOFF PASS; 1.0 and 1.1 rebuilt byte-equal"
26,2026-12-23,fcaedfe,bioko_dce_1200,signoff,30.3,0,10.9,0,8,38593,"first release attempt: SIGNOFF FAIL on routing only (8 end-of-line faults at four partition pins whose own wire stayed an obstruction); hand-off 2.0 and own checks PASS"
27,2026-12-23,cd4dab2,bioko_de_1200,signoff,18.9,0,13.0,0,0,22597,"second release attempt from a clean checkout: SIGNOFF PASS"
27,2026-12-23,cd4dab2,bioko_dce_1200,signoff,14.0,0,14.1,0,0,38593,"second release attempt: SIGNOFF PASS; hand-off 2.0 FAIL, since repair had renamed two isolation clamps that the UPF names"
28,2026-12-23,8d3617a,bioko_de_1200,signoff,18.9,0,13.0,0,0,22597,"third release attempt from a clean checkout: SIGNOFF PASS"
28,2026-12-23,8d3617a,bioko_dce_1200,signoff,21.9,0,13.2,0,0,38593,"third release attempt: SIGNOFF FAIL on one electrical item (8 scan-out ports straight on their kept clamps); hand-off 2.0 and own checks PASS"
29,2026-12-24,27bf352,bioko_de_1200,signoff,18.9,0,13.0,0,0,22597,"release 2.0 from a clean checkout: make signoff-2.0 PASS (SIGNOFF PASS both levels with --record, hand-off 2.0 and own checks PASS, 1.0 and 1.1 byte-equal to run 21); then signoff --release PASS"
29,2026-12-24,27bf352,bioko_dce_1200,signoff,23.6,0,13.7,0,0,38593,"release 2.0: SIGNOFF PASS, --release PASS; flat +20.0 ps and hold +13.9 ps on the hand-off constraints, skew 48.6 ps, SLVT 6.65%"
30,2026-12-24,075d10f,bioko_de_2_1,route,44.9,0,,0,0,22597,"first layout with 36 spare groups; 0 markers; sign-off's netlist reader refused the netlist (tie nets named as their tie cells), then logic checks PASS with the spares"
30,2026-12-24,075d10f,bioko_dce_2_1,route,18.8,0,,0,2,38593,"46 spare groups; 2 V3 cut-spacing markers at the partition's west pins; after an M3 keep-out at that edge 0 markers; spare check FAIL on coverage (31.7 um in the gap between the bucket tables)"
31,2026-12-24,8b27d4f,bioko_de_2_1,signoff,46.0,0,7.3,0,0,22597,"SIGNOFF FAIL on ir: VSS 0.42% at a BUFx24 clock leaf at a bank channel's east end, 1.7 um past the last strap"
32,2026-12-24,f6c7350,bioko_de_2_1,signoff,30.1,0,12.7,0,0,22597,"channel straps: every check PASS but record (run without --record); IR 0.22%"
32,2026-12-24,f6c7350,bioko_dce_2_1,signoff,9.1,0,12.9,0,0,38593,"47 groups: every check but record, levels and faults (the fault patch named 2.0's source copy); flow +0.7 ps and flat +0.73 ps at SS; own checks PASS"
33,2026-12-24,93473b1,bioko_de_2_1,signoff,30.1,0,12.7,0,0,22597,"release 2.1 from a clean checkout: make signoff-2.1 PASS (SIGNOFF PASS both levels with --record, hand-off 2.1 and own checks 2.1 PASS, 1.0, 1.1 and 2.0 byte-equal to run 29); then signoff --release PASS; 36 groups, 612 spares, 3.03%, 17.6 um"
33,2026-12-24,93473b1,bioko_dce_2_1,signoff,23.7,0,12.9,0,0,38593,"release 2.1: SIGNOFF PASS, --release PASS; flat +19.6 ps and hold +13.0 ps on the mode and the hand-off constraints, skew 50.6 ps, SLVT 6.34%; 47 groups, 799 spares, 1.47%, 16.8 um"
34,2026-12-24,62ebc0d,bioko_dce_2_2,signoff,23.8,0,12.9,0,0,38593,"change of release 2.2 in the work tree: first routes moved 260 other nets and M6/M7 wires, plain spacing moved four paths off the change by up to 4.93 ps; two-pass routing with held wires and three times the spacing: 24 nets, none on M6 to M9, largest move 1.47 ps; sign-off every check but record and levels"
35,2026-12-24,152fd46,bioko_de_2_1,signoff,30.1,0,12.7,0,0,22597,"release 2.1's partition signed off again in release 2.2's run"
35,2026-12-24,152fd46,bioko_dce_2_2,signoff,23.8,0,12.9,0,0,38593,"release 2.2 from a clean checkout: make signoff-2.2 PASS in 86 min (SIGNOFF PASS with --record, hand-off 2.2 and own checks 2.2 PASS, 1.0 to 2.1 byte-equal to run 33); --release PASS (31 checks); 0 cells changed, 24 nets routed, 12 spares used"
36,2026-12-24,3ad6287,bioko_de_2_3,signoff,11.6,0,11.0,0,0,22597,"release 2.3 in the work tree: SRAM gates fed at the leaf's feed put the partition's macros 57 ps late and the top's tree at 345 to 359 ps; fed two levels higher; sign-off every check but record (no --record); 69.1 mW; DEF byte-equal to run 37's"
36,2026-12-24,3ad6287,bioko_dce_2_3,signoff,18.5,0,9.5,0,0,38593,"release 2.3 in the work tree: 108.3 mW (goal 114.2); every check but record and levels (no --record); flat +3.3 ps setup, +11.4 ps hold; DEF byte-equal to run 37's"
37,2026-12-24,3ad6287,bioko_de_2_3,signoff,11.6,0,11.0,0,0,22597,"release 2.3's partition from a clean checkout: SIGNOFF PASS with --record, 69.1 mW"
37,2026-12-24,3ad6287,bioko_dce_2_3,signoff,18.5,0,9.5,0,0,38593,"release 2.3 from a clean checkout: make signoff-2.3 PASS in 88 min (SIGNOFF PASS with --record, hand-off 2.3 and own checks 2.3 PASS, 1.0 to 2.2 byte-equal to run 35); 108.3 mW, 27.5% less beyond the SRAM budgets"
38,2026-12-24,6852432,bioko_de,3_place,53.4,0,,8,,22621,"release 3.0 floorplan trial, bank rows by stream (chosen): ideal clocks, SS; bank read +257.4 ps, rotators +81.2 ps, records +91.4 ps; first global route 31,996 tracks over, 8 after the last round shown"
38,2026-12-24,6852432,bioko_de,3_place,38.1,0,,21,,22621,"release 3.0 floorplan trial, bank rows by parity: rotators +121.7 ps, records +66.4 ps; first global route 46,870 tracks over, 21 after the last round shown"
38,2026-12-24,6852432,bioko_dce,3_place,16.1,0,,15,,38583,"release 3.0 top placed on the partition's placed abstract; 7,370 tracks over in the first global route, 15 after six rounds; LVT trees then gave 333 to 420 ps flat, SLVT trees 242 to 298 ps"
39,2026-12-24,68a1f8b,bioko_de_3_0,signoff,10.9,0,12.8,0,0,22621,"release 3.0 partition in the work tree: every check but record (no --record), 69.7 mW"
39,2026-12-24,68a1f8b,bioko_dce_3_0,signoff,16.3,0,12.9,0,14,38583,"release 3.0 top in the work tree: routing failed on 14 M5 end-of-line markers at the partition's records pins, faults on patches naming 2.3's folder, levels and record; 109.0 mW"
40,2026-12-25,d692a88,bioko_de_3_0,signoff,11.3,0,12.8,0,0,22621,"release 3.0 partition from a clean checkout: SIGNOFF PASS with --record, 69.7 mW"
40,2026-12-25,d692a88,bioko_dce_3_0,signoff,19.8,0,13.3,0,0,38583,"release 3.0 from a clean checkout: SIGNOFF PASS with --record, 108.6 mW; make signoff-3.0 FAIL on the source check's sub-make and the recovery measurement's folder, both own scripts"
41,2026-12-25,3d39dd5,bioko_de_3_0,signoff,11.3,0,12.8,0,0,22621,"release 3.0's partition from a clean checkout: SIGNOFF PASS with --release, 69.7 mW"
41,2026-12-25,3d39dd5,bioko_dce_3_0,signoff,19.8,0,13.3,0,0,38583,"release 3.0 from a clean checkout: make signoff-3.0 PASS in 83 min with --release (hand-off 3.0 and own checks 3.0 PASS), 108.6 mW; flat SS 244.5 to 278.3 ps, skew 33.8 ps; recovery saves 0.28 mW; 1.0 to 2.3 byte-equal to run 37"
42,2026-12-25,0bac51c,earlier releases,route,,,,,,,"make earlier-releases from a clean clone: releases 1.0 to 3.0 rebuilt in 21.8 min on 8 threads, 36 netlists and DEFs equal to the hashes of runs 37 and 41, the check refused a changed hash; its first try failed on an empty SPARES setting"
43,2026-12-25,a278dea,bioko_de_4_0,final,15.2,0,2.0,1,0,22597,"release 4.0 partition floorplan trial (channels 12 to 20 um, column between the pairs or west): 16 um between the pairs chosen, +72.0 ps placed and 16999 first-route overflow; the chosen partition routed with no marker"
44,2026-12-25,3bb8891,ci,place,,,,,,,"CI from a clean clone: FAIL in the layout part, 4.0's partition pins needed 2.3's floorplan and 1.1's routed top; 17.3 min"
45,2026-12-25,74222af,bioko_de_4_0,signoff,12.3,0,2.9,0,0,22597,"release 4.0 partition in the work tree: SIGNOFF PASS with --record (28 checks), 62.5 mW; frozen first failed for want of the 256x128 views of its start"
45,2026-12-25,74222af,bioko_dce_4_0,signoff,11.1,0,11.8,0,0,38593,"release 4.0 in the work tree: SIGNOFF PASS with --record (31 checks), 101.45 mW against 104.0 mW; own checks 4.0 PASS; flat setup +15.0 ps, hold +11.8 ps, insertion SS 284.4 to 323.7 ps, skew 39.3 ps"
46,2026-12-25,2450b15,ci,place,,,,,,,"CI from a clean clone with an empty home: PASS (exit 0) in 21.0 min on 4 cores, beside the release run; places 4.0, floorplan check with 4.0's rules and 8 faults"
47,2026-12-25,f87efe0,release 4.0,route,,,,,,,"make signoff-4.0 from a clean checkout: earlier releases PASS (36 files byte-equal), then release 2.3's hand-off views FAIL for want of its streams; stopped"
48,2026-12-25,8433cb3,bioko_de_4_0,signoff,12.3,0,2.9,0,0,22597,"release 4.0's partition from a clean checkout: SIGNOFF PASS with --release (28 checks), 62.5 mW"
48,2026-12-25,8433cb3,bioko_dce_4_0,signoff,11.1,0,11.8,0,0,38593,"release 4.0 from a clean checkout: make signoff-4.0 PASS in 104.7 min with --release (earlier releases byte-equal, hand-off 4.0 and own checks 4.0 PASS), 101.45 mW against 104.0 mW; flat SS 284.4 to 323.7 ps, skew 39.3 ps"
49,2026-12-25,1f255d2,ci,place,,,,,,,"CI from a clean clone with an empty home on an otherwise idle machine: PASS (exit 0) in 19.5 min on 4 cores"
50,2026-12-25,8b97df6,releases 1.0 to 3.0,route,,,,,,,"earlier releases built at commit 1fec6fe unpacked into build/released: 36 files byte-equal to runs 37 and 41 in 28 min on 3 threads, release 2.3's hand-off views PASS"
51,2026-12-25,e2fa63e,bioko_dce_4_0,floorplan,,,,,,,"first layout of the mended RTL and CI at e2fa63e: the top's floorplan stopped at 2 reset nets at the register port host's flops (the new reg_clk copy of the clk reset); every other CI part passed, 21.8 min on 6 threads"
52,2026-12-25,5eeba9b,bioko_de_4_0,signoff,18.3,0,12.2,0,0,22597,"mended release 4.0's partition in the work tree with --record: SIGNOFF FAIL on mutants only, 25 of 30 (83.3%); flow setup +15.1 ps; 62.53 mW"
52,2026-12-25,5eeba9b,bioko_dce_4_0,signoff,17.4,0,12.9,0,0,38593,"mended release 4.0 in the work tree with --record: SIGNOFF FAIL on crossings (the new reset crossing unlisted) and levels; 101.54 mW against 104.0 mW; 52.8% synthesized (20,362 um2)"
53,2026-12-25,2886749,bioko_de_4_0,signoff,18.3,0,12.2,0,0,22597,"mended release 4.0's partition from a clean checkout of ff5e80f moved to 2886749 during layout: SIGNOFF PASS with --record (27 checks), mutants 27 of 30 with the port-rule extra bench (locked bench alone 25), 62.53 mW"
53,2026-12-25,2886749,bioko_dce_4_0,signoff,17.4,0,12.9,0,0,38593,"mended release 4.0: make signoff-4.0 PASS in 100.8 min on 10 threads with --record (earlier releases byte-equal at 1fec6fe, hand-off 4.0 and own checks 4.0 PASS), 101.54 mW against 104.0 mW; flat setup +15.0 ps, hold +12.2 ps, SS 276.6 to 334.7 ps, skew 58.1 ps; --release not applied"
54,2026-12-25,2886749,ci,place,,,,,,,"CI from a clean clone with an empty home beside run 53: PASS (exit 0) in 22.0 min on 4 cores, over the 20-minute aim"
55,2026-12-25,f4502ca,ci,place,,,,,,,"CI from a clean clone with an empty home on an otherwise idle machine: PASS (exit 0) in 20.5 min on 4 cores, 0.5 min over the 20-minute aim"
56,2026-12-25,8a0a386,bioko_de_4_0,route,15.3,0,13.1,0,0,22597,"work-tree layout of the window budget, both levels in 8.7 min on 10 threads; flow figures"
56,2026-12-25,8a0a386,bioko_dce_4_0,route,15.0,0,13.4,0,0,38593,"work-tree layout of the window budget; 52.8% synthesized"
57,2026-12-25,a264364,bioko_de_4_0,signoff,21.3,0,12.7,0,0,22597,"release run of 90f7ddf moved to a264364, layouts byte-equal to run 56: SIGNOFF FAIL on ir only, VSS 0.458% (3.2 mV at a leaf clock buffer by the target channel's west grid pair); mutants 27 of 30 (locked bench 26)"
57,2026-12-25,a264364,bioko_dce_4_0,signoff,1.8,0,13.2,0,2,38593,"release run: SIGNOFF FAIL on routing (2 M5 end-of-line keep-outs by the partition's north edge) and levels; stopped in the own checks"
58,2026-12-25,90f7ddf,ci,place,,,,,,,"CI from a clean clone with an empty home beside run 57: PASS (exit 0) in 21.3 min on 4 cores"
59,2026-12-25,58abf88,bioko_de_4_0,route,15.2,0,13.8,0,0,22597,"work-tree layout with the channel ends' own strap pairs, 4 threads: ir check VSS 1.81 mV and VDD_DE 1.91 mV (0.27%)"
59,2026-12-25,58abf88,bioko_dce_4_0,route,15.0,0,13.8,0,0,38593,"work-tree layout on 4 threads: the top's routing check clean"
60,2026-12-25,58abf88,bioko_de_4_0,signoff,16.9,0,13.4,0,0,22597,"release run of 58abf88, layouts byte-equal to run 59's: SIGNOFF PASS with --record (27 checks), 62.65 mW, IR 0.27%"
60,2026-12-25,58abf88,bioko_dce_4_0,signoff,-0.13,-0.13,13.7,0,0,38593,"release run: SIGNOFF FAIL on slack, rec_tready to u_rec_out/ev_pair -0.13 ps at SS in func and sketch after the recovery stage's swaps; stopped in the own checks"
61,2026-12-25,58abf88,ci,place,,,,,,,"CI from a clean clone with an empty home beside run 60: PASS (exit 0) in 19.9 min on 4 cores"
62,2026-12-26,e75579a,bioko_de_4_0,signoff,16.9,0,13.4,0,0,22597,"release run of e75579a: SIGNOFF PASS with --record (27 checks), mutants 27 of 30 (locked bench alone 26, 86.7%), 62.65 mW, IR 0.27%"
62,2026-12-26,e75579a,bioko_dce_4_0,signoff,16.6,0,10.3,0,0,38593,"release run: make signoff-4.0 PASS on 10 threads with --record (earlier releases byte-equal at 1fec6fe, hand-off 4.0 and own checks 4.0 PASS), 101.33 mW against 104.0 mW; flat setup +13.8 ps, hold +10.7 ps, SS 263.6 to 322.9 ps, skew 59.3 ps; --release not applied"
63,2026-12-26,e75579a,bioko_de_4_0,signoff,16.9,0,13.4,0,0,22597,"--release on run 62's layouts in the work tree: first every check passed but record (wire length 2.2% over run 53's figure); with run 62's figures recorded, SIGNOFF PASS (29 checks)"
63,2026-12-26,e75579a,bioko_dce_4_0,signoff,16.6,0,10.3,0,0,38593,"--release on run 62's layouts in the work tree: SIGNOFF PASS (32 checks), after a first try beside the partition's run errored in power and ir on the partition's report being rewritten"
64,2026-12-26,26079b6,bioko_dce,final,,,,,,38727,"make final in the work tree at 26079b6's sources: the floorplan took 232.848 x 166.320 um from 20459 um2 of synthesized contents, over the 38600 um2 die goal; later figures of this layout not kept"
65,2026-12-26,51eddfe,bioko_de,signoff,23.5,0,13.3,0,0,22597,"make signoff on a clean checkout with --record, release 1.0 with the mended RTL synthesized for area: SIGNOFF PASS (26 checks), mutants 26 of 30, 71.08 mW, IR 0.26%"
65,2026-12-26,51eddfe,bioko_dce,signoff,33.6,0,8.0,0,0,38593,"make signoff PASS in 41.2 min on 8 threads with --record, in the frozen RTL's outline: SIGNOFF PASS (28 checks, die 38593 um2, 1124 excepted endpoints), hand-off and own checks PASS; flat setup +24.5 ps, hold +10.1 ps; SS insertion 294.5 to 344.2 ps, skew 49.7 ps; 114.2 mW"
66,2026-12-26,9ae82c6,bioko_de,signoff,23.5,0,13.3,0,0,22597,"make signoff on a clean checkout with run 65's record: SIGNOFF PASS (27 checks, record 17 of 17); DEFs byte-equal to run 65"
66,2026-12-26,9ae82c6,bioko_dce,signoff,33.6,0,8.0,0,0,38593,"make signoff PASS in 41.0 min on 8 threads: SIGNOFF PASS (29 checks, goals 2 of 2, record 18 of 18), hand-off and own checks PASS"
67,2026-12-26,9ae82c6,ci,place,,,,,,,"CI from a clean clone with an empty home beside run 66: PASS (exit 0) in 19.7 min on 4 cores"
