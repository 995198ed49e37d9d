Run 11: abstract pins in line only
==================================

Run 10 found 5 shorts in the top's LVS and extraction failures at the
partition's pins. The abstract step had split shapes, which the abstract
merged across the gaps between nets, by the pins' tracks, and so gave
scan_out[4] a slice of a VDD_DE via pad at 0.44 to 0.544 um, where the
top's router then joined it. The step now takes into a pin only the
obstructions in the 1 um band that are exactly as wide as the pin across
the edge and continue it end to end: 398 shapes, one a pin.

The abstract and the top were rebuilt (commit 7a746b3), and
``signoff run signoff/bioko_dce.toml --only lvs,routing,crossings,electrical
--out build/signoff/dce_fix`` read:

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 11
   * - lvs
     - 5 shorts
     - clean
   * - routing
     - 0 markers
     - 0 markers (576 in run 08)
   * - crossings
     - 8 unlisted scan_out crossings, reset/rst_n
     - reset/rst_n only
   * - electrical
     - scan_en slew 0.346 ns, 100 pins
     - 0.340 ns, 66 pins (0.32 allowed)

The top's extraction now completes (setup 19.9 ps, hold 13.8 ps at the
routed stage; top registers 295.0 to 306.4 ps at SS). ``make check-scan`` on
these netlists: ``scan trace: PASS, 26 chains match the reports``, and every
chain shifted cleanly over 2,048 cycles at the top (18 chains) and in the
partition (8). ir, drc and the rest were not rerun on this layout; they
passed or stood as in run 10, whose grid is unchanged.

The own flat checks on the same layouts passed: ``flat timing: PASS, 9
sessions with no negative slack`` (func SS setup 12.1 ps, hold at FF 13.4 ps,
shift FF hold 2.3 ps), and ``clock: PASS``. Flat insertion at SS is 295.0 to
330.8 ps with 35.8 ps of skew, against 313 to 346 ps before: the partition's
tree (308.3 to 330.8 ps flat) came out shorter after its re-placement with
the denser M5 grid, and no clock change was made for it. The four-state
runs were not repeated on this netlist; run 10's passed, and the scan gates
are the same.
