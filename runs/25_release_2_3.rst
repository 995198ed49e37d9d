Runs 36 and 37: release 2.3, power recovery in the grade
========================================================

Release 2.3 is release 2.2's function laid out again in both levels to draw
less power (Bioko-DCE specification, section Release 2.3, power recovery in
the grade). Its power target is sign-off's power_mw at most 114.2 mW, 20%
less beyond the 51.4 mW of locked SRAM budgets than release 2.2's 78.5 mW.
Run 36 built and judged it in the work tree; run 37 is the release, a clean
checkout of commit 3ad6287 with an empty build folder, ``make signoff-2.3``
with ``SIGNOFF_FLAGS=--record``, then ``signoff run --release`` on both
configurations.

Run 36: the work tree
---------------------

The breakdown of release 2.2 (run 35's sign-off reports, the
specification's table) put 35.5 of the 78.5 mW in the SRAMs' clock pins,
charged whether a macro is accessed or not, and 20.7 mW of it in cycles
without an access. Each SRAM wrapper got an ICGx3 opened by its access
decode, eleven gates and 3.2 um2 of synthesized area. The synthesized
contents came to 20,410 um2 against release 2.1's 20,413 um2, 52.9% of the
outline; synthesis mapped the unchanged sketch unit 20 um2 larger than for
release 2.2's reference netlist and the rest a little smaller.

The first layouts fed each gate from the tree net that feeds the nearest
register leaf buffer, where release 2.2's macro buffer was fed. The gate
takes about 80 ps from CLK to GCLK at SS, so the partition's macros were
clocked 57 ps after its registers (macro clock pins at 257/304 ps early/late
against registers at 208 to 235 ps), and the partition's timing view gave a
longest clock path of 279 ps where release 2.1's gave 240 ps. The top's
tree builder balances the partition's clock pin on those paths, and it put
the top's registers 23 ps later, 345 to 359 ps at SS after the tree::

  insertion clk: slow   6732   345.5   349.3   358.8   13.3   (4_cts, gates at the leaf's feed)
  insertion clk: slow   6729   320.7   326.3   334.9   14.2   (4_cts, release 2.1)

Fed one level higher, the partition's macros were 28 ps late; fed two
levels higher, about 10 ps early, within the registers' spread. The top's
index tables, 63 ps late at the leaf's feed, came out at the registers' mean
(287 to 296 ps against 288 ps). The gates are now fed two levels above the
leaf, and the top's tree came out at 275 to 309 ps at the end.

The recovery stage was tried first on copies of release 2.1's routed
levels, with run 35's activity for a power figure at TT. It swapped 1,183
cells of the partition to a higher threshold and sized 800 down, and 8,885
of the top's; the partition went from 35.19 to 35.12 mW and the top from
44.05 to 43.74 mW, with setup at the 15 ps floor on both. The top's sizing
trial was taken back every time, since the resizer's power recovery ended
just under the margin it was given.

Sign-off of the work tree passed every check of both levels but ``record``
(and, at the top, ``levels``, which reads the partition's result), since
these runs had no ``--record``: partition setup +11.6 ps, hold +11.0 ps,
69.1 mW; top setup +18.5 ps, hold +9.5 ps, 108.3 mW.

Run 37: the release
-------------------

A clean checkout of commit 3ad6287 with an empty build folder ran ``make
signoff-2.3 THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` and ended
``signoff-2.3: PASS`` after 5,294 s::

  handoff: PASS (build/handoff_2.2)
  SIGNOFF PASS bioko_de_2_3: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS bioko_dce_2_3: 30 passed; not applicable: lock, antenna, rebuilt, record
  handoff: PASS (build/handoff_2.3)
  own checks 2.3: PASS
  signoff-2.3: PASS

``lock`` is not applicable in a checkout outside the project's tree, as in
run 35; the work tree's runs of run 36 passed it. The 19 final and
synthesized netlists and DEFs of releases 1.0 to 2.2 are byte-equal to run
35's, and both of release 2.3's DEFs to run 36's, so run 36's sign-off and
own-check figures are those of the release. The power goal::

  power_mw 108.281 (at most 114.2)
  bioko_de_2_3 power_mw 69.1276, setup 11.6 ps, hold 11.0 ps
  bioko_dce_2_3 power_mw 108.281, setup 18.5 ps, hold 9.5 ps

The recovery stage's counts (``final.recover.tsv``):

.. list-table::
   :header-rows: 1

   * - level
     - SLVT to LVT
     - SLVT to RVT
     - LVT to RVT
     - sized down / up
     - setup before and after
     - hold before and after
   * - partition
     - 72
     - 166
     - 807
     - 509 / 56
     - +38.2 to +15.1 ps
     - +11.5 ps
   * - top
     - 323
     - 1,776
     - 6,214
     - 0 / 0
     - +16.8 to +15.0 ps
     - +14.2 to +14.0 ps

The build gives the stage no activity file, so the power it saved in this
layout is not measured apart; on release 2.1's layouts it was 0.07 mW in
the partition and 0.31 mW at the top (run 36).

The new gates' enable paths, setup at SS in the route stage's extraction,
with each gate's and macro's clock arrival (mean of early and late):

.. list-table::
   :header-rows: 1

   * - gate
     - enable from
     - setup slack
     - gate clock / macro clock
   * - ``u_tgt_odd1``, ``u_tgt_even0``, ``u_tgt_odd0``, ``u_tgt_even1``
     - ``u_compare/cur_side``
     - +16.2, +24.3, +29.3, +37.1 ps
     - 117 to 124 / 208 to 217 ps
   * - ``u_ref_even0``, ``u_ref_odd0``, ``u_ref_even1``, ``u_ref_odd1``
     - ``u_compare/issuing``, ``wr_valid_q``, ``cur_side``
     - +111.3, +115.8, +137.0, +209.7 ps
     - 116 to 119 / 204 to 209 ps
   * - ``u_bucket0``, ``u_bucket1``
     - ``u_sketch/res_entry[56]``
     - +90.6, +153.7 ps
     - 190, 193 / 287, 291 ps
   * - ``u_descriptor``
     - ``u_index/stage2_filing``
     - +367.8 ps
     - 196 / 296 ps

The partition's registers are clocked at 208 to 238 ps (mean 227 ps) and
the top's at 275 to 309 ps (mean 288 ps), so every macro lies within its
level's register spread.

Flat timing on both netlists (hand-off constraints; the mode constraints
gave +3.6 ps and +10.8 ps)::

  setup_slack 3.33   worst: u_ingest/in_tready register to the in_tready port
  hold_slack 11.45
  insertion SS 275.4 to 332.0 ps, skew 56.5 ps; TT skew 34.9 ps; FF 30.7 ps

The worst flat path is the ``in_tready`` output, whose budget the hand-off
constraints count from a reference register of the new layout; the top's
own sign-off times it with the top's mean arrival and reads +18.5 ps for its
worst path. It is met, with little margin, and is listed as a weakness.

Before and after against release 2.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2, run 35
     - release 2.3, run 37
   * - power_mw with the partition / partition alone
     - 129.9 / 80.7 mW
     - 108.3 / 69.1 mW
   * - beyond the locked budgets
     - 78.5 mW
     - 56.9 mW (27.5% less)
   * - sign-off setup / hold, top
     - +23.8 / +12.9 ps
     - +18.5 / +9.5 ps
   * - sign-off setup / hold, partition
     - +30.1 / +12.7 ps
     - +11.6 / +11.0 ps
   * - flat setup / hold
     - +19.6 / +13.0 ps
     - +3.3 / +11.4 ps
   * - static IR, top VDD / VSS / VDD_DE
     - 1.56 / 1.36 / 1.26%
     - 1.01 / 1.13 / 1.08%
   * - worst clock slew at a clock pin, TT (sign-off), top / partition
     - 24.3 / 28.5 ps
     - 24.7 / 24.2 ps
   * - SLVT share
     - 6.34%
     - 2.60%
   * - synthesized / placed utilization
     - 52.9 / 60.2%
     - 52.9 / 59.8%
   * - spares, top / partition
     - 799 / 612
     - 824 (4 on ``reg_clk``) / 612

Not run in run 37: the four-state mutant tests on release 2.3's copy, which
joined the own checks after 3ad6287; they passed in the work tree on the
same sources (``make GRADE=1200 SPARES=1 POWER=1 sim-mutants
sim-mutants-test``).
