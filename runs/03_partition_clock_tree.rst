Run 03: partition clock tree
============================

The first clock tree of the partition took the eight bank clock pins off
their net before the tree was built and hung each on the nearest register
leaf net afterwards. The bank's clock pin is 25 fF, so the leaf buffer that
took it, its own registers and the bank ran late::

  u_banks/u_tgt_odd1/u_macro/clk   350.5 ps  (registers 243.0 to 275.2 ps, SS)
  hold skew  wr_addr_q[0]/CLK 230.8 ps against u_tgt_odd1/u_macro/clk 377.0 ps
  hold before repair  -139.4 ps at wr_addr_q[7]/D

Each bank now gets a BUFx12f of its own just above its keep-out, fed by the
net that feeds the nearest register leaf buffer, so the bank is clocked at
the registers' level. The tree cells were then chosen by their insertion on
placement wires (BUFx12f and BUFx16f, leaf clusters of 20, skew bound
40 ps).

.. list-table::
   :header-rows: 1

   * - figure (SS, placement wires)
     - banks on leaf nets
     - banks on own buffers
     - with BUFx12f/x16f, clusters of 20
   * - register insertion, min / mean / max
     - 243.0 / 253.3 / 350.5 ps (banks included)
     - 243.1 / 253.3 / 275.2 ps
     - 238.8 / 251.1 / 264.9 ps
   * - bank clock pins
     - 286 to 377 ps
     - 290 to 329 ps (BUFx4)
     - 262 to 273 ps
   * - setup WNS
     - +11.9 ps
     - +55.9 ps
     - +36.1 ps

The tool's default cells gave 344 ps mean insertion and clock gates as tree
leaves 368 ps with slew faults, so neither was kept. About 2,400 hold
buffers are added at 15 ps of margin, most on scan paths between neighbouring
flops. The mean of 251 ps is over the specification's 220 ps share inside
the partition; routing brings it down (run 04).
