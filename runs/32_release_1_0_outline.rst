Runs 64 to 67: release 1.0's outline with the mended RTL
========================================================

``make signoff`` builds release 1.0's two levels from this tree's RTL, which
carries the port mends and the compare's window budget. On a clean checkout
of commit 26079b6 it failed two items of the top's sign-off, both outside
the pending list. These lines are from that checkout's run, which is not a
run of this table::

  bioko_dce:goals:die_area_um2: 38727 (at most 38600)
  bioko_dce:record:excepted_endpoints: 1124, recorded as 1116 (within 0.02)

Run 64 built the layouts of 26079b6's sources in the work tree. Its
floorplan printed the grown outline::

  outline: core 232.848 x 166.320 um (38727 um2 for 20459 um2 of contents), partition 197.856 x 114.750 um at x 34.992, band 26.5 um

Run 65 ran ``make signoff`` with ``SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 51eddfe with an empty build folder on 8 threads. It ended
``signoff: PASS`` in 41.2 minutes. Run 66 ran ``make signoff`` without
flags on a clean checkout of commit 9ae82c6, which holds run 65's record,
and ended ``signoff: PASS`` in 41.0 minutes with the record compared. Run
67 was CI.

Cause
-----

The flow took the outline from the synthesized contents of both levels
(Bioko-DCE specification, section Outline). The width rounds up to the next
0.432 um step once the contents pass 20,449.4 um2 at 53%. Release 1.0 had
20,387 um2 at its freeze, and the mended RTL has 20,459 um2, so the die grew
by one step in width and one row in height, to 38,727 um2. The goal holds
the die to the outline of the frozen RTL, 232.416 x 166.050 um.

The top's record held release 1.0's figures as signed off at 85afb5e,
before the mends. The mends put eight more endpoints under the top's
exceptions. Release 4.0 has the same eight over release 2.3 (1,120 to
1,128).

Fix
---

The Makefile gives release 1.0 the outline and partition box of the frozen
RTL (``OUTLINE_UM``), as the grade's releases have (commit e3dabd3). At the
default synthesis the mended contents fill 53.01% of that outline, over the
53% that the floorplan check holds. Release 1.0 is therefore synthesized
for area, as release 4.0 is, which gives 20,295 um2, or 52.6%. The ECO's
synthesis of release 1.1's patched copy takes the same options (commit
51eddfe), so that its cell finder compares netlists built alike. ``make
eco`` in the work tree then matched the patched netlist to the new
synthesis at 7,881 points, and the ECO's top routed with +24.5 ps of setup
slack. Release 1.1's sign-off was not run.

Run 65's figures replace release 1.0's in ``runs/signoff.csv``. Release 1.0
as signed off keeps its own record at commit 1fec6fe, where ``make
earlier-releases`` builds it.

.. list-table:: Release 1.0, as signed off and with the mended RTL
   :header-rows: 1

   * - figure
     - as signed off (run 18)
     - mended RTL (run 65)
   * - die
     - 232.416 x 166.050 um
     - 232.416 x 166.050 um
   * - synthesized contents, share of the outline
     - 20,387 um2, 52.8%
     - 20,295 um2, 52.6% (for area)
   * - synthesized cells, top and partition
     - 41,968 and 13,982
     - 40,349 and 14,138
   * - setup slack, top and partition
     - +16.7 and +44.5 ps
     - +33.6 and +23.5 ps
   * - hold slack, top and partition
     - +11.8 and +11.6 ps
     - +8.0 and +13.3 ps
   * - flat setup at SS, hold at FF
     - +11.2 and +11.6 ps
     - +24.5 and +10.1 ps
   * - insertion delay at SS, skew (flat)
     - 262.4 to 330.3 ps, 67.9 ps
     - 294.5 to 344.2 ps, 49.7 ps
   * - static IR, top VDD, VSS, VDD_DE
     - 1.36%, 1.21%, 1.11%
     - 1.29%, 1.32%, 1.11%
   * - static IR, partition VDD_DE, VSS
     - 0.21%, 0.21%
     - 0.26%, 0.19%
   * - power at TT, top with the partition and partition
     - 113.7 and 70.6 mW
     - 114.2 and 71.1 mW
   * - excepted endpoints of the top
     - 1,116
     - 1,124
   * - mutants caught, top and partition
     - 29 and 28 of 30
     - 28 and 26 of 30
   * - coverage of lines, top and partition
     - 100% and 100%
     - 98.7% and 99.0%

The top's sign-off in run 65::

  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bioko_dce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The goals were ``die_area_um2`` at 38,593 (at most 38,600) and
``bench_pair_cycles`` at 2,048 (at most 2,150). The partition gave SIGNOFF
PASS with 26 checks, and the hand-off check and every own check passed.

Run 66 compared every recorded figure::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bioko_de: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bioko_dce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: PASS

Its final DEFs of both levels are byte-equal to run 65's and to the work
tree's layouts. CI (run 67, a clean clone of 9ae82c6 with an empty home on
4 cores beside run 66) passed in 19.7 minutes.

Not run
-------

The lock check is not applicable in a clean checkout; ``signoff lock`` in
the work tree at 9ae82c6 gave LOCK PASS. The targets of releases 1.1 to 3.0
with the mended RTL were not run. The SS insertion delay of 344.2 ps leaves
5.8 ps below the 350 ps target.
