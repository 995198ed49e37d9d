# Bioko-DCE

Bioko-DCE is the content-defined delta compression engine of a storage
controller. It takes chunk pairs (a reference, then a target) on a 128-bit
AXI4-Stream, cuts them into sub-chunks with a 32-bit gear hash over eight byte
lanes, sends two 16-bit super-features per sub-chunk to the similarity index,
pairs each target sub-chunk with a similar reference sub-chunk, extends the
match 16 bytes a cycle in both directions, and sends copy and insert records on
a second 128-bit AXI4-Stream. It is built in ASAP7 for a 1.06 GHz core clock
(releases 1.0 and 1.1) and, as release 2.0, for 1.2 GHz on the same outline
and pins, with the compare engine, the emitter and the eight buffer SRAMs in
a switched VDD_DE partition (`bioko_de`) inside the always-on top
(`bioko_dce`). Release 2.1 is release 2.0 laid out again with groups of
spare cells in both levels, so that a later change of function can be made
in the metal layers alone, and release 2.2 is the first such change: a
status bit that flags two kinds of faulty `in_tkeep`, made from release
2.1's spare cells in the top's metal layers M1 to M5 with no cell added,
removed or moved. Release 2.3 is release 2.2's function laid out again in
both levels to draw less power, with a clock gate ahead of each SRAM.

![Placed cells of release 2.3: the always-on top (blue) and the VDD_DE partition (green), with the SRAMs in grey, the partition's outline in white and the spare groups in orange; wires and supply grid left out; drawn from the layouts of run 37](doc/images/bioko_dce_layout_2_3.png)

Release 2.1's placement is drawn in
[doc/images/bioko_dce_layout_2_1.png](doc/images/bioko_dce_layout_2_1.png)
(run 33). Release 2.2's change is drawn over release 2.1's west strip in
[doc/images/bioko_dce_change_2_2.png](doc/images/bioko_dce_change_2_2.png)
(run 35): the 12 spares that it uses in red and the wires that it adds in
yellow. Release 2.0's placement is drawn in
[doc/images/bioko_dce_layout_2_0.png](doc/images/bioko_dce_layout_2_0.png)
(run 29), and release 1.0's, which the ECO of 1.1 keeps but for 14 cells, in
[doc/images/bioko_dce_layout.png](doc/images/bioko_dce_layout.png)
(run 17).

## Releases

| release | change | built by | commit | run | state |
|---|---|---|---|---|---|
| 1.0 | first release | `make signoff` | 85afb5e | 18; rebuilt in 19 and 21 with equal netlists and DEFs | signed off |
| 1.1 | a CLEAR keeps the event counted at its own edge (Bioko-DCE interface, section Register port) | `make signoff-eco`, an ECO on 1.0's routed top | ff301cc | 21 | signed off |
| 2.0 | the 1.2 GHz grade: `clk` at 0.833 ns with 1.1's function, outline, pins and bump map, a drop-in for 1.1 | `make signoff-2.0`, new layouts of both levels | 27bf352 | 29 | signed off |
| 2.1 | 2.0 laid out again with spare groups in both levels, a drop-in for 2.0 | `make signoff-2.1`, new layouts of both levels | 93473b1 | 33 | signed off |
| 2.2 | STATUS bit 4, KEEP_ERROR (Bioko-DCE interface, section Register port), in metal on 2.1's top, a drop-in for 2.1 | `make signoff-2.2`, a metal-only change of 2.1's routed top with 2.1's partition | 152fd46 | 35 | signed off |
| 2.3 | 2.2's function laid out again for lower power, with a clock gate ahead of each SRAM, a drop-in for 2.2 | `make signoff-2.3`, new layouts of both levels | 3ad6287 | 37 | signed off |

## Targets and results

### Release 2.3, power recovery

Figures are from run 37: a clean checkout of commit 3ad6287 with an empty
build folder on 10 threads, which ran `make signoff-2.3` with
`SIGNOFF_FLAGS=--record` (releases 1.0 to 2.2 rebuilt, release 2.2's
hand-off views, release 2.3's layouts of both levels, sign-off of both, the
power breakdown, the hand-off views of 2.3 and its own checks) and ended
`signoff-2.3: PASS` after 88 minutes; then, with its record committed
(f97fb2d), `signoff run --release` on both configurations. Commits after
3ad6287 hold that record, documents, the layout picture, tests run by CI
and the README; none changes a layout, constraint or sign-off configuration
of the release. The run record is
[runs/25_release_2_3.rst](runs/25_release_2_3.rst). Release 2.2's figures
are from run 35.

| target | specification | release 2.3, run 37 | release 2.2, run 35 |
|---|---|---|---|
| power at TT, sign-off's window (421.5 ns, 506 cycles in both) | top with the partition at most 114.2 mW, 20% less beyond the 51.4 mW of locked SRAM budgets | 108.3 mW (goal met): 56.9 mW beyond the budgets, 27.5% less; partition 69.1 mW | 129.9 mW: 78.5 mW beyond the budgets; partition 80.7 mW |
| function | release 2.2's, cycle-exact at every output port | the locked 2.2 bench passes on the RTL and in sign-off's gate runs; lockstep against 2.2 over 300,000 cycles (seed 1) shows no difference, and its two faulted copies differ at cycle 2,374; equivalence of both final netlists with 2.3's RTL proved | |
| `clk` 0.833 ns, setup at SS | slack at least 0 at both levels and flat | top +18.5 ps, partition +11.6 ps (sign-off); flat +3.3 ps on the hand-off constraints, +3.6 ps on the mode constraints | top +23.8 ps, partition +30.1 ps; flat +19.6 ps |
| hold at FF | slack at least 0 at both levels and flat | top +9.5 ps, partition +11.0 ps; flat +11.4 ps and +10.8 ps | top +12.9 ps, partition +12.7 ps; flat +13.0 ps |
| insertion delay, skew (flat) | at most 350 ps, 80 ps | SS 275.4 to 332.0 ps, skew 56.5 ps (TT 34.9, FF 30.7) | SS 286.1 to 336.7 ps, skew 50.6 ps |
| SLVT, utilization | at most 28%; 52% to 53% synthesized, placed within 61% | 2.60%; 52.9% synthesized (20,410 um2), 59.8% placed | 6.34%; 52.9% (20,413 um2), 60.2% |
| static IR at 1.25 x peak | 2.0% top, 0.4% partition | top VDD 1.01%, VSS 1.13%, VDD_DE 1.08%; partition VDD_DE 0.20%, VSS 0.23% | top 1.56%, 1.36%, 1.26%; partition 0.22%, 0.18% |
| drop-in for 2.2 | outline, pins, pin order, bump map and supply pins equal | frozen tables PASS (top against 2.2's routed top, partition against 2.1's); drop-in check PASS against 2.2's abstract and bump map, and its fault run | drop-in for 2.1 |
| spares | 2.1's plan in both levels, with spare reset flops on `reg_clk` at the top | top 48 groups, 824 cells (1.73%), 4 of them `reg_clk` flops within 17.1 um of every `reg_clk` register; partition 36 groups, 612 cells; spare check PASS after the tree and at the end, and its fault test with six `reg_clk` faults | 799 (12 used) and 612; no `reg_clk` flop |
| scan, four-state, reset sweeps | pass on the final netlists | 26 chains shift through 2,048 cycles (the `reg_clk` chain holds the new flops); four-state reset and power-cycle runs pass; register-port reset sweeps pass at 0.833 and 0.79 ns on RTL and final netlists, and their fault run fails | the same |
| tests of 2.2's flag | lockstep of 2.2 against 2.1 under flagged beats, and a CLEAR cut by `reg_rst_n` | 300,000 cycles with 28,519 flagged beats and no difference but STATUS bit 4; CLEAR cut at 103 points on 2.2 and 2.3; each fault run caught | not tested |
| hand-off views | those of 2.2 and the spare list | 17 views and `bioko_dce_spares.tsv` with a `clock` column, built by `make handoff RELEASE=2.3 GRADE=1200 SPARES=1 POWER=1` and checked | 17 views and the spare list |
| releases 1.0 to 2.2 | rebuild byte-equal | the final netlists and DEFs of all their layouts, and the synthesized netlists of 1.1, 2.1 and 2.2, equal to run 35's (19 files) | equal to run 33's |
| sign-off | SIGNOFF PASS, then `--release` | SIGNOFF PASS `bioko_de_2_3` (27 checks) and `bioko_dce_2_3` (30 checks) with `--record`, power goal met; `--release`: SIGNOFF PASS, 28 and 31 checks | SIGNOFF PASS `bioko_dce_2_2`, `--release` PASS |

### Release 2.2, the keep-error flag

Figures are from run 35: a clean checkout of commit 152fd46 with an empty
build folder on 7 threads, which ran `make signoff-2.2` with
`SIGNOFF_FLAGS=--record` (releases 1.0, 1.1, 2.0 and 2.1 rebuilt, release
2.1's partition signed off again and its hand-off views, the change, its
sign-off, its hand-off views and its own checks) and ended `signoff-2.2:
PASS` after 86 minutes; then, with its record committed (eaf5472), `signoff
run --release` on `bioko_dce_2_2`. Commits after 152fd46 hold that record,
documents, the picture of the change, and CI's layout of its parts
(measured below); none changes a layout, constraint or sign-off
configuration of the release. The run record is
[runs/24_release_2_2.rst](runs/24_release_2_2.rst). Release 2.1's figures
are from run 33.

| target | specification | release 2.2, run 35 | release 2.1, run 33 |
|---|---|---|---|
| function | STATUS bit 4 KEEP_ERROR (Bioko-DCE interface, sections Ingest and Register port), nothing else changed | the 2.2 bench passes on the patched RTL and in sign-off's gate runs on the final netlist; its checks fail on release 2.1's RTL and on five faulted copies; equivalence of the final netlist with the patched RTL and the RTL check proved with no point left, the flag kept as spare `spare_g00_06_rsff` against the RTL's `keep_error` | bit 4 reads 0 |
| metal-only change | no cell added, removed, moved or resized; base layers, placement, clock tree, ports, pins, pin order, outline and M6 to M9 with their vias as 2.1's; at most twice the changed nets routed | frozen table PASS with no exception; 0 cells added, removed, moved, resized; 24 nets routed, the 24 of the specification's list (limit 48); 10 gates and 1 flop with its multiplexer from 2 groups | new layouts |
| `clk` 0.833 ns, setup at SS | slack at least 0 at the top and flat | top +23.8 ps (sign-off); flat +19.6 ps on the mode and the hand-off constraints; from `in_tkeep[0]` +120.8 ps, `in_tkeep[15]` +48.1 ps, `in_tlast` +40.0 ps (flat, SS) | top +23.7 ps; flat +19.6 ps |
| hold at FF | slack at least 0 at the top and flat | top +12.9 ps; flat +13.0 ps on both sets; from `in_tkeep[0]` +27.2 ps, `in_tkeep[15]` +14.9 ps, `in_tlast` +17.6 ps, `in_tvalid` +13.8 ps into the flag (flat, FF) | top +12.9 ps; flat +13.0 ps |
| paths off the change | within 2 ps of 2.1's | largest move 1.47 ps over 20,516 setup and 13,954 hold endpoints; worst setup +19.63 ps against +19.60 ps, worst hold +13.76 ps against +13.75 ps (change stage's extraction) | |
| partition | release 2.1's, byte-equal | the same build folder; SIGNOFF PASS `bioko_de_2_1` again in run 35 (+30.1 ps, +12.7 ps, IR 0.22%) | +30.1 ps, +12.7 ps |
| static IR at 1.25 x peak | 2.0% top, 0.4% partition | top VDD 1.56%, VSS 1.36%, VDD_DE 1.26% | 1.56%, 1.36%, 1.26% |
| power at TT, sign-off's workload | no limit | 129.9 mW with the partition | 129.9 mW |
| insertion delay, skew (flat) | at most 350 ps, 80 ps | SS 286.1 to 336.7 ps, skew 50.6 ps (TT 32.7, FF 24.7) | the same |
| SLVT, utilization | at most 28%; 53% and 61% | 6.34%; 52.9% synthesized, 60.2% placed | the same |
| spares | every other spare on 2.1's rules; coverage by the spares left | spare check with the plan PASS: 12 of 799 used, 787 left, groups left within 16.8 um of every placed cell; its fault test fails on a spare rewired that the plan does not name and eight more faults | 799 and 612 unused |
| scan, four-state, reset sweeps | pass on the final netlists, the flag in its chain | 26 chains shift through 2,048 cycles; four-state reset and power-cycle runs pass; register-port reset sweeps pass at 0.833 and 0.79 ns on RTL and final netlists, and their fault run fails | the same |
| hand-off views | 2.1's, with `in_tkeep[0]` and `in_tkeep[15]` timed and the used spares marked | 17 views and `bioko_dce_spares.tsv` with its `used` column, built by `make handoff RELEASE=2.2 GRADE=1200 SPARES=1` and checked; 921 arcs a timing view (2.1: 919) | 17 views and the spare list |
| drop-in for 2.1 | outline, pins, bump map and supply pins equal | drop-in check PASS against 2.1's abstract and bump map, and its fault run | drop-in for 2.0 |
| releases 1.0 to 2.1 | rebuild byte-equal | the 14 final netlists and DEFs of their layouts, and the synthesized netlists of 1.1 and 2.1, equal to run 33's | equal to run 29's |
| sign-off | SIGNOFF PASS, then `--release` | SIGNOFF PASS `bioko_dce_2_2` (30 checks, record with `--record`); `--release`: SIGNOFF PASS, 31 checks | the same on `bioko_dce_2_1` |

### Release 2.1, spare groups

Figures are from run 33: a clean checkout of commit 93473b1 with an empty
build folder on 12 threads, which ran `make signoff-2.1` with
`SIGNOFF_FLAGS=--record` (releases 1.0, 1.1 and 2.0 rebuilt, release 2.0's
hand-off views, release 2.1's layouts, sign-off of both levels, the hand-off
of 2.1 and its own checks), then `signoff run --release` on both of its
configurations. Commits after 93473b1 hold the sign-off record of that run
(af9cde8) and change records and documents only. The run record is
[runs/23_release_2_1.rst](runs/23_release_2_1.rst). Release 2.0's figures
are from run 29.

| target | specification | release 2.1, run 33 | release 2.0, run 29 |
|---|---|---|---|
| `clk` 0.833 ns, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack at least 0 at both levels and flat | top +23.7 ps, partition +30.1 ps (sign-off); flat +19.6 ps on the mode constraints and on the hand-off constraints | top +23.6 ps, partition +18.9 ps; flat +20.0 ps (hand-off), -4.2 ps (mode constraints) |
| hold at FF, 8 ps uncertainty | slack at least 0 at both levels and flat | top +12.9 ps, partition +12.7 ps; flat +13.0 ps on both sets | top +13.7 ps, partition +13.0 ps; flat +13.9 ps |
| modes | func, sketch, shift at the top; func, shift in the partition | SIGNOFF PASS of `bioko_dce_2_1` and `bioko_de_2_1` in every mode and corner | SIGNOFF PASS of `bioko_dce_1200` and `bioko_de_1200` |
| drop-in for 2.0 | outline 232.416 x 166.050 um; ports, pins, layers, order, bump map and supply pins equal to 2.0's; the partition keeps its box | frozen check: 0 changes to ports, pins, pin order and outline against 2.0's routed top, and to ports and outline against 2.0's partition; drop-in check PASS against 2.0's abstract and bump map | drop-in for 1.1 |
| spare coverage | every placed cell within 20 um (Manhattan) of a group of its level and domain | top 16.8 um, partition 17.6 um (spare check on the final layouts; 16.7 and 17.6 um after the tree) | no spares |
| spare share | at least 1% of each level's cells | top 47 groups, 799 cells, 1.47%; partition 36 groups, 612 cells, 3.03% | none |
| spare state | legal, in their domain, gate inputs tied, no gate output connected, flops on the clock and in a chain, none removed, resized or moved | spare check PASS after the tree and at the end on both levels, every flop traced in a chain (94 at the top, 72 in the partition); its fault test fails on each of its five faulted copies | none |
| insertion delay, skew (flat) | at most 350 ps, 80 ps | SS: top 286.1 to 317.4 ps, partition 307.8 to 336.7 ps, skew 50.6 ps (TT 32.7, FF 24.7) | SS: 282.6 to 331.2 ps, skew 48.6 ps |
| SLVT share | at most 28% | 6.34% of both levels' cells | 6.65% |
| utilization | synthesized contents at most 53%; placed within 61% | 52.9% synthesized, 60.2% placed | 52.9% and 59.5% |
| static IR at 1.25 x peak | 2.0% top, 0.4% partition | top VDD 1.56%, VSS 1.36%, VDD_DE 1.26%; partition VDD_DE 0.22%, VSS 0.18% | top 1.54%, 1.38%, 1.26%; partition 0.23%, 0.28% |
| power at TT, sign-off's workload | no limit | top with the partition 129.9 mW, partition 80.7 mW | 129.8 mW and 80.4 mW |
| latency, pair time | 10 and 7 cycles, at most 2,150 cycles | 2,048; latencies checked on every sub-chunk | 2,048 |
| power-cycle, reset, scan | pass on the final netlists; every chain shifts | pass; 26 chains shift through 2,048 cycles; register-port reset sweeps pass at 0.833 and 0.79 ns on RTL and final netlists, and their fault run fails | the same |
| mutants, coverage | the lock's bars | top 28 of 30 and 19 of 20, partition 28 of 30 and 20 of 20; 100% lines and branches | the same |
| ingest cycle-identity (review of 2.0) | lockstep test in `make ci`, seen to fail on a faulted copy | `make GRADE=1200 sim-ingest-lockstep`: 2,000,000 cycles, seed 1, no difference; the faulted copy differs at cycle 8,843 | not kept as a test |
| content-correct builds (review of 2.0) | a second run redoes no stage with unchanged inputs | a second `make GRADE=1200 final` and `make final eco` redo nothing (stamp checks only) | the partition was routed again |
| hand-off views | those of 2.0 and a spare list | 17 views and `bioko_dce_spares.tsv`, built by `make handoff RELEASE=2.1 GRADE=1200 SPARES=1` and checked | 17 views |
| releases 1.0, 1.1 and 2.0 | rebuild byte-equal | 15 netlists and DEFs equal to run 29's | 1.0 and 1.1 equal to run 21's |

### Release 2.0, the 1.2 GHz grade

Figures are from run 29: a clean checkout of commit 27bf352 with an empty
build folder on 12 threads, which ran `make signoff-2.0` (releases 1.0 and
1.1 rebuilt, the grade's layouts, sign-off of both levels, the hand-off of
2.0 and the own checks), then `signoff run --release` on both of the
grade's configurations. Commits after 27bf352 change records, documents and
tests only (the mutant tests of `tests/mutants`), and no input of the build
or of sign-off. The run record is
[runs/22_release_2_0.rst](runs/22_release_2_0.rst). Release 1.1's figures
are from run 21.

| target | release 2.0 specification | release 2.0, run 29 | release 1.1, run 21 |
|---|---|---|---|
| `clk`, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0.833 ns, slack at least 0 at both levels and flat | top +23.6 ps, partition +18.9 ps (sign-off, extracted); flat +20.0 ps at SS, no negative slack in any mode and corner, on the hand-off constraints | 0.943 ns: top +16.5 ps, partition +44.5 ps, flat +11.2 ps |
| hold at FF, 8 ps uncertainty | slack at least 0 at both levels and flat | top +13.7 ps, partition +13.0 ps; flat +13.9 ps | top +11.8 ps, partition +11.6 ps, flat +11.6 ps |
| `reg_clk`, scan shift | 200 MHz asynchronous, 100 MHz | constrained in every mode; no negative slack in sign-off or flat timing of func, sketch and shift | the same |
| modes | func, sketch, shift at the top; func, shift in the partition | SIGNOFF PASS of `bioko_dce_1200` and `bioko_de_1200` in every mode and corner | SIGNOFF PASS of `bioko_dce_eco` and `bioko_de` |
| port budgets | ingest 425, records 470, sketch 400 ps, register 2.0 ns | in the SDC of every mode and in the hand-off SDC, unchanged from 1.x | the same |
| insertion delay, skew (flat) | at most 350 ps, 80 ps | SS: top 282.6 to 296.8 ps, partition 308.1 to 331.2 ps, skew 48.6 ps (TT 29.4, FF 20.3) | 262.4 to 330.3 ps, 67.9 ps at SS |
| SLVT share | at most 28% of both levels' cells, and per level | 6.65% of 72,187 cells; top 8.10%, partition 2.70% | 0% |
| outline and pins | 232.416 x 166.050 um; ports, pin shapes, layers, order, bump map and supply pins of the abstract equal to 1.1's; the partition keeps its box | frozen check: 0 changes to ports, pins, pin order and outline against 1.1's routed top; drop-in check PASS against 1.1's abstract and bump map; partition at (34.560, 0) with 197.856 x 114.210 um | 232.416 x 166.050 um |
| utilization | synthesized contents at most 53% of the outline; placed within the floorplan check's margin | 52.9% of the outline from the synthesized cells and macros; 59.5% placed (61% allowed) | 52.8% at freeze |
| static IR at 1.25 x peak, SRAM budgets 5.7, 2.3, 1.2 mW | 2.0% top, 0.4% partition | top VDD 1.54%, VSS 1.38%, VDD_DE 1.26%; partition VDD_DE 0.23%, VSS 0.28% | top VDD 1.36%, VSS 1.21%, VDD_DE 1.11%; partition 0.21% |
| power at TT, sign-off's workload | no limit | top with the partition 129.8 mW, partition 80.4 mW | 113.7 mW and 70.6 mW |
| latency, pair time | sketch 10 cycles, pairing 7 cycles, at most 2,150 cycles a pair | 2,048 (`pair_cycles`, the locked bench at 0.833 ns); latencies checked on every sub-chunk | 2,048 |
| power-cycle and reset runs | pass on the grade's final netlists | both pass on the grade's final netlists at 0.833 ns | pass on 1.1's final netlists |
| register-port reset sweeps (review G3) | each reset swept to at least 36 ns after the request, at 0.833 ns and at a period not near a whole fraction of 5 ns, on RTL and final netlists | pass at 0.833 ns (to 40.036 ns) and 0.79 ns (to 40.084 ns) on RTL and final netlists; the faulted acknowledge synchronizer fails at both | not run |
| mutants, coverage | the lock's bars | top 28 of 30 and 19 of 20, partition 28 of 30 and 20 of 20; 100% lines and branches at both levels with the three reasoned exclusions of 1.x | top 29 of 30 and 19 of 20, partition 28 of 30 and 20 of 20 |
| cells | about 48,000 | 56,222 in synthesis (top 42,240, partition 13,982) | 56,135 |
| hand-off views | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC, UPF | all 17 built by `make handoff RELEASE=2.0 GRADE=1200` and checked; SDC and UPF differences listed in the Bioko-DCE integration notes, section Release notes from 1.1 to 2.0 | built and checked by `make handoff RELEASE=1.1` |

### Releases 1.1 and 1.0

Figures are from release 1.1: run 21, a clean checkout of commit ff301cc
with an empty build folder, which ran `make signoff-eco` (release 1.1) and
then `make signoff` (release 1.0). Later commits leave release 1.x's results
as they were: run 29 rebuilt its netlists and DEFs byte-equal to run 21's.
Where 1.1 and 1.0 differ, both are given. The partition is
release 1.0's in both. Runs are recorded in
[runs/](runs/runs.csv), release 1.0 in
[runs/17_release_1_0.rst](runs/17_release_1_0.rst) and release 1.1 in
[runs/19_release_1_1.rst](runs/19_release_1_1.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0.943 ns, slack at least 0 | top +16.5 ps (1.0: +16.7), partition +44.5 ps (extracted); flat +11.2 ps | 21 |
| hold at FF, 8 ps uncertainty | slack at least 0 | top +11.8 ps, partition +11.6 ps; flat +11.6 ps in every mode | 21 |
| register port, scan shift | 200 MHz asynchronous, 100 MHz | constrained per mode; no negative slack in sign-off or flat timing of func, sketch, shift | 21 |
| modes signed off | func, sketch, shift | SIGNOFF PASS of the ECO's top and of the partition, in every mode and corner | 21 |
| port budgets | ingest 425, records 470, sketch 400 ps, register 2.0 ns | in the SDC of every mode and in the hand-off SDC; port skew at most 9.9 ps (47 ps allowed) | 21 |
| insertion delay, skew (flat) | at most 350 ps, 80 ps | 262.4 to 330.3 ps, 67.9 ps at SS | 21 |
| SLVT share | at most 28% | 0% (RVT and LVT only) | 21 |
| outline | 1.4:1 at 53% | 232.416 x 166.050 um (38,593 um2), 52.8% of contents at freeze | 21 |
| pins, layers | ingest west, records east, sketch north, register and clock south-west; M1 to M7 | floorplan check passes on the ECO's routed top; signals on M2 to M7 | 21 |
| static IR at 1.25 x peak | 2.0% top, 0.4% partition (3% in all) | top VDD 1.36%, VSS 1.21%, VDD_DE 1.11%; partition 0.21% on both rails | 21 |
| power-cycle simulation | no unknown into always-on logic, clean output after power-up | passes on the final netlists of 1.1 | 21 |
| pair time | at most 2,150 cycles per 8 KB pair | 2,048 (`FIGURE pair_cycles`) | 21 |
| sketch latency, pairing latency | 10 and 7 cycles | checked on every sub-chunk by the bench and an RTL assertion | 21 |
| cells | about 48,000 | 56,135 in synthesis of 1.1 (top 42,153, partition 13,982); 55,950 in 1.0; 56,638 at first synthesis | 21 |
| scan chains | each under about 800, one domain and one clock | top 9 x 735 to 736 (clk) and 1 x 75 (reg_clk); partition 8 x 747 to 748; all shift cleanly | 21 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | top 29 of 30 and 19 of 20, partition 28 of 30 and 20 of 20; 100% lines and branches with three reasoned exclusions | 21 |
| ECO of 1.1 | at most 24 cells added and 24 removed, none moved, at most 60 nets rerouted; ports, clock tree, pins, pin order and outline kept | 8 added, 6 removed, 0 moved, 37 rerouted; no change to what is kept | 21 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF | all built by `make handoff RELEASE=1.1` and checked; see the Bioko-DCE integration notes, section Hand-off views | 21 |

## Status

Release 2.3 is signed off. Run 37 ended `signoff-2.3: PASS` (figures
above), and `signoff run --release` passed on `bioko_de_2_3` and
`bioko_dce_2_3` with their record committed. `signoff/pending` is empty.
The power goal is met: 108.3 mW against 114.2 mW, 27.5% less beyond the
locked SRAM budgets. Almost all of the saving is the SRAMs' clock pins,
which sign-off charges 3.23 mW a macro whether the macro is accessed or
not: each SRAM now has a clock gate of its own, opened by its access
decode, so the idle side's banks and the index tables, idle in most of the
window, draw 20.7 mW less. The recovery stage after routed repair and the
new layouts took about 1 mW more. The specification's section Release 2.3
gives the breakdown of both releases, the measures with their savings and
area, and the ones dropped. Runs 36 and 37 are recorded in
[runs/25_release_2_3.rst](runs/25_release_2_3.rst).

The findings of release 2.2's review are closed in 2.3. The top has four
spare reset flops on `reg_clk` by the register port's pins, held by the
spare check. The lockstep of release 2.2 against 2.1 under flagged beats
and the CLEAR cut by `reg_rst_n` are tests of their own in `make ci`, with
the lockstep of 2.3 against 2.2. Release 2.3's mutants are judged by its
sign-off run (PASS, 28 of 30 and 19 of 20, as for 2.2), since that part alone takes
about 25 minutes on 8 threads; CI runs 2.3's lock, design and bench checks
and the four-state mutant tests on 2.3's copy.

Known weaknesses of release 2.3:

- Flat setup on the hand-off constraints is +3.3 ps, from `in_tready`'s
  register to its port, where the top's own sign-off reads +18.5 ps: the
  hand-off constraints count the port budget from a reference register of
  the new layout that is clocked earlier than `in_tready`'s.
- The recovery stage saves little, about 0.4 mW on release 2.1's layouts,
  since leakage at TT is 1.5 mW and the top's sizing is taken back in every
  trial; it spends the setup margin above 15 ps. The release build gives
  it no activity file, so its power effect in run 37 is not measured
  apart.
- The descriptor table's gate opens on every stage-2 lookup, hit or not,
  since the hit comes too late for a gate's enable.
- The target banks' gate enables have the least slack of the new gates,
  +16 ps in the route stage's extraction at SS.
- The `reg_clk` spare flops have their reset on the host's reset, where the
  other spare flops hold theirs inactive, so a change that uses one needs
  no reset wire but cannot give it another reset in metal alone.
- The lockstep test compares the `clk` ports in every `clk` cycle and
  `reg_ack` and `reg_rdata` in every `reg_clk` cycle, at the falling edges.
- CI took 21.4 minutes alone on four cores, 1.4 minutes over its
  20-minute aim, with release 2.3's parts added.
- The power figures rest on the bench's one busy window and on SRAM
  budgets and timing views that are estimates; the breakdown's split of
  flop clock pins is an estimate from the cells' Liberty tables.
- The weaknesses of releases 2.1 and 2.2 below that concern the spare
  check, the hand-off check, the drop-in check, the UPF and the SRAM
  estimates hold for 2.3 too.

Release 2.2 is signed off. Run 35 ended `signoff-2.2: PASS` (figures
above), and `signoff run --release` passed on `bioko_dce_2_2` with its
record committed. `signoff/pending` is empty. The change is made by two
stages on release 2.1's routed top (`eco/keep_error/plan.tcl` and
`eco.tcl`): the plan finds the spares and nets and chooses the flag's flop
by its clock arrival and distance, and the change makes the connections
and routes the 24 changed nets alone, the others' wires held fixed, the
changed nets without upper wire at three times the spacing on M2 to M5
first and the two with wire on M6 and M7 after. The specification's
section Release 2.2 lists every spare and changed net. Runs 34 and 35 are
recorded in [runs/24_release_2_2.rst](runs/24_release_2_2.rst).

The findings of release 2.1's review are closed in 2.2. Read flat, the
top's constraints take the port-budget reference by name from the top's
own reading, with documented commands only, and release 2.1's flat figures
are unchanged (+19.6 ps and +13.0 ps, every session's reports equal). CI
runs its parts side by side, one thread each, and a fresh clone of commit
c65cdfe passed `.ci/run` with an empty HOME on four cores in 19.3 minutes
(exit 0), with release 2.2's bench and coverage added and no test or fault
run dropped; it was 26.8 minutes alone before. The top has no spare flop on
`reg_clk`, which is written down below and in the specification.

Known weaknesses of release 2.2:

- The top has no spare flop on `reg_clk`, so a change on the register
  port's host side needs new base layers.
- The mutants of release 2.2's RTL are judged by its sign-off run (PASS,
  28 of 30 and 19 of 20), not by CI, which runs its bench and coverage.
- The bench pauses its data checks after a flagged beat until the next
  `rst_n`, so "changes nothing else" rests on equivalence with the patched
  RTL, whose only change is the flag, and not on a lockstep run against
  release 2.1; a CLEAR cut by `reg_rst_n` is not tested against the flag.
- The spare check holds an unlisted input of a used gate to one of its
  group's ties, not to the one it had in release 2.1.
- The paths of the change and the endpoint comparison are timed in the
  change stage's extraction and in flat timing, not in sign-off's, which
  reports the worst path of each group only.
- The weaknesses of release 2.1 below that concern the spare check, the
  hand-off check, the drop-in check, the UPF and the SRAM estimates hold
  for 2.2 too.

Release 2.1 is signed off. Run 33, from a clean checkout of commit 93473b1
with an empty build folder, ran `make signoff-2.1` and ended with
`signoff-2.1: PASS` after 68 minutes on 12 threads: releases 1.0, 1.1 and 2.0
rebuilt with netlists and DEFs equal to run 29's, release 2.0's hand-off
views, release 2.1's layouts of both levels with 47 spare groups at the top
and 36 in the partition, SIGNOFF PASS on `bioko_de_2_1` and `bioko_dce_2_1`,
the hand-off views of 2.1 with the spare list built and checked, and every
own check passing on the final layouts (those of release 2.0, flat timing on
both the mode and the hand-off constraints, the spare check after the tree
and at the end with its fault test, and the drop-in check against release
2.0 with its fault run). With its sign-off record committed (af9cde8),
`signoff run --release` passed on both configurations with the same layouts: SIGNOFF PASS on `bioko_de_2_1` (28 checks) and `bioko_dce_2_1` (31 checks). `signoff/pending` is empty.

Release 2.1 builds with `GRADE=1200 SPARES=1` from release 2.0's sources and
constraints. Its own layout settings are the spare groups in the floorplan
of both levels, an M3 keep-out along the partition's west edge while the top
is routed, a strap pair at the east end of each bank channel in the
partition's grid, and a 15 ps setup margin for the top's routed repair; the
specification gives each, with the fault that called for it. Runs 30 to 33
are recorded in [runs/23_release_2_1.rst](runs/23_release_2_1.rst).

The findings of release 2.0's review are closed in 2.1. The port budgets of
every constraint set count from the top's own reference register, also when
read flat (specification, section Port-budget reference), so flat timing on
the mode constraints passes (+19.6 ps) where release 2.0's missed by 4.2 ps.
The ingest's lockstep comparison with release 1.1 is a test in `make ci`
([tests/ingest_lockstep](tests/ingest_lockstep/README.rst)), seen to fail
on a faulted copy. A second run of a release's target redoes no stage whose
inputs are unchanged: make 4.4 took every file as intermediate under a bare
`.SECONDARY` and read a stamp's `FORCE` as a change, and the Makefile now
marks no file intermediate and names every stamp.

Known weaknesses of release 2.1:

- The spare check follows `scan_en`, the clocks and the scan inputs through
  buffers and inverters and counts inversions, since repair drove
  `scan_en` through inverter pairs; a gate input on its group's other tie
  counts as tied.
- The hand-off folder's check does not read the spare list. The spare check
  writes it only when it passes, and the hand-off views fail without it.
- No metal-only change had used the spares yet (release 2.2 is the
  first).
- The weaknesses of release 2.0 below that are not named above hold for
  2.1 too: the drop-in check holds pins at the outline only, the hand-off
  UPF is checked by name only, and SRAM timing and power are estimates.

Release 2.0 is signed off. Run 29, from a clean checkout of commit 27bf352
with an empty build folder, ran `make signoff-2.0` and ended with
`signoff-2.0: PASS` after 52 minutes on 12 threads: releases 1.0 and 1.1
rebuilt with netlists and DEFs equal to run 21's, the grade's layouts of
both levels, SIGNOFF PASS on `bioko_de_1200` and `bioko_dce_1200`, the
hand-off views of 2.0 built and checked, and every own check passing on the
grade's final layouts (scan through all 26 chains, flat timing of three
modes at three corners on the hand-off constraints, flat insertion and skew,
SLVT share over both levels and per level, four-state reset and power-cycle
runs on the final netlists, floorplan check, drop-in check against release
1.1 with its fault run, and the register-port reset sweeps of design review
G3 with their fault run). With its sign-off
record committed (8cdc431), `signoff run --release` passed on both
configurations with the same layouts: SIGNOFF PASS `bioko_de_1200` (28
checks) and `bioko_dce_1200` (32 checks). `signoff/pending` is empty.

The grade builds from release 1.1's sources with one RTL patch of its own
(`grade_1200/in_tvalid_ingest_enables.rtl.patch`, cycle-identical at the
ports), its constraints in `constraints/grade_1200`, and layout settings
that only `GRADE=1200` turns on: repair free to take SLVT cells, release
1.x's outline, partition box and top pins held, the partition's abstract
with each pin's own metal joined to it (`--patches`), and the isolation
clamps kept from repair with a buffer before each port that one drives.
Runs 22 to 29 are recorded in
[runs/22_release_2_0.rst](runs/22_release_2_0.rst): the baseline of release
1.1 at 0.833 ns (1,691 failing endpoints, worst -120.6 ps), the closure steps
by class, and three release attempts that failed on one item each (end-of-line
faults at four partition pins, two clamps renamed by repair, eight ports
without a buffer) before run 29.

Known weaknesses of release 2.0 (the first, third and last are closed in
release 2.1, whose rebuild of 2.0 gives the same layouts):

- Flat timing on the mode constraints, whose port budgets count from the mean
  over both levels' registers (303.2 ps at SS) rather than from the top's
  reference register (288.8 ps), misses by up to 4.2 ps on 8 `rec_tready`
  endpoints. Sign-off and the hand-off constraints use the top's reference,
  where these paths have +20.0 ps. Each carries three hold buffers, since
  the input's hold budget is 0 against a clock 270 ps into the tree.
- Mutant survivors of the locked bench: the top's `iso_en` stuck at 0 in
  `de_pass` and the partition's `item_head_valid` without reset are caught
  by the project's four-state power-cycle and reset runs, kept as tests in
  [tests/mutants](tests/mutants/README.rst) and run by `make ci`;
  `order_first` and `write_q` without reset and the partition clock gate's
  enable held at 1 are reasoned equivalent at the ports, and the first of
  them is the mutant test's bad input.
- The ingest change was compared with release 1.1's ingest by a lockstep
  random simulation outside the repository (no mismatch in 200,000 to
  1,000,000 cycles per seed); it is not kept as a test, since it needs a
  renamed copy of 1.1's module. The locked bench at 0.833 ns passes on it.
- The drop-in check holds pins where they meet the outline; each pin's
  metal inside the outline follows the new routing (108 pins' wire ends
  differ) and is counted, not held.
- The hand-off UPF keeps the power intent of release 1.1 but names the
  grade's netlist, so it is not the same file: one isolation strategy for
  all clamps where 1.1 had two. It is checked by name only.
- The routing check of run 25 passed on a top whose run 26 check failed;
  the abstract it read was lost with the machine, and the cause is not
  known beyond that (runs/22_release_2_0.rst, run 26).
- Running `make GRADE=1200 final` again after sign-off routes the
  partition again and rewrites its stream, which breaks the top's levels
  check until the partition's sign-off runs again; `make signoff-2.0` runs
  each step once in the right order.

Release 1.1 is signed off. Run 21, from a clean checkout of commit ff301cc,
ran `make signoff-eco`: it rebuilt release 1.0's layouts, whose netlists and
DEFs equal run 19's byte for byte, applied the ECO, and
gave SIGNOFF PASS on the partition and on the ECO's configuration
(`signoff/bioko_dce_eco.toml`), with the hand-off views of 1.1 built and
checked and every own check passing on the ECO's top (scan shift through all
26 chains, flat timing of the three modes at three corners on the hand-off
constraints, flat insertion and skew, SLVT share, four-state reset and
power-cycle runs on the final netlists, floorplan check), ending in
`signoff-eco: PASS` after 40 minutes on 8 threads. `signoff run --release`
passes on the ECO's configuration with the same layouts (run 20). The ECO
added 8 cells and removed 6, moved none and routed 37 nets again.
The same run then gave `signoff: PASS` for release 1.0 (`make signoff`, 40
minutes): SIGNOFF PASS at both levels, its hand-off views and own checks.
`signoff/pending` is empty.

Release 1.0 stays buildable: `rtl/`, `tb/`, `constraints/`, `flow/` and its
sign-off configurations are as it was signed off, and the ECO's RTL and bench
changes are patches in `eco/` that the build applies to a copy. The partition
`bioko_de` is a hardened block in the switched VDD_DE domain, the same in both
releases; the top `bioko_dce` holds it with its isolation clamps.

Known weaknesses: the flat skew is 67.9 ps against 80 ps at SS, because the
top's registers (262 to 298 ps) arrive well before the partition's (301 to
330 ps), and flat setup has 11 ps to spare. Flat timing reads the hand-off
constraints since run 18; in run 17 it read the mode SDCs, whose port budgets
then counted from the mean over both levels' registers, and the ingest inputs
missed by 10.6 ps there (runs/17_release_1_0.rst). Mutant survivors: the partition
clock gate's enable held at 1 and the partition clock's `clock_on` without
reset show at no port, since the partition is held in reset whenever its
clock is stopped; the four-state power-cycle run does not show them either.
Others are proven or reasoned equivalent (see runs/17_release_1_0.rst). The
ECO's cell finder (`eco/patch_cells.py`) judges nets by 1,024 random values
each, and its last check, that the patched netlist matches the new synthesis,
was not seen to fail on a faulted input; the sign-off equivalence check proves
the result. SRAM timing and power rest on typical-only views and the
specification's power budgets, so their slack and IR figures are estimates.
ASAP7 has no LVS deck: LVS traces metal to the cells' pins and extracts no
device. The hand-off UPF is checked by name only, since no tool here reads its
isolation strategies.

RTL freeze: commit 2f1efa3. At freeze the top has 42,111 cells (5,617 um2 of
cells, 810 um2 of macros) and the partition 13,982 cells (2,725 um2 of cells,
11,236 um2 of macros); 53% utilization at 1.4:1 gives a die of
232.416 x 166.050 um (38,593 um2). A later RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command is `make ci`. It runs the lock, bench, mutant and coverage checks of
the sign-off command on the sources of releases 1.0, 1.1 and 2.0 (release
1.1's as the patched copy in `build/eco/src`, the grade's in
`build/grade_1200/src` at 0.833 ns), the lock, bench and coverage checks
on release 2.2's copy and the lock, design and bench checks on release
2.3's, places both levels of release 1.0 with the flow's own checks,
proves the placed netlists equal to the RTL, runs the early sign-off of each
level and the floorplan and scan check with its faulted inputs, and runs the
grade's mutant tests (`make GRADE=1200 sim-mutants sim-mutants-test`) and
the lockstep comparison of the grade's ingest with release 1.1's with its
fault run (`make GRADE=1200 sim-ingest-lockstep sim-ingest-lockstep-test`),
and on release 2.3's copy the lockstep against release 2.2, the two tests of
release 2.2's flag and the four-state mutant tests, each with its fault run
(`make ci-power-sims`). `.ci/run` installs what CI needs and calls `make
ci`, which runs its parts side by side on one thread each, as many as
`THREADS` (the cores that the job may use); a fresh clone of commit c7b5e56 with an empty HOME passed it (exit 0)
on four cores, with nothing else running, in 21.4 minutes (1,285 s). That
is 1.4 minutes over CI's 20-minute aim: release 2.3's bench checks and its
lockstep and mutant tests added about six minutes of work to the 19.3
minutes of commit c65cdfe, and no test or fault run was dropped to make
room. Later commits change the README alone.

`make signoff` builds every level of release 1.0 to GDS (about 4 minutes on 8
threads from an empty build folder), runs the sign-off command on the
partition and then the top, builds and checks the hand-off views (`make
handoff`, into `build/handoff`), and runs the project's own checks (`make
own-checks`): scan shift through every chain, flat timing of both netlists on
the hand-off constraints, flat insertion delay and skew, SLVT share, the
four-state reset and power-cycle simulations of the final netlists, and the
floorplan check. A whole run takes about 35 minutes. `make signoff-eco` builds
release 1.1 the same way on release 1.0's layouts: the patched copy and its
synthesis, the ECO stage (`make eco`, into `build/eco`), the partition's and
the ECO's sign-off runs, the hand-off views (`make handoff RELEASE=1.1`, into
`build/handoff_1.1`) and the own checks on the ECO's top, in about 45
minutes. `make eco-test` shows the ECO's cell finder refusing faulted inputs.
`make signoff-2.2` builds release 2.2 from a clean checkout: the layouts of
releases 1.0 to 2.1, the sign-off of release 2.1's partition and its
hand-off views, the change (`make keep-error GRADE=1200 SPARES=1`, into
`build/grade_1200_spares/keep_error`), the sign-off of `bioko_dce_2_2`, the
hand-off views of 2.2 (`make handoff RELEASE=2.2 GRADE=1200 SPARES=1`) and
its own checks (`make own-checks-2.2 GRADE=1200 SPARES=1`, which hold the
spare check with the plan and the endpoint comparison with release 2.1), in
about 86 minutes on 7 threads.
`make signoff-2.3` builds release 2.3 from a clean checkout: the layouts
of releases 1.0 to 2.2 and release 2.2's hand-off views (its frozen start
and drop-in reference), release 2.3's layouts with `GRADE=1200 SPARES=1
POWER=1` in `build/grade_1200_spares_power`, the sign-off of `bioko_de_2_3`
and then `bioko_dce_2_3`, the power breakdown of both
(`build/signoff/power_breakdown_2_3.rst`), the hand-off views of 2.3 (`make
handoff RELEASE=2.3 GRADE=1200 SPARES=1 POWER=1`) and its own checks (`make
own-checks-2.3 GRADE=1200 SPARES=1 POWER=1`), in about 88 minutes on 10
threads.
`make signoff-2.1` builds release 2.1 from a clean checkout: release
1.1's top, release 2.0's layouts and hand-off views (its frozen start and
drop-in reference), release 2.1's layouts with `GRADE=1200 SPARES=1` in
`build/grade_1200_spares`, the sign-off of `bioko_de_2_1` and then
`bioko_dce_2_1`, the hand-off views of 2.1 with the spare list (`make
handoff RELEASE=2.1 GRADE=1200 SPARES=1`, into `build/handoff_2.1`) and its
own checks (`make own-checks-2.1 GRADE=1200 SPARES=1`), in about 68 minutes
on 12 threads. `make check-spares GRADE=1200 SPARES=1 SPARES_STAGE=4_cts`
runs the spare check and its fault test on one stage, and `make doc-pictures
GRADE=1200 SPARES=1` draws release 2.1's picture.
`make signoff-2.0` builds release 2.0 from a clean checkout: release 1.1's
layouts and hand-off views (which the grade is held to), the grade's layouts
of both levels with `GRADE=1200` in `build/grade_1200` (about 10 minutes on
12 threads), the sign-off of `bioko_de_1200` and then `bioko_dce_1200`, the
hand-off views of 2.0 (`make handoff RELEASE=2.0 GRADE=1200`, into
`build/handoff_2.0`) and the grade's own checks (`make own-checks-2.0
GRADE=1200`), in about 52 minutes on 12 threads. `make doc-pictures
GRADE=1200` draws the grade's picture.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` applies
the release bars. `make doc-pictures` draws release 1.0's picture and `make
ir-pictures` the IR drop maps of the top's last sign-off run.

The installed `signoff` command is required: it alone signs off, and only
SIGNOFF PASS counts. Synthesis, placement and routing, simulation and
equivalence run on installed tools whose versions, commands and steps are
given in [tools/README.rst](tools/README.rst). `build/` holds every result and
is not committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bioko_gear_pkg.sv` is generated by `model/gen_gear.py` |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `model/` | reference model, record decoder and case generator |
| `tests/` | generated cases, four-state, scan and check tests |
| `constraints/` | SDC by level and mode (release 2.0's in `constraints/grade_1200`), and the power intent in UPF |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level |
| `scripts/` | the project's own checks and the scripts that the flow calls |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | release 1.1: the RTL and bench patches, the cell finder, the ECO stage and the fault of the ECO's configuration |
| `eco/keep_error/` | release 2.2: the RTL and bench patches, the plan and change stages, and the faults of its configuration |
| `grade_1200/` | release 2.0: the grade's RTL patch and the faults of its top configurations (2.0 and 2.1) |
| `power_2_3/` | release 2.3: the power patch of the RTL and the faults of its top configuration |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
