Run 07: first sign-off of the routed partition
==============================================

``signoff run signoff/bioko_de.toml`` ran on the layout of commit 4bda4d0 in
9 minutes 31 seconds. Every check that has a figure passed on its items:
slack, clocks, corners, parasitics, sdc, constrained, exceptions, routing
(no marker), placement, macros, grid, drc, lvs, gatesim, equiv, rtl,
crossings and power. They still print FAIL, because the pending list keeps
a row for each from before the layout existed::

  fail pending/*: nothing fails under the pending row bioko_de:slack: remove the row

Three findings are real:

.. list-table::
   :header-rows: 1

   * - check
     - line
     - cause and action
   * - electrical
     - ``port_buffers: 4 ports meet logic with no buffer or pad between: pair_valid, pr_valid, rec_tready, wr_valid``
     - the placement buffers no port; the clock tree stage of both levels now
       puts a buffer on every input first (232 in the partition, 194 at the
       top), commit 38ae1a1
   * - structure
     - ``unread_input: scan_mode``
     - the partition's netlist does not read ``scan_mode``; not a layout matter
   * - ir
     - ``drop/VDD_DE: 0.92971 % (at most 0.4), 6.51 mV``; ``drop/VSS: 0.77257 %``
     - the partition's own grid (M5 to M7 straps at 5.4 um) is too weak for its
       0.4% share; not changed here

Buffering the inputs moved the partition's insertion to 230.2 to 257.7 ps at
SS and the top's path to the partition's pin grew by a tree buffer behind the
partition's clock gate. That buffer is now left out (the gate drives the pin
itself), which brought the pin from 112.4 to 88.3 ps. The flat estimate is
318.5 to 346.0 ps for the partition's registers and 292.9 to 316.8 ps for
the top's, skew about 53 ps.

This run predates commit 38ae1a1, so the partition's sign-off must be run
again on the current layout.
