Runs 30 to 33: release 2.1, spare groups in the grade
=====================================================

Release 2.1 is release 2.0 laid out again with groups of spare cells in both
levels, on release 2.0's outline, pins and bump map (Bioko-DCE
specification, section Release 2.1, spare groups). It is built with
``GRADE=1200 SPARES=1`` in ``build/grade_1200_spares`` from release 2.0's
sources and constraints, and signed off by ``signoff/bioko_de_2_1.toml`` and
``signoff/bioko_dce_2_1.toml`` against the grade's locked limits.

Runs 30 to 32 built the release in the work tree, both levels from synthesis
in each, and were judged by the flow's routing check, the spare check and
sign-off. Run 33 is the release: a clean checkout of commit 93473b1 with an
empty build folder, ``make signoff-2.1`` with ``SIGNOFF_FLAGS=--record``,
then ``signoff run --release`` on both configurations.

Run 30: first layouts with spares
---------------------------------

The floorplan stage made 36 groups of 17 cells in the partition (20 in the
band above the banks, 16 in the four bank channels) and 46 at the top, on
squares of about 20 um that tile each core, and wrote the spare list. The
stitch put the 72 and 92 spare flops into the chains of ``clk``, and the
tree builder took their clocks. The partition routed with no marker and
+44.9 ps in the flow.

Sign-off's netlist reader refused the partition's final netlist at once::

  ERROR: Cannot add cell `\spare_g00_04_tiehi' because a signal with the
  same name was already created

Each tie net had taken the name of its tie cell. The nets are now
``spare_<group>_low`` and ``_high``. With that, ``--only logic`` passed on
the partition with the spares in (structure, equiv, rtl, crossings, frozen)
and needed no setting for them: unloaded spare outputs, tied inputs and the
flops' constant D raise no item of the structure check, and equivalence
compares in the functional mode, where the spare flops feed only scan inputs.

The top routed with two markers left, both at the partition's west edge::

  Cut Spacing  net5169 u_de  (34.5780, 89.4240) - (34.5960, 89.4480) V3
  Cut Spacing  _1227_  u_de  (34.5780, 90.5760) - (34.5960, 90.6000) V3

The top's router had come up on M3 18 nm inside the edge and dropped a V3
into the M4 pins ``scan_in[2]`` and ``scan_out[0]``, abutting the
partition's own V3 on each pin, which the abstract holds as a cut
obstruction. Release 2.0's top routed the same pins, with the same
partition vias, without this. Three fixes were tried, one run each:

.. list-table::
   :header-rows: 1

   * - fix
     - markers
   * - the abstract's cut obstructions at the edge stretched out to the edge
     - 22 (21 cut shorts against those obstructions: the router kept its
       vias there)
   * - vias inside pins allowed on M1 only
     - the same 2
   * - M3 kept out of the 0.108 um band inside the partition's west edge
       while the top is routed, so that the west pins are reached in M4
     - 0

The keep-out is a setting of release 2.1's top route (specification,
section Layout settings of the release). It removes three M3 tracks inside
the partition's outline, where the top has nothing but pin wires.

The spare check on the top's final layout then failed on coverage::

  FAIL  distance: 31.70 um is above 20.0 um, at 161 placed cells

All 161 cells stood in the 4 um gap between the two bucket tables above the
partition, where the pins of ``u_bucket1`` face west. The gap's square held
no slot for a group in two rows of 4.32 um. A group may now stand in four
rows of at most 2.43 um where no two-row slot fits, which gave group
``g06_06`` in that gap, 47 groups in all, and a largest distance of
16.8 um.

Run 31: partition sign-off, IR drop
-----------------------------------

The partition's first whole sign-off passed every check but one (and the
record, which a run without ``--record`` fails)::

  FAIL  ir  fail drop/VSS: 0.42186 % (at most 0.4), 2.95 mV at
        clkbuf_leaf_16_clk (77.22, 16.74)

The worst cell was a BUFx24 leaf of the tree at the east end of the second
bank channel, 1.7 um past the last M5 strap, drawing its current along the
18 nm M2 rail. Release 2.0's worst point was at the east end of another
channel too (1.93 mV, ``clkbuf_leaf_23_clk``), and the second worst of run
31 (2.17 mV) as well: the 2.06 um strap pitch, chosen to put a strap pair at
every channel's west end, leaves the last 1.7 um of each channel row without
one. The spare flops in the channels added clock sinks there, and the leaf
that served them was the strongest buffer of the tree. A second M5 stripe
set at the channels' pitch (49.44 um) now puts a strap pair just inside each
channel's east end. The partition's supply pins, its M7 straps, are
unchanged.

Run 32: both levels signed off in the work tree
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS, sign-off
     - +30.1 ps
     - +9.1 ps
   * - hold at FF, sign-off
     - +12.7 ps
     - +12.9 ps
   * - static IR at 1.25 x peak
     - 0.22%
     - 1.56%
   * - power at TT
     - 80.7 mW
     - 129.9 mW
   * - verdict
     - every check but record
     - every check but record, levels (the partition's report) and faults

The partition's IR dropped from 0.42% to 0.22%. The top's ``faults`` check
failed because its fault patch named release 2.0's source copy
(``build/grade_1200/src``), so the bench ran on an unpatched copy of release
2.1's sources and passed. Release 2.1's configuration now has its own copy
of the patch, with the paths of ``build/grade_1200_spares/src``, and the
check passed on it (233 s).

The own checks passed on these layouts: scan shift through all 26 chains
with the spare flops, flat timing of three modes at three corners, flat
insertion 286.2 to 336.7 ps with 50.6 ps of skew at SS, SLVT 6.28%, the
four-state reset and power-cycle runs on the final netlists, and the
floorplan check (52.9% synthesized, 60.2% placed). Flat setup in ``func``
at SS was +0.73 ps, on the same path as the flow's figure::

  317.0   clock network delay (propagated)      u_sketch/s5_fresh
  ...
   24.5  976.8 v u_sketch/load_slew12105/Y (BUFx3_ASAP7_75t_SL)
   39.6 1016.4 v u_sketch/load_slew12916/Y (BUFx2_ASAP7_75t_L)
   39.0 1055.4 v u_sketch/load_slew12888/Y (BUFx2_ASAP7_75t_L)
  270.2   clock network delay (propagated)      u_sketch/feature_a_q[5][11]
    0.7   slack (MET)

The path crosses 55 um of the north band and launches 47 ps late against
its capture. The top's routed stage repaired only where slack was negative,
and its last repair stopped at +0.7 ps, while sign-off read +9.1 ps on the
same layout. The routed stage now repairs toward a 15 ps margin in release
2.1. On the same inputs that gave +19.6 ps in the flow and flat, with hold
at +13.0 ps, and the hand-off views of these layouts passed their check,
with the spare list.

Run 33: the release
-------------------

A clean checkout of commit 93473b1 with an empty build folder ran ``make
signoff-2.1 THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` and ended
with ``signoff-2.1: PASS`` after 68 minutes. Releases 1.0, 1.1 and 2.0 were
built on the way, and their 15 synthesized and final netlists and final DEFs
are byte-equal to run 29's. Release 2.1's layouts are those of run 32 with
the routed repair's margin, byte-equal to that work-tree build::

  spares: 47 groups of 799 cells on a 12 x 9 grid of 19.37 x 18.45 um, VDD, ...
  spares: 36 groups of 612 cells on a 10 x 6 grid of 19.79 x 19.04 um, VDD_DE, ...
  route: 0 router markers in the final check      (both levels)
  SIGNOFF PASS bioko_de_2_1: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS bioko_dce_2_1: 30 passed; not applicable: lock, antenna, rebuilt, record
  handoff: PASS (build/handoff_2.1)
  check-spares: PASS (4_cts)
  check-spares: PASS (final)
  dropin: PASS
  own checks 2.1: PASS
  signoff-2.1: PASS

The spare check on the final layouts::

  spares: PASS bioko_dce VDD, 47 groups, 799 spares, share 1.47%, largest distance 16.79 um
  spares: PASS bioko_de VDD_DE, 36 groups, 612 spares, share 3.03%, largest distance 17.60 um

and each of its six test cases behaved as expected on both levels (the
unchanged layout passes; a group removed, a gate input floating, a gate
output loaded, a spare outside its domain and an unparsed list line fail).

The worst setup paths at SS in sign-off are the sketch port's input
``sk_ready`` into ``u_sketch/u_queue/fill[4]`` at the top (+23.7 ps), then
the chunker's hash stage (+29.5 ps), and ``rec_tready`` into the emitter's
clock gates in the partition (+30.1 ps). In the flow, after the routed
repair toward 15 ps, the worst path is in the chunker (+19.6 ps), and the
sketch path of run 32 is no longer among the worst: its launch register's
other paths start at +24.8 ps, and the feature registers of lane 5 at
+21.7 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run 29
     - release 2.1, run 33
   * - top setup at SS, hold at FF (sign-off)
     - +23.6 ps, +13.7 ps
     - +23.7 ps, +12.9 ps
   * - partition setup at SS, hold at FF (sign-off)
     - +18.9 ps, +13.0 ps
     - +30.1 ps, +12.7 ps
   * - flat setup and hold, hand-off constraints
     - +20.0 ps, +13.9 ps
     - +19.6 ps, +13.0 ps
   * - flat setup and hold, mode constraints
     - -4.2 ps (8 ``rec_tready`` endpoints), +13.9 ps
     - +19.6 ps, +13.0 ps
   * - flat insertion and skew at SS
     - 282.6 to 331.2 ps, 48.6 ps
     - 286.1 to 336.7 ps, 50.6 ps
   * - SLVT share
     - 6.65%
     - 6.34%
   * - placed utilization
     - 59.5%
     - 60.2%
   * - IR at 1.25 x peak, top VDD / VSS / VDD_DE
     - 1.54%, 1.38%, 1.26%
     - 1.56%, 1.36%, 1.26%
   * - IR, partition VDD_DE / VSS
     - 0.23%, 0.28%
     - 0.22%, 0.18%
   * - power at TT, top with partition / partition
     - 129.8 mW, 80.4 mW
     - 129.9 mW, 80.7 mW
   * - cells of the final netlists, top / partition
     - 52,723 / 19,468
     - 54,473 / 20,193
   * - spares, top / partition
     - none
     - 799 (1.47%) / 612 (3.03%)
   * - scan flops, top clk chains / partition chains
     - 6,710 / 5,979
     - 6,804 / 6,051

The spare groups cost the partition nothing in timing and improved its IR,
through the channel straps. The release's setup figures at the top equal
release 2.0's; its flat skew grew by 2 ps.

With the sign-off record committed (af9cde8), ``signoff run --release`` on
both configurations passed with the same layouts::

  SIGNOFF PASS bioko_de_2_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS bioko_dce_2_1: 31 passed; not applicable: lock, antenna, rebuilt

The lock comparison had nothing to compare with in that checkout and was not
applicable; the sign-off runs of run 32 in the work tree passed it at both levels.

A second run redid nothing. In the same build folder, after the release
runs, ``make --debug=b GRADE=1200 SPARES=1 final`` and ``make --debug=b
GRADE=1200 final`` ran only the stamp checks, and no layout, stream, view or
netlist changed its date. ``make final eco`` then built release 1.0's
stream and pictures, which ``make signoff-2.1`` does not ask for, and a
second ``make final eco`` redid nothing: no file of the build folder changed.

Checks not run and weaknesses
-----------------------------

- The spare check follows ``scan_en``, the clocks and the shift inputs
  through buffers and inverters, counting inversions, since repair put
  inverter pairs on ``scan_en`` (seven inverters before one multiplexer's
  select); a spare input on its group's other tie is taken as tied.
- The hand-off folder's check does not read the spare list; the list is
  written by the spare check, which fails on any fault, and its absence
  fails the hand-off views.
- No metal-only change has been made on release 2.1. That the spares serve
  one rests on the spare check and on release 2.2's sign-off, which is not
  written.
