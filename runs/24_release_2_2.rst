Runs 34 and 35: release 2.2, the keep-error flag in metal
=========================================================

Release 2.2 adds STATUS bit 4, KEEP_ERROR, to release 2.1 as a change of its
metal layers alone, made from the spare cells that release 2.1 placed
(Bioko-DCE specification, section Release 2.2, the keep-error flag). The
RTL and bench changes are the patches in ``eco/keep_error``; the plan and
change stages run on release 2.1's routed top in
``build/grade_1200_spares/keep_error``, and ``signoff/bioko_dce_2_2.toml``
judges the result with release 2.1's partition.

Run 34 built the change in the work tree, several times over, each time from
release 2.1's routed top of run 33 (byte-equal in the work tree), and was
judged by the change stage's own reports and five sign-off runs of the top.
Run 35 is the release: a clean checkout of commit 152fd46 with an empty
build folder, ``make signoff-2.2`` with ``SIGNOFF_FLAGS=--record``, then
``signoff run --release``.

Run 34: the change
------------------

The plan stage took group ``g00_06`` by the ingest pins and ``g00_02`` by
the register block, and the flop by its clock arrival (the table in the
specification). The first change joined the flag to the read value at pin
A1 of the ``AO32x1`` that loads ``done_rdata[4]``, and routed the changed
nets after the flow's ECO recipe: their wires removed, incremental global
routing, detailed routing. It routed with no marker, setup +19.6 ps and hold
+8.5 ps in the flow's extraction. The worst hold path ran from
``in_tkeep[0]`` through one buffer to the flag (+8.5 ps against +13.7 ps for
release 2.1), so ``in_tkeep[0]`` takes a second spare buffer: +22.7 ps.

Sign-off's frozen table then failed on the upper layers::

  fail layer/M6: 108 changes: net10901 (VIA56 new at 12.492 44.944),
  net10903 (VIA56 gone from 8.748 45.264), ... and 103 more
  fail layer/M7: 53 changes: ...

The router had moved 260 other nets to make way for the 23 changed ones,
some of them on M6 and M7; marking them don't-touch changed nothing. With
every other net's wires marked fixed while the router runs, only the changed
nets moved. One of them, the read value (``u_regport/u_regs/_0169_``), lost
its pin at the ``AO32x1`` and with it its 6.9 um of M6. The flag now joins
the read value at input B of the NAND that drives it (an inverter and an
AOI21 of the register group), so that this net keeps its wire. That gives
24 changed nets and none with a change on M6 to M9.

The project's endpoint comparison (``scripts/compare_endpoint_slacks.py``)
then showed four endpoints that no changed net reaches moving by more than
2 ps, all by coupling to the new wires:

.. list-table::
   :header-rows: 1

   * - routing of the changed nets
     - largest move off the change
     - wire changes on M6 to M9
   * - plain spacing
     - -4.93 ps (``u_de/wr_data[47]``; three more over 2 ps)
     - none
   * - all at twice the spacing
     - -2.58 ps (a chunker scan input, 656 ps from its limit)
     - not checked
   * - all at three times the spacing
     - -1.93 ps
     - 7 nets: the wide rule sent short hops to M6, and nets with upper wire
       were routed anew without it
   * - three times, held to M5, upper-wire nets second at the plain spacing
     - -2.25 ps: the ``core_rst_n`` leaf's new branch ran 3.9 um on the next
       M3 track to a chunker net
     - none
   * - as above, reset leaf among those without upper wire
     - -1.47 ps (``u_chunker/s1_gear[47]``)
     - none

The last is the change stage as it stands: the 22 changed nets without wire
on M6 and above are routed first, on M2 to M5 at three times the spacing,
and the two with upper wire (the buffered ``in_tkeep[15]`` and the flop's QN)
second, at the plain spacing, with their upper wires routed back as they
were. A try that also chose the flop by an output net without upper wire
(``spare_g00_05_rsff``) ran its next-value net 18 um along a chain net and
moved that path by 2.65 ps, so the flop stays the nearest one.

The fifth sign-off run of the top (``build/signoff/try22_5``) passed every
check but two: ``record``, which has no row before a run with ``--record``,
and ``levels``, since the work tree's partition stream had been written
again after run 33 judged it. Its figures equal run 35's below but for the
power, which leaves the partition out when ``levels`` fails.

Run 35: the release
-------------------

A clean checkout of commit 152fd46 with an empty build folder ran ``make
signoff-2.2 THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` and ended
``signoff-2.2: PASS`` after 5,188 s::

  SIGNOFF PASS bioko_de_2_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
  handoff: PASS (build/handoff_2.1)
  SIGNOFF PASS bioko_dce_2_2: 30 passed; not applicable: lock, antenna, rebuilt, record
  handoff: PASS (build/handoff_2.2)
  own checks 2.2: PASS
  signoff-2.2: PASS

The 14 final netlists and DEFs of releases 1.0 to 2.1, and the synthesized
netlists of 1.1 and 2.1, are byte-equal to run 33's, with the constraints'
flat reading of the reference changed meanwhile (the top alone reads the
same constraints as before). The change's DEF is byte-equal to the work
tree's of run 34. The frozen table passed with no exception, and the goals::

  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
  nets_rerouted 24 (at most 48)

The change stage's own reports::

  eco: 31 connections, 10 nets made, 24 nets to route
  eco: 22 changed nets at three times the spacing, 2 with upper wire at the plain spacing
  route: 0 markers left after mending, first pass
  route: 0 markers left after mending, second pass
  extracted final: setup 19.6 ps, hold 13.8 ps
  endpoint slacks: PASS, every endpoint off the change within 2.0 ps

The flag's paths, from the change stage (top) and from flat timing on the
hand-off constraints (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - from
     - setup, top
     - setup, flat
     - hold, flat
   * - ``in_tkeep[0]`` to the flag
     - +129.6 ps
     - +120.8 ps
     - +27.2 ps
   * - ``in_tkeep[15]``
     - +160.0 ps to the flag
     - +48.1 ps (worst, to ``in_tready``'s register, as in 2.1)
     - +14.9 ps to the flag
   * - ``in_tlast``
     - +157.2 ps to the flag
     - +40.0 ps (to ``in_tready``'s register)
     - +17.6 ps to the flag
   * - ``in_tvalid``
     - +174.2 ps to the flag
     - +46.9 ps (to ``in_tready``'s register)
     - +13.8 ps to the flag
   * - clear strobe to the flag
     - +251.8 ps
     -
     -
   * - the flag to ``done_rdata[4]``
     - +315.1 ps
     -
     -

The flat figures come from ``make check-flat-timing`` with
``FLAT_REPORT_FROM`` on run 34's change, whose DEF is byte-equal to run
35's; that option came after 152fd46.

Before and after against release 2.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, run 33
     - release 2.2, run 35
   * - sign-off setup / hold, top
     - +23.7 / +12.9 ps
     - +23.8 / +12.9 ps
   * - flat setup / hold, mode and hand-off constraints
     - +19.6 / +13.0 ps
     - +19.6 / +13.0 ps
   * - IR VDD / VSS / VDD_DE, top
     - 1.56 / 1.36 / 1.26%
     - 1.56 / 1.36 / 1.26%
   * - power at TT with the partition
     - 129.9 mW
     - 129.9 mW
   * - wire length, top
     - 440,068 um
     - 440,503 um (M2 +55, M3 +54, M4 +127, M5 +198 um)
   * - vias, top
     - 647,692
     - 648,423
   * - spares used / left at the top
     - 0 / 799
     - 12 / 787, groups left within 16.8 um of every cell
   * - timing-view arcs
     - 919
     - 921 (setup and hold of ``in_tkeep[0]``)

With the record committed (eaf5472), ``signoff run
signoff/bioko_dce_2_2.toml --release`` on the same build ended
``SIGNOFF PASS bioko_dce_2_2: 31 passed; not applicable: lock, antenna,
rebuilt``. The equivalence and RTL items passed with no point left
unproved (``points.txt`` empty in both). The sign-off's output does not name
its register pairs; the pair is ``spare_g00_06_rsff`` of the layout and
``u_regport.u_regs.keep_error`` of the patched RTL, the one register that
each side adds (6,711 registers against release 2.1's 6,710), and no pairing
file was needed, since no project equivalence run compares release 2.2. Not run: a lockstep comparison with release 2.1 of every port
under flagged beats (the bench pauses its data checks after one), and the
mutants of release 2.2 in CI (sign-off's run: 28 of 30 and 19 of 20).
