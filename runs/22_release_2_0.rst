Runs 22 to 29: release 2.0, the 1.2 GHz grade
==============================================

Release 2.0 runs ``clk`` at 0.833 ns (1.2 GHz) with release 1.1's function,
on release 1.1's outline, pins and bump map, so that the chip can take it in
place of 1.1. Its budgets are derived in the Bioko-DCE specification, section
Release 2.0, the 1.2 GHz grade. The grade is built with ``GRADE=1200`` in
``build/grade_1200`` from release 1.1's sources and its own patch in
``grade_1200/``, and signed off by ``signoff/bioko_de_1200.toml`` and
``signoff/bioko_dce_1200.toml``.

Run 22 timed release 1.1's layouts at 0.833 ns. Runs 23 to 25 built the
grade in the work tree, one cause at a time, and each was judged at global
route or after routing by flat timing and by sign-off's routing check. Run 26
was the first release attempt, from a clean checkout of commit fcaedfe: the
top's sign-off failed routing at four partition pins. Runs 27 and 28, each
from a clean checkout with the previous run's fix, failed the hand-off (two
isolation clamps renamed by repair) and then one electrical item of the
top's sign-off (the partition's scan outputs without a port buffer). Run 29
is the release: a clean checkout of commit 27bf352 with an empty build
folder, ``make signoff-2.0``, then ``signoff run --release`` on both
configurations.

Tables of failing endpoints come from flat timing of both levels with
extracted wires in ``func`` at SS (``scripts/flat_timing.tcl`` with every
failing endpoint listed, classified by ``scripts/timing_classes.py``). They
read the mode constraints in ``constraints/grade_1200``, whose port budgets
count from the mean arrival over both levels' registers, which is later than
the top's own registers. The own check of the release reads the hand-off
constraints instead, which count from the top's reference register.

Run 22: release 1.1 at 0.833 ns
-------------------------------

Release 1.1's routed top (``build/eco/bioko_dce``) and partition, timed flat
at 0.833 ns, miss setup by up to 120.6 ps on 1,691 endpoints in ``func``
(1,554 in ``sketch``). Hold at FF is met (+11.6 ps), and no SRAM read and no
path across the partition's boundary fails. The partition timed alone with
its grade constraints misses by 52.0 ps in the compare engine. Its cells are
84% RVT and 16% LVT, with no SLVT, since release 1.x kept SLVT for paths that
miss and none did.

The worst path is the ingest handshake. ``in_tvalid`` forms ``accept`` with
``in_tready``, which drives the enables of the ingest queue's 128-bit stage
and about 80 state bits through three levels of buffers::

  425.00  741.27 v input external delay
   41.49  785.53 v input4186/Y (BUFx4_ASAP7_75t_R)
   35.67  852.66 v u_ingest/_0309_/Y (AND2x6_ASAP7_75t_L)
   47.13  939.75 ^ u_ingest/rebuffer3167/Y (BUFx3_ASAP7_75t_L)
   53.93  993.67 ^ u_ingest/load_slew10626/Y (BUFx3_ASAP7_75t_L)
   53.13 1046.80 ^ u_ingest/u_queue/_0383_/Y (AO32x1_ASAP7_75t_R)
         1141.84 ^ u_ingest/u_queue/stage_data[0][42]$_DFFE_PP_/D
  -120.6 slack (VIOLATED)

The three hold buffers at the end of that path (about 95 ps) stand there
because the input's hold budget is 0 against a clock 250 ps into the tree, so
a fanout tree alone cannot be cured by sizing.

Closure
-------

.. list-table:: Failing setup endpoints in ``func`` at SS, flat, mode constraints
   :header-rows: 1

   * - class
     - run 22, release 1.1
     - run 23, grade on release 1.1's RTL
     - run 24, ingest change
     - run 29, the release
   * - ingest port
     - 229, -120.6 ps
     - 6, -7.6 ps
     - none
     - none
   * - records port (``rec_tready``)
     - 93, -75.1 ps
     - 65, -24.0 ps
     - none
     - 8, -4.2 ps
   * - sketch port (``sk_ready``)
     - 54, -87.7 ps
     - 6, -23.4 ps
     - none
     - none
   * - sketch unit, register to register
     - 822, -87.5 ps
     - none
     - none
     - none
   * - chunker, register to register
     - 447, -84.2 ps
     - none
     - none
     - none
   * - register port crossings (one ``clk`` period)
     - 10, -60.9 ps
     - none
     - none
     - none
   * - writes into the index SRAMs
     - 6, -74.1 ps
     - none
     - none
     - none
   * - partition: compare, emitter, queue
     - 12, 4 and 14; -52.0, -46.8, -23.0 ps
     - none
     - none
     - none
   * - all
     - 1,691, -120.6 ps
     - 77, -24.0 ps
     - none, +6.1 ps
     - 8, -4.2 ps
   * - hold at FF
     - +11.6 ps
     - +7.1 ps
     - +14.0 ps
     - +13.9 ps
   * - SLVT share of both levels
     - 0%
     - 8.19%
     - 5.21%
     - 6.65%

Run 23: the grade's constraints and SLVT in repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's flow is release 1.x's with three settings of its own: the
constraints at 0.833 ns, layout repair free to take SLVT cells (synthesis
keeps RVT and LVT, as design review G1 asks), and the outline, partition box
and top pins held to release 1.1's. The pins are copied from release 1.1's
routed DEF after the pin placer has run (``copy_pins``), and the outline and
box are fixed (``OUTLINE_UM``), since the first synthesis's area would have
given the same outline only by chance. SLVT needs filler of its own, without
which the filler step stopped (``DPL-0050``).

Repair took SLVT on 8.2% of the cells and closed every register-to-register
path of both levels. The partition routed with +19.0 ps. The top's
extraction then stopped on a short between two of the partition's pins
(``RCX-0577``, nets to ``pair_seq[13]`` and ``pair_seq[14]``): the partition's
abstract had joined an edge obstruction that touches both pins' metal into
``pair_seq[14]``, because the router's metal patch at ``pair_seq[13]`` was not
counted as that net's wire. ``flow/bioko_de/abstract_pins.py --patches``
counts the patches, and the grade's views are made with it; release 1.x's
are not, so that they rebuild byte-equal. The top then routed with +0.7 ps.
What was left were the port paths of ``rec_tready`` and ``sk_ready`` (with the
mean over both levels' registers as their reference) and six of
``in_tvalid``, whose fanout tree was still there.

Run 24: the ingest change
~~~~~~~~~~~~~~~~~~~~~~~~~

``grade_1200/in_tvalid_ingest_enables.rtl.patch`` is the change of the plan
(architecture, item 2 of the grade's levers; design review G5), named for the
path of run 22. ``in_tvalid`` now reaches the next-state logic of seven
register bits (``in_tready``, ``accepted``, ``wr_valid``, ``pair_valid``,
``ev_chunk``, ``ev_split`` and ``u_queue.stage_valid[0]``) and no register
enable. The stage data and its byte counts, tags and flags load whenever
``in_tready`` is high. The other state registers of ingest hold their next
value for no beat and for an accepted beat, and ``accepted`` picks one in the
next cycle. The synthesized contents grew from 20,390 to 20,413 um2, within
the 20,449 um2 that 53% of the fixed outline holds.

The change is cycle-identical at the ports. The locked testbench passes on
the patched copy at 0.833 ns (16 of 16 runs, ``pair_cycles`` 2,048). A
lockstep random simulation against release 1.1's ingest, outside the
repository, compared every control output and every data output while its
valid is high for 200,000 cycles at each of LANES = 8 to 12 and three seeds,
and 1,000,000 cycles at LANES = 8 for five more seeds, with no mismatch; two
broken copies failed it. Data outputs whose valid is low now differ, which no
unit reads. The comparison is not kept as a test, since it needs a renamed
copy of release 1.1's module.

The top then routed with +16.7 ps and flat timing showed no failing
endpoint. The partition signed off (SIGNOFF PASS ``bioko_de_1200``, setup
+18.9 ps, hold +13.0 ps). The top's sign-off failed one check, routing, with
six end-of-line keep-out faults on M5 between three of the top's wires and
the partition, at its north edge::

  Lef58EolKeepOut/M5: _1455_ and inst:u_de at 110.364 114.126 um
  Lef58EolKeepOut/M5: _1461_ and inst:u_de at 110.160 114.126 um

Run 25: the partition's edge obstructions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract's writer joins close shapes of several nets into one
obstruction. At ``pair_ref_len[3]`` and ``pair_ref_len[9]`` such a strip
(75.600 to 75.816 um, 5 nm tall) bridged two pins where the partition has no
metal, and the top's wire ends at those pins met the strip's keep-out. The
fix keeps only each net's own metal under such an obstruction: pieces that
touch their own pin join it, and the rest, with every signal via taken as a
48 nm square, stay obstructions.

Two earlier forms of the fix failed and were replaced. With the via squares
joined to the pins, the top's router left two spacing markers and a short at
the partition's west edge, where the squares of neighbouring pins stood
24 nm apart. With pieces joined to pins that they do not touch, routing was
clean but flat timing's extraction found five of the top's nets reaching no
pin (``RCX-0571``), and sign-off's routing check showed end-of-line faults on
M4 and M5 at those pieces. The third form routed with no marker and +24.0 ps,
flat timing and extraction read cleanly, and sign-off's routing and slack
checks passed on it.

Run 26: first release attempt
-----------------------------

A clean checkout of commit fcaedfe with an empty build folder ran ``make
signoff-2.0 THREADS=12 SIGNOFF_FLAGS=--record`` on a new machine. Release
1.0's and 1.1's netlists and DEFs came out equal to run 21's sums byte for
byte. The grade's layouts equalled run 25's (the same DEF of each level). The
partition signed off (SIGNOFF PASS ``bioko_de_1200``: setup +18.9 ps, hold
+13.0 ps, 80.4 mW), the hand-off of release 2.0 and every own check passed,
and the top's sign-off failed one check, routing::

  fail rules/Lef58EolKeepOut/M4: 4 ...: _1228_ and inst:u_de at 35.024 90.384 um, ...
  fail rules/Lef58EolKeepOut/M5: 4 ...: _1185_ and inst:u_de at 219.024 113.652 um, ...

Run 25's routing check had passed on a top with the same DEF. Why is not
known: its check folder and the abstract that it read were lost with the
machine, and the abstract is the likelier difference, since run 26's check
covered the whole die at three tile sizes and each found the eight faults.
The router's own rule check, run on strips 3 um wide over the partition's
west and north edges of the same database (outside the repository, as a
diagnostic), found the same eight faults and no others.

The faults sit at the inner ends of four partition pins, ``scan_out[1]``,
``scan_out[5]``, ``rec_tdata[103]`` and ``rec_tdata[105]``, and not at the
top's wires, which end at the partition's edge: the check merges the top's
wire with the pin it reaches and looks ahead of the merged end. Each of these
pins took its own piece out of an obstruction that bridged two nets (run 25's
fix), but growth stopped there, so the same wire's next shape in line
stayed an obstruction that abutted the pin's end. The abstract's pins now
grow on from such pieces, in passes until nothing more joins, so that a
piece of a pin's wire left as an obstruction before its pin reached it joins
later. That took in four more shapes, and a fifth pin, ``scan_mode``, which
the first form of this fix left with the same fault after routing. Release
1.x's views are made without ``--patches`` and come out byte-equal. The
grade's top, routed again on the new abstract in the work tree, showed no
fault in the same diagnostic and +16.6 ps at the router's last timing.

Run 27: isolation clamps renamed
--------------------------------

A clean checkout of commit cd4dab2 ran ``make signoff-2.0``. Both levels
signed off (SIGNOFF PASS ``bioko_de_1200``, and ``bioko_dce_1200`` with setup
+14.0 ps and hold +14.1 ps, routing clean). The hand-off of release 2.0 then
failed, since its UPF could not be written::

  handoff upf: instance u_clamp_side_done/g_bit[0]/u_clamp is not in the netlist

On the new routing, the top's repair had rebuilt the two ``side_done``
clamps as SLVT AND gates under new names (``remap3817``, ``remap3818``). They
still clamped, and sign-off's checks passed on them, but the hand-off UPF
names every clamp of the power intent by instance. Release 1.x's layouts
kept all 156 clamps by chance: nothing kept them from repair. The grade's
top floorplan now marks every clamp (``u_clamp_*/g_bit*.u_clamp``) as
don't-touch and stops if it finds none. Release 1.x's layouts are built as
before.

Run 28: a port without a buffer
-------------------------------

A clean checkout of commit 8d3617a ran ``make signoff-2.0``. The partition
signed off, the hand-off of release 2.0 and every own check passed, and the
top's sign-off failed one item::

  fail port_buffers: 8 ports meet logic with no buffer or pad between:
    scan_out[10], scan_out[11], scan_out[12], scan_out[13], scan_out[14] and 3 more

The partition's eight scan outputs reach ``scan_out[10]`` to ``[17]``
through their clamps. Repair had put a buffer after each of those clamps
while it could rebuild them, and kept from repair, they drove the ports
directly. The floorplan now inserts one buffer after each kept clamp whose
net reaches a port (eight). In the work tree the top then routed with
+20.5 ps, the router's rule check showed no fault at the partition's edges,
and sign-off's frozen, electrical, slack and routing checks passed on it (run
with ``--only``).

Run 29: the release
-------------------

A clean checkout of commit 27bf352 with an empty build folder ran ``make
signoff-2.0 THREADS=12 SIGNOFF_FLAGS=--record`` on a machine with 15 cores,
in 52 minutes, and ended with ``signoff-2.0: PASS``::

  SIGNOFF PASS bioko_de_1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS bioko_dce_1200: 31 passed; not applicable: antenna, rebuilt, record
  handoff: PASS (build/handoff_2.0)
  own checks 2.0: PASS

Its sign-off record (``runs/signoff.csv``, rows ``bioko_de_1200`` and
``bioko_dce_1200``) was committed as 8cdc431, and ``signoff run --release``
then ran on both configurations in the same checkout and build folder:
both passed, with the record check comparing the figures with the
committed rows::

  SIGNOFF PASS bioko_de_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS bioko_dce_1200: 32 passed; not applicable: antenna, rebuilt

Releases 1.0 and 1.1 were rebuilt first by the same run, and their netlists
and DEFs equal run 21's sums (runs/19_release_1_1.rst) byte for byte:
``build/bioko_dce/final.def``, ``final.v`` and ``1_synth.v``, the same three
of ``build/bioko_de``, and ``build/eco/bioko_dce/1_synth.v``, ``final.def``
and ``final.v``.

Sign-off, from each level's report:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bioko_de_1200``
     - ``bioko_dce_1200``
   * - worst setup slack at SS, ``func``
     - +18.9 ps
     - +23.6 ps, ``rec_tready`` to ``u_rec_out/out_beat[101]``
   * - worst hold slack at FF
     - +13.0 ps
     - +13.7 ps, within the chunker's scan chain
   * - output setup, output hold at SS and FF
     - met
     - +67.7 ps (``in_tready``), +50.5 ps (``reg_rdata[24]``)
   * - static IR at 1.25 x peak
     - VDD_DE 0.23%, VSS 0.28% (0.4% allowed)
     - VDD 1.54%, VSS 1.38%, VDD_DE 1.26% (2.0% allowed)
   * - power at TT, sign-off's workload
     - 80.4 mW
     - 129.8 mW with the partition
   * - synthesized cells, cell area
     - 13,982, 3,714.9 um2
     - 42,240, 7,024.7 um2
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - frozen against release 1.1's top, goals
     - not applicable
     - 0 changes to ports, pins, pin order and outline; die 232.42 x
       166.05 um, pair time 2,048 cycles

The own checks of the grade (``make own-checks-2.0``) read the final
layouts and the hand-off constraints of ``build/handoff_2.0``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - 26 chains traced as the flow reports them; 18 chains of the top and 8
       of the partition shift 2,048 cycles cleanly
   * - flat timing, 3 modes x 3 corners
     - no negative slack; setup +20.0 ps at SS (``func``, ``sketch``), hold
       +13.9 ps at FF
   * - flat insertion and skew
     - SS: top 282.6 to 296.8 ps, partition 308.1 to 331.2 ps, skew
       48.6 ps; TT 29.4 ps and FF 20.3 ps of skew
   * - SLVT share
     - 6.65% of 72,187 cells; top 8.10%, partition 2.70%
   * - four-state reset and power-cycle runs, final netlists at 0.833 ns
     - both pass: no unknown at a port after release; no unknown into
       always-on logic with VDD_DE off for 5,744 cycles
   * - floorplan
     - outline 1.400:1; 52.9% of the outline from the synthesized cells and
       macros, 59.5% placed (61% allowed); pins, partition box, macros and
       chains in place
   * - drop-in against release 1.1
     - PASS: outline, 479 pins with their layers at the outline, 3 supply
       pins with 109 shapes, 15 bumps and 397 feed points equal; 108 pins'
       wire ends inside the outline differ and are counted, not held; its
       run on eight faulted copies fails each as expected
   * - register-port reset sweeps (review G3)
     - PASS on the RTL and the final netlists at 0.833 ns (each sweep from
       0.100 to 40.036 ns after the request, step 0.104 ns, 385 points) and
       at 0.79 ns (0.100 to 40.084 ns, step 0.098 ns, 409 points), with the
       request's edge in all eight eighths of the ``clk`` period; the
       faulted acknowledge synchronizer fails at both periods (348 and 369
       errors)

The worst path in flat timing on the hand-off constraints is a records
port input, with three hold buffers (about 85 ps) that the input's hold
budget of 0 against a clock 270 ps into the tree calls for::

  470.00  781.83 ^ input external delay
   17.52  802.04 ^ input4029/Y (BUFx6f_ASAP7_75t_SL)
   17.82  844.82 v u_rec_out/hold4446/Y (BUFx3_ASAP7_75t_SL)
   32.01  919.20 ^ u_rec_out/hold11429/Y (BUFx2_ASAP7_75t_R)
   30.01  949.20 ^ u_rec_out/rebuffer1568/Y (BUFx6f_ASAP7_75t_SL)
   35.62 1022.14 ^ hold11554/Y (BUFx4_ASAP7_75t_R)
         1022.16 ^ u_rec_out/out_beat[101]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   20.01 slack (MET)

The worst path from ``in_tvalid`` (design review G5), timed the same way
outside the make flow, goes to ``u_ingest/in_tready`` through five gates
with +81.2 ps at SS, where run 22 missed by 120.6 ps into the queue's
enables; its worst hold path, into ``u_ingest/accepted``, has +47.7 ps.

The class table's last column reads the mode constraints, whose port
budgets count from the mean over both levels' registers (303.2 ps at SS,
against the hand-off reference's 288.8 ps, the top's mean): there the same
``rec_tready`` paths miss by up to 4.2 ps on 8 endpoints. It was taken on
the work tree's layouts, whose DEFs equal run 29's (sha256 67269cf0... of
the top, 58dd606f... of the partition). The block is integrated, signed off
and checked on the hand-off reference, where they pass with +20.0 ps.

Mutants that the locked bench does not catch were tried on copies of the
grade's RTL with the four-state runs of ``tests/``, and the two that those
runs catch are kept as tests in ``tests/mutants`` (``make GRADE=1200
sim-mutants``, in CI since commit 6a0cac0): the top's ``iso_en`` stuck at 0 in ``de_pass`` fails the
power-cycle run (unknown into always-on logic and at ``rec_tvalid`` with
VDD_DE off), and the partition's ``item_head_valid`` without reset fails
the reset run (too little traffic: the engine stalls). ``u_queue.order_first``
without reset passed the reset run, and ``u_index.write_q`` without reset
passed both runs; the partition clock gate's enable held at 1 was not run.
The three are reasoned equivalent at the ports: ``order_first`` is read only
while ``order_count`` is non-zero and is loaded by the first pair after
reset; ``write_q`` only sets row-valid bits, which a clear resets before any
use (the ``cleared_before_use`` assertion); the clock gate's enable shows at
no port, as in release 1.x, since the partition is held in reset whenever
its clock is stopped.

The layout picture of the grade is ``doc/images/bioko_dce_layout_2_0.png``,
drawn from run 29's DEFs by ``scripts/layout_picture.py``.
