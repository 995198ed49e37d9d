Run 08: first sign-off of the top
=================================

``signoff run signoff/bioko_dce.toml`` ran on the layout of commit 42e9e76 in
16 minutes 18 seconds. An earlier start was stopped after the lock check:
the top's stream had lost the partition, because the merge re-pointed a copy
of the abstract's instance and then pruned the block as an orphan. The merge
now changes the instance itself and stops when a block is missing.

These checks passed on all their items and print FAIL only for their stale
pending rows: slack, corners, parasitics, clocks, sdc, constrained,
exceptions, electrical, placement, macros, grid, antenna, power, gatesim,
equiv, rtl, drc and lvs. The findings:

.. list-table::
   :header-rows: 1

   * - check
     - line
     - cause
   * - routing
     - ``rules/Lef58EolKeepOut/M5: 528``, ``M4: 48``, e.g. ``_1078_ and inst:u_de at 199.056 114.126 um``
     - the top's wire covers a partition pin to its inner end, and the
       end-of-line keep-out below it meets the partition's own wire to that
       pin, which the abstract shows as an obstruction of no net; the
       router's own final check in the flow reports none of them
   * - ir
     - ``drop/VDD: 9.5849 %``, ``drop/VSS: 44.377 %``
     - no ``power.sources`` are configured (pending row); not a layout result
   * - crossings
     - ``reset/rst_n`` in mode ``sketch``
     - constraints and reset structure, not layout
   * - structure
     - ``unread_input: in_tkeep[0]``
     - the netlist does not read ``in_tkeep[0]``
   * - levels
     - ``bioko_de: no run of its own has judged this GDS``
     - the partition's sign-off (run 07) predates the current stream

The routing markers need pin geometry in the partition's abstract that takes
in the partition's own wire to each pin within the open edge band, so that
the top's checker sees it as the same net. That is not done yet.
