Run 05: top clock tree and routing
==================================

The top was built on the views of the routed partition (run 04). After the
tree its registers were balanced to the partition's model latency, but at
global route the clock path grew::

  clk (in)                     4.9
  clkbuf_0_clk/Y    BUFx12f   26.6
  clkbuf_leaf_0_clk/Y BUFx12f 96.7   (70.1 ps for 120 um)
  u_de_clock_gate/u_icg/GCLK 133.3
  u_de/clk                   133.6

  insertion clk, SS: 358.3 / 368.2 / 394.4 ps   setup WNS -10.1 ps, TNS -53.4 ps

The global router had put the trunk from the ``clk`` port to the partition's
gate on M2 and M3. The trunks of both levels' trees are now held to M5 to M7
(leaf nets keep M2 to M7). The first detailed route then left 398 shorts at
the partition's west pins: the abstract closed every layer over the whole
block, pins included. The abstract now keeps the block's shapes within 1 um
of its edge, grown by a factor of 1, and closes the rest.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - trunks on M2 to M7, global route
     - trunks on M5 to M7, extracted
   * - ``u_de/clk`` arrival
     - 123.4 ps
     - 93.2 ps
   * - top register insertion, min / mean / max
     - 358.3 / 368.2 / 394.4 ps
     - 300.0 / 305.2 / 312.1 ps
   * - setup WNS / TNS
     - -10.1 / -53.4 ps
     - +25.9 / 0 ps
   * - hold WNS at FF
     - +9.2 ps
     - +13.9 ps

With the partition's extracted insertion of 220.6 to 248.6 ps (its netlist of
that time), the flat estimate is 313.8 to 341.8 ps for its registers and
300.0 to 312.1 ps for the top's: insertion within 350 ps and skew about
42 ps. These come from two sessions; the flat measurement is the project's
own check.

Four router markers remain at the top, all beside the partition's north pins
on M5 (metal spacing and end-of-line rules). They are written to
``final.drc.rpt`` and left for the sign-off routing check, which fails on
them. ``in_tkeep[0]`` drives nothing in the netlist; behind the tree its input
delay counts from a reference pin and check_setup then lists it as an
unconstrained endpoint, so the stage check names it without failing.
