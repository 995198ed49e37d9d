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

![Top level after routing; the VDD_DE partition is the block along the south edge](doc/images/bioko_dce_final.png)

## Targets and results

Figures are from the layouts of commit 7a746b3 (run 11) and the whole
sign-off runs 13 and 14 on commit d03585f, as the run column says; the RTL is frozen at commit 2f1efa3. Runs are
recorded in [runs/](runs/runs.csv).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0.943 ns, slack at least 0 | top +19.9 ps, partition +19.3 ps (extracted); flat +12.1 ps | 10, 11 |
| hold at FF, 8 ps uncertainty | slack at least 0 | top +13.8 ps, partition +13.4 ps; flat shift mode +2.3 ps | 10, 11 |
| register port, scan shift | 200 MHz asynchronous, 100 MHz | constrained per mode; no negative slack in flat timing of func, sketch, shift | 11 |
| modes signed off | func, sketch, shift | partition: SIGNOFF PASS in func and shift; top: open, see Status | 13 |
| port budgets | ingest 425, records 470, sketch 400 ps, register 2.0 ns | in the SDC of every mode; slack and port skew pass at the top | 10 |
| insertion delay, skew (flat) | at most 350 ps, 80 ps | 295.0 to 330.8 ps, 35.8 ps at SS | 11 |
| SLVT share | at most 28% | 0% (RVT and LVT only) | 10 |
| outline | 1.4:1 at 53% | 232.416 x 166.050 um, 52.8% of contents | 10 |
| pins, layers | ingest west, records east, sketch north, register and clock south-west; M1 to M7 | floorplan check passes; signals on M2 to M7 | 11 |
| static IR at 1.25 x peak | 2.0% top, 0.4% partition | top VDD 2.73%, VSS 2.83% (open); partition passes (0.30%, 0.30% in run 09) | 14, 13 |
| power-cycle simulation | no unknown into always-on logic, clean output after power-up | passes on the RTL and the final netlists | 10 |
| pair time | at most 2,150 cycles per 8 KB pair | 2,048 (`FIGURE pair_cycles`) | bench |
| sketch latency, pairing latency | 10 and 7 cycles | checked on every sub-chunk by the bench and an RTL assertion | bench |
| cells | about 48,000 | 56,093 at freeze (top 42,111, partition 13,982); 56,638 at first synthesis | 2f1efa3 |
| scan chains | each under about 800, one domain and one clock | top 9 x 727 to 736 (clk) and 1 x 75 (reg_clk); partition 8 x 747 to 748; all shift cleanly | 11 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | 27 of 30 and 18 of 20; 100% and 100% with five reasoned exclusions | bench |


## Status

The design is not signed off. The top's last whole run (run 14) failed on
two pending rows that its own recording made stale, which are now removed,
and is open on the three items below; no whole run has been made since. Both levels are routed to GDS with the
partition as a hardened block, and `make signoff` runs the sign-off command
on both and the project's own checks.

The partition `bioko_de` is signed off: its whole run on the layouts of
commit d03585f (run 13) ends in `SIGNOFF PASS bioko_de: 28 passed`, in its
modes func and shift at every corner, IR drop included.

Closed at the top: function (bench, gate simulation, coverage, mutants),
equivalence, structure, placement, routing, DRC and LVS as far as ASAP7 allows
(the kit has no LVS deck and no fakeram layouts), slack in every mode and
corner, and clocks.

Open, each in `signoff/pending` with its figure:

- top IR drop, VDD 2.72% and VSS 2.83% against 2.0%, with the bumps on a 50 um
  pitch; the drop is the spreading from the few bumps over the north band;
- slew on 66 scan-enable pins of the sketch unit, 0.340 ns against 0.32 ns at SS;
- the top's reset crossing in func mode, where the checker finds `rst_n` and
  `reg_rst_n` reaching flops through the `scan_mode` bypass of the reset
  synchronizers;

Known weaknesses: mutants drawn with `--seed 2` reach only 24 of 30 in the full
draw; three survivors of the default draw (the clamp enable, the partition
clock-gate enable, the request synchronizer's first stage) cannot show in a
two-state bench and are covered only by the four-state power-cycle run. The
flat insertion delay has 19 ps of margin. SRAM timing and power rest on
typical-only views and the specification's power budgets, so their slack and
IR figures are estimates.

RTL freeze: commit 2f1efa3. At freeze the top has 42,111 cells (5,617 um2 of
cells, 810 um2 of macros) and the partition 13,982 cells (2,725 um2 of cells,
11,236 um2 of macros); 53% utilization at 1.4:1 gives a die of
232.416 x 166.050 um (38,593 um2). A later RTL change needs a reason from a
report, a review or a failing test.


## Building and testing

The test command is `make ci`. It runs the lock, bench, mutant and coverage checks of
the sign-off command, places both levels with the flow's own checks, proves
the placed netlists equal to the RTL, runs the early sign-off of each level and
the floorplan and scan check with its faulted inputs. `make signoff` builds
every level to GDS, runs the sign-off command on the partition and then the
top, and runs the project's own checks (`make own-checks`). `.ci/run` installs
what CI needs and calls `make ci`.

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
