# Bioko-DCE

Bioko-DCE is the content-defined delta compression engine of a storage
controller. It takes chunk pairs (a reference, then a target) on a 128-bit
AXI4-Stream, cuts them into sub-chunks with a 32-bit gear hash over eight byte
lanes, sends two 16-bit super-features per sub-chunk to the similarity index,
pairs each target sub-chunk with a similar reference sub-chunk, extends the
match 16 bytes a cycle in both directions, and sends copy and insert records on
a second 128-bit AXI4-Stream. It is built in ASAP7 for a 1.2 GHz core clock,
with the compare engine, the emitter and the buffer SRAMs in a switched
VDD_DE partition (`bioko_de`) inside the always-on top (`bioko_dce`).

Release 4.0 is current. It is release 2.3 with its buffers in four
fakeram7_256x256 macros instead of eight fakeram_256x128 banks, so the block
has seven SRAMs where releases 1.0 to 3.0 have eleven, and the compare reads
two macros a cycle instead of four. Its ports, registers, outline, pins and
bump map are release 2.3's, and it gives release 2.3's records in the same
order, some of them a few cycles later, except where it mends departures
from the Bioko-DCE interface at the ports that releases 1.0 to 3.0 have, as
release 4.0 had when it was first signed off (run 48; see Status). Release 3.0 is release 2.3 in a square outline, and release 2.3
is release 2.2's function laid out for lower power.
Earlier releases ran at 1.06 GHz (1.0 and 1.1), brought the 1.2 GHz grade
(2.0), spare cells in both levels (2.1), and a status bit made from those
spares in the metal layers alone (2.2).

![Placed cells of release 4.0: the always-on top (blue) and the VDD_DE partition (green) with its four 256x256 macros in one row, the SRAMs in grey, the partition's outline in white and the spare groups in orange; wires and supply grid left out; drawn from the layouts of run 62](doc/images/bioko_dce_layout_4_0.png)

The placements of earlier releases are drawn in [doc/images](doc/images).

## Releases

| release | change | built by | commit | run | state |
|---|---|---|---|---|---|
| 1.0 | first release | `make signoff` | 85afb5e | 18; rebuilt in 19 and 21 with equal netlists and DEFs | signed off |
| 1.1 | a CLEAR keeps the event counted at its own edge (Bioko-DCE interface, section Register port) | `make signoff-eco`, an ECO on 1.0's routed top | ff301cc | 21 | signed off |
| 2.0 | the 1.2 GHz grade: `clk` at 0.833 ns with 1.1's function, outline, pins and bump map, a drop-in for 1.1 | `make signoff-2.0`, new layouts of both levels | 27bf352 | 29 | signed off |
| 2.1 | 2.0 laid out again with spare groups in both levels, a drop-in for 2.0 | `make signoff-2.1`, new layouts of both levels | 93473b1 | 33 | signed off |
| 2.2 | STATUS bit 4, KEEP_ERROR (Bioko-DCE interface, section Register port), in metal on 2.1's top, a drop-in for 2.1 | `make signoff-2.2`, a metal-only change of 2.1's routed top with 2.1's partition | 152fd46 | 35 | signed off |
| 2.3 | 2.2's function laid out again for lower power, with a clock gate ahead of each SRAM, a drop-in for 2.2 | `make signoff-2.3`, new layouts of both levels | 3ad6287 | 37 | signed off |
| 3.0 | release 2.3 in a 196.56 x 196.29 um square outline, not a drop-in | `make signoff-3.0`, new layouts of both levels in the square | 3d39dd5 | 41 | signed off |
| 4.0 | release 2.3 with its eight buffer banks in four 256x256 macros (seven SRAMs in all), a drop-in for 2.3, with the port mends and the compare's window budget | `make signoff-4.0`, new layouts of both levels, releases 1.0 to 3.0 rebuilt in the same run at commit 1fec6fe | e75579a | 62, and 63 with the release bars; first signed off without the mends at 8433cb3 in run 48, with the port mends but without the budget at 2886749 in run 53 | signed off, with the release bars |

The targets and results of releases 1.0 to 3.0 are given with their release
notes in the Bioko-DCE integration notes, section Releases. Releases 1.0 to
3.0 as signed off are built at commit 1fec6fe, the last before the port
mends: `make earlier-releases` unpacks it into `build/released/src` and
rebuilds them there, where each release's own target, release 1.1's ECO and
release 2.2's metal change included, can also be run. In this tree their
targets build the mended RTL. `make signoff` builds release 1.0's levels
from it, in release 1.0's outline with both levels synthesized for area, and
is signed off: run 66, a clean checkout of commit 9ae82c6, ended `signoff:
PASS` with the figures that run 65 recorded. The targets of releases 1.1 to
3.0 with the mended RTL have not been signed off.

## Targets and results

Release 4.0's figures are from run 62, a clean checkout of commit e75579a
with an empty build folder on 10 threads, which ran `make signoff-4.0` with
`SIGNOFF_FLAGS=--record`. Release 2.3's figures are from run 37. Those of
release 1.0 with the mended RTL, from runs 65 and 66, are in the first of
the run records:
[runs/32_release_1_0_outline.rst](runs/32_release_1_0_outline.rst),
[runs/31_window_budget.rst](runs/31_window_budget.rst),
[runs/30_port_mends.rst](runs/30_port_mends.rst),
[runs/29_release_4_0.rst](runs/29_release_4_0.rst),
[runs/28_release_4_0_floorplan.rst](runs/28_release_4_0_floorplan.rst) and
[runs/25_release_2_3.rst](runs/25_release_2_3.rst).

| target | specification | release 4.0, run 62 | release 2.3, run 37 |
|---|---|---|---|
| outline, utilization | 232.416 x 166.050 um (1.4:1); 52% to 53% synthesized, placed within 61% | 2.3's outline; 52.8% synthesized (20,371 um2, both levels synthesized for area); floorplan check PASS | 52.9% synthesized (20,410 um2), 59.8% placed |
| floorplan | 2.3's top floorplan and partition box; the macro row on the partition's south edge, pairs round their channels | four 256x256 in one row, reference pair west and target pair east of a 24.7 um column, 16 um channels (run 43's trial); floorplan check with 4.0's rules PASS, and its fault test (8 cases) | eight 256x128 in one row of four pairs |
| power at TT, sign-off's window | top with the partition at most 104.0 mW | 101.33 mW (goal met); partition 62.65 mW | 108.28 mW; partition 69.13 mW |
| function | the Bioko-DCE interface at the ports; 2.3's records and super-features | locked bench passes on the RTL (16 runs) and in sign-off's gate runs; port-rule tests pass on 4.0's copy and 1.0's RTL (`sim-port-rules`, 9 tests); `sim-compare-4.0` equal to 2.3's RTL beat for beat, its faults caught; the partition's pair-time bench equal to its model with the window budget, its 7 faults caught; equivalence of both final netlists with 4.0's RTL proved | locked 2.2 bench passes; lockstep against 2.2 finds no difference; equivalence proved |
| pair time | `bench_pair_cycles` and every pair at most 2,150 | 2,048 in the workload; 2,048 with MIN_COPY 512 and 16,383, and with runs one byte short of MIN_COPY 4,096 to 128 on diagonals of their own; 1,152, the ingest time, with a 1,024-byte reference (`sim-port-rules`); a side free at most 1,849 cycles after its pair event in the partition alone (`sim-pair-time`), against about 1,953 for any contents by the specification | 2,048 in the workload; up to 2,664 with MIN_COPY 512 and 33,817 with MIN_COPY 16,383 (release 1.0's RTL, run 51's tests) |
| `clk` 0.833 ns, setup at SS | slack at least 0 at both levels and flat | top +16.6 ps, partition +16.9 ps; flat +13.8 ps on the hand-off constraints | top +18.5 ps, partition +11.6 ps; flat +3.3 and +3.6 ps |
| hold at FF | slack at least 0 at both levels and flat | top +10.3 ps, partition +13.4 ps; flat +10.7 ps on the hand-off constraints | top +9.5 ps, partition +11.0 ps; flat +11.4 and +10.8 ps |
| insertion delay, skew (flat) | at most 350 ps, 80 ps | SS 263.6 to 322.9 ps, skew 59.3 ps (TT 46.9, FF 40.1) | SS 275.4 to 332.0 ps, skew 56.5 ps |
| SLVT | at most 28% | 2.10% | 2.60% |
| static IR at 1.25 x peak | 2.0% top, 0.4% partition | top VDD 1.01%, VSS 1.12%, VDD_DE 0.98%; partition VDD_DE 0.27%, VSS 0.26% | top VDD 1.01%, VSS 1.13%, VDD_DE 1.08%; partition VDD_DE 0.20%, VSS 0.23% |
| drop-in | 2.3's outline, partition box and pins, pins, pin order and bump map | frozen tables of both levels PASS against 2.3's routed layouts (built at 1fec6fe); drop-in check against 2.3's abstract and bump map | frozen tables and drop-in check against 2.2 PASS |
| spares | 2.1's plan in both levels, with spare reset flops on `reg_clk` | top 48 groups, 824 cells (1.82%), 4 `reg_clk` flops within 16.3 um of every `reg_clk` register; partition 36 groups, 612 cells (2.91%); spare check PASS after the tree and at the end, and its fault tests | top 48 groups, 824 cells; partition 36 groups, 612 cells |
| scan, four-state, reset sweeps | pass on the final netlists | 26 chains shift through 2,048 cycles; four-state reset and power-cycle runs pass; register-port reset sweeps pass at 0.833 and 0.79 ns on RTL and final netlists, with no `reg_ack` inside `rst_n`, and their fault run fails | the same |
| hand-off views | 2.3's views, the spare list and the bump map | built by `make handoff RELEASE=4.0 GRADE=1200 SPARES=1 POWER=1 BANKS=wide` and checked (PASS) | 17 views and the spare list |
| earlier releases | 1.0 to 3.0 rebuild byte-equal in the release run | 36 synthesized and final netlists and final DEFs equal to the hashes of runs 37 and 41, built at commit 1fec6fe (`make earlier-releases`) | 1.0 to 2.2, 19 files equal to run 35's |
| sign-off | SIGNOFF PASS, then `--release` | SIGNOFF PASS `bioko_de_4_0` (27 checks) and `bioko_dce_4_0` (30 checks) with `--record`; mutants 27 of 30 (the locked bench alone 26, 86.7%) and 29 of 30; coverage of lines 100% and 98.5%, of branches 99.6% and 98.6%; SIGNOFF PASS with `--release` on both levels (run 63, same layouts, work tree) | SIGNOFF PASS, 28 and 31 checks with `--release` |

## Status

Release 4.0 with the port mends and the compare's window budget is signed
off with the release bars. Run 62, a clean checkout with an empty build
folder, ended `signoff-4.0: PASS`: SIGNOFF PASS on `bioko_de_4_0` and
`bioko_dce_4_0`, releases 1.0 to 3.0 rebuilt byte-equal, the hand-off check
and every own check passing, and `signoff/pending` is empty. Run 63 then ran
the command with `--release` on the same layouts in the work tree, against
run 62's recorded figures: SIGNOFF PASS on both levels. Release 4.0 as first signed off
(run 48, commit 8433cb3, with `--release`), release 4.0 with the port mends
(run 53, commit 2886749) and releases 2.3 and 3.0 (runs 37 and 41) stay
signed off as built at their commits; their open items and the weaknesses
of earlier releases are listed in the integration notes, section Known
weaknesses, and hold for 4.0 unless named here.

The port mends remove five departures from the Bioko-DCE interface that
releases 1.0 to 3.0 and release 4.0 as first signed off have: a chunk whose
first beat is taken at the first edge after `pm_sleep_ack` falls was not
buffered, a register access performed just before `rst_n` was acknowledged
inside the reset and lost, beats were taken while the sketch queue held
stalled words, a pair with a large MIN_COPY took up to 33,817 cycles, and a
CUT_MASK write could reach a chunk whose first beat came before it. The
window budget (commit 8a0a386) removes the rest of the fourth: a target
whose pairings lay on diagonals of their own, each with a rejected run just
short of MIN_COPY, still took up to 5,450 cycles a pair at MIN_COPY 4,096
(5,418 on release 1.0). A target's pairings now read at most 768 windows
(Bioko-DCE interface, section Compare and extend), and every pair takes at
most 2,150 cycles at any contents and MIN_COPY. Both are in the shared RTL
and every release's patches, so this tree's targets of releases 1.0 to 3.0
build the mended RTL, of which only `make signoff` (release 1.0's levels)
is signed off (run 66). No ECO was needed: both
levels of release 4.0 were laid out again. Release 1.1's ECO (`eco/`) and
release 2.2's metal change (`eco/keep_error/`) run on the layouts of
releases 1.0 and 2.1 as signed off, at commit 1fec6fe, inside `make
earlier-releases`, and nowhere in this tree's build or CI.

Open in release 4.0:

- The partition's locked bench catches 26 of its 30 mutants (86.7%, at
  least 85% at a release); the survivors are `order_first` and `item_head_valid` without
  reset, `primed` stuck at 1, and `fwd_limit[3]` stuck at 1 in
  `reach_short`, which changes only the compare's time and which the
  port-rule test `pair_time_short_reach` catches (1,465 cycles a pair
  against the 1,152 of ingest).
- A target whose pairings would read more than 768 windows gives fewer
  copies than the rule without a budget, since its later pairings are
  dropped. No MIN_COPY of 48 or less can reach the budget, and no run of
  the locked bench does (at most 513 windows a target); only the port-rule
  tests reach it, so the top's coverage, which counts the locked bench,
  leaves the budget's lines (98.5% of lines).
- At 8 lanes the ingest queue's second stage is no longer reached, since
  `in_tready` now follows `grp_ready`: its shift and stage-1 paths are
  eight of the nine points that the top's coverage leaves (the ninth is
  the emitter branch below), and its flops serve no function at 8 lanes.
  The queue is written for every LANES, and above 8 lanes a group still
  spans two stages.
- The top is synthesized for area (high effort) to pay for the kept word
  and the window selects, so its netlist differs from 2.3's.
- The compare's busy time can exceed its bound on pairs of short copies,
  since it waits for the emitter's literal reads; its own cycles stay
  within the bound (`sim-pair-time`).
- The comparison with 2.3 applies resets, sleeps and threshold writes only
  where both releases are idle, so events in flight rest on the locked
  bench and the port-rule tests. Two of its checks (beats that one release
  lacks, an unknown bit in an accepted beat) have not been seen to fail,
  and it does not compare `reg_ack` timing, `in_tready` or `scan_out`.
- The locked bench on 4.0's RTL leaves one emitter branch unreached (a
  pair whose last copy ends at the target's end); the pair-time bench's
  identical pair ends that way.
- The bump map is 2.3's, whose east column's pads reach 0.584 um past the
  outline, so the hand-off check holds the pads by their centres.
- CI took 19.7 minutes for 9ae82c6, a clean clone with an empty home on
  four cores beside run 66 (run 67, exit 0), within its 20-minute aim, and
  21.3 minutes for 90f7ddf beside run 57 (run 58). The figure moves by
  about a minute with what else the machine runs.

RTL freeze: commit 2f1efa3. A later RTL change needs a reason from a report,
a review or a failing test; release 4.0's change is the patch of `wide_4_0`,
on a copy, the port mends of the shared RTL (e0fd161) answer the port-rule
tests, which failed before them (812ae23), and the window budget (8a0a386)
answers `pair_time_near_min_copy`, which failed before it.

## Building and testing

The test command is `make ci`. `.ci/run` installs what CI needs and calls
it. It runs the lock, bench, mutant and coverage checks of the sign-off
command on the sources of releases 1.0, 1.1 and 2.0 (release 1.1's as the
patched copy in `build/eco/src`, the grade's in `build/grade_1200/src` at
0.833 ns), the lock, bench and coverage checks on release 2.2's copy, and
the lock, design and bench checks on release 4.0's copy; it holds release
3.0's copy to release 2.3's file by file. It places both levels of release
4.0 with the flow's own checks, proves the placed netlists equal to the RTL,
and runs the early sign-off of each level and the floorplan and scan check
with release 4.0's rules and its faulted inputs. It also runs the
grade's mutant tests (`make GRADE=1200 sim-mutants sim-mutants-test`), the
lockstep comparison of the grade's ingest with release 1.1's with its fault
run (`make GRADE=1200 sim-ingest-lockstep sim-ingest-lockstep-test`), and
on release 2.3's copy the lockstep against release 2.2, the two tests of
release 2.2's flag and the four-state mutant tests, each with its fault run
(`make ci-power-sims`), and the comparison of release 4.0 with 2.3 and the
partition's pair times, each with its fault run, and the port-rule tests
on release 4.0's copy and release 1.0's RTL (`make ci-wide-sims`). The
parts run side by side on one thread each, as
many as `THREADS` (the cores that the job may use).

Each release is built from a clean checkout by its own target, which runs
the sign-off command on the partition and then the top, builds and checks
the hand-off views and runs the project's own checks (scan shift through
every chain, flat timing of both netlists on the hand-off constraints, flat
insertion delay and skew, SLVT share, the four-state reset and power-cycle
simulations of the final netlists, and the floorplan check), and those of
the release.

| target | release and what it adds | time |
|---|---|---|
| `make signoff` | 1.0 with this tree's RTL, in release 1.0's outline with both levels synthesized for area: every level to GDS (about 4 minutes on 8 threads), the hand-off views (`make handoff`, into `build/handoff`) and the own checks (`make own-checks`) | about 41 minutes on 8 threads |
| `make signoff-eco` | 1.1 on 1.0's layouts: the patched copy and its synthesis, the ECO stage (`make eco`, into `build/eco`), the hand-off views (`make handoff RELEASE=1.1`, into `build/handoff_1.1`) and the own checks on the ECO's top | about 45 minutes |
| `make signoff-2.0` | 2.0: release 1.1's layouts and hand-off views, which the grade is held to, the grade's layouts with `GRADE=1200` in `build/grade_1200` (about 10 minutes on 12 threads), `bioko_de_1200` and `bioko_dce_1200`, the hand-off views (`make handoff RELEASE=2.0 GRADE=1200`, into `build/handoff_2.0`) and `make own-checks-2.0 GRADE=1200` | about 52 minutes on 12 threads |
| `make signoff-2.1` | 2.1: release 1.1's top, release 2.0's layouts and hand-off views, 2.1's layouts with `GRADE=1200 SPARES=1` in `build/grade_1200_spares`, `bioko_de_2_1` and `bioko_dce_2_1`, the hand-off views with the spare list (`make handoff RELEASE=2.1 GRADE=1200 SPARES=1`, into `build/handoff_2.1`) and `make own-checks-2.1 GRADE=1200 SPARES=1` | about 68 minutes on 12 threads |
| `make signoff-2.2` | 2.2: the layouts of releases 1.0 to 2.1, the sign-off of 2.1's partition and its hand-off views, the change (`make keep-error GRADE=1200 SPARES=1`, into `build/grade_1200_spares/keep_error`), `bioko_dce_2_2`, the hand-off views (`make handoff RELEASE=2.2 GRADE=1200 SPARES=1`) and `make own-checks-2.2 GRADE=1200 SPARES=1`, which holds the spare check with the plan and the endpoint comparison with 2.1 | about 86 minutes on 7 threads |
| `make signoff-2.3` | 2.3: the layouts of releases 1.0 to 2.2 and 2.2's hand-off views (its frozen start and drop-in reference), 2.3's layouts with `GRADE=1200 SPARES=1 POWER=1` in `build/grade_1200_spares_power`, `bioko_de_2_3` and `bioko_dce_2_3`, the power breakdown of both (`build/signoff/power_breakdown_2_3.rst`), the hand-off views (`make handoff RELEASE=2.3 GRADE=1200 SPARES=1 POWER=1`) and `make own-checks-2.3 GRADE=1200 SPARES=1 POWER=1` | about 88 minutes on 10 threads |
| `make signoff-3.0` | 3.0: its layouts with `GRADE=1200 SPARES=1 POWER=1 OUTLINE=square` in `build/grade_1200_spares_power_square`, `bioko_de_3_0` and `bioko_dce_3_0`, the power breakdown with its fault test (`make power-breakdown-3.0`), the hand-off views with the spare list and the bump map (`make handoff RELEASE=3.0 GRADE=1200 SPARES=1 POWER=1 OUTLINE=square`, into `build/handoff_3.0`) and `make own-checks-3.0 GRADE=1200 SPARES=1 POWER=1 OUTLINE=square`; `make recovery-power-3.0` with the same settings then measures the recovery stage's saving | about 83 minutes on 8 threads |
| `make signoff-4.0` | 4.0: releases 1.0 to 3.0 rebuilt at commit 1fec6fe and held to their hashes (`make earlier-releases`), 2.3's streams and hand-off views there (the drop-in reference, `make released-2.3`), 4.0's layouts with `GRADE=1200 SPARES=1 POWER=1 BANKS=wide` in `build/grade_1200_spares_power_wide`, `bioko_de_4_0` and `bioko_dce_4_0`, the power breakdown with its fault test, the hand-off views with the spare list and the bump map (`make handoff RELEASE=4.0 GRADE=1200 SPARES=1 POWER=1 BANKS=wide`, into `build/handoff_4.0`) and `make own-checks-4.0 GRADE=1200 SPARES=1 POWER=1 BANKS=wide` | about 101 minutes on 10 threads |

`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` applies
the release bars. `make eco-test` shows the ECO's cell finder refusing
faulted inputs, `make handoff-test` the hand-off check failing on faulted
copies, and `make check-spares GRADE=1200 SPARES=1 SPARES_STAGE=4_cts` runs
the spare check and its fault test on one stage. `make TRIAL=name` builds
into a folder of its own beside the release's, and a level's
`3_place.trial.txt` target runs the floorplan trial on its placement, as in
runs 38 and 43. `make doc-pictures` draws release 1.0's picture, and with
`GRADE=1200`, `SPARES=1`, `POWER=1` and then `OUTLINE=square` or
`BANKS=wide` added in turn those of releases 2.0, 2.1, 2.3, 3.0 and 4.0. `make ir-pictures` draws the IR drop maps
of the top's last sign-off run.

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
| `square_3_0/` | release 3.0: the faults of its top configuration |
| `wide_4_0/` | release 4.0: the RTL patch of the wide buffers, the 256x256 macro's model and the faults of its top configuration |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
