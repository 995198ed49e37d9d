Runs 19 to 21: release 1.0 rebuilt, release 1.1 by ECO
=======================================================

Release 1.1 changes one rule of the register port. Under traffic the
controller reads the event counters and then writes CLEAR, and in release 1.0
an event counted at the clear's own ``clk`` edge was lost, so CHUNKS,
SUBCHUNKS and PAIRS drifted low by up to one event per clear. In release 1.1
a counter cleared at the edge that counts its event reads 1 (Bioko-DCE
interface, section Register port). The change is an ECO on release 1.0's
routed top, and release 1.0 still builds from the same files.

Run 19 is ``make signoff`` of release 1.0 on a new machine, in the work
tree of commit 7bbbab8 while the ECO's files were written beside it. Run 20
built and signed off the ECO in the work tree while its scripts were written. Run 21
is the release: a clean checkout of commit ff301cc with an empty build
folder, ``make signoff-eco`` and then ``make signoff`` in the same folder.
``signoff run --release`` of the ECO's configuration ran on run 20's
layouts, which equal run 21's byte for byte.

Release 1.0 rebuilt
-------------------

Run 19 gave SIGNOFF PASS at both levels (28 and 30 checks passed, lock and
record among them), the hand-off check and every own check, in 32 minutes on
8 threads. Run 18's files did not survive the change of machine, so its
netlists and DEFs could not be compared byte for byte. The record check holds
the main figures to those of run 17 within 2%, and they came out equal to
the recorded values: setup +16.685 ps, hold +11.768 ps, wire length 446,120.655 um,
power 113.672 mW at the top, +44.524 ps, +11.636 ps and 239,522.909 um in
the partition. Run 21 rebuilt the same files from a clean checkout, and they
compare equal to run 19's byte for byte:

::

  175b45dffcd291e710734ed56686aaa7b03b7acefca4ac7f63257999f6b0f641  build/bioko_dce/final.def
  1b3e8c908d4b2ac20ca93f7ee9a46e1d776655f5cd4dbf15c4cc799e2b8b44eb  build/bioko_dce/final.v
  ce192a2213f9bbf11ed2caacb978601e7a2ee41e270adbf178c3ec1ea4f690b0  build/bioko_dce/1_synth.v
  8351a4e7b3969415eeb9a8c21d76abf788ca53e62b72efb1a680e0b64e16463f  build/bioko_de/final.def
  97a0c202c0f428552ae54c7b55c8b7e7b3187bac8e8cf57a5f420dc44fea9c44  build/bioko_de/final.v
  2731f4cb5355330b42a5b6205c26f9a90bb5c23005de290935e01e22603d81e4  build/bioko_de/1_synth.v

The ECO's netlists and DEF of runs 20 and 21 are equal too::

  ca24c685b2e0c4f8ff4da029d08e377dfc2ad55ae6d029e97ae911aed10b6778  build/eco/bioko_dce/1_synth.v
  689aa66c7362bf3c5c55d2bdd1c57160e84c11f0af8e186a77f7953120301642  build/eco/bioko_dce/final.def
  8dce24244757aadc42690367c58a43b929f004d91e8bec95fb52b53ac5a08c02  build/eco/bioko_dce/final.v

The streams are not compared, since a GDS carries the time it was written.

The ECO
-------

``eco/counter_clear.rtl.patch`` changes ``bioko_regport_regs`` alone: on a
clear each counter loads its own event of that cycle. The build copies
``rtl/`` and ``tb/`` to ``build/eco/src``, applies the patches and
synthesizes the copy with release 1.0's script, as the reference netlist.
That synthesis differs from release 1.0's in many modules, since logic is
optimised across the levels, so the cells to change cannot be read from a
netlist difference. ``eco/patch_cells.py`` instead simulates both syntheses
and the routed netlist with the same 1,024 random values on every register,
macro output and input port (``scan_en`` and ``scan_mode`` held low). The
routed netlist first matches release 1.0's synthesis at all 7,852 register
inputs, macro inputs and output ports. Exactly four register inputs differ
between the syntheses, bit 0 of each counter::

  eco patch: 4 register inputs changed: u_regport/u_regs/counters[0]$_DFFE_PN0P_/D
    u_regport/u_regs/counters[32]$_DFFE_PN0P_/D u_regport/u_regs/counters[64]$_DFFE_PN0P_/D
    u_regport/u_regs/counters[96]$_DFFE_PN0P_/D
  eco patch: 8 cells to add, 6 to remove, 4 pins to move
  eco patch: the patched netlist matches the new synthesis at 7852 points

The new logic of each bit is rebuilt from the new synthesis, reusing every
routed net that already carries a value it needs (the clear decode, the
counter's bit and its event flop), so each counter takes two cells. The
functional input of each bit's scan multiplexer moves to the new logic, and
the old logic that then drives nothing is removed. The new cells go to
filler sites beside the flip-flops, 24 filler cells give way and two fill
the one gap left.

.. list-table::
   :header-rows: 1

   * - counter
     - added
     - removed
   * - CHUNKS, ``counters[0]``
     - ``eco11_cell1`` XOR2x2 at (17.928, 37.530), ``eco11_cell2`` OR2x2
       at (17.604, 37.530)
     - ``_1456_`` OA211x2, ``_1455_`` INVx1
   * - SPLITS, ``counters[32]``
     - ``eco11_cell3`` XOR2x2 at (13.878, 37.530), ``eco11_cell4`` OR2x2
       at (13.878, 36.720)
     - ``_1331_`` OAI22x1
   * - SUBCHUNKS, ``counters[64]``
     - ``eco11_cell5`` XOR2x2 at (13.554, 30.510), ``eco11_cell6`` OR2x2
       at (16.200, 30.240)
     - ``_1203_`` OAI22x1
   * - PAIRS, ``counters[96]``
     - ``eco11_cell7`` XOR2x2 at (14.418, 36.450), ``eco11_cell8`` OR2x2
       at (13.878, 35.910)
     - ``_1071_`` AO32x1, ``_1065_`` INVx1

``eco/eco.tcl`` makes these changes on release 1.0's routed database, takes
the wires off the 29 nets whose pins changed, deletes the six left without
a pin, and routes them again incrementally, with no marker left. It moves no
cell and does not touch the clock tree. The finder refuses the release
against itself and a routed netlist with one gate of another function
(``make eco-test``). Its last check, that the patched netlist matches the new
synthesis, was not seen to fail, since every faulted input tried stops at an
earlier check.

Frozen figures and slack
------------------------

::

  pass ports: 0 changes          pass pins: 0 changes
  pass clock_tree: 0 changes     pass pin_order: 0 changes
  pass outline: 0 changes
  pass cells_added: 8 (at most 24)
  pass cells_removed: 6 (at most 24)
  pass cells_moved: 0 (at most 0)
  pass nets_rerouted: 37 (at most 60)

``netlist`` and ``logic`` change on purpose, ``base_layers`` because the new
cells stand in the base layers, and ``placement`` because dead cells and
fillers are removed; the goals hold every other cell in place.

.. list-table::
   :header-rows: 1

   * - slack, sign-off
     - release 1.0
     - release 1.1
   * - setup at SS, func
     - +16.685 ps
     - +16.459 ps
   * - hold at FF
     - +11.768 ps
     - +11.768 ps
   * - flat setup at SS / hold at FF (hand-off SDC)
     - +11.24 / +11.59 ps
     - +11.24 / +11.59 ps
   * - flat insertion, skew at SS
     - 262.4 to 330.3 ps, 67.9 ps
     - 262.4 to 330.3 ps, 67.9 ps
   * - top IR VDD
     - 1.36%
     - 1.36%

The worst setup path is the same in both; it lost 0.2 ps to coupling with
the rerouted nets.

Bench
-----

``eco/counter_clear.bench.patch`` changes the testbench's counter model. The
bench logs the ``clk`` edge of every counted event's handshake, takes the
clear's edge from the ``reg_clk`` edge that accepts the CLEAR, and checks
every counter to the exact value. An access whose accepting edge lies within
10 ps of a ``clk`` edge is run again. The CLEAR moves one ``clk`` cycle a
round across free traffic and across one placed event of each counter::

  clear sweep: CHUNKS 9 SPLITS 1 SUBCHUNKS 7 PAIRS 1 rounds 26 undecided 0 placed 20 of 20 on their edge

On release 1.0's RTL the patched bench fails the regs run with 18 errors,
for example::

  ERROR 14766.370 ns: CHUNKS 0 after the CLEAR at clk edge 15528, expected 1
  ERROR 19221.370 ns: SPLITS 0 after the CLEAR at clk edge 20216, expected 1
  ERROR 22741.370 ns: SUBCHUNKS 0 after the CLEAR at clk edge 23911, expected 1
  ERROR 24396.370 ns: PAIRS 0 after the CLEAR at clk edge 25629, expected 1

The same rule brought back into the patched copy is the configuration's
``[[fault]]`` (``eco/faults/clear_drops_event.patch``), which the faults
check sees caught. The random draw of mutants put one mutant in
``bioko_regport_regs`` (``done`` inverted), caught by the tiny run. The
patched copy's mutants: 29 of 30 and 19 of 20, with the survivors of release
1.0 (the partition clock gate's enable held at 1, ``u_index.write_q``
without reset). Coverage 100% of lines and branches.

Verdicts
--------

::

  run 19  SIGNOFF PASS bioko_de: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  run 19  SIGNOFF PASS bioko_dce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  run 19  signoff: PASS
  run 20  SIGNOFF FAIL bioko_dce_eco: 30 passed; failed: levels, record
  run 20  SIGNOFF PASS bioko_dce_eco: 31 passed; not applicable: antenna, rebuilt, record (--record)
  run 20  --release  SIGNOFF PASS bioko_dce_eco: 32 passed; not applicable: antenna, rebuilt
  run 21  SIGNOFF PASS bioko_de: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  run 21  SIGNOFF PASS bioko_dce_eco: 32 passed; not applicable: antenna, rebuilt
  run 21  handoff: PASS (build/handoff_1.1)
  run 21  own checks: PASS (final)
  run 21  signoff-eco: PASS
  run 21  SIGNOFF PASS bioko_dce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  run 21  handoff: PASS (build/handoff)
  run 21  own checks: PASS (final)
  run 21  signoff: PASS

The first full run of the ECO's configuration failed ``levels`` because the
partition's stream had been written again after its sign-off run (a stream
carries the time it was written), and ``record`` because
``runs/signoff.csv`` had no row for the ECO. The partition's run was
repeated, and the ECO's configuration recorded (commit ff301cc). Run 21's
``make signoff-eco`` took 40 minutes on 8 threads. The faults check saw the
fault caught by the regs run (``BENCH FAIL, after: ERROR 11066.370 ns``), and
``levels`` read the partition's run of the same make call. ``antenna`` is not
applicable since the kit has no antenna rules, and ``rebuilt`` since no view
is committed.

Not run or not checked
----------------------

The partition is not changed by the ECO. Its release 1.0 configuration runs
again in ``make signoff-eco`` on the same layout, and the ECO's ``levels``
check reads that run. The hand-off UPF is checked by name only, LVS traces
metal to the cells' pins, and SRAM timing and power are estimates, as in
release 1.0.
