# Bioko-DCE

Bioko-DCE is the content-defined delta compression engine of a storage
controller. It takes chunk pairs (a reference, then a target) on a 128-bit
AXI4-Stream, cuts them into sub-chunks with a 32-bit gear hash over eight byte
lanes, sends two 16-bit super-features per sub-chunk to the similarity index,
pairs each target sub-chunk with a similar reference sub-chunk, extends the
match 16 bytes a cycle in both directions, and sends copy and insert records on
a second 128-bit AXI4-Stream. It is built in ASAP7 for a 1.2 GHz core clock,
with the compare engine, the emitter and the eight buffer SRAMs in a switched
VDD_DE partition (`bioko_de`) inside the always-on top (`bioko_dce`). Two
releases are current, with the same function, clocks and ports. Release 3.0
is release 2.3 laid out in a 196.56 x 196.29 um square outline, with new
floorplans, pins, bump map and clock trees, for a square slot in the chip.
Release 2.3 keeps the 1.4:1 outline of 232.416 x 166.050 um, and is release
2.2's function laid out again to draw less power, with a clock gate ahead of
each SRAM. Earlier releases ran at 1.06 GHz (1.0 and 1.1), brought the
1.2 GHz grade (2.0), spare cells in both levels (2.1), and a status bit made
from those spares in the metal layers alone (2.2).

![Placed cells of release 3.0: the always-on top (blue) and the VDD_DE partition (green), with the SRAMs in grey, the partition's outline in white and the spare groups in orange; wires and supply grid left out; drawn from the layouts of run 41](doc/images/bioko_dce_layout_3_0.png)

Release 2.3's placement is drawn in
[doc/images/bioko_dce_layout_2_3.png](doc/images/bioko_dce_layout_2_3.png)
(run 37), and those of earlier releases in [doc/images](doc/images).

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

The targets and results of releases 1.0 to 2.2 are given with their release
notes in the Bioko-DCE integration notes, section Releases.

## Targets and results

Release 3.0's figures are from run 41, a clean checkout of commit 3d39dd5
with an empty build folder on 8 threads, which ran `make signoff-3.0` with
`SIGNOFF_FLAGS=--release` and its record of run 40 committed (6268b97), then
`make recovery-power-3.0`. Release 2.3's are from run 37, a clean checkout
of commit 3ad6287 that ran `make signoff-2.3` and then `signoff run
--release`. The run records are
[runs/27_release_3_0.rst](runs/27_release_3_0.rst) and
[runs/25_release_2_3.rst](runs/25_release_2_3.rst).

| target | specification | release 3.0, run 41 | release 2.3, run 37 |
|---|---|---|---|
| outline, utilization | 3.0: 196.56 x 196.29 um; 2.3: 232.416 x 166.050 um (1.4:1); 52% to 53% synthesized, placed within 61% | 196.56 x 196.29 um (38,583 um2, aspect 1.0014); 52.9% synthesized (20,410 um2), 59.8% placed | 232.416 x 166.050 um; 52.9% synthesized (20,410 um2), 59.8% placed |
| floorplan | partition in the south-east corner; ingest west, records east, sketch north, register port and clock at the south-west corner | partition 128.304 x 176.31 um at (68.256, 0), its banks in two rows by stream against its east and south edges (run 38's trial); index SRAMs in a column in the west strip; floorplan check with the square outline's rules PASS, and its fault test (5 cases) | partition 197.856 x 114.210 um at (34.560, 0), its banks in one row |
| power at TT, sign-off's window (421.5 ns, 506 cycles) | top with the partition at most 114.2 mW, 20% less beyond the 51.4 mW of locked SRAM budgets than release 2.2 | 108.6 mW (goal met): 57.2 mW beyond the budgets; partition 69.7 mW. The recovery stage saves 0.28 mW at TT with the sign-off activity (partition 24.25 to 24.20 mW, top 33.90 to 33.67 mW without the SRAM budgets) | 108.3 mW (goal met): 56.9 mW beyond the budgets, 27.5% less; partition 69.1 mW |
| function | 3.0: release 2.3's; 2.3: release 2.2's, cycle-exact at every output port | 2.3's RTL and bench, copied unchanged (`check-source-3.0`, file by file); the locked bench passes on the RTL and in sign-off's gate runs; equivalence of both final netlists with the RTL proved | the locked 2.2 bench passes on the RTL and in sign-off's gate runs; lockstep against 2.2 over 300,000 cycles (seed 1) shows no difference, and its two faulted copies differ at cycle 2,374; equivalence of both final netlists with 2.3's RTL proved |
| `clk` 0.833 ns, setup at SS | slack at least 0 at both levels and flat | top +19.8 ps, partition +11.3 ps (sign-off); flat +15.0 ps on the hand-off and on the mode constraints; records paths flat on the hand-off constraints: emitter through the clamps to the output slice +129.6 ps, slice to the `rec_` ports +95.8 ps | top +18.5 ps, partition +11.6 ps (sign-off); flat +3.3 ps on the hand-off constraints, +3.6 ps on the mode constraints |
| hold at FF | slack at least 0 at both levels and flat | top +13.3 ps, partition +12.8 ps; flat +13.4 ps on both constraint sets | top +9.5 ps, partition +11.0 ps; flat +11.4 ps and +10.8 ps |
| insertion delay, skew (flat) | at most 350 ps, 80 ps | SS 244.5 to 278.3 ps, skew 33.8 ps (TT 28.4, FF 27.9), with SLVT tree buffers at both levels | SS 275.4 to 332.0 ps, skew 56.5 ps (TT 34.9, FF 30.7) |
| SLVT | at most 28% | 3.15% | 2.60% |
| static IR at 1.25 x peak | 2.0% top, 0.4% partition | top VDD 0.98%, VSS 1.22%, VDD_DE 0.35%; partition VDD_DE 0.27%, VSS 0.30% | top VDD 1.01%, VSS 1.13%, VDD_DE 1.08%; partition VDD_DE 0.20%, VSS 0.23% |
| pins and bumps | 3.0: ports on 2.3's edges, every bump pad over one domain, at least four VDD and four VDD_DE bumps; 2.3: outline, pins, pin order, bump map and supply pins equal to 2.2's | 16 bumps from (30.0, 36.3) um: 4 VDD, 4 VDD_DE, 8 VSS, 415 feed points, every pad over one domain; the floorplan check's pin and bump lines PASS, and its faults (a pin off its edge, a pad over two domains) fail it | frozen tables PASS (top against 2.2's routed top, partition against 2.1's); drop-in check PASS against 2.2's abstract and bump map, and its fault run |
| spares | 2.1's plan in both levels, with spare reset flops on `reg_clk` at the top | top 44 groups, 756 cells (1.60%), 4 of them `reg_clk` flops within 15.7 um of every `reg_clk` register; partition 45 groups, 765 cells (3.80%); spare check PASS after the tree and at the end, and its fault tests | top 48 groups, 824 cells (1.73%), 4 of them `reg_clk` flops within 17.1 um of every `reg_clk` register; partition 36 groups, 612 cells; spare check PASS after the tree and at the end, and its fault test with six `reg_clk` faults |
| scan, four-state, reset sweeps | pass on the final netlists | 26 chains shift through 2,048 cycles; four-state reset and power-cycle runs pass; register-port reset sweeps pass at 0.833 and 0.79 ns on RTL and final netlists, and their fault run fails | 26 chains shift through 2,048 cycles (the `reg_clk` chain holds the new flops); four-state reset and power-cycle runs pass; register-port reset sweeps pass at 0.833 and 0.79 ns on RTL and final netlists, and their fault run fails |
| tests of 2.2's flag | lockstep of 2.2 against 2.1 under flagged beats, and a CLEAR cut by `reg_rst_n` | the RTL is 2.3's; CI runs these tests on 2.3's copy | 300,000 cycles with 28,519 flagged beats and no difference but STATUS bit 4; CLEAR cut at 103 points on 2.2 and 2.3; each fault run caught |
| hand-off views | 3.0: 2.3's views for the new outline and the bump map; 2.3: those of 2.2 and the spare list | 17 views, `bioko_dce_spares.tsv` and `bioko_dce_bumps.tsv`, built by `make handoff RELEASE=3.0 GRADE=1200 SPARES=1 POWER=1 OUTLINE=square` and checked, the bump map against the abstract's supply pins | 17 views and `bioko_dce_spares.tsv` with a `clock` column, built by `make handoff RELEASE=2.3 GRADE=1200 SPARES=1 POWER=1` and checked |
| earlier releases | rebuild byte-equal | releases 1.0 to 2.3: the final netlists and DEFs of all their layouts and the synthesized netlists of 1.1, 2.1, 2.2 and 2.3, equal to run 37's (25 files), rebuilt from a clean checkout of 7bade98 | releases 1.0 to 2.2: the final netlists and DEFs of all their layouts, and the synthesized netlists of 1.1, 2.1 and 2.2, equal to run 35's (19 files) |
| sign-off | SIGNOFF PASS, then `--release` | SIGNOFF PASS `bioko_de_3_0` (26 checks) and `bioko_dce_3_0` (29 checks) with `--release`; mutants 28 of 30 and 28 of 30, coverage 100% of lines and branches | SIGNOFF PASS `bioko_de_2_3` (27 checks) and `bioko_dce_2_3` (30 checks) with `--record`, power goal met; `--release`: SIGNOFF PASS, 28 and 31 checks |

## Status

Release 2.3 is signed off. Run 37 ended `signoff-2.3: PASS`, `signoff run
--release` passed on `bioko_de_2_3` and `bioko_dce_2_3` with their record
committed, and `signoff/pending` is empty. Almost all of its saving is the
SRAM clock gates (Bioko-DCE specification, section Release 2.3, power
recovery in the grade).

Release 3.0 is signed off. Run 41, a clean checkout with an empty build
folder, ended `signoff-3.0: PASS` with SIGNOFF PASS under `--release` on
`bioko_de_3_0` and `bioko_dce_3_0`, the hand-off check and every own check
passing, and `signoff/pending` is empty. The findings of its review (Q1 to
Q3 in the design review) are held by the die goals of `bioko_dce_3_0`, the
floorplan check with the square outline's rules and the flat setup of the
records paths. The findings of release 2.3's review are closed in 3.0:
port paths keep their threshold through the recovery stage, which brings
flat setup on the hand-off constraints from +3.3 ps to +15.0 ps; `make
recovery-power-3.0` measures the stage's saving apart with the sign-off
activity (0.28 mW); and the power breakdown refuses 39 faulted inputs in
its fault test, where it had taken 6 of them silently.

Open in release 3.0:

- Releases 1.0 to 2.3 were rebuilt byte-equal from a clean checkout of
  7bade98 (run 41's record), not by `make signoff-3.0`, which builds 3.0
  alone.
- Both levels' trees are of SLVT buffers, and the partition's clock gate
  at the top is an ICGx5. Release 2.3's LVT trees put flat insertion at
  about 420 ps in the square (run 38), and the tree builder's skew and
  cluster settings did not bring the latest sinks down.
- The records pins of the partition stand at x 38 to 70 um on its north
  edge, where the pin placer put them within the region from its west end
  to 70 um, and the emitter's cells stand in the north part of the column
  and the west target pair's channel rather than in the column alone.
- The `reg_clk` spare flops' groups are chosen within 40 um of the
  register port's pins, where release 2.3's lay within 30 um, since the
  square outline's grid of groups leaves only two groups within 30 um.
- The recovery stage saves 0.28 mW. Run again with the activity, its
  sizing chooses other cells, so the figure is taken on the release's
  layout against the same route without the stage.
- CI places release 3.0, where it placed release 1.0, and runs its bench
  checks on 3.0's copy. At commit f9e24d5 it passed in 20.4 minutes on four
  cores with an empty home, 0.4 minutes over its 20-minute aim.

Known weaknesses of release 2.3:

- Flat setup on the hand-off constraints is +3.3 ps, from `in_tready`'s
  register to its port, where the top's own sign-off reads +18.5 ps, since
  the recovery stage swapped that path's cells down to the flow's floor.
- The recovery stage's power effect in run 37 is not measured apart.
- The descriptor table's gate opens on every stage-2 lookup, hit or not,
  since the hit comes too late for a gate's enable.
- The target banks' gate enables have the least slack of the new gates,
  +16 ps in the route stage's extraction at SS.
- The `reg_clk` spare flops have their reset on the host's reset, where the
  other spare flops hold theirs inactive, so a change that uses one cannot
  give it another reset in metal alone.
- The lockstep test compares the `clk` ports in every `clk` cycle and
  `reg_ack` and `reg_rdata` in every `reg_clk` cycle, at the falling edges.
- The power figures rest on the bench's one busy window and on SRAM
  budgets and timing views that are estimates. The breakdown's split of
  flop clock pins is an estimate from the cells' Liberty tables.

Weaknesses of earlier releases, which hold for 2.3 and 3.0 unless a release
is named:

- SRAM timing and power rest on typical-only views and the specification's
  power budgets, so slack, power and IR figures through the SRAMs are
  estimates.
- ASAP7 has no LVS deck. LVS traces metal to the cells' pins and extracts no
  device.
- The hand-off UPF is checked by name only, since no tool here reads its
  isolation strategies.
- The spare check follows `scan_en`, the clocks and the scan inputs through
  buffers and inverters and counts inversions, and counts a gate input on
  its group's other tie as tied. It holds an unlisted input of a used gate
  to one of its group's ties, not to the one it had before the change.
- The hand-off folder's check does not read the spare list. The spare check
  writes it only when it passes, and the hand-off views fail without it.
- The drop-in check of releases 2.0 to 2.3 holds pins where they meet the
  outline. Each pin's metal inside the outline follows the new routing and
  is counted, not held.
- Mutant survivors of the locked bench: `order_first` and `write_q` without
  reset, the partition clock gate's enable held at 1 and the partition
  clock's `clock_on` without reset show at no port and are reasoned
  equivalent. The top's `iso_en` stuck at 0 in `de_pass` and the
  partition's `item_head_valid` without reset are caught by the project's
  four-state tests in `make ci` ([tests/mutants](tests/mutants/README.rst)).
  The mutants of releases 2.2, 2.3 and 3.0, and the coverage of 2.3 and
  3.0, are judged by their sign-off runs, not by CI.
- Release 2.2: the paths of the change are timed in the change stage's
  extraction and in flat timing, not in sign-off's, which reports the worst
  path of each group only.
- Release 2.0: the routing check of run 25 passed on a top whose run 26
  check failed.
  The abstract it read was lost with the machine, and the cause is not
  known beyond that.
- Release 1.1: the ECO's cell finder judges nets by 1,024 random values
  each, and its last check was not seen to fail on a faulted input. The
  sign-off equivalence check proves the result.
- Releases 1.0 and 1.1: the flat skew is 67.9 ps against 80 ps at SS,
  because the top's registers arrive well before the partition's.

RTL freeze: commit 2f1efa3. A later RTL change needs a reason from a report,
a review or a failing test.

## Building and testing

The test command is `make ci`. `.ci/run` installs what CI needs and calls
it. It runs the lock, bench, mutant and coverage checks of the sign-off
command on the sources of releases 1.0, 1.1 and 2.0 (release 1.1's as the
patched copy in `build/eco/src`, the grade's in `build/grade_1200/src` at
0.833 ns), the lock, bench and coverage checks on release 2.2's copy, and
the lock, design and bench checks on release 3.0's copy, which it first
holds to release 2.3's file by file. It places both levels of release 3.0
with the flow's own checks, proves the placed netlists equal to the RTL,
and runs the early sign-off of each level and the floorplan and scan check
with the square outline's rules and its faulted inputs. It also runs the
grade's mutant tests (`make GRADE=1200 sim-mutants sim-mutants-test`), the
lockstep comparison of the grade's ingest with release 1.1's with its fault
run (`make GRADE=1200 sim-ingest-lockstep sim-ingest-lockstep-test`), and
on release 2.3's copy the lockstep against release 2.2, the two tests of
release 2.2's flag and the four-state mutant tests, each with its fault run
(`make ci-power-sims`). The parts run side by side on one thread each, as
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
| `make signoff` | 1.0: every level to GDS (about 4 minutes on 8 threads), the hand-off views (`make handoff`, into `build/handoff`) and the own checks (`make own-checks`) | about 35 minutes |
| `make signoff-eco` | 1.1 on 1.0's layouts: the patched copy and its synthesis, the ECO stage (`make eco`, into `build/eco`), the hand-off views (`make handoff RELEASE=1.1`, into `build/handoff_1.1`) and the own checks on the ECO's top | about 45 minutes |
| `make signoff-2.0` | 2.0: release 1.1's layouts and hand-off views, which the grade is held to, the grade's layouts with `GRADE=1200` in `build/grade_1200` (about 10 minutes on 12 threads), `bioko_de_1200` and `bioko_dce_1200`, the hand-off views (`make handoff RELEASE=2.0 GRADE=1200`, into `build/handoff_2.0`) and `make own-checks-2.0 GRADE=1200` | about 52 minutes on 12 threads |
| `make signoff-2.1` | 2.1: release 1.1's top, release 2.0's layouts and hand-off views, 2.1's layouts with `GRADE=1200 SPARES=1` in `build/grade_1200_spares`, `bioko_de_2_1` and `bioko_dce_2_1`, the hand-off views with the spare list (`make handoff RELEASE=2.1 GRADE=1200 SPARES=1`, into `build/handoff_2.1`) and `make own-checks-2.1 GRADE=1200 SPARES=1` | about 68 minutes on 12 threads |
| `make signoff-2.2` | 2.2: the layouts of releases 1.0 to 2.1, the sign-off of 2.1's partition and its hand-off views, the change (`make keep-error GRADE=1200 SPARES=1`, into `build/grade_1200_spares/keep_error`), `bioko_dce_2_2`, the hand-off views (`make handoff RELEASE=2.2 GRADE=1200 SPARES=1`) and `make own-checks-2.2 GRADE=1200 SPARES=1`, which holds the spare check with the plan and the endpoint comparison with 2.1 | about 86 minutes on 7 threads |
| `make signoff-2.3` | 2.3: the layouts of releases 1.0 to 2.2 and 2.2's hand-off views (its frozen start and drop-in reference), 2.3's layouts with `GRADE=1200 SPARES=1 POWER=1` in `build/grade_1200_spares_power`, `bioko_de_2_3` and `bioko_dce_2_3`, the power breakdown of both (`build/signoff/power_breakdown_2_3.rst`), the hand-off views (`make handoff RELEASE=2.3 GRADE=1200 SPARES=1 POWER=1`) and `make own-checks-2.3 GRADE=1200 SPARES=1 POWER=1` | about 88 minutes on 10 threads |
| `make signoff-3.0` | 3.0: its layouts with `GRADE=1200 SPARES=1 POWER=1 OUTLINE=square` in `build/grade_1200_spares_power_square`, `bioko_de_3_0` and `bioko_dce_3_0`, the power breakdown with its fault test (`make power-breakdown-3.0`), the hand-off views with the spare list and the bump map (`make handoff RELEASE=3.0 GRADE=1200 SPARES=1 POWER=1 OUTLINE=square`, into `build/handoff_3.0`) and `make own-checks-3.0 GRADE=1200 SPARES=1 POWER=1 OUTLINE=square`; `make recovery-power-3.0` with the same settings then measures the recovery stage's saving | about 83 minutes on 8 threads |

`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` applies
the release bars. `make eco-test` shows the ECO's cell finder refusing
faulted inputs, `make handoff-test` the hand-off check failing on faulted
copies, and `make check-spares GRADE=1200 SPARES=1 SPARES_STAGE=4_cts` runs
the spare check and its fault test on one stage. `make TRIAL=name` builds
into a folder of its own beside the release's, and a level's
`3_place.trial.txt` target runs the floorplan trial on its placement, as in
run 38. `make doc-pictures` draws release 1.0's picture, and with
`GRADE=1200`, `SPARES=1`, `POWER=1` and `OUTLINE=square` added in turn those
of releases 2.0, 2.1, 2.3 and 3.0. `make ir-pictures` draws the IR drop maps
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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
