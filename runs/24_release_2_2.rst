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

(figures of the release run)
