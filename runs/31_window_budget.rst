Runs 56 to 63: a window budget for the pair time
================================================

The port mends left one case of the pair time open: a target whose pairings
lie on diagonals of their own, each with a rejected run just short of
MIN_COPY, held its side for about ``64 x (MIN_COPY - 1) / 16`` cycles of
compare. The compare engine now reads at most 768 windows a target (commit
8a0a386; Bioko-DCE interface, section Compare and extend). Run 56 laid out
release 4.0 again in the work tree, run 57 was the first release run, whose
partition failed static IR, run 59 laid the partition out again with a mended
grid, run 60 was the next release run, whose top missed setup by 0.13 ps,
run 62 was the release run that passed, run 63 tried the release bars on
the partition, and runs 58 and 61 were CI.

The case
--------

The port-rule test ``pair_time_near_min_copy`` sends, for each MIN_COPY, six
8 KB pairs of a random 128-byte block repeated 64 times, the target with the
last byte of every MIN_COPY - 1 XORed with 0x3C, at CUT_MASK 0. Every target
sub-chunk pairs with one reference sub-chunk, each on a diagonal of its own,
and every run is one byte short of MIN_COPY. Before the change (commit
48c3163's test on the RTL of 7a40ff2)::

  port_rules: MIN_COPY 4096, a 128-byte block repeated, a byte changed every 4095, pair 1: 5450 cycles
  port_rules: MIN_COPY 4096, a 128-byte block repeated, a byte changed every 4095, pair 2: 4920 cycles
  port_rules: FAIL: pair_time_near_min_copy

.. list-table:: Longest steady pair, cycles
   :header-rows: 1

   * - MIN_COPY, byte changed every
     - before, release 4.0
     - before, release 1.0
     - after, both
   * - 4,096, 4,095
     - 5,450
     - 5,418
     - 2,048
   * - 1,024, 1,023
     - 3,438
     - 3,384
     - 2,048
   * - 512, 511
     - 2,536
     - 2,479
     - 2,048
   * - 256, 255; 192, 191; 128, 127
     - 2,048
     - 2,048
     - 2,048

Cause and fix
-------------

To decide whether a pairing reaches MIN_COPY the compare must read its run
up to MIN_COPY bytes, 16 a cycle, and runs on different diagonals share no
reads. No rule that gives a copy exactly when a run reaches MIN_COPY can
bound the pair time for every contents at a large MIN_COPY, and the register
must take every value of bits 13:0 (the locked testbench reads 0x3FFF back).
The compare therefore counts the windows that a target's extensions read, and
a pairing that still needs a window after the 768th gives no copy while the
target's later pairings are dropped. The figure of 768 leaves room for
contents on one diagonal (at most 512 windows plus 2 a copy, 640 in all) and
keeps a side free within the next pair's ingest: the compare's own cycles are
at most ``768 + 64 x 10 + 2 = 1,410`` in release 4.0, and a side is free at
most about 1,953 cycles after its pair event (Bioko-DCE specification,
section Throughput). No MIN_COPY of 48 or less can reach the budget, and no
run of the locked testbench reads more than 513 windows a target on releases
1.0 and 4.0 (counted by a print added to a copy of the RTL, not committed),
so their records are unchanged; the generated cases are unchanged as well.

The counter costs one 10-bit down-counter and two flags. Release 4.0's
synthesized contents stay at 52.8% of the outline.

Tests
-----

``pair_time_near_min_copy`` (the input above, six MIN_COPY values) and
``pair_time_diagonal`` (MIN_COPY 4,096, bytes 4,095 and 8,191 inverted,
until now a listed miss at 4,920 cycles) pass on releases 1.0 and 4.0 and
are in the default list, so CI runs them on both. ``effort_budget`` sends two
pairs at MIN_COPY 2,000 whose rejected pairings and one copy read exactly
768 windows, and 769 with one byte moved: the copy is kept in the first and
dropped in the second, where the rule without a budget gives two copies in
each. Its constants come from the reference model
(``tests/port_rules/gen_budget.py``), whose check was seen to fail on a
changed constant. The partition's pair-time bench adds three pairs,
``near_min_copy`` (the budget spent at the 60th pairing, 1,849 cycles from
the pair event to ``side_done`` on 4.0, 1,790 on 2.3), ``budget_kept`` and
``budget_cut``, and three fault patches of the budget (the last window one
early, a copy ended at its own last window, later pairings not dropped),
each caught by ``sim-pair-time-test`` and by ``effort_budget``.

The partition's mutant check on the RTL with the budget (before the new
tests) left ``fwd_limit[3]`` stuck at 1 in ``reach_short``: it makes short
pairings read windows, which the budget now keeps within 2,150 cycles, so
``pair_time_short_reach`` no longer failed on it. That test now holds every
steady pair to its ingest time of 1,152 cycles, since short pairings read no
window; on the mutant the pairs take 1,465 cycles and the test fails.

Runs 56 and 57: the first layouts
---------------------------------

Run 56 laid out both levels of commit 8a0a386 in the work tree (8.7
minutes on 10 threads): flow setup +15.3 and +15.0 ps, hold +13.1 and
+13.4 ps, 52.8% synthesized. Run 57, a clean clone of 90f7ddf moved to
a264364 before any step read the moved files, ran ``make signoff-4.0``; its
layouts were byte-equal to run 56's. The partition failed static IR and the
top its routing check::

  fail drop/VSS: 0.45771 % (at most 0.4), 3.2 mV at clkbuf_leaf_28_clk (149.256, 34.02)
  fail rules/Lef58EolKeepOut/M5: 2 in violations.txt: _1216_ and inst:u_de at 190.995 113.660 um, ...

The leaf buffer stood at the west end of the target channel's rows, beside
a grid strap pair only 0.01 um inside them. That pair had M2 vias on 35 of
its 159 ground rails (the pairs further in have 212, a channel's own pairs
163), so the buffer's current ran along the 18 nm M2 rails to the next pair.
The grid script took a grid pair for a channel end when it stood inside the
rows at all. It now asks for the same 0.1 um inset as a pair of its own, so
both channels' west ends got their own pairs (commit 58abf88). The two
end-of-line keep-outs were the top router's, beside the partition's north
edge, and did not recur on the new layouts.

Run 59 laid both levels out again with the new grid in the work tree, on 4
threads: partition VSS 1.81 mV and VDD_DE 1.91 mV (0.27%), the top's routing
check clean. Run 60, the release run of 58abf88, gave byte-equal layouts
on 10 threads. The partition signed off; the top failed setup by 0.13 ps::

  fail setup/func/SS: -0.00013 ns (at least 0), rec_tready to u_rec_out/ev_pair$_DFF_PN0_/D; 1 of 13575 endpoints miss

The path runs from the east-edge port to ``ev_pair``, placed at x = 65 um
beside its loads, through two repair buffers. The recovery stage had swapped
its AND3 and scan mux from L to R, down to the flow's 15 ps floor, and the
top's sign-off counts port budgets from another reference register, which
takes about 15 ps more on this path (run 57 read +1.8 ps on the same path).
Release 3.0's build keeps the thresholds of port paths in the recovery stage
for this reason, and release 4.0's now does too (commit e75579a).

Run 62: the release run
-----------------------

A clean clone of e75579a with an empty build folder ran ``make signoff-4.0
THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``. Its layouts are
byte-equal to those of a work-tree run on 5 threads. The recovery stage kept
the port paths' thresholds and sized cells down where it had taken its
sizing back before (2,307 cells down, 130 up), and ended at the flow's
floor (setup 15.0 ps, hold 10.7 ps). The run ended ``signoff-4.0: PASS``
after 105 minutes::

  release hashes: PASS, 36 files byte-equal
  earlier-releases: PASS
  SIGNOFF PASS bioko_de_4_0: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS bioko_dce_4_0: 30 passed; not applicable: lock, antenna, rebuilt, record
  handoff: PASS (build/handoff_4.0)
  own checks 4.0: PASS
  signoff-4.0: PASS

The partition's mutants::

  all:     90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
  note: all: 86.7% by the design's own bench alone, which is what binds at a release

The locked bench alone now reaches the release bar of 85%, where run 53
gave 83.3%: ``setup`` without reset was proved equivalent again, and
``fwd_limit[3]`` stuck at 1 is the fourth survivor of the locked bench, as
it was. ``--release`` was not applied, since the figures that it compares
with ``runs/signoff.csv`` were those of run 53 until this run recorded its
own. A ``--release`` run of the partition on the same layouts in the work
tree (run 63), before the new record, passed every check but ``record``
(``wire_length_um: 2.5495e+05, recorded as 2.495e+05``). With run 62's
figures in ``runs/signoff.csv`` run 63 then applied ``--release`` to both
levels on the same layouts::

  SIGNOFF PASS bioko_de_4_0: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS bioko_dce_4_0: 32 passed; not applicable: antenna, rebuilt

The first try of the top ran beside the partition's and errored in power and
ir, which read the partition's report while that run was rewriting it; the
top was then run again alone.

.. list-table:: Release 4.0, run 53 against run 62
   :header-rows: 1

   * - figure
     - run 53
     - run 62
   * - synthesized contents
     - 20,362 um2, 52.8%
     - 20,371 um2, 52.8%
   * - setup at sign-off, top and partition
     - +17.4 ps, +18.3 ps
     - +16.6 ps, +16.9 ps
   * - hold at sign-off, top and partition
     - +12.9 ps, +12.2 ps
     - +10.3 ps, +13.4 ps
   * - flat setup and hold, hand-off constraints
     - +15.0 ps, +12.2 ps
     - +13.8 ps, +10.7 ps
   * - flat insertion at SS, skew
     - 276.6 to 334.7 ps, 58.1 ps
     - 263.6 to 322.9 ps, 59.3 ps
   * - power, top with the partition (partition)
     - 101.54 mW (62.53 mW)
     - 101.33 mW (62.65 mW)
   * - static IR, top VDD, VSS, VDD_DE; partition VDD_DE, VSS
     - 1.08, 1.15, 0.98; 0.27, 0.26%
     - 1.01, 1.12, 0.98; 0.27, 0.26%
   * - SLVT
     - 2.19%
     - 2.10%
   * - mutants, partition and top
     - 27 (locked bench 25) and 28 of 30
     - 27 (locked bench 26) and 29 of 30
   * - coverage of lines, partition and top
     - 100%, 98.9%
     - 100%, 98.5%

The top's coverage leaves 21 lines and 9 branches, five lines and two
branches more than run 53: the budget's lines in the compare engine, which
the locked bench never reaches and the port-rule tests reach in the
partition's own coverage.

Runs 58 and 61: CI
------------------

``.ci/run`` in a clean clone with an empty home on four cores passed (exit
0) both times: 21.3 minutes for 90f7ddf beside run 57 (run 58), and 19.9
minutes for 58abf88 beside run 60 (run 61). The new port-rule tests and the
pair-time bench's three pairs are the parts that were added; their share of
the time was not measured apart.

Not checked
-----------

The window budget's bound on the side-free time (about 1,953 cycles after
the pair event in release 4.0) is derived, not searched: the slowest pair
measured is ``near_min_copy`` at 1,849 cycles. The pair-time bench has no
rule for skipped or short pairings, and none of its pairs has one. Releases
1.0 to 3.0 as signed off, built at commit 1fec6fe, keep the unbounded pair
time.
