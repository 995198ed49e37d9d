Bioko-DCE integration
=====================

Bioko-DCE is hardened as one block, ``bioko_dce``, with the VDD_DE partition
``u_de`` inside it as a hardened block of its own. The chip sees a 1.06 GHz
core clock, an asynchronous register port, two supplies and a common ground,
and the sleep handshake with the power manager. The ports, records and
registers are given in the Bioko-DCE interface, and the structure, floorplan
and budgets in the Bioko-DCE specification. Each figure below names the run
that measured it, as the run records give it.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - built by
     - what changed
   * - 1.0
     - ``make signoff`` (run 18 from a clean checkout of commit 85afb5e;
       rebuilt in runs 19 and 21, whose netlists and DEFs are equal)
     - first release
   * - 1.1
     - ``make signoff-eco`` (run 21)
     - a CLEAR keeps the event counted at its own edge, so a counter cleared
       in a cycle that holds its event reads 1 (Bioko-DCE interface, section
       Register port); nothing else
   * - 2.0
     - ``make signoff-2.0`` (run 29 from a clean checkout of commit 27bf352)
     - the 1.2 GHz grade: ``clk`` at 0.833 ns with release 1.1's function,
       outline, pins, supplies and bump map (see Release 2.0 below)
   * - 2.1
     - ``make signoff-2.1`` (run 33 from a clean checkout of commit 93473b1)
     - release 2.0 laid out again with spare groups in both levels, for
       later changes in metal alone (see Release 2.1 below)
   * - 2.2
     - ``make signoff-2.2`` (run 35 from a clean checkout of commit 152fd46)
     - STATUS bit 4, KEEP_ERROR, made in the metal layers of release 2.1's
       top from its spare cells (see Release 2.2 below)
   * - 2.3
     - ``make signoff-2.3`` (run 37 from a clean checkout of commit 3ad6287)
     - release 2.2's function laid out again in both levels for lower
       power, with a clock gate ahead of each SRAM (see Release 2.3 below)
   * - 3.0
     - ``make signoff-3.0`` (run 41 from a clean checkout of commit 3d39dd5)
     - release 2.3 in a 196.56 x 196.29 um square outline, with new
       floorplans, pins, bump map, grid and clock trees; not a drop-in (see
       Release 3.0 below)
   * - 4.0
     - ``make signoff-4.0`` (run 53 from a clean checkout of commit
       ff5e80f, moved to 2886749 during its layout; first signed off in
       run 48 at commit 8433cb3 without the port mends)
     - release 2.3 with its eight buffer banks in four 256x256 macros,
       seven SRAMs in all, for less power, and the five port departures of
       the earlier releases mended; a drop-in for 2.3 (see Release notes
       from 2.3 to 4.0)

Release 1.1 is a functional ECO of release 1.0's routed top. The RTL change
(the counters' clear in ``bioko_regport_regs``) and the bench's counter model
are patches in ``eco/`` that the build applies to a copy of the sources, so
that release 1.0 still builds from ``rtl/`` and ``tb/`` as it was signed off.
The copy is synthesized with release 1.0's script as the reference netlist.
The cells to change are found from the difference between the two
syntheses: only bit 0 of the four counters takes new logic. Eight cells (an
XOR2 and an OR2 for each counter) are placed in filler sites beside the
counters' flip-flops, six cells of the old logic are removed, and 37 nets are
routed again. No other cell moves, and the clock tree, pins and outline are
those of release 1.0. The partition is release 1.0's, unchanged. A block
integrated with release 1.0 takes release 1.1's views in place of the top's
views, with no change to its floorplan, supplies or constraints.

Release 2.0 is a speed grade of release 1.1, built as new layouts of both
levels from release 1.1's sources, with one RTL change of its own that keeps
every cycle at the ports as it was: ``in_tvalid`` reaches the next-state
logic of seven registers and no register enable (Bioko-DCE specification,
section Release 2.0, the 1.2 GHz grade). The outline, the partition's box,
the pins with their layers and order, the supply pins of the abstract and the
bump map are release 1.1's; the top's sign-off holds its ports, pins, pin
order and outline to release 1.1's routed top, and the drop-in check compares
the abstract and bump map with release 1.1's. A chip built with release 1.1
takes release 2.0's views in place of 1.1's and raises ``clk`` to 1.2 GHz;
its floorplan, supplies, power sequence and port budgets stay as they were.

Release 2.1 is release 2.0 laid out again, with groups of spare cells in
both levels (Bioko-DCE specification, section Release 2.1, spare groups).
Its RTL, function, constraints and targets are release 2.0's. The outline,
the partition's box, the pins with their layers and order, the supply pins
of the abstract and the bump map are release 2.0's: the top's sign-off holds
its ports, pins, pin order and outline to release 2.0's routed top, and the
drop-in check compares the abstract and bump map with release 2.0's. A chip
built with release 2.0 takes release 2.1's views in place of 2.0's, with no
other change. A later functional change can then be made in the metal layers
alone, from the spare list of the hand-off (see Spare cells).

Release 2.2 adds one software-visible bit to release 2.1: KEEP_ERROR, STATUS
bit 4, which flags an ingest beat with ``in_tkeep[0]`` low, or with
``in_tlast`` low and ``in_tkeep[15]`` low (Bioko-DCE interface, sections
Ingest and Register port). It is made in the metal layers of release 2.1's
routed top alone, from spare cells: no cell is added, removed, moved or
resized, M6 to M9 are release 2.1's, and the partition is release 2.1's,
byte for byte. The outline, pins, supply pins and bump map are release
2.1's. A chip built with release 2.1 takes release 2.2's views in place of
2.1's. Its software may read bit 4, which read 0 before. Its timing sees
two inputs newly timed: ``in_tkeep[0]``, which no logic read before, and
``in_tkeep[15]``, which gains the flag as a second endpoint, both with the
ingest's 425 ps budget.

Release 2.3 is release 2.2's function drawn with less power (Bioko-DCE
specification, section Release 2.3, power recovery in the grade). Each SRAM
has a clock gate of its own that opens only in cycles that access it, and
both levels are laid out again, with new base layers. The ports, registers,
records and every cycle at the ports are release 2.2's, which a lockstep
test of the two RTL versions checks on every output port. The outline, the
partition's box, the pins with their layers and order, the supply pins of
the abstract and the bump map are release 2.2's: the top's sign-off holds
its ports, pins, pin order and outline to release 2.2's routed top, and the
drop-in check compares the abstract and bump map with release 2.2's. A chip
built with release 2.2 takes release 2.3's views in place of 2.2's, with no
other change.

Release 3.0 is release 2.3 in a square outline of 196.56 x 196.29 um, for
a square slot in the chip (Bioko-DCE specification, section Release 3.0,
the square outline). Its function, clocks, modes, port budgets, supplies
and power intent are release 2.3's, and its RTL and bench are release 2.3's
copied unchanged, so the ports, registers, records and every cycle at the
ports are release 2.3's too. Both levels are laid out anew in the square.
The partition is 128.304 x 176.31 um in the south-east corner with its
eight banks in two rows, the pins stand at new places on the same edges
and layers, the bumps have a map of their own, and the clock trees are of
SLVT buffers. It is not a drop-in for release 2.3. A chip that takes it
takes its new abstract, bump map and hand-off views (see Release notes
from 2.3 to 3.0).

Release 4.0 is release 2.3 with its buffers in four fakeram7_256x256
macros, one for each word stream and side, in place of eight
fakeram_256x128 banks (Bioko-DCE specification, section Release 4.0, the
buffers in four 256x256 macros). The block then holds seven SRAMs where
releases 1.0 to 3.0 hold eleven, and the compare engine reads two macros a
cycle instead of four, which takes 6.8 mW off the sign-off window. The
ports, registers, clocks, port budgets, supplies and power intent are
release 2.3's, and the records and super-features are the same, in the
same order, for the same input. Record beats can leave later, by one cycle
for each direction of extension that starts at an odd word (Bioko-DCE
interface, section Releases). The outline, the partition's box and pins,
the top's pins with their layers and order, the supply pins and the bump
map are release 2.3's, so release 4.0 is a drop-in for 2.3 (see Release
notes from 2.3 to 4.0).

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

The figures of release 1.1 are from run 21, a clean checkout of commit
ff301cc with an empty build folder, which ran ``make signoff-eco``
(release 1.1) and then ``make signoff`` (release 1.0). Later commits leave
release 1.x's results as they were, and run 29 rebuilt its netlists and
DEFs byte-equal to run 21's. Where 1.1 and 1.0 differ, both are given. The
partition is release 1.0's in both. The runs are recorded in the release
1.0 and release 1.1 run records.

.. list-table:: Releases 1.1 and 1.0 against their targets (run 21)
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty
     - 0.943 ns, slack at least 0
     - top +16.5 ps (1.0: +16.7), partition +44.5 ps (extracted); flat +11.2 ps
     - 21
   * - hold at FF, 8 ps uncertainty
     - slack at least 0
     - top +11.8 ps, partition +11.6 ps; flat +11.6 ps in every mode
     - 21
   * - register port, scan shift
     - 200 MHz asynchronous, 100 MHz
     - constrained per mode; no negative slack in sign-off or flat timing of
       func, sketch, shift
     - 21
   * - modes signed off
     - func, sketch, shift
     - SIGNOFF PASS of the ECO's top and of the partition, in every mode and
       corner
     - 21
   * - port budgets
     - ingest 425, records 470, sketch 400 ps, register 2.0 ns
     - in the SDC of every mode and in the hand-off SDC; port skew at most 9.9
       ps (47 ps allowed)
     - 21
   * - insertion delay, skew (flat)
     - at most 350 ps, 80 ps
     - 262.4 to 330.3 ps, 67.9 ps at SS
     - 21
   * - SLVT share
     - at most 28%
     - 0% (RVT and LVT only)
     - 21
   * - outline
     - 1.4:1 at 53%
     - 232.416 x 166.050 um (38,593 um2), 52.8% of contents at freeze
     - 21
   * - pins, layers
     - ingest west, records east, sketch north, register and clock south-west;
       M1 to M7
     - floorplan check passes on the ECO's routed top; signals on M2 to M7
     - 21
   * - static IR at 1.25 x peak
     - 2.0% top, 0.4% partition (3% in all)
     - top VDD 1.36%, VSS 1.21%, VDD_DE 1.11%; partition 0.21% on both rails
     - 21
   * - power-cycle simulation
     - no unknown into always-on logic, clean output after power-up
     - passes on the final netlists of 1.1
     - 21
   * - pair time
     - at most 2,150 cycles per 8 KB pair
     - 2,048 (``FIGURE pair_cycles``)
     - 21
   * - sketch latency, pairing latency
     - 10 and 7 cycles
     - checked on every sub-chunk by the bench and an RTL assertion
     - 21
   * - cells
     - about 48,000
     - 56,135 in synthesis of 1.1 (top 42,153, partition 13,982); 55,950 in
       1.0; 56,638 at first synthesis
     - 21
   * - scan chains
     - each under about 800, one domain and one clock
     - top 9 x 735 to 736 (clk) and 1 x 75 (reg_clk); partition 8 x 747 to 748;
       all shift cleanly
     - 21
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90% lines and branches
     - top 29 of 30 and 19 of 20, partition 28 of 30 and 20 of 20; 100% lines
       and branches with three reasoned exclusions
     - 21
   * - ECO of 1.1
     - at most 24 cells added and 24 removed, none moved, at most 60 nets
       rerouted; ports, clock tree, pins, pin order and outline kept
     - 8 added, 6 removed, 0 moved, 37 rerouted; no change to what is kept
     - 21
   * - hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, UPF
     - all built by ``make handoff RELEASE=1.1`` and checked; see Hand-off
       views
     - 21

Release notes from 1.1 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 0.833 ns (1.2 GHz); ``reg_clk`` and both scan clocks as in 1.1
   * - function, ports, registers, records
     - as in the Bioko-DCE interface
     - unchanged; the locked testbench of 1.1 passes at 0.833 ns
   * - outline, pins, supply pins, bump map
     - 232.416 x 166.050 um
     - equal (drop-in check, run 29); pin shapes equal where they meet the
       outline, while each pin's metal inside the outline follows the new
       routing
   * - threshold voltages
     - RVT and LVT
     - RVT, LVT and SLVT (SLVT on 6.65% of the cells of both levels)
   * - hand-off SDC
     - see Port timing
     - ``clk_period`` 943 becomes 833, and the reference pins of
       ``core_clock`` and ``register_clock`` name other registers (see Port
       timing); budgets, exceptions and modes are unchanged
   * - hand-off UPF
     - power intent of ``constraints/bioko_dce.upf``
     - the same power intent, written against the grade's netlist: one
       isolation strategy for all 156 clamps, since synthesis and layout
       gave every clamp one enable net (``_1236_``), where release 1.1's
       file had a second for the ``rec_tvalid`` clamp; ``-lib_cells``
       names the one clamp cell in the layout, ``AND2x2_ASAP7_75t_R``
   * - netlists, SPEF, Liberty, GDS
     - release 1.1's
     - new, from the grade's layouts (see Hand-off views)
   * - power at TT (sign-off)
     - 113.7 mW for the top with the partition, 70.6 mW for the partition
       (run 21)
     - 129.8 mW and 80.4 mW (run 29), both at 1.2 GHz

The figures of release 2.0 are from run 29, a clean checkout of commit
27bf352 with an empty build folder on 12 threads, which ran ``make
signoff-2.0`` (releases 1.0 and 1.1 rebuilt, the grade's layouts, sign-off
of both levels, the hand-off of 2.0 and the own checks), then ``signoff run
--release`` on both of the grade's configurations. Commits after 27bf352
change records, documents and tests only (the mutant tests of
``tests/mutants``), and no input of the build or of sign-off. The runs are
recorded in the release 2.0 run record. Release 1.1's figures are from
run 21.

.. list-table:: Release 2.0 against its targets (run 29)
   :header-rows: 1

   * - target
     - release 2.0 specification
     - release 2.0, run 29
     - release 1.1, run 21
   * - ``clk``, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty
     - 0.833 ns, slack at least 0 at both levels and flat
     - top +23.6 ps, partition +18.9 ps (sign-off, extracted); flat +20.0 ps at
       SS, no negative slack in any mode and corner, on the hand-off
       constraints
     - 0.943 ns: top +16.5 ps, partition +44.5 ps, flat +11.2 ps
   * - hold at FF, 8 ps uncertainty
     - slack at least 0 at both levels and flat
     - top +13.7 ps, partition +13.0 ps; flat +13.9 ps
     - top +11.8 ps, partition +11.6 ps, flat +11.6 ps
   * - ``reg_clk``, scan shift
     - 200 MHz asynchronous, 100 MHz
     - constrained in every mode; no negative slack in sign-off or flat timing
       of func, sketch and shift
     - the same
   * - modes
     - func, sketch, shift at the top; func, shift in the partition
     - SIGNOFF PASS of ``bioko_dce_1200`` and ``bioko_de_1200`` in every mode
       and corner
     - SIGNOFF PASS of ``bioko_dce_eco`` and ``bioko_de``
   * - port budgets
     - ingest 425, records 470, sketch 400 ps, register 2.0 ns
     - in the SDC of every mode and in the hand-off SDC, unchanged from 1.x
     - the same
   * - insertion delay, skew (flat)
     - at most 350 ps, 80 ps
     - SS: top 282.6 to 296.8 ps, partition 308.1 to 331.2 ps, skew 48.6 ps (TT
       29.4, FF 20.3)
     - 262.4 to 330.3 ps, 67.9 ps at SS
   * - SLVT share
     - at most 28% of both levels' cells, and per level
     - 6.65% of 72,187 cells; top 8.10%, partition 2.70%
     - 0%
   * - outline and pins
     - 232.416 x 166.050 um; ports, pin shapes, layers, order, bump map and
       supply pins of the abstract equal to 1.1's; the partition keeps its box
     - frozen check: 0 changes to ports, pins, pin order and outline against
       1.1's routed top; drop-in check PASS against 1.1's abstract and bump
       map; partition at (34.560, 0) with 197.856 x 114.210 um
     - 232.416 x 166.050 um
   * - utilization
     - synthesized contents at most 53% of the outline; placed within the
       floorplan check's margin
     - 52.9% of the outline from the synthesized cells and macros; 59.5% placed
       (61% allowed)
     - 52.8% at freeze
   * - static IR at 1.25 x peak, SRAM budgets 5.7, 2.3, 1.2 mW
     - 2.0% top, 0.4% partition
     - top VDD 1.54%, VSS 1.38%, VDD_DE 1.26%; partition VDD_DE 0.23%, VSS
       0.28%
     - top VDD 1.36%, VSS 1.21%, VDD_DE 1.11%; partition 0.21%
   * - power at TT, sign-off's workload
     - no limit
     - top with the partition 129.8 mW, partition 80.4 mW
     - 113.7 mW and 70.6 mW
   * - latency, pair time
     - sketch 10 cycles, pairing 7 cycles, at most 2,150 cycles a pair
     - 2,048 (``pair_cycles``, the locked bench at 0.833 ns); latencies checked
       on every sub-chunk
     - 2,048
   * - power-cycle and reset runs
     - pass on the grade's final netlists
     - both pass on the grade's final netlists at 0.833 ns
     - pass on 1.1's final netlists
   * - register-port reset sweeps (review G3)
     - each reset swept to at least 36 ns after the request, at 0.833 ns and at
       a period not near a whole fraction of 5 ns, on RTL and final netlists
     - pass at 0.833 ns (to 40.036 ns) and 0.79 ns (to 40.084 ns) on RTL and
       final netlists; the faulted acknowledge synchronizer fails at both
     - not run
   * - mutants, coverage
     - the lock's bars
     - top 28 of 30 and 19 of 20, partition 28 of 30 and 20 of 20; 100% lines
       and branches at both levels with the three reasoned exclusions of 1.x
     - top 29 of 30 and 19 of 20, partition 28 of 30 and 20 of 20
   * - cells
     - about 48,000
     - 56,222 in synthesis (top 42,240, partition 13,982)
     - 56,135
   * - hand-off views
     - GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC, UPF
     - all 17 built by ``make handoff RELEASE=2.0 GRADE=1200`` and checked; SDC
       and UPF differences listed in the table above
     - built and checked by ``make handoff RELEASE=1.1``

Release notes from 2.0 to 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - function, ports, registers, records, ``clk``
     - the 1.2 GHz grade
     - unchanged; the same RTL, constraints and limits
   * - outline, pins, supply pins, bump map
     - 232.416 x 166.050 um
     - equal (drop-in check and frozen table, run 33)
   * - spare cells
     - none
     - 47 groups at the top and 36 in the partition, 17 cells each
       (799 and 612 cells, run 33), listed in ``bioko_dce_spares.tsv``
   * - scan chains
     - 10 chains at the top, 8 in the partition
     - the same chains, with the spare flops stitched in: 94 more flops at
       the top and 72 in the partition
   * - hand-off SDC
     - reference pins of release 2.0's tree
     - the same files with the reference pins of release 2.1's tree (see
       Port timing)
   * - partition grid
     - M5 straps at 2.06 um
     - the same, with a strap pair added at the east end of each bank
       channel; the partition's supply pins on M7 are unchanged
   * - netlists, SPEF, Liberty, GDS, UPF
     - release 2.0's
     - new, from release 2.1's layouts
   * - power at TT (sign-off)
     - 129.8 mW for the top with the partition, 80.4 mW for the partition
     - 129.9 mW and 80.7 mW (run 33)

The figures of release 2.1 are from run 33, a clean checkout of commit
93473b1 with an empty build folder on 12 threads, which ran ``make
signoff-2.1`` with ``SIGNOFF_FLAGS=--record`` (releases 1.0, 1.1 and 2.0
rebuilt, release 2.0's hand-off views, release 2.1's layouts, sign-off of
both levels, the hand-off of 2.1 and its own checks), then ``signoff run
--release`` on both of its configurations. Commits after 93473b1 hold the
sign-off record of that run (af9cde8) and change records and documents
only. The runs are recorded in the release 2.1 run record. Release 2.0's
figures are from run 29.

.. list-table:: Release 2.1 against its targets (run 33)
   :header-rows: 1

   * - target
     - specification
     - release 2.1, run 33
     - release 2.0, run 29
   * - ``clk`` 0.833 ns, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty
     - slack at least 0 at both levels and flat
     - top +23.7 ps, partition +30.1 ps (sign-off); flat +19.6 ps on the mode
       constraints and on the hand-off constraints
     - top +23.6 ps, partition +18.9 ps; flat +20.0 ps (hand-off), -4.2 ps
       (mode constraints)
   * - hold at FF, 8 ps uncertainty
     - slack at least 0 at both levels and flat
     - top +12.9 ps, partition +12.7 ps; flat +13.0 ps on both sets
     - top +13.7 ps, partition +13.0 ps; flat +13.9 ps
   * - modes
     - func, sketch, shift at the top; func, shift in the partition
     - SIGNOFF PASS of ``bioko_dce_2_1`` and ``bioko_de_2_1`` in every mode and
       corner
     - SIGNOFF PASS of ``bioko_dce_1200`` and ``bioko_de_1200``
   * - drop-in for 2.0
     - outline 232.416 x 166.050 um; ports, pins, layers, order, bump map and
       supply pins equal to 2.0's; the partition keeps its box
     - frozen check: 0 changes to ports, pins, pin order and outline against
       2.0's routed top, and to ports and outline against 2.0's partition;
       drop-in check PASS against 2.0's abstract and bump map
     - drop-in for 1.1
   * - spare coverage
     - every placed cell within 20 um (Manhattan) of a group of its level and
       domain
     - top 16.8 um, partition 17.6 um (spare check on the final layouts; 16.7
       and 17.6 um after the tree)
     - no spares
   * - spare share
     - at least 1% of each level's cells
     - top 47 groups, 799 cells, 1.47%; partition 36 groups, 612 cells, 3.03%
     - none
   * - spare state
     - legal, in their domain, gate inputs tied, no gate output connected,
       flops on the clock and in a chain, none removed, resized or moved
     - spare check PASS after the tree and at the end on both levels, every
       flop traced in a chain (94 at the top, 72 in the partition); its fault
       test fails on each of its five faulted copies
     - none
   * - insertion delay, skew (flat)
     - at most 350 ps, 80 ps
     - SS: top 286.1 to 317.4 ps, partition 307.8 to 336.7 ps, skew 50.6 ps (TT
       32.7, FF 24.7)
     - SS: 282.6 to 331.2 ps, skew 48.6 ps
   * - SLVT share
     - at most 28%
     - 6.34% of both levels' cells
     - 6.65%
   * - utilization
     - synthesized contents at most 53%; placed within 61%
     - 52.9% synthesized, 60.2% placed
     - 52.9% and 59.5%
   * - static IR at 1.25 x peak
     - 2.0% top, 0.4% partition
     - top VDD 1.56%, VSS 1.36%, VDD_DE 1.26%; partition VDD_DE 0.22%, VSS
       0.18%
     - top 1.54%, 1.38%, 1.26%; partition 0.23%, 0.28%
   * - power at TT, sign-off's workload
     - no limit
     - top with the partition 129.9 mW, partition 80.7 mW
     - 129.8 mW and 80.4 mW
   * - latency, pair time
     - 10 and 7 cycles, at most 2,150 cycles
     - 2,048; latencies checked on every sub-chunk
     - 2,048
   * - power-cycle, reset, scan
     - pass on the final netlists; every chain shifts
     - pass; 26 chains shift through 2,048 cycles; register-port reset sweeps
       pass at 0.833 and 0.79 ns on RTL and final netlists, and their fault run
       fails
     - the same
   * - mutants, coverage
     - the lock's bars
     - top 28 of 30 and 19 of 20, partition 28 of 30 and 20 of 20; 100% lines
       and branches
     - the same
   * - ingest cycle-identity (review of 2.0)
     - lockstep test in ``make ci``, seen to fail on a faulted copy
     - ``make GRADE=1200 sim-ingest-lockstep``: 2,000,000 cycles, seed 1, no
       difference; the faulted copy differs at cycle 8,843
     - not kept as a test
   * - content-correct builds (review of 2.0)
     - a second run redoes no stage with unchanged inputs
     - a second ``make GRADE=1200 final`` and ``make final eco`` redo nothing
       (stamp checks only)
     - the partition was routed again
   * - hand-off views
     - those of 2.0 and a spare list
     - 17 views and ``bioko_dce_spares.tsv``, built by ``make handoff
       RELEASE=2.1 GRADE=1200 SPARES=1`` and checked
     - 17 views
   * - releases 1.0, 1.1 and 2.0
     - rebuild byte-equal
     - 15 netlists and DEFs equal to run 29's
     - 1.0 and 1.1 equal to run 21's

Release notes from 2.1 to 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 2.2
   * - STATUS (address 3)
     - bits 3 to 0; bit 4 reads 0
     - bit 4 KEEP_ERROR, cleared by ``rst_n`` and by a CLEAR, kept by
       ``reg_rst_n``; other bits unchanged
   * - CLEAR (address 8)
     - clears counters 4 to 7
     - also clears KEEP_ERROR, unless a flagged beat is taken at the same
       edge
   * - ``in_tkeep[0]``
     - read by no logic, no timing arc in the views
     - read by the flag; setup and hold arcs against ``clk`` in the timing
       views, with the ingest's 425 ps budget
   * - ``in_tkeep[15]``, ``in_tlast``, ``in_tvalid``
     - timed to the ingest's registers
     - also timed to the flag, with the same budget
   * - outline, pins, supply pins, bump map, partition
     - release 2.1's
     - unchanged (frozen table and drop-in check, run 35)
   * - spare cells
     - 799 at the top, 612 in the partition, all unused
     - 12 of the top's used by the change (ten gates, one flop and its
       multiplexer), marked in the ``used`` column of
       ``bioko_dce_spares.tsv``; 787 left
   * - netlist, SPEF, Liberty, GDS of the top
     - release 2.1's
     - new, from the change's layout; the partition's views are release
       2.1's
   * - constraints, UPF
     - release 2.1's
     - the same files; the SDC's reference pins are those of release 2.1

The figures of release 2.2 are from run 35, a clean checkout of commit
152fd46 with an empty build folder on 7 threads, which ran ``make
signoff-2.2`` with ``SIGNOFF_FLAGS=--record`` (releases 1.0, 1.1, 2.0 and
2.1 rebuilt, release 2.1's partition signed off again and its hand-off
views, the change, its sign-off, its hand-off views and its own checks) and
ended ``signoff-2.2: PASS`` after 86 minutes, then, with its record
committed (eaf5472), ``signoff run --release`` on ``bioko_dce_2_2``.
Commits after 152fd46 hold that record, documents, the picture of the
change, and CI's layout of its parts. None changes a layout, constraint or
sign-off configuration of the release. The runs are recorded in the release
2.2 run record. Release 2.1's figures are from run 33.

.. list-table:: Release 2.2 against its targets (run 35)
   :header-rows: 1

   * - target
     - specification
     - release 2.2, run 35
     - release 2.1, run 33
   * - function
     - STATUS bit 4 KEEP_ERROR (Bioko-DCE interface, sections Ingest and
       Register port), nothing else changed
     - the 2.2 bench passes on the patched RTL and in sign-off's gate runs on
       the final netlist; its checks fail on release 2.1's RTL and on five
       faulted copies; equivalence of the final netlist with the patched RTL
       and the RTL check proved with no point left, the flag kept as spare
       ``spare_g00_06_rsff`` against the RTL's ``keep_error``
     - bit 4 reads 0
   * - metal-only change
     - no cell added, removed, moved or resized; base layers, placement, clock
       tree, ports, pins, pin order, outline and M6 to M9 with their vias as
       2.1's; at most twice the changed nets routed
     - frozen table PASS with no exception; 0 cells added, removed, moved,
       resized; 24 nets routed, the 24 of the specification's list (limit 48);
       10 gates and 1 flop with its multiplexer from 2 groups
     - new layouts
   * - ``clk`` 0.833 ns, setup at SS
     - slack at least 0 at the top and flat
     - top +23.8 ps (sign-off); flat +19.6 ps on the mode and the hand-off
       constraints; from ``in_tkeep[0]`` +120.8 ps, ``in_tkeep[15]`` +48.1 ps,
       ``in_tlast`` +40.0 ps (flat, SS)
     - top +23.7 ps; flat +19.6 ps
   * - hold at FF
     - slack at least 0 at the top and flat
     - top +12.9 ps; flat +13.0 ps on both sets; from ``in_tkeep[0]`` +27.2 ps,
       ``in_tkeep[15]`` +14.9 ps, ``in_tlast`` +17.6 ps, ``in_tvalid`` +13.8 ps
       into the flag (flat, FF)
     - top +12.9 ps; flat +13.0 ps
   * - paths off the change
     - within 2 ps of 2.1's
     - largest move 1.47 ps over 20,516 setup and 13,954 hold endpoints; worst
       setup +19.63 ps against +19.60 ps, worst hold +13.76 ps against +13.75
       ps (change stage's extraction)
     -
   * - partition
     - release 2.1's, byte-equal
     - the same build folder; SIGNOFF PASS ``bioko_de_2_1`` again in run 35
       (+30.1 ps, +12.7 ps, IR 0.22%)
     - +30.1 ps, +12.7 ps
   * - static IR at 1.25 x peak
     - 2.0% top, 0.4% partition
     - top VDD 1.56%, VSS 1.36%, VDD_DE 1.26%
     - 1.56%, 1.36%, 1.26%
   * - power at TT, sign-off's workload
     - no limit
     - 129.9 mW with the partition
     - 129.9 mW
   * - insertion delay, skew (flat)
     - at most 350 ps, 80 ps
     - SS 286.1 to 336.7 ps, skew 50.6 ps (TT 32.7, FF 24.7)
     - the same
   * - SLVT, utilization
     - at most 28%; 53% and 61%
     - 6.34%; 52.9% synthesized, 60.2% placed
     - the same
   * - spares
     - every other spare on 2.1's rules; coverage by the spares left
     - spare check with the plan PASS: 12 of 799 used, 787 left, groups left
       within 16.8 um of every placed cell; its fault test fails on a spare
       rewired that the plan does not name and eight more faults
     - 799 and 612 unused
   * - scan, four-state, reset sweeps
     - pass on the final netlists, the flag in its chain
     - 26 chains shift through 2,048 cycles; four-state reset and power-cycle
       runs pass; register-port reset sweeps pass at 0.833 and 0.79 ns on RTL
       and final netlists, and their fault run fails
     - the same
   * - hand-off views
     - 2.1's, with ``in_tkeep[0]`` and ``in_tkeep[15]`` timed and the used
       spares marked
     - 17 views and ``bioko_dce_spares.tsv`` with its ``used`` column, built by
       ``make handoff RELEASE=2.2 GRADE=1200 SPARES=1`` and checked; 921 arcs a
       timing view (2.1: 919)
     - 17 views and the spare list
   * - drop-in for 2.1
     - outline, pins, bump map and supply pins equal
     - drop-in check PASS against 2.1's abstract and bump map, and its fault
       run
     - drop-in for 2.0
   * - releases 1.0 to 2.1
     - rebuild byte-equal
     - the 14 final netlists and DEFs of their layouts, and the synthesized
       netlists of 1.1 and 2.1, equal to run 33's
     - equal to run 29's
   * - sign-off
     - SIGNOFF PASS, then ``--release``
     - SIGNOFF PASS ``bioko_dce_2_2`` (30 checks, record with ``--record``);
       ``--release``: SIGNOFF PASS, 31 checks
     - the same on ``bioko_dce_2_1``

Release notes from 2.2 to 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2
     - release 2.3
   * - function, ports, registers, records
     - as in the Bioko-DCE interface, with KEEP_ERROR
     - unchanged; the locked bench of 2.2 passes, and the lockstep test
       finds no difference at any output port
   * - outline, pins, supply pins, bump map
     - release 2.1's
     - unchanged (frozen table and drop-in check, run 37)
   * - power at TT (sign-off's window)
     - 129.9 mW for the top with the partition, 80.7 mW for the partition
       (run 35)
     - 108.3 mW and 69.1 mW (run 37)
   * - SRAM clocks
     - every SRAM clocked in every cycle
     - each SRAM behind an ICGx3 opened by its access decode; ``scan_en``
       runs every SRAM clock in shift, as before
   * - static IR at 1.25 times the peak
     - top VDD 1.56%, VSS 1.36%, VDD_DE 1.26%
     - top VDD 1.01%, VSS 1.13%, VDD_DE 1.08% (run 37)
   * - spare cells
     - 799 at the top (12 used by the change), 612 in the partition
     - 824 at the top, 4 of them reset flops on ``reg_clk`` by the register
       port, and 612 in the partition, all unused; ``bioko_dce_spares.tsv``
       has a ``clock`` column
   * - netlists, SPEF, Liberty, GDS
     - release 2.2's
     - new, from both levels' new layouts
   * - constraints, UPF
     - release 2.2's
     - the same budgets, exceptions, modes and power intent; the hand-off
       SDC's reference pins name other registers of the new layout

Release notes from 2.3 to 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.3
     - release 3.0
   * - function, ports, registers, records, clocks
     - as in the Bioko-DCE interface, with KEEP_ERROR, ``clk`` at 0.833 ns
     - unchanged; the RTL and bench are release 2.3's, held to them file by
       file
   * - port budgets, exceptions, modes, power intent
     - the grade's constraints and release 1.x's power intent
     - unchanged
   * - outline
     - 232.416 x 166.050 um (1.4:1)
     - 196.56 x 196.29 um (38,583 um2)
   * - partition
     - 197.856 x 114.210 um at x = 34.560 um, the eight banks in one row
     - 128.304 x 176.31 um at x = 68.256 um, the eight banks in two rows
   * - pins
     - release 1.1's places
     - the same 476 ports on the same edges and layers, at new places (see
       Floorplan and pins)
   * - bump map
     - 15 bumps from (25, 25) um: 4 VDD, 4 VDD_DE, 7 VSS
     - 16 bumps from (30.0, 36.3) um: 4 VDD, 4 VDD_DE, 8 VSS, every pad
       wholly over one domain (see Supplies and bumps)
   * - supply pins of the abstract
     - M9 straps, release 1.1's (VDD 38, VDD_DE 32 and VSS 39 shapes)
     - M9 straps of the new grid, VDD_DE over the new partition box and VDD
       over the L around it
   * - clock trees
     - LVT buffers; an ICGx1 drives the partition's clock pin
     - SLVT buffers at both levels; an ``ICGx5_ASAP7_75t_SL`` drives the
       partition's clock pin; the SRAM clock gates stand in the bank
       channels
   * - recovery stage
     - threshold swaps and sizing after routed repair
     - the same, with every cell between a port and its register kept at
       its threshold
   * - spare cells
     - 2.1's plan, with four ``reg_clk`` flops within 30 um of the register
       port's pins
     - 2.1's plan on the new floorplans, with four ``reg_clk`` flops within
       40 um of the register port's pins (groups ``g00_00``, ``g00_01``,
       ``g00_02`` and ``g01_01`` in run 39)
   * - netlists, SPEF, Liberty, GDS, SDC, UPF
     - release 2.3's
     - new, from both levels' new layouts; the hand-off SDC's reference pins
       are taken from the new trees
   * - bump map file
     - none; the map is given in this document
     - ``bioko_dce_bumps.tsv`` in the hand-off folder
   * - power at TT (sign-off's window)
     - at most 114.2 mW; 108.3 mW for the top with the partition and
       69.1 mW for the partition (run 37)
     - at most 114.2 mW, the same target; 108.6 mW for the top with the
       partition and 69.7 mW for the partition (run 41)

Release 3.0's figures are from run 41, a clean checkout of commit 3d39dd5
with an empty build folder on 8 threads, which ran ``make signoff-3.0``
with ``SIGNOFF_FLAGS=--release`` and its record of run 40 committed
(6268b97), then ``make recovery-power-3.0``. The runs are recorded in the
release 3.0 run record (runs 39 to 41).

.. list-table:: Release 3.0 against its targets (run 41)
   :header-rows: 1

   * - target
     - specification
     - release 3.0, run 41
   * - outline, utilization
     - 3.0: 196.56 x 196.29 um; 2.3: 232.416 x 166.050 um (1.4:1); 52%
       to 53% synthesized, placed within 61%
     - 196.56 x 196.29 um (38,583 um2, aspect 1.0014); 52.9% synthesized
       (20,410 um2), 59.8% placed
   * - floorplan
     - partition in the south-east corner; ingest west, records east,
       sketch north, register port and clock at the south-west corner
     - partition 128.304 x 176.31 um at (68.256, 0), its banks in two
       rows by stream against its east and south edges (run 38's trial);
       index SRAMs in a column in the west strip; floorplan check with
       the square outline's rules PASS, and its fault test (5 cases)
   * - power at TT, sign-off's window (421.5 ns, 506 cycles)
     - top with the partition at most 114.2 mW, 20% less beyond the 51.4
       mW of locked SRAM budgets than release 2.2
     - 108.6 mW (goal met): 57.2 mW beyond the budgets; partition 69.7
       mW. The recovery stage saves 0.28 mW at TT with the sign-off
       activity (partition 24.25 to 24.20 mW, top 33.90 to 33.67 mW
       without the SRAM budgets)
   * - function
     - 3.0: release 2.3's; 2.3: release 2.2's, cycle-exact at every
       output port
     - 2.3's RTL and bench, copied unchanged (``check-source-3.0``, file
       by file); the locked bench passes on the RTL and in sign-off's
       gate runs; equivalence of both final netlists with the RTL proved
   * - ``clk`` 0.833 ns, setup at SS
     - slack at least 0 at both levels and flat
     - top +19.8 ps, partition +11.3 ps (sign-off); flat +15.0 ps on the
       hand-off and on the mode constraints; records paths flat on the
       hand-off constraints: emitter through the clamps to the output
       slice +129.6 ps, slice to the ``rec_`` ports +95.8 ps
   * - hold at FF
     - slack at least 0 at both levels and flat
     - top +13.3 ps, partition +12.8 ps; flat +13.4 ps on both
       constraint sets
   * - insertion delay, skew (flat)
     - at most 350 ps, 80 ps
     - SS 244.5 to 278.3 ps, skew 33.8 ps (TT 28.4, FF 27.9), with SLVT
       tree buffers at both levels
   * - SLVT
     - at most 28%
     - 3.15%
   * - static IR at 1.25 x peak
     - 2.0% top, 0.4% partition
     - top VDD 0.98%, VSS 1.22%, VDD_DE 0.35%; partition VDD_DE 0.27%,
       VSS 0.30%
   * - pins and bumps
     - 3.0: ports on 2.3's edges, every bump pad over one domain, at
       least four VDD and four VDD_DE bumps; 2.3: outline, pins, pin
       order, bump map and supply pins equal to 2.2's
     - 16 bumps from (30.0, 36.3) um: 4 VDD, 4 VDD_DE, 8 VSS, 415 feed
       points, every pad over one domain; the floorplan check's pin and
       bump lines PASS, and its faults (a pin off its edge, a pad over
       two domains) fail it
   * - spares
     - 2.1's plan in both levels, with spare reset flops on ``reg_clk``
       at the top
     - top 44 groups, 756 cells (1.60%), 4 of them ``reg_clk`` flops
       within 15.7 um of every ``reg_clk`` register; partition 45
       groups, 765 cells (3.80%); spare check PASS after the tree and at
       the end, and its fault tests
   * - scan, four-state, reset sweeps
     - pass on the final netlists
     - 26 chains shift through 2,048 cycles; four-state reset and power-
       cycle runs pass; register-port reset sweeps pass at 0.833 and
       0.79 ns on RTL and final netlists, and their fault run fails
   * - tests of 2.2's flag
     - lockstep of 2.2 against 2.1 under flagged beats, and a CLEAR cut
       by ``reg_rst_n``
     - the RTL is 2.3's; CI runs these tests on 2.3's copy
   * - hand-off views
     - 3.0: 2.3's views for the new outline and the bump map; 2.3: those
       of 2.2 and the spare list
     - 17 views, ``bioko_dce_spares.tsv`` and ``bioko_dce_bumps.tsv``,
       built by ``make handoff RELEASE=3.0 GRADE=1200 SPARES=1 POWER=1
       OUTLINE=square`` and checked, the bump map against the abstract's
       supply pins
   * - earlier releases
     - rebuild byte-equal
     - releases 1.0 to 2.3: the final netlists and DEFs of all their
       layouts and the synthesized netlists of 1.1, 2.1, 2.2 and 2.3,
       equal to run 37's (25 files), rebuilt from a clean checkout of
       7bade98
   * - sign-off
     - SIGNOFF PASS, then ``--release``
     - SIGNOFF PASS ``bioko_de_3_0`` (26 checks) and ``bioko_dce_3_0``
       (29 checks) with ``--release``; mutants 28 of 30 and 28 of 30,
       coverage 100% of lines and branches

Release 3.0 is not a drop-in for release 2.3. A chip that takes it must
take the new abstract and bump map together with every other view of its
hand-off folder, place the block in a square slot of 196.56 x 196.29 um,
and put its bumps on release 3.0's map. Its logic, constraints, software,
power sequence and port budgets stay as they were with release 2.3, since
the ports, registers and cycles at the ports are unchanged.

``make handoff RELEASE=3.0 GRADE=1200 SPARES=1 POWER=1 OUTLINE=square``
writes the views into ``build/handoff_3.0`` from release 3.0's final
layouts, and ``make signoff-3.0`` runs it after the sign-off of both
levels. The views are read and checked as for every release (see Hand-off
views). The folder's check also reads the bump map: its rows and columns
on the 50 um pitch, every net a supply, every pad inside the abstract's
outline and on an M9 supply pin of its net, and every feed point on such a
pin. ``make handoff-test`` with the same settings shows the check failing
on copies with one fault each, faults of the bump map among them.

.. list-table:: Views of release 3.0
   :header-rows: 1

   * - view
     - file in ``build/handoff_3.0``
     - made from
   * - GDS of ``bioko_dce`` with the partition merged
     - ``bioko_dce.gds``
     - the top's stream, into which the flow merged the partition's
   * - LEF abstract
     - ``bioko_dce.lef``
     - the routed top, 196.56 x 196.29 um, with each pin joined to the top's
       own wire at the edge and the M9 straps as supply pins
   * - Liberty at SS, TT and FF
     - ``bioko_dce_ss.lib``, ``bioko_dce_tt.lib``, ``bioko_dce_ff.lib``
     - a timing model of the routed top in the functional mode, with the
       partition by its own view
   * - final netlists
     - ``bioko_dce.v`` (``u_de`` as an instance of ``bioko_de``),
       ``bioko_de.v``
     - the final netlist of each level
   * - SPEF of both levels per corner
     - ``bioko_dce_ss.spef`` and so on, ``bioko_de_ss.spef`` and so on
     - one extraction of each routed level, written once for each corner
   * - SDC for each mode
     - ``bioko_dce.func.sdc``, ``bioko_dce.sketch.sdc``,
       ``bioko_dce.shift.sdc``
     - the grade's mode constraints with every sourced file written in and
       the port budgets against a reference pin of release 3.0's tree (see
       Port timing)
   * - UPF matched to the final netlist
     - ``bioko_dce.upf``
     - generated from ``constraints/bioko_dce.upf`` and both final netlists
       (see Power intent)
   * - spare list
     - ``bioko_dce_spares.tsv``
     - the spare check of both levels' final layouts, with the ``clock``
       column of release 2.3 (see Spare cells)
   * - bump map
     - ``bioko_dce_bumps.tsv``
     - the top's floorplan: one row a bump with its name, net and centre
       (``bump``, ``net``, ``x_um``, ``y_um``) and its feed points on the
       M9 straps under its pad (``sources``, each ``M9 x y``, separated by
       semicolons)

Release notes from 2.3 to 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.3
     - release 4.0
   * - function, ports, registers, clocks
     - as in the Bioko-DCE interface, with KEEP_ERROR, ``clk`` at 0.833 ns,
       but for the five port departures below
     - the same records and super-features in the same order as release
       2.3 with the same mends, held beat for beat by the comparison with
       2.3's mended RTL (``sim-compare-4.0``)
   * - port departures (Bioko-DCE interface, sections Buffering and
       pairing, Resets, Ingest, Throughput and Chunking and sketch)
     - a chunk whose first beat is taken at the first edge after
       ``pm_sleep_ack`` falls is not buffered; a register access performed
       just before ``rst_n`` is acknowledged inside the reset and lost;
       beats are taken while the sketch queue holds stalled words, whose
       successors then miss the 10-cycle bound; a pair with a large MIN_COPY
       takes up to 33,817 cycles; a CUT_MASK write can reach a chunk whose
       first beat was taken before it
     - mended; the port-rule tests (``sim-port-rules``) hold each case. A
       target's pairings read at most 768 windows (Bioko-DCE interface,
       section Compare and extend), so every pair keeps 2,150 cycles at any
       contents and MIN_COPY. The records differ from the plain rule only
       for a target whose pairings would read more, which no MIN_COPY of 48
       or less gives
   * - record timing
     - release 2.2's, cycle for cycle
     - a record beat up to one cycle later for each direction of extension
       that starts at an odd word, at most 128 cycles a pair; a side is
       freed as much later, and a reference's first beat can wait as much
       longer; 8 KB pairs still take 2,048 cycles in the workload
   * - SRAMs
     - eleven: eight fakeram_256x128 buffer banks, the two bucket tables
       and the descriptor table
     - seven: four fakeram7_256x256 (``u_de/u_banks/u_ref0``, ``u_ref1``,
       ``u_tgt0``, ``u_tgt1``) and the three index SRAMs
   * - outline, partition box, pins, supply pins, bump map
     - 232.416 x 166.050 um, partition 197.856 x 114.210 um at x =
       34.560 um, 15 bumps
     - unchanged (frozen tables of both levels, drop-in check against 2.3's
       abstract and bump map, run 53)
   * - power at TT (sign-off's window)
     - at most 114.2 mW; 108.3 mW for the top with the partition, 69.1 mW
       for the partition (run 37)
     - at most 104.0 mW; 101.54 mW and 62.53 mW (run 53)
   * - static IR at 1.25 times the peak
     - top VDD 1.01%, VSS 1.13%, VDD_DE 1.08%; partition VDD_DE 0.20%, VSS
       0.23%
     - top VDD 1.08%, VSS 1.15%, VDD_DE 0.98%; partition VDD_DE 0.27%, VSS
       0.26% (run 53)
   * - SRAM budgets of the partition
     - 8 x 5.7 mW
     - 4 x 11.4 mW, the same 45.6 mW
   * - netlists, SPEF, Liberty, GDS, SDC, UPF
     - release 2.3's
     - new, from both levels' new layouts; the constraints and power intent
       keep every budget, exception and mode, and the hand-off SDC's
       reference pins name registers of the new trees
   * - bump map file
     - none; the map is given in this document
     - ``bioko_dce_bumps.tsv`` in the hand-off folder, 2.3's map
   * - spare cells
     - 824 at the top (4 ``reg_clk`` flops), 612 in the partition
     - the same plan on the new layouts: 824 at the top (4 ``reg_clk``
       flops), 612 in the partition in 36 groups

A chip built with release 2.3 takes release 4.0's views in place of 2.3's,
with no change to its floorplan, bumps, supplies, constraints or software.
Logic that counts on a record arriving in the cycle that release 2.3 sends
it must allow for the later cycles above; the AXI4-Stream handshake already
does. ``make handoff RELEASE=4.0 GRADE=1200 SPARES=1 POWER=1 BANKS=wide``
writes the views into ``build/handoff_4.0``, the same views as release 3.0's
(see Release notes from 2.3 to 3.0) for release 2.3's outline. The
folder's check holds the bump map's pads by their centres, since the east
column's pads of 2.3's map reach 0.584 um past the outline.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layouts of both levels, which it reads where they lie and never rebuilds, and
``make handoff RELEASE=1.1`` writes release 1.1's into ``build/handoff_1.1``
from the ECO's top and release 1.0's partition. ``make signoff`` and ``make
signoff-eco`` run it after the sign-off of both levels and before the
project's own checks. The target then reads every mode at every corner from the views
alone, in fresh timing sessions with the kit's libraries, and fails on any
warning or error other than a port without an arc in the timing views. Last,
the folder's check compares the views with the netlist (ports, pins, sides,
supply pins, stream size, corners, modes and every name in the UPF).
``make handoff-test`` shows the check failing on copies with one fault each.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - made from
     - state (run 17)
   * - GDS of ``bioko_dce`` with the partition merged
     - ``bioko_dce.gds``
     - the top's stream, into which the flow merged the partition's
     - Built. Its shapes span 0.023 um below and above the outline, within
       the 0.05 um that the check allows; a kit cell's pin text reaches
       0.057 um below.
   * - LEF abstract
     - ``bioko_dce.lef``
     - the routed top, with each pin joined to the top's own wire at the
       edge and the M9 straps as supply pins
     - Built, with 476 signal pins, one for each port bit of the netlist,
       on their edges, and the supply pins of Supplies and bumps.
   * - Liberty at SS, TT and FF
     - ``bioko_dce_ss.lib``, ``bioko_dce_tt.lib``, ``bioko_dce_ff.lib``
     - a timing model of the routed top in the functional mode, with the
       partition by its own view
     - Built, with 476 pins and 915 arcs each. The 19 pins without an arc
       are scan ports or ``in_tkeep[0]``.
   * - final netlists
     - ``bioko_dce.v`` (``u_de`` as an instance of ``bioko_de``),
       ``bioko_de.v``
     - the final netlist of each level
     - Built.
   * - SPEF of both levels per corner
     - ``bioko_dce_ss.spef`` and so on, ``bioko_de_ss.spef`` and so on
     - one extraction of each routed level, written once for each corner,
       since the kit has one set of RC rules
     - Built, with 53,871 nets in the top and 20,877 in the partition.
   * - SDC for each mode
     - ``bioko_dce.func.sdc``, ``bioko_dce.sketch.sdc``,
       ``bioko_dce.shift.sdc``
     - the mode's constraints with every sourced file written in and the
       port budgets against a reference pin (see Port timing)
     - Built. Each mode reads with the views at every corner without a
       message.
   * - UPF matched to the final netlist
     - ``bioko_dce.upf``
     - generated from ``constraints/bioko_dce.upf`` and both final netlists
       (see Power intent)
     - Built, with two isolation strategies: 155 clamps take their enable
       from one net, and the ``rec_tvalid`` clamp from an OR of its own
       that synthesis built with the same inputs. All 474 names are found
       in the netlist.

Release 2.0's folder, ``build/handoff_2.0``, is written by ``make handoff
RELEASE=2.0 GRADE=1200`` from the grade's layouts and holds the same 17
views, built and checked the same way (run 29): a netlist of 52,723
instances, SPEF of 54,357 nets in the top and 20,847 in the partition,
timing views of 476 pins with 917 arcs each (18 pins without an arc: the
scan ports and ``in_tkeep[0]``), the abstract with 476 signal pins on the
same edges and layers (west 225, south 38, east 147, north 66) and the
supply pins of release 1.1 (VDD 38, VDD_DE 32 and VSS 39 shapes on M9), and
a UPF whose 473 names are all found in the netlist. Every mode reads with
the views at every corner without a message; with the views alone, the
worst setup slack of ``func`` at SS is +11.2 ps and the worst hold slack at
FF +11.6 ps.

Release 2.1's folder, ``build/handoff_2.1``, is written by ``make handoff
RELEASE=2.1 GRADE=1200 SPARES=1`` and holds the same 17 views and the spare
list ``bioko_dce_spares.tsv`` (see Spare cells), built and checked the same
way (run 33): a netlist of 54,473 instances, SPEF of 55,540 nets in the top
and 21,132 in the partition, timing views of 476 pins with 919 arcs each,
the abstract with the same 476 signal pins on the same edges and layers and
release 2.0's supply pins, and a UPF whose 473 names are all found in the
netlist. With the views alone, the worst setup slack of ``func`` at SS is
+19.6 ps and the worst hold slack at FF +13.0 ps. The reference pins of the
SDC are ``u_chunker/s1_gear[135]$_DFFE_PP_/CLK`` (``clk``) and
``u_regport/u_host/reg_rdata[2]$_DFFE_PP_/CLK`` (``reg_clk``). The spare
list has 1,411 rows: 799 spares of the top and 612 of the partition.

Release 2.2's folder, ``build/handoff_2.2``, is written by ``make handoff
RELEASE=2.2 GRADE=1200 SPARES=1`` from the change's top and release 2.1's
partition, with the same 17 views and the spare list. Its timing views have
921 arcs each, two more than release 2.1's for the setup and hold of
``in_tkeep[0]``, which the folder's check now holds to have arcs. The spare
list has 1,411 rows and a ``used`` column, which names the function of each
of the 12 spares that the change takes and is empty for the rest. With the
views alone, the worst setup slack of ``func`` at SS is +19.6 ps and the
worst hold slack at FF +13.0 ps, as in release 2.1.

Release 3.0's folder, ``build/handoff_3.0``, holds the same 17 views with
the spare list and the bump map ``bioko_dce_bumps.tsv``, for its own
outline and pins (see Release notes from 2.3 to 3.0).

Release 1.1's folder holds the same 17 views, built and checked the same way
(run 21). The top's stream, netlist (52,240 instances), SPEF (53,873 nets)
and timing views (476 pins and 915 arcs each) are new. The abstract, the
three SDC files and the UPF come out byte for byte as release 1.0's, since
the ECO moves no pin, clock or clamp, and all 474 names of the UPF are found
in the new netlist. The partition's netlist and SPEF are release 1.0's.

The SDC files stand alone and need nothing of the sign-off installation. They
hold the top's constraints only, so a flat read of both netlists must derate
the partition's ``fakeram_256x128`` cells by 10% early and late itself, as
the top's SDC does for its own SRAMs (see Estimates).

Spare cells
-----------

Release 2.1 holds groups of spare cells in both levels, for a later change
of function made in the metal layers alone. Every placed cell lies within
20 um of a group of its own level and domain. The groups, their cells and
their ties are given in the Bioko-DCE specification, section Release 2.1,
spare groups. ``bioko_dce_spares.tsv`` in the hand-off lists every spare.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``level``
     - ``bioko_dce`` or ``bioko_de``
   * - ``instance``, ``cell``
     - the instance name in that level's netlist, and its cell
   * - ``kind``
     - ``gate``, ``tie``, ``flop`` or ``mux`` (the reset flop's scan
       multiplexer)
   * - ``x_um``, ``y_um``, ``orient``
     - the cell's origin and orientation in its level's layout
   * - ``domain``
     - VDD (top) or VDD_DE (partition)
   * - ``tie_low``, ``tie_high``
     - the group's tie nets, which hold every spare input
   * - ``chain``, ``position``
     - for a flop, its scan chain and its place counted from ``scan_in``
   * - ``used``
     - release 2.2 only: the function that the change gives the spare, or
       empty for a spare still free

A metal-only change uses the spares as follows.

#. The change is made on release 2.1's routed layouts. It picks spares of the
   level and domain of the logic it changes, in the groups nearest to it.
#. A spare input is taken off its tie net and joined to the new logic. A
   spare output is joined to its new loads. The existing cells whose inputs
   move to the new logic (a scan flop's functional input, say) are
   reconnected in metal, and cells that the change leaves unused stay where
   they are with their inputs tied.
#. A spare flop keeps its clock and its place in the chain, so the clock
   tree's sinks and the chains are unchanged. Its D moves from the low tie to
   the new logic; for the reset flop, the data input of its multiplexer
   moves, and its set or reset may move from the high tie to a reset net of
   the same domain.
#. Only wires and vias change. No cell is added, removed, moved or resized,
   and no filler is replaced.

Release 2.2 is the first such change; the Bioko-DCE specification, section
Release 2.2, lists its spares and every net it changes. It showed two rules
that a later change should keep. The router moves sound wires of other nets
to make way unless their wires are held fixed while it runs, and a changed
net with wire on M6 or above must keep its wires and take only new
branches, or the upper layers change. A change on the register port's host
side needs a flop on ``reg_clk``, and the top has no spare one.

The change's own sign-off configuration freezes the start layout with
``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``. ``cells_added``, ``cells_removed`` and
``cells_moved`` are held at 0, with a ceiling on ``nets_rerouted``. The
existing cells that take new inputs are listed under the frozen table's
``except`` with the reason. It has the grade's limits and targets, like
every release of the grade.

Floorplan and pins
------------------

In releases 1.0 to 2.3 the block is 232.416 x 166.050 um. The partition stands
at its south-east corner (x = 34.560 um, 197.856 x 114.210 um). Signals are
routed on M2 to M7, and M8 and M9 carry only supply straps. Pin centres as
placed:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um, run 17)
   * - ``clk``
     - west
     - M4
     - y = 1.980
   * - ``rst_n``, ``reg_*`` (``reg_clk`` at y = 46.236), ``pm_*``
     - west
     - M4
     - y = 40.092 to 56.028
   * - ``in_*``
     - west
     - M4
     - y = 116.220 to 130.332
   * - ``rec_*``
     - east
     - M4
     - y = 116.220 to 130.236
   * - ``sk_*``
     - north
     - M5
     - x = 107.676 to 116.124
   * - ``scan_*``
     - south
     - M5
     - x = 0.828 to 34.524

Release 3.0's block is 196.56 x 196.29 um. The partition stands at its
south-east corner (x = 68.256 um, 128.304 x 176.31 um), and the always-on
area is the west strip, 68.256 um wide, and the north band above the
partition, 19.98 um tall. The ports keep their edges and layers, and
signals are routed on M2 to M7 as before. Pin centres as placed:

.. list-table:: Release 3.0 pins
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um, run 39)
   * - ``clk``
     - west
     - M4
     - y = 1.980
   * - ``rst_n``, ``reg_*``, ``pm_*``
     - west
     - M4
     - y = 32.8 to 40.0
   * - ``in_*``
     - west
     - M4
     - y = 92.7 to 108.2
   * - ``rec_*``
     - east
     - M4
     - y = 178.3 to 192.3
   * - ``sk_*``
     - north
     - M5
     - x = 48.4 to 98.3
   * - ``scan_*``
     - south
     - M5
     - x = 0.8 to 68.2

Clocks
------

``clk`` runs at 1.06 GHz (0.943 ns) and ``reg_clk`` at 200 MHz,
asynchronous to it. In scan shift both run at 100 MHz. Both enter at the
south-west corner, ``clk`` 2 um above the corner and ``reg_clk`` among the
register port's pins. A normal register access needs no ratio between the
clocks. The ratio that an access cut short by ``reg_rst_n`` needs is derived
in the Bioko-DCE specification, section Clocks and resets, and the specified
clocks meet it. The register port is the only logic on ``reg_clk``.

The insertion delay of ``clk`` is at most 350 ps and its skew at most 80 ps,
measured flat across both levels, so that the front end's registers can be
balanced to the engine. Each arrival is the mean of the early and late
arrival at a register's clock pin, since the derates are symmetric.

.. list-table:: ``clk`` arrival at the registers in the functional mode, flat (run 17)
   :header-rows: 1

   * - corner
     - top registers (ps)
     - partition registers (ps)
     - mean of all (ps)
     - skew (ps)
   * - SS
     - 262.4 to 297.7
     - 301.2 to 330.3
     - 291.7
     - 67.9
   * - TT
     - 202.1 to 225.2
     - 221.6 to 243.2
     - 219.0
     - 41.0
   * - FF
     - 166.3 to 184.7
     - 176.5 to 194.9
     - 178.8
     - 28.6

.. list-table:: Release 2.0: ``clk`` arrival at the registers in the functional mode, flat (run 29)
   :header-rows: 1

   * - corner
     - top registers (ps)
     - partition registers (ps)
     - mean of all (ps)
     - skew (ps)
   * - SS
     - 282.6 to 296.8
     - 308.1 to 331.2
     - 303.2
     - 48.6
   * - TT
     - 217.2 to 229.1
     - 227.2 to 246.6
     - 228.4
     - 29.4
   * - FF
     - 179.9 to 191.8
     - 181.6 to 200.2
     - 186.7
     - 20.3

Port timing
-----------

Each budget is the delay outside the engine, for both inputs and outputs of
its interface, counted from the clock arrival at the reference register:
the register of the top nearest the mean arrival over the top's own
registers (Bioko-DCE specification, section Port-budget reference). Holds
are budgeted at 0.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget
   * - ingest
     - ``in_*``
     - ``clk``
     - 425 ps
   * - records
     - ``rec_*``
     - ``clk``
     - 470 ps
   * - sketch
     - ``sk_*``
     - ``clk``
     - 400 ps
   * - register port
     - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
   * - power manager, scan
     - ``pm_sleep_ack``, ``scan_in``, ``scan_out``
     - ``clk``, ``reg_clk`` for chain 9
     - 400 ps

In scan shift every budget is 4 ns against the 10 ns clocks.
``pm_sleep_req``, ``rst_n`` and ``reg_rst_n`` are asynchronous. Their wires
to the synchronizers are bounded to one period of the clock they enter, with
no hold or removal check.

The hand-off SDC writes every budget as ``set_input_delay`` or
``set_output_delay`` with ``-reference_pin`` on the clock pin of one
register of the top, the one whose arrival lies nearest the top's mean at
SS, TT and FF together, and propagates the clocks. This is the reference
that the top's sign-off uses, and ``make signoff`` runs the flat timing of
both netlists with these files. A chip flow that reads it with the
netlists and SPEF therefore counts each budget from that register's
arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``reg_clk``
     - run
   * - mean arrival at the top's registers, SS / TT / FF
     - 279.4 / 214.7 / 178.7 ps
     - 79.5 / 55.9 / 43.2 ps
     - 17
   * - farthest port register from that mean, SS
     - 9.5 ps (47.15 ps allowed)
     - 0.7 ps (250 ps allowed)
     - 17
   * - reference pin in the hand-off SDC
     - ``u_sketch/feature_b_q[6][26]$_DFFE_PP_/CLK``
     - ``u_regport/u_host/request_wdata[7]$_DFFE_PP_/CLK``
     - 17
   * - release 2.0: mean arrival at the top's registers, SS / TT / FF
     - 288.8 / 222.6 / 185.3 ps
     - not measured by the own checks
     - 29
   * - release 2.0: reference pin in the hand-off SDC
     - ``u_index/row_valid1[3]$_DFFE_PP_/CLK``
     - ``u_reg_reset_sync/stage2$_DFF_PN0_/CLK``
     - 29
   * - release 2.1: mean arrival at the top's registers, SS / TT / FF
     - 298.4 / 229.4 / 190.7 ps
     - not measured by the own checks
     - 33
   * - release 2.1: reference pin in the hand-off SDC
     - ``u_chunker/s1_gear[135]$_DFFE_PP_/CLK``
     - ``u_regport/u_host/reg_rdata[2]$_DFFE_PP_/CLK``
     - 33

Release 2.0's hand-off SDC differs from release 1.1's in these lines and in
comments only (compared line by line in run 29): ``set clk_period 833`` in
place of 943 in ``func`` and ``sketch`` (``shift`` keeps 100 MHz), and in
all three modes the two reference pins above, which the grade's new clock
tree moves. Neither release sets a clock latency (the clocks are
propagated), and the port budgets, exceptions and case analysis of each
mode are unchanged.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both may be asserted asynchronously, either alone, and are released
inside the engine through synchronizers. Their minimum lengths and what each
clears are given in the Bioko-DCE interface, section Resets. ``pm_sleep_req``
is asynchronous and is synchronized inside. In ``scan_mode`` both resets reach
their flops straight from the ports, and the tester holds them inactive while
it shifts.

Power sequencing
----------------

VDD_DE is an external supply, switched by the board regulator. The power
manager switches it through the four-phase handshake of the Bioko-DCE
interface, section Power handshake:

#. ``pm_sleep_req`` rises only while ``pm_sleep_ack`` is low, and falls only
   while ``pm_sleep_ack`` is high.
#. After ``pm_sleep_ack`` rises, VDD_DE may be switched off. The partition is
   then isolated, in reset and without clock.
#. ``pm_sleep_req`` may fall only when VDD_DE is up and stable. The engine
   then wakes the partition and drops ``pm_sleep_ack``.

A low ``pm_sleep_req`` therefore means that VDD_DE is on. While VDD_DE is
off, ``pm_sleep_req`` must stay high, also through an ``rst_n`` pulse. The
engine leaves every ``rst_n`` asleep with ``pm_sleep_ack`` high, and it wakes
by itself after the reset when ``pm_sleep_req`` is already low.

The acknowledge waits until the pairs in flight have left the records port.
With ``rec_tready`` high this is about one pair time, and a long
``rec_tready`` stall delays it for as long as the stall lasts, so the power
manager must not time out on it. While asleep the engine sketches every chunk
and sends no records. Pairing resumes at the first reference that starts after
``pm_sleep_ack`` falls.

Front end
---------

The deduplication front end feeds the ingest port and must keep to these
rules:

* Every beat of a chunk but the last carries 16 bytes (``in_tkeep`` all ones).
  The last carries 1 to 16 bytes with ``in_tkeep`` ones from bit 0 upwards.
  Any other ``in_tkeep`` is a protocol error, whose outcome the Bioko-DCE
  interface gives in section Ingest.
* ``in_tuser`` is high on every beat of a reference and low on every beat of a
  target. A target is paired only with the reference sent immediately before
  it.
* After ``rst_n`` the engine buffers nothing until it has accepted a beat with
  ``in_tlast``. A chunk that a reset interrupted must be resent from its first
  byte, and the first chunk after every ``rst_n`` is only sketched.
* A chunk longer than 8,192 bytes is split, and each piece is a chunk of its
  own (counted in SPLITS).

The receiver on the records port gets one packet per buffered target, in
target order. A packet that ``rst_n`` cuts ends without ``rec_tlast`` and must
be dropped. A stall on ``rec_tready`` holds back the buffer sides and then
ingest.

Sketch port
-----------

The similarity index takes one 64-bit word per sub-chunk. The 10-cycle bound
of the Bioko-DCE interface, section Chunking and sketch, fits the index's
fixed slot. A word that arrives while the port is stalled waits in a queue of
16 behind the ``sk_data`` register. ``in_tready`` is held low until the queue
has drained, so every word whose beat is taken with ``sk_ready`` high from its
handshake on meets the bound. The sketch port runs in every power state.

Two engines per controller
--------------------------

The controller holds two instances of ``bioko_dce``. Each is independent: it
has its own ports, registers, target numbers, sleep handshake and sketch
stream, and the two share no logic or state. Both may take ``clk`` and
``reg_clk`` from the same sources. If one board regulator output feeds the
VDD_DE of both, the power manager switches it off only when both
acknowledges are high, and drops both requests only after it is stable again.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - supplies
     - switched
   * - VDD
     - everything outside the partition, the clamps and the records stage
       included
     - no
   * - VDD_DE
     - the partition: buffers, pairing queue, compare engine, emitter
     - by the board regulator
   * - VSS
     - common ground of both
     - no

Both supplies are at the same voltage, so no level shifter stands between
them, and the die holds no power switch. The supply pins of the abstract are
the M9 straps, 2.0 um wide and running north to south. VDD and VSS alternate
3.0 um apart, so each net repeats every 6.0 um, and over the partition
VDD_DE takes the place of VDD.

.. list-table:: Supply pins of the abstract (run 17)
   :header-rows: 1

   * - net
     - layer
     - shapes
   * - VDD
     - M9
     - 38
   * - VDD_DE
     - M9
     - 32
   * - VSS
     - M9
     - 39

A chip with releases 1.0 to 2.3 must place its bumps on the map below. The
bumps stand on a 50 um pitch over the whole die, from 25 um off the south-west
corner, with 16 um pads. Power and ground alternate, and a power bump over the
partition carries VDD_DE, elsewhere VDD. The map is generated by
``flow/common/bumps.tcl`` from the top's floorplan into
``build/bioko_dce/bumps.tsv``, which also lists the points at which each bump
feeds the M9 straps of its net under its pad. The sign-off's IR analysis takes
its sources from the same points.

.. list-table:: Bump map, centres from the south-west corner (run 17)
   :header-rows: 1

   * - bump
     - net
     - x (um)
     - y (um)
   * - r0c0
     - VDD
     - 25
     - 25
   * - r0c1
     - VSS
     - 75
     - 25
   * - r0c2
     - VDD_DE
     - 125
     - 25
   * - r0c3
     - VSS
     - 175
     - 25
   * - r0c4
     - VDD_DE
     - 225
     - 25
   * - r1c0
     - VSS
     - 25
     - 75
   * - r1c1
     - VDD_DE
     - 75
     - 75
   * - r1c2
     - VSS
     - 125
     - 75
   * - r1c3
     - VDD_DE
     - 175
     - 75
   * - r1c4
     - VSS
     - 225
     - 75
   * - r2c0
     - VDD
     - 25
     - 125
   * - r2c1
     - VSS
     - 75
     - 125
   * - r2c2
     - VDD
     - 125
     - 125
   * - r2c3
     - VSS
     - 175
     - 125
   * - r2c4
     - VDD
     - 225
     - 125

Release 3.0 has a bump map of its own, since its outline and partition
differ (Bioko-DCE specification, section Release 3.0, the square outline).
Its bumps stand on the same 50 um pitch with 16 um pads, from (30.0, 36.3)
um off the south-west corner, so that every pad lies wholly over one domain.
The top row lies in the north band, the west column in the west strip and
the other nine sites over the partition. Power and ground alternate as
before. The map is in ``bioko_dce_bumps.tsv`` of the hand-off folder, with
the feed points of each bump on the M9 straps under its pad, 415 in all.

.. list-table:: Release 3.0 bump map, centres from the south-west corner
   :header-rows: 1

   * - bump
     - net
     - x (um)
     - y (um)
     - pad over
   * - r0c0
     - VDD
     - 30
     - 36.3
     - west strip
   * - r0c1
     - VSS
     - 80
     - 36.3
     - partition
   * - r0c2
     - VDD_DE
     - 130
     - 36.3
     - partition
   * - r0c3
     - VSS
     - 180
     - 36.3
     - partition
   * - r1c0
     - VSS
     - 30
     - 86.3
     - west strip
   * - r1c1
     - VDD_DE
     - 80
     - 86.3
     - partition
   * - r1c2
     - VSS
     - 130
     - 86.3
     - partition
   * - r1c3
     - VDD_DE
     - 180
     - 86.3
     - partition
   * - r2c0
     - VDD
     - 30
     - 136.3
     - west strip
   * - r2c1
     - VSS
     - 80
     - 136.3
     - partition
   * - r2c2
     - VDD_DE
     - 130
     - 136.3
     - partition
   * - r2c3
     - VSS
     - 180
     - 136.3
     - partition
   * - r3c0
     - VSS
     - 30
     - 186.3
     - north band
   * - r3c1
     - VDD
     - 80
     - 186.3
     - north band
   * - r3c2
     - VSS
     - 130
     - 186.3
     - north band
   * - r3c3
     - VDD
     - 180
     - 186.3
     - north band

The static IR drop inside the block is budgeted at 2.4% at peak power, 2.0%
at the top and 0.4% in the partition. Package and board drops come on top of
it.

Estimates
---------

The kit's SRAMs (``fakeram_256x128`` in the partition, ``fakeram7_128x64``
and ``fakeram7_64x28`` at the top) have typical Liberty views only. Each
level's constraints derate the cell delays of its own SRAMs by 10% early and
late at every corner, so the slack of every path through an SRAM is an
estimate. Their power comes from those views and the requirements' budget
(5 mW per 256x128, 2 mW per 128x64 and 1 mW for the 64x28), so the power and
IR figures below are estimates too. Power is taken at TT over the window in
which compare is busy every cycle, and IR drop at 1.25 times that power.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - power of the block, partition included
     - 113.7 mW
     -
     - 17
   * - power of the partition
     - 70.6 mW
     -
     - 17
   * - IR drop at the top, VDD
     - 1.36%, 9.5 mV at the descriptor table
     - 2.0%
     - 17
   * - IR drop at the top, VSS
     - 1.21%, 8.5 mV at the descriptor table
     - 2.0%
     - 17
   * - IR drop at the top, VDD_DE from the bumps to the partition's pins
     - 1.11%
     - 2.0%
     - 17
   * - IR drop in the partition, VDD_DE / VSS
     - 0.21% / 0.21%
     - 0.4%
     - 17

The drop of the release run over the top is drawn in
``doc/images/bioko_dce_ir_VDD.png`` and ``doc/images/bioko_dce_ir_VSS.png``
(``make ir-pictures``, white for no drop and black at the top's 2.0%, the
bumps of the net in blue).

Power intent
------------

``constraints/bioko_dce.upf`` declares the supply ports VDD, VDD_DE and VSS,
the domains PD_TOP (the top, VDD) and PD_DE (``u_de``, VDD_DE), and the
supply states awake (both on) and asleep (VDD_DE off). It declares no level
shifters and no retention. Isolation clamps every output of PD_DE to 0 at the
parent. The clamps are the 156 AND2 gates written in the RTL, listed by
instance with the partition port that each one isolates, so that no tool
adds clamps of its own. That file names the clamps by their RTL paths and the
isolation signal ``u_power/iso_en``, and the final netlist keeps neither.

The hand-off UPF is therefore generated from it and both final netlists by
``scripts/write_handoff_upf.py``. It names every clamp as the netlist does,
groups the clamps by the net that reaches their enables through buffers and
inverters, and writes one isolation strategy for each group, with that net
as its isolation signal, its sense, and the partition ports that its clamps
isolate. It lists the AND2 cells that the clamps use in the layout. On the
release netlist there are two strategies: 155 clamps on one net, and the
``rec_tvalid`` clamp on an OR of its own that synthesis built with the same
inputs. The writer stops when a partition output has no clamp or two, or
when a name is missing from the netlist.

No tool on this machine reads the UPF. OpenROAD's ``read_upf`` stops at its
first command, and the router's at the isolation strategy (see the Tools
notes, section Hand-off views). Its names are checked against the netlist by
the hand-off check. The isolation itself is checked by the four-state
power-cycle simulation, which forces the partition unknown while VDD_DE is
off and checks that no unknown reaches the always-on logic or the ports (the
``sim-power-cycle`` rule, on the RTL or on a netlist pair).

Known weaknesses
----------------

The open items and weaknesses of earlier releases, as each release's record gives them. Those of release 4.0 are listed in the README.

Releases 1.0 to 3.0, and release 4.0 as first signed off in run 48, depart
from the Bioko-DCE interface at the ports in five cases, which release 4.0
mends (see Release notes from 2.3 to 4.0). The shared RTL and every
release's patches now carry the mends, so this tree's targets of releases
1.0 to 3.0 build the mended RTL. ``make signoff`` lays out release 1.0's
levels from it, in release 1.0's outline with both levels synthesized for
area, and signs them off (runs 65 and 66). The other targets' builds with the
mended RTL have not been signed off. The releases as
signed off, with release 1.1's ECO and release 2.2's metal change, are
built at commit 1fec6fe: ``make earlier-releases`` unpacks that commit into
``build/released/src`` and rebuilds them there, and a release's own target
can be run in that folder.

Open in release 3.0 (run 41):

- Releases 1.0 to 2.3 were rebuilt byte-equal from a clean checkout of
  7bade98 (run 41's record), not by ``make signoff-3.0``, which builds 3.0
  alone.
- Both levels' trees are of SLVT buffers, and the partition's clock gate
  at the top is an ICGx5. Release 2.3's LVT trees put flat insertion at
  about 420 ps in the square (run 38), and the tree builder's skew and
  cluster settings did not bring the latest sinks down.
- The records pins of the partition stand at x 38 to 70 um on its north
  edge, where the pin placer put them within the region from its west end
  to 70 um, and the emitter's cells stand in the north part of the column
  and the west target pair's channel rather than in the column alone.
- The ``reg_clk`` spare flops' groups are chosen within 40 um of the
  register port's pins, where release 2.3's lay within 30 um, since the
  square outline's grid of groups leaves only two groups within 30 um.
- The recovery stage saves 0.28 mW. Run again with the activity, its
  sizing chooses other cells, so the figure is taken on the release's
  layout against the same route without the stage.
- CI places release 3.0, where it placed release 1.0, and runs its bench
  checks on 3.0's copy. At commit f9e24d5 it passed in 20.4 minutes on four
  cores with an empty home, 0.4 minutes over its 20-minute aim.

Known weaknesses of release 2.3 (run 37):

- Flat setup on the hand-off constraints is +3.3 ps, from ``in_tready``'s
  register to its port, where the top's own sign-off reads +18.5 ps, since
  the recovery stage swapped that path's cells down to the flow's floor.
- The recovery stage's power effect in run 37 is not measured apart.
- The descriptor table's gate opens on every stage-2 lookup, hit or not,
  since the hit comes too late for a gate's enable.
- The target banks' gate enables have the least slack of the new gates,
  +16 ps in the route stage's extraction at SS.
- The ``reg_clk`` spare flops have their reset on the host's reset, where the
  other spare flops hold theirs inactive, so a change that uses one cannot
  give it another reset in metal alone.
- The lockstep test compares the ``clk`` ports in every ``clk`` cycle and
  ``reg_ack`` and ``reg_rdata`` in every ``reg_clk`` cycle, at the falling edges.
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
- The spare check follows ``scan_en``, the clocks and the scan inputs through
  buffers and inverters and counts inversions, and counts a gate input on
  its group's other tie as tied. It holds an unlisted input of a used gate
  to one of its group's ties, not to the one it had before the change.
- The hand-off folder's check does not read the spare list. The spare check
  writes it only when it passes, and the hand-off views fail without it.
- The drop-in check of releases 2.0 to 2.3 holds pins where they meet the
  outline. Each pin's metal inside the outline follows the new routing and
  is counted, not held.
- Mutant survivors of the locked bench: ``order_first`` and ``write_q`` without
  reset, the partition clock gate's enable held at 1 and the partition
  clock's ``clock_on`` without reset show at no port and are reasoned
  equivalent. The top's ``iso_en`` stuck at 0 in ``de_pass`` and the
  partition's ``item_head_valid`` without reset are caught by the project's
  four-state tests in ``make ci`` (tests/mutants).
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
