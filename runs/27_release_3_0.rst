Runs 39 to 41: release 3.0, the square outline
===============================================

Release 3.0 is release 2.3 in a 196.56 x 196.29 um outline (Bioko-DCE
specification, section Release 3.0, the square outline). Run 38 chose the
bank rows and the trees; run 39 laid out and signed off both levels in the
work tree; run 40 was the first release run from a clean checkout, and run
41 the release.

Run 39: the work tree
---------------------

Both levels routed with no router marker (setup +15.1 ps in the
partition's extraction, +15.0 ps at the top). The partition signed off but
for ``record``, since the run had no ``--record``. The top failed three
more items::

  FAIL  routing      4 of 5 items passed
        fail rules/Lef58EolKeepOut/M5: 14 in .../routing/violations.txt: _1158_ and inst:u_de at 123.882 176.195 um, ...
  FAIL  levels       0 of 1 items passed
  FAIL  faults       0 of 2 items passed
        fail clear_drops_event: no item of bench went from pass to fail

The routing markers lay on five records pins. The top's wire into each pin
ends 38 nm inside the partition's edge (``_1158_``, for ``rec_tdata[76]``,
runs on M5 from 176.272 to 176.316 um and turns on a via just outside),
and the end-of-line keep-out of that end met the partition's own M5 wires
on the tracks between the pins (``rec_tdata[123]`` on the track 96 nm west
of the pin, up to 176.172 um), which the abstract keeps as obstructions
within 1 um of the edge. The top's router does not judge that rule
against a block's obstructions. The partition's route stage now keeps M5
out of the last 0.5 um below the north edge beside every north pin. A
keep-out between neighbouring pins alone left 3 markers at the westernmost
pin (``side_done[1]``, with no pin to its west); with three tracks on each
side of every pin the trial layouts of both levels passed the routing
check (5 of 5 items). ``levels`` failed because the partition's run had no
record. The two fault patches named release 2.3's build folder, so under
them 3.0's copy was unchanged and its bench passed; 3.0 has patches of
its own (``square_3_0/faults``).

The own checks of release 3.0 passed on the work tree's layouts, among
them flat setup on the hand-off constraints of +13.74 ps at SS.

Run 40: first release run
-------------------------

A clean checkout of commit d692a88 with an empty build folder ran ``make
signoff-3.0 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in 69
minutes::

  SIGNOFF PASS bioko_de_3_0: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS bioko_dce_3_0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
  handoff: PASS (build/handoff_3.0)
  own checks 3.0: FAIL: sources
  signoff-3.0: FAIL: recovery-power own-checks

Both failures were the project's own scripts. The source check compared
3.0's copy with a copy of 2.3's that its sub-make never made, since that
sub-make took ``OUTLINE=square`` from its caller's command line; it now
clears ``OUTLINE``. The recovery measurement looked for the sign-off runs
in the release's build folder rather than in ``build/signoff``. Every
other own check passed. The record rows of both levels were committed from
this run (commit 6268b97).

The recovery measurement, mended, ran the route stage again with the
activity and compared the result with the release's layout; the
partition's netlists differed, because with the activity the stage sized
1,101 cells down and swapped 1,042, against 789 and 1,009 without it. The
measurement now routes each level again without the stage and takes the
power at TT of that layout and of the release's, both with the sign-off
activity (``make recovery-power-3.0``, after ``make signoff-3.0``).

Run 41: the release
-------------------

A clean checkout of commit 3d39dd5 with an empty build folder ran ``make
signoff-3.0 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, with run
40's record committed, in 83 minutes. Its netlists and DEFs are byte-equal
to run 40's. It ended::

  SIGNOFF PASS bioko_de_3_0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS bioko_dce_3_0: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  handoff: PASS (build/handoff_3.0)
  own checks 3.0: PASS
  signoff-3.0: PASS

``lock`` is not applicable in a checkout outside the project's tree, as in
runs 35 and 37; the work tree's runs of run 39 passed it. The figures of
both levels against release 2.3's (run 37):

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 41)
     - release 2.3 (run 37)
   * - die
     - 196.56 x 196.29 um, 38,583 um2
     - 232.416 x 166.050 um, 38,593 um2
   * - partition setup / hold (sign-off)
     - +11.3 / +12.8 ps
     - +11.6 / +11.0 ps
   * - top setup / hold (sign-off)
     - +19.8 / +13.3 ps
     - +18.5 / +9.5 ps
   * - flat setup SS, hand-off / mode constraints
     - +15.0 / +15.0 ps
     - +3.3 / +3.6 ps
   * - flat hold FF, hand-off / mode constraints
     - +13.4 / +13.4 ps
     - +11.4 / +10.8 ps
   * - flat insertion SS, skew
     - 244.5 to 278.3 ps, 33.8 ps
     - 275.4 to 332.0 ps, 56.5 ps
   * - power_mw, top with the partition / partition
     - 108.6 / 69.7 mW
     - 108.3 / 69.1 mW
   * - beyond the 51.4 mW of SRAM budgets
     - 57.2 mW
     - 56.9 mW
   * - static IR, top VDD / VSS / VDD_DE
     - 0.98 / 1.22 / 0.35%
     - 1.01 / 1.13 / 1.08%
   * - static IR, partition VDD_DE / VSS
     - 0.27 / 0.30%
     - 0.20 / 0.23%
   * - SLVT share
     - 3.15%
     - 2.60%
   * - placed contents
     - 59.8%
     - 59.8%
   * - spares, top / partition
     - 756 cells (1.60%), 4 on reg_clk / 765 cells (3.80%)
     - 824 cells, 4 on reg_clk / 612 cells
   * - mutants, all / control
     - 28 of 30 / 19 of 20 at the top, 28 of 30 / 20 of 20 in the partition
     - 28 of 30 / 19 of 20

The top's VDD_DE drop fell from 1.08% to 0.35%, since the partition's four
VDD_DE bumps now stand over it with every pad wholly on one domain. The
power is 0.3 mW over release 2.3's. The clock trees, longer and of SLVT
buffers, draw 0.95 mW more (partition 2.90 against 2.51 mW, top 5.51
against 4.95 mW), and the top's switching power is 0.6 mW less (13.65
against 14.24 mW), from the power breakdowns of both runs
(``build/signoff/power_breakdown_3_0.rst``).

The records paths, flat on the hand-off constraints at SS, read as
follows: from the emitter's flops through the partition's pins, the clamps
and the buffered north band to the output slice +129.6 ps, from the slice
to the ``rec_`` ports +95.8 ps, and from ``rec_tready`` into the registers
+20.9 ps.

``make handoff-test RELEASE=3.0`` with the release's settings, on run
41's hand-off folder, ended ``bad hand-off test: PASS (30 cases)``: each
faulted copy, the nine of the bump map among them, failed the folder's
check for its own reason.

``make recovery-power-3.0`` on run 41's build folder gave the figures of
the specification's section Release 3.0, the square outline: the recovery
stage saves 0.06 mW in the partition (24.254 to 24.198 mW at TT without the
SRAM budgets) and 0.22 mW at the top (33.895 to 33.672 mW), 0.28 mW in all.

Earlier releases
----------------

A clean checkout of commit 68a1f8b, pulled to 7bade98 (no flow script
changed after d692a88), rebuilt releases 1.0 to 2.3 with ``make eco`` and
the ``final`` and ``keep-error`` targets of each. The final netlists and
DEFs of every level and the synthesized netlists of 1.1, 2.1, 2.2 and 2.3,
25 files, are byte-equal to run 37's. Only the partitions' route stages
ran again at the pull, since the partition's route script gained the
records-pin keep-out, which no earlier release turns on.

CI
--

``.ci/run`` in a clean clone of 7bade98 with an empty home ran ``make ci``
on four threads, beside run 41 on eight, and passed in 21.9 minutes. In a
clean clone of f9e24d5, beside the hand-off fault test on four threads for
its first ten minutes, it passed (exit 0) in 20.4 minutes, 0.4 over its
20-minute aim. It now places release 3.0 and runs the floorplan check with
the square outline's rules and its five faulted inputs.

What was not run
----------------

The antenna check is not applicable at either level, as in every release.
The byte-equal rebuild of the earlier releases is not part of ``make
signoff-3.0``.
