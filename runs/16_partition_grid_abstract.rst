Run 16: the partition's grid, and the abstract's pins at the top
================================================================

One ``make signoff`` on commit d8412e6, the layouts of run 15's fixes for the
partition's IR drop and the top's LVS short. The partition passed all but its
record, and the top failed on the partition's abstract::

  SIGNOFF FAIL bioko_de (not signed off): 26 passed; failed: record
  fail setup_slack_ns: 0.044524, recorded as 0.023362 (within 0.0189)
  SIGNOFF FAIL bioko_dce (not signed off): 25 passed; failed: routing, drc, levels, record
  fail rules/Lef58EolKeepOut/M4: 71 ... _1224_ and inst:u_de at 34.653 90.192 um ...
  fail rules/Lef58EolKeepOut/M5: 1644 ... _1076_ and inst:u_de at 188.496 113.947 um ...
  fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (38.56, 114.18) in bioko_dce
  own checks: PASS (final)

The partition's IR drop is 0.21% on both rails, at a clock buffer north of
the macro row, now that a strap pair stands at the west end of every bank
channel. Its tree, built with ``scan_en`` held, starts at the clock pin, and
the flat insertion came back to 282.7 to 332.0 ps with 49.3 ps of skew at SS.

The partition's abstract
------------------------

The top's router reaches the partition's pins through the 1 um band at the
partition's edge, where the abstract keeps the partition's metal as it is.
``abstract_pins.py`` turns the part of that metal that belongs to a pin into
pin shapes. Run 15's version joined whole shapes to a pin, which gave one pin
another net's wire (the LVS short of run 15). The version of this run kept
the rest of each cut shape as an obstruction, which sat against the pin and
broke the end-of-line keep-out of 1,715 top wires, and the abstract holds no
cut layer, so the top put a V4 24 nm from the partition's own V4 on the same
wire.

Four trials on a clean checkout's build, each the partition's abstract, the
top's layout and ``signoff run --only routing,lvs,drc``, gave the fix now in
the flow:

.. list-table::
   :header-rows: 1

   * - abstract
     - routing
     - LVS
     - DRC
   * - run 16: each pin takes its net's own stretch of an in-line shape
     - 1,715 keep-outs
     - pass
     - 2 (V4)
   * - only other nets' wires stay as obstructions
     - 4 keep-outs
     - pass
     - pass
   * - shapes given to the nets they hold, slivers without a net dropped
     - pass
     - 1 short (VDD_DE, VSS, two outputs)
     - 1 (V4)
   * - supply straps and vias count as nets; edge vias as cut obstructions
     - pass
     - pass
     - pass

The short of the third trial came from the pin of ``rec_tdata[83]`` and two
scan outputs: their shapes had merged with a supply strap and a supply via's
M4 pad, which the step did not yet read. The flow now reads the routed DEF's
signal and supply wiring and vias, joins an edge shape to a pin only when it
holds that pin's net alone, cuts a shape in line with a pin that also holds
another net's wire with a 0.096 um keep-out, and makes every signal via within
1 um of the edge an obstruction on its cut layer (5,278 of them).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - partition IR VDD_DE / VSS
     - 0.51% / 0.43%
     - 0.21% / 0.21%
   * - top IR VDD / VDD_DE / VSS
     - 1.30% / 1.11% / 1.16%
     - 1.35% / 1.11% / 1.21%
   * - top setup / hold
     - +29.9 / +10.3 ps
     - +18.1 / +13.6 ps
   * - partition setup / hold
     - +63.3 / +10.9 ps
     - +44.5 / +11.6 ps
   * - flat setup func SS / hold shift FF
     - +8.3 / +9.4 ps
     - +8.6 / +12.2 ps
   * - flat insertion, skew at SS
     - 276.3 to 347.9 ps, 71.6 ps
     - 282.7 to 332.0 ps, 49.3 ps

The hand-off views were not part of this run's ``make signoff``; they were
built and checked apart on its layouts (``make handoff``: PASS).
