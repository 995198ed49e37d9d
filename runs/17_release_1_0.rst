Runs 17 and 18: release 1.0
============================

Release 1.0 is built from clean checkouts with empty build folders, on 8
threads. Run 17 (commit 39ed303) ran ``make signoff SIGNOFF_FLAGS=--record``,
which renewed ``runs/signoff.csv``. Its sign-off passed at both levels, but
its flat timing, one of the project's own checks, missed setup by 10.6 ps.
Run 18 (commit 85afb5e) ran ``make signoff`` again after the flat check was
given the hand-off constraints, and ``signoff run --release`` ran at both
levels on run 17's layouts. Run 18 rebuilt those layouts bit for bit: the
netlists and DEFs of both levels compare equal. Run 18 took 40 minutes.

Verdicts
--------

::

  run 17  SIGNOFF PASS bioko_de: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  run 17  SIGNOFF PASS bioko_dce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  run 17  flat timing: func ss: negative setup slack
  run 17  own checks: FAIL (final): check-flat-timing
  run 18  SIGNOFF PASS bioko_de: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  run 18  SIGNOFF PASS bioko_dce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  run 18  handoff: PASS (build/handoff)
  run 18  own checks: PASS (final)
  run 18  signoff: PASS
  --release  SIGNOFF PASS bioko_de: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  --release  SIGNOFF PASS bioko_dce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a checkout outside the work area, since the
locked limits lie beside it only there; in the work area it passes at both
levels (``signoff run --only lock``). ``record`` is not applicable when the
run writes the record.

Flat timing
-----------

Run 17's flat timing read each mode's SDC with both netlists. Those SDCs count
the port budgets from the mean clock arrival at the registers, which read flat
takes in the partition's registers too (316 ps at SS against 279 ps over the
top's). The ingest inputs then missed::

  Startpoint: in_tvalid (input port clocked by clk)
  Endpoint: u_ingest/u_queue/stage_data[0][42]$_DFFE_PP_
                        316.27  316.27   clock network delay (propagated)
                        425.00  741.27 v input external delay
                               1141.84   data arrival time
                               1131.27   data required time
                                -10.56   slack (VIOLATED)

The same path has +16.7 ps in the top's sign-off, which counts from the top's
registers, and the hand-off SDC writes every budget against a register of the
top at that mean. A chip flow reads the hand-off SDC, so that is the reference
the flat check must use: ``make signoff`` now builds the hand-off views first
and runs flat timing on them. On run 17's layouts that gives +11.2 ps of
setup at SS and +11.6 ps of hold at FF. The cause of the gap is real: the
top's registers arrive 40 ps before the partition's on average, and the flat
skew is 67.9 ps against 80 ps. It is listed as a weakness.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0
   * - setup at SS: top / partition / flat
     - at least 0
     - +16.7 / +44.5 / +11.2 ps
   * - hold at FF: top / partition / flat
     - at least 0
     - +11.8 / +11.6 / +11.6 ps
   * - flat insertion, skew at SS
     - 350 ps, 80 ps
     - 262.4 to 330.3 ps, 67.9 ps
   * - top IR VDD / VDD_DE / VSS
     - 2.0%
     - 1.36% / 1.11% / 1.21%
   * - partition IR VDD_DE / VSS
     - 0.4%
     - 0.21% / 0.21%
   * - power at TT, workload
     -
     - 113.7 mW (partition 70.6 mW)
   * - worst slew at SS
     - 0.32 ns
     - 0.153 ns
   * - SLVT share
     - 28%
     - 0%
   * - mutants top / partition
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20 / 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 90%
     - 100% and 100%
   * - scan shift
     - every chain
     - 18 chains of the top, 8 of the partition, 2,048 cycles
   * - four-state reset and power cycle on the final netlists
     - pass
     - pass
   * - hand-off views and their check
     - pass
     - 17 views; read at every mode and corner, 471 UPF names found, folder check passes

The README's table was compared with these lines one by one.

Mutant survivors
----------------

In the default draw the partition clock gate's enable held at 1 survives:
the partition is held in reset whenever its clock is stopped, so no port
shows its clock running, and the four-state power-cycle run does not either.
``u_index.write_q`` without reset is equivalent: a row-valid bit it sets in
reset is cleared by the first filing before anything reads it. With
``--seed 2`` (28 of 30, 18 of 20) the partition clock inverted at the gate
shifts the records by half a cycle only, the compare's item-count bound and
``setup[1]`` inverted leave the records unchanged, and ``clock_on`` without
reset is the clock-gate case again.

Not run or not checked
----------------------

The hand-off UPF is checked by name against the netlist; no tool here reads
its isolation strategies. LVS traces metal to the cells' pins, since ASAP7 has
no LVS deck, and the SRAMs have no layout. SRAM timing and power rest on
typical-only views and the specification's budgets.
