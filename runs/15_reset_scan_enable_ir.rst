Run 15: reset bypass, scan-enable tree and the top's grid
=========================================================

One ``make signoff`` on commit 85e26cf, after three fixes for the items that
run 14 left open at the top. The partition was laid out again too, since its
flow now sees ``scan_en``. Both levels failed, on new faults of their own::

  SIGNOFF FAIL bioko_de (not signed off): 25 passed; failed: ir, record
  fail drop/VDD_DE: 0.50986 % (at most 0.4), 3.57 mV at clkbuf_0_u_banks__1055_ (120.204, 19.71)
  fail drop/VSS: 0.43086 % (at most 0.4), 3.02 mV at clkbuf_0_u_banks__1055_ (120.204, 19.44)
  SIGNOFF FAIL bioko_dce (not signed off): 26 passed; failed: lvs, levels, record
  fail shorts: 1 shorts: _1088_ to _1127_
  own checks: PASS (final)

Reset crossing
--------------

The crossing check found ``rst_n`` and ``reg_rst_n`` on the flops' reset pins
in func mode, 302 items. Synthesis had mapped ``scan_mode ? port :
synchronized`` to an OA222, ``(!scan_mode | port) & (scan_mode | sync) &
(port | sync)``. With ``scan_mode`` held at 0 the last factor, a consensus
term, still joins the port to every reset pin, so case analysis cannot cut
it. The bypass is now ``bioko_reset_bypass``, an inverter and an AO22 of the
kit, in both reset synchronizers and for the partition's reset. The check
passes in func and sketch.

Scan-enable slew
----------------

66 ``scan_en`` pins of the sketch unit read 0.340 ns against 0.32 ns. Every
layout stage read the functional SDC, which holds ``scan_en`` at 0, so repair
never saw the net. The layout stages now read a flow SDC per level with
``scan_en`` free, bounded to one 10 ns shift period and with no hold target.
The worst slew at the top is now 0.091 ns, and the chain hops into SI pins are
repaired for hold in the flow: flat hold in shift went from 2.3 to 9.4 ps.
The other held nets were read in the same run: ``scan_mode`` (0.048 ns at
``u_de/scan_mode``), the resets and the clamps' enable are below their limits
in every mode, at both levels.

With ``scan_en`` free, the partition's tree builder put its root buffer 70 um
inside the block, and the top's ICGx1 had to drive that wire (94 ps against
about 14 ps). The partition's tree is now built with ``scan_en`` held, and its
root stands at the clock pin.

Static IR drop of the top
-------------------------

Run 14's worst points were the descriptor table's own supply pins: 19.1 mV
on VDD against 6.4 mV in the cells around it. The sign-off command's
``ir/VDD.current.csv`` shows why: the memory's M4 rails met two M5 straps of
the core grid, and each strap met one M6 strap, so two V5 arrays carried the
whole memory (1.86 and 1.78 mA). The parts of the worst path were thus the
V5 arrays over the memory (about 13 mV), the lower grid to the cells (about
6 mV), and the M8/M9 mesh and bump spreading (a few mV, seen in the maps as
the warm north band between the bumps at x = 25 and 125 um).

The index memories now get straps of their own, M5 at 1.08 um and M6 at
1.35 um, joined down to M4 and up to M7, and the top's M5 runs at 2.7 um as
in the partition. The bump array was left as it was, since the drop then
passed with room.

.. list-table::
   :header-rows: 1

   * - figure (1.25 x the compare-busy peak)
     - run 14
     - run 15
   * - top VDD
     - 2.73%, 19.1 mV at the descriptor table
     - 1.30%, 9.1 mV at the descriptor table
   * - top VSS
     - 2.83%, 19.8 mV at the descriptor table
     - 1.16%, 8.1 mV at the descriptor table
   * - top VDD_DE, bumps to the partition's pins
     - 1.11%
     - 1.11%
   * - partition VDD_DE / VSS
     - 0.30% / 0.30% (run 13)
     - 0.51% / 0.43%

Maps (``make ir-pictures``, from ``scripts/ir_map.py``; white is no drop,
black the top's 2.0%): ``images/run14_ir_VDD.png`` and ``images/run14_ir_VSS.png``
before, ``images/run15_ir_VDD.png``, ``images/run15_ir_VSS.png`` and
``images/run15_ir_VDD_DE.png`` after, and the partition's
``images/run15_de_ir_VDD_DE.png`` (black at its 0.4%).

New faults
----------

- Partition IR: the rows at the west end of each bank channel began 2.2 um
  past the last M5 strap, beside the macro's halo, and a clock buffer of a
  gated branch placed there drew its current along the 18 nm M2 rail. The
  partition's M5 now runs on a 2.06 um pitch from 0.22 um, which puts a strap
  pair 0.1 um inside the west end of every channel (the channels repeat every
  49.44 um, 24 pitches). A 1.35 um pitch left too few pin slots on the north
  edge (PPL-0111).
- Top LVS: ``_1088_`` and ``_1127_`` are the partition's outputs
  ``rec_tdata[11]`` and ``rec_tdata[50]``. The partition's abstract had merged
  ``rec_tdata[11]``'s wire with the stub of ``rec_tdata[50]`` on one M5
  track, 0.144 um apart, and the step that turns in-line edge shapes into pin
  metal gave the whole shape to ``rec_tdata[50]``. It now reads the
  partition's routed DEF and moves only as much of such a shape as the pin's
  own net covers; the rest stays an obstruction.
- ``record`` fails at both levels because the layouts changed (wire length,
  setup slack, excepted endpoints): the figures are recorded again once both
  levels pass.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 / 13
     - run 15
   * - top setup / hold (SS / FF)
     - +26.9 / +13.0 ps
     - +29.9 / +10.3 ps
   * - partition setup / hold
     - +23.4 / +1.6 ps
     - +63.3 / +10.9 ps
   * - flat setup func SS / hold FF (func and shift)
     - +12.1 / +2.3 ps
     - +8.3 / +9.4 ps
   * - flat insertion, skew at SS
     - 295.0 to 330.8 ps, 35.8 ps
     - 276.3 to 347.9 ps, 71.6 ps
   * - scan_en slew at SS
     - 0.340 ns
     - below 0.091 ns (worst pin of any net)
   * - power at TT (top with partition)
     - 114.1 mW
     - 114.5 mW

The flat insertion is within its 350 ps with little room: the partition's
registers behind the banks' clock gate arrive last (347.9 ps), and the top's
registers, 276 to 318 ps, sit well before them. The hand-off views were not
yet part of ``make signoff`` in this run.
