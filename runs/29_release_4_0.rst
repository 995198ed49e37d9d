Runs 42 to 49: release 4.0, the buffers in four 256x256 macros
===============================================================

Release 4.0 is release 2.3 with its buffers in four fakeram7_256x256 macros
(Bioko-DCE specification, section Release 4.0, the buffers in four 256x256
macros). Run 42 rebuilt the earlier releases through the new target, run 43
chose the partition's floorplan (its own record), run 44 was the first CI
run, run 45 laid out and signed off both levels in the work tree with
``--record``, run 46 was CI again, run 47 the first release run, run 48
the release, and run 49 CI on an idle machine.

Area before layout
------------------

Synthesized alone, the 4.0 partition's cells came to 2,858.3 um2 against
release 2.3's 2,726.8 um2. The banks grew from 367.3 to 492.0 um2 (the kept
word's 128 flops, its write select and the window registers' 3:1 selects),
the partition's own glue by 20.4 um2 (465 more inverters, not traced to
their cause) and the compare shrank by 13.4 um2. With 53% of 2.3's outline at
20,454 um2 and 2.3's contents at 20,410 um2, 44 um2 were free. Trial builds
of the partition at high effort, for area, and both, gave 2,856.7, 2,858.3
and 2,856.6 um2; the top at high effort went from 5,637.4 to 5,497.6 um2 at
1 ps of estimated slack, and for area it stayed at 5,637.4. Both levels are
built at high effort (``SYNTH_FOR_AREA``), which gives 20,336.3 um2 or
52.7% with the wide macros' footprints (11,172.0 um2 against 11,235.8 um2 for
eight banks). Release 2.3's partition netlist stays byte-equal under the
changed script and constraints.

Run 42: earlier releases
------------------------

``make earlier-releases`` in a clean clone first failed on every release
but 3.0: the sub-makes named an empty ``SPARES``, which reached the layout
scripts as a setting (``expected boolean value but got ""``). The sub-makes
now name only their own release's variables. At commit 0bac51c the target
rebuilt releases 1.0 to 3.0 in 21.8 minutes on 8 threads and ended::

  release hashes: PASS, 36 files byte-equal
  release hashes: 1.0 build/bioko_de/1_synth.v: differs
  release hashes: FAIL, 1 of 36 files missing or different
  check-earlier-releases: the check refused a list with one hash changed
  earlier-releases: PASS

Run 44: first CI
----------------

``.ci/run`` in a clean clone of 3bb8891 failed in its layout part: release
4.0's partition floorplan took release 2.3's pins from 2.3's partition
floorplan, whose stamp needs release 1.1's routed top behind 2.3's top pins
(``stamp: missing input build/eco/bioko_dce/final.def``). Both levels of 4.0
now take release 2.3's outline and signal pins from pin DEFs that
``scripts/pin_def.py`` wrote from 2.3's routed layouts (run 37), and the
release run holds them to 2.3's rebuilt layouts. A clean clone rebuilt 4.0's
layouts with them byte-equal to the work tree's, in 8 minutes.

Run 45: the work tree
---------------------

The partition's first sign-off failed ``frozen``: its start, 2.3's routed
partition, names the 256x128 banks, whose views the configuration did not
load (``unknown library cell referenced (fakeram_256x128)``). The
configuration now names that macro's LEF and Liberty without an instance,
and ``frozen`` passes 4 of 4 (ports, pins, pin order, outline). The
hand-off check failed on the bump map, whose east column's pads (x 217 to
233 um) reach past the 232.416 um outline, as in release 2.3's map, which
4.0 keeps; the check now holds a kept map's pads by their centres. The
sign-off runs with ``--record`` then ended::

  SIGNOFF PASS bioko_de_4_0: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS bioko_dce_4_0: 31 passed; not applicable: antenna, rebuilt, record

and ``own checks 4.0: PASS``. Their record was committed (f87efe0). Two
mutants survived the partition's locked bench beyond release 2.3's: the
kept word loaded in every cycle, which the top's held write data hides and
the pair-time bench now catches by changing that data while its valid is
low, and ``primed`` stuck at 1, reasoned equivalent (tests/mutants).

Run 47: first release run
-------------------------

A clean checkout of commit f87efe0 with an empty build folder ran ``make
signoff-4.0 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. Its first
part passed::

  release hashes: PASS, 36 files byte-equal
  earlier-releases: PASS

but release 2.3's hand-off views then failed, since the earlier releases'
target routes each release and builds no stream::

  stamp: missing input build/grade_1200_spares_power/bioko_dce/final.gds
  handoff: FAIL: views check

Without them the drop-in check of the own checks would have had no
reference, so the run was stopped while 4.0's partition was being laid
out. ``signoff-4.0`` now builds release 2.3's streams first.

Run 48: the release
-------------------

A clean checkout of commit 8433cb3 with an empty build folder ran ``make
signoff-4.0 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, with run
45's record committed, in 104.7 minutes. Its layouts of release 4.0 are
byte-equal to run 45's. It ended::

  release hashes: PASS, 36 files byte-equal
  earlier-releases: PASS
  handoff: PASS (build/handoff_2.3)
  SIGNOFF PASS bioko_de_4_0: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS bioko_dce_4_0: 31 passed; not applicable: lock, antenna, rebuilt
  bad breakdown test: PASS (40 cases)
  handoff: PASS (build/handoff_4.0)
  own checks 4.0: PASS
  signoff-4.0: PASS

``lock`` is not applicable in a checkout outside the project's tree, as in
runs 37 and 41; run 45's work-tree runs passed it. ``record`` passed at
both levels (17 and 18 figures within 2% of run 45's). The figures against
release 2.3's (run 37):

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 48)
     - release 2.3 (run 37)
   * - SRAMs
     - seven (four fakeram7_256x256)
     - eleven (eight fakeram_256x128)
   * - synthesized contents, placed
     - 52.7% (20,336 um2), 59.6%
     - 52.9% (20,410 um2), 59.8%
   * - partition setup / hold (sign-off)
     - +12.3 / +2.9 ps
     - +11.6 / +11.0 ps
   * - top setup / hold (sign-off)
     - +11.1 / +11.8 ps
     - +18.5 / +9.5 ps
   * - flat setup SS, hand-off / mode constraints
     - +15.0 / +15.0 ps
     - +3.3 / +3.6 ps
   * - flat hold FF, hand-off / mode constraints
     - +11.8 / +11.8 ps
     - +11.4 / +10.8 ps
   * - flat insertion SS, skew
     - 284.4 to 323.7 ps, 39.3 ps
     - 275.4 to 332.0 ps, 56.5 ps
   * - power_mw, top with the partition / partition
     - 101.45 / 62.50 mW
     - 108.28 / 69.13 mW
   * - SRAM clock pins in the window
     - 8.33 mW
     - 14.79 mW
   * - static IR, top VDD / VSS / VDD_DE
     - 1.08 / 1.12 / 0.98%
     - 1.01 / 1.13 / 1.08%
   * - static IR, partition VDD_DE / VSS
     - 0.27 / 0.29%
     - 0.20 / 0.23%
   * - SLVT share
     - 2.56%
     - 2.60%
   * - mutants, all / control
     - 28 of 30 / 19 of 20 at the top, 27 of 30 / 19 of 20 in the
       partition
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 100% / 99.84% at the top, 100% / 99.58% in the partition
     - 100% / 100%

The power fell by 6.83 mW, 6.46 mW of it at the SRAM clock pins, since two
macros are read in each cycle of the window where 2.3 read four banks
(``build/signoff/power_breakdown_4_0.rst``, as in the specification's
section Power of release 4.0). The partition's hold slack is the one figure
well under release 2.3's: +2.9 ps from ``scan_in[2]`` into the first flop
of chain 2 (``u_compare/fwd_room_r[1]``), a port path through one buffer;
flat hold reads +11.8 ps. The branch that coverage misses is the
emitter's end of a pair whose last copy reaches the target's end
(``bioko_de_emit.sv`` line 158, the ``else`` of CHECK), which the locked
bench reached on release 2.3's RTL.

``make handoff-test RELEASE=4.0`` with the release's settings, on the work
tree's hand-off folder of run 45 (byte-equal layouts), ended ``bad hand-off
test: PASS (30 cases)``.

CI
--

``.ci/run`` in a clean clone of 2450b15 with an empty home passed (exit 0)
in 21.0 minutes on four cores, beside the first release run on eight
(run 46). In a clean clone of 1f255d2 on an otherwise idle machine it
passed in 19.5 minutes (run 49), within its 20-minute aim. CI now places
release 4.0 with its pin DEFs, runs the floorplan check with 4.0's rules
and its eight faulted inputs, the lock, design and bench checks on 4.0's
copy in place of 3.0's, and the comparison with 2.3 and the pair times
with their fault runs.

What was not run
----------------

The antenna check is not applicable at either level, as in every release.
Static IR and the clock tree were judged on the release layouts only; the
channel-end straps were not tried against their absence.
