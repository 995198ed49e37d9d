# Bioko-DCE

Bioko-DCE is the content-defined delta compression engine of a storage
controller. It takes chunk pairs (a reference, then a target) on a 128-bit
AXI4-Stream, cuts them into sub-chunks with a 32-bit gear hash over eight byte
lanes, sends two 16-bit super-features per sub-chunk to the similarity index,
pairs each target sub-chunk with a similar reference sub-chunk, extends the
match 16 bytes a cycle in both directions, and sends copy and insert records on
a second 128-bit AXI4-Stream. It is built in ASAP7 for a 1.06 GHz core clock,
with the compare engine, the emitter and the eight buffer SRAMs in a switched
VDD_DE partition (`bioko_de`) inside the always-on top (`bioko_dce`).

![Placed cells of the always-on top (blue) and of the VDD_DE partition (green), with the SRAMs in grey and the partition's outline in white; wires and supply grid left out](doc/images/bioko_dce_layout.png)

## Targets and results

Figures are from release 1.0: the whole `make signoff` of run 18 from a clean
checkout of commit 85afb5e, whose layouts are those of run 17 (commit
39ed303) bit for bit, and the `signoff run --release` of both levels on them.
The RTL is frozen at commit 2f1efa3, with one later change (the reset bypass,
commit 1a4e28b, for the crossing check). Runs are recorded in
[runs/](runs/runs.csv), the release in
[runs/17_release_1_0.rst](runs/17_release_1_0.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0.943 ns, slack at least 0 | top +16.7 ps, partition +44.5 ps (extracted); flat +11.2 ps | 17 |
| hold at FF, 8 ps uncertainty | slack at least 0 | top +11.8 ps, partition +11.6 ps; flat +11.6 ps in every mode | 17 |
| register port, scan shift | 200 MHz asynchronous, 100 MHz | constrained per mode; no negative slack in sign-off or flat timing of func, sketch, shift | 17 |
| modes signed off | func, sketch, shift | SIGNOFF PASS at both levels, in every mode and corner | 17, 18 |
| port budgets | ingest 425, records 470, sketch 400 ps, register 2.0 ns | in the SDC of every mode and in the hand-off SDC; port skew at most 9.5 ps (47 ps allowed) | 17 |
| insertion delay, skew (flat) | at most 350 ps, 80 ps | 262.4 to 330.3 ps, 67.9 ps at SS | 17 |
| SLVT share | at most 28% | 0% (RVT and LVT only) | 17 |
| outline | 1.4:1 at 53% | 232.416 x 166.050 um (38,593 um2), 52.8% of contents at freeze | 17 |
| pins, layers | ingest west, records east, sketch north, register and clock south-west; M1 to M7 | floorplan check passes; signals on M2 to M7 | 17 |
| static IR at 1.25 x peak | 2.0% top, 0.4% partition (3% in all) | top VDD 1.36%, VSS 1.21%, VDD_DE 1.11%; partition 0.21% on both rails | 17 |
| power-cycle simulation | no unknown into always-on logic, clean output after power-up | passes on the RTL and the final netlists | 17 |
| pair time | at most 2,150 cycles per 8 KB pair | 2,048 (`FIGURE pair_cycles`) | 17 |
| sketch latency, pairing latency | 10 and 7 cycles | checked on every sub-chunk by the bench and an RTL assertion | 17 |
| cells | about 48,000 | 55,950 in synthesis (top 41,968, partition 13,982); 56,638 at first synthesis | 17 |
| scan chains | each under about 800, one domain and one clock | top 9 x 735 to 736 (clk) and 1 x 75 (reg_clk); partition 8 x 747 to 748; all shift cleanly | 17 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | top 29 of 30 and 19 of 20, partition 28 of 30 and 20 of 20; 100% lines and branches with three reasoned exclusions | 17 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF | all built by `make handoff` and checked; see doc/integration.rst | 17, 18 |

## Status

Release 1.0 is signed off. `make signoff` from a clean checkout of commit
85afb5e (run 18) ends in `signoff: PASS`: SIGNOFF PASS at both levels, the
hand-off views built and checked, and every own check passing (scan shift
through all 26 chains, flat timing of the three modes at three corners, flat
insertion and skew, SLVT share, four-state reset and power-cycle runs on the
final netlists, floorplan check). `signoff run --release` passes at both
levels on the same layouts, and `signoff/pending` is empty. The partition
`bioko_de` is a hardened block in the switched VDD_DE domain; the top
`bioko_dce` holds it with its isolation clamps.

Known weaknesses: the flat skew is 67.9 ps against 80 ps at SS, because the
top's registers (262 to 298 ps) arrive well before the partition's (301 to
330 ps), and flat setup has 11 ps to spare. Flat timing reads the hand-off
constraints since run 18; in run 17 it read the mode SDCs, whose port budgets
then counted from the mean over both levels' registers, and the ingest inputs
missed by 10.6 ps there (runs/17_release_1_0.rst). Mutant survivors: the partition
clock gate's enable held at 1 and the partition clock's `clock_on` without
reset show at no port, since the partition is held in reset whenever its
clock is stopped; the four-state power-cycle run does not show them either.
Others are proven or reasoned equivalent (see runs/17_release_1_0.rst). SRAM
timing and power rest on typical-only views and the specification's power
budgets, so their slack and IR figures are estimates. ASAP7 has no LVS deck:
LVS traces metal to the cells' pins and extracts no device. The hand-off UPF
is checked by name only, since no tool here reads its isolation strategies.

RTL freeze: commit 2f1efa3. At freeze the top has 42,111 cells (5,617 um2 of
cells, 810 um2 of macros) and the partition 13,982 cells (2,725 um2 of cells,
11,236 um2 of macros); 53% utilization at 1.4:1 gives a die of
232.416 x 166.050 um (38,593 um2). A later RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command is `make ci`. It runs the lock, bench, mutant and coverage checks of
the sign-off command, places both levels with the flow's own checks, proves
the placed netlists equal to the RTL, runs the early sign-off of each level and
the floorplan and scan check with its faulted inputs. `.ci/run` installs what
CI needs and calls `make ci`; a fresh clone of commit 7ca3d64 with an empty
HOME passed it in 8 minutes on 8 threads.

`make signoff` builds every level to GDS (about 4 minutes on 8 threads from an
empty build folder), runs the sign-off command on the partition and then the
top, builds and checks the hand-off views (`make handoff`, into
`build/handoff`), and runs the project's own checks (`make own-checks`): scan
shift through every chain, flat timing of both netlists on the hand-off
constraints, flat insertion delay and skew, SLVT share, the four-state reset
and power-cycle simulations of the final netlists, and the floorplan check.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` applies
the release bars. A whole run takes about an hour. `make doc-pictures` draws
the picture above and `make ir-pictures` the IR drop maps of the top's last
sign-off run.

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
| `constraints/` | SDC by level and mode, and the power intent in UPF |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level |
| `scripts/` | the project's own checks and flow helpers |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
